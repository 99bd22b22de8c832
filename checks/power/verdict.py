#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# verdict.py
# Idle standard-cell power held against the workload's
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

# ============================================================================
# Reading a scenario folder
# ============================================================================


class Missing(Exception):
    pass


def read_text(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Missing(f"{path} is missing or empty")
    with open(path) as handle:
        return handle.read()


def read_json(folder, name):
    # The analysis escapes brackets of instance names with a backslash,
    # which JSON does not allow, so those backslashes are doubled first
    text = read_text(folder, name)
    text = re.sub(r'\\(?![\\"/bfnrtu])', r"\\\\", text)
    try:
        return json.loads(text)
    except json.JSONDecodeError as error:
        raise Missing(f"{os.path.join(folder, name)} cannot be read: {error}")


def block_of(name):
    if re.match(r"u_lane\d/", name):
        return name.split("/")[0]
    if name.startswith("u_"):
        return name.split(".")[0]
    if name.startswith(("clkbuf_", "clknet_", "clkload")):
        return "clock tree"
    return "top, other cells"


def read_scenario(folder):
    scenario = {"folder": folder}

    log = read_text(folder, "sim.log")
    run = re.search(r"^RUN (\S+), core clock ([\d.]+) ns", log, re.M)
    window = re.search(r"^ACTIVITY window of (\d+) cycles from cycle (\d+), ([\d.]+) ns to ([\d.]+) ns",
                       log, re.M)
    if not run or not window:
        raise Missing(f"{folder}/sim.log has no RUN or ACTIVITY line")
    scenario["run"] = run.group(1)
    scenario["period_ns"] = float(run.group(2))
    scenario["cycles"] = int(window.group(1))
    scenario["first_cycle"] = int(window.group(2))
    scenario["start_ns"] = float(window.group(3))
    scenario["end_ns"] = float(window.group(4))

    dump = dict(line.split() for line in read_text(folder, "window.txt").splitlines() if line.strip())
    scenario["dump_start_ns"] = float(dump["start_ps"]) / 1000.0
    scenario["dump_end_ns"] = float(dump["end_ps"]) / 1000.0

    summary = read_text(folder, "summary.txt")
    origins = {}
    gates = {}
    others = []
    values = {}
    for line in summary.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "pins" and len(words) == 3:
            origins[words[1]] = int(words[2])
        elif words[0] == "gate" and len(words) == 3:
            gates[words[1]] = float(words[2])
        elif words[0] == "other_cell":
            others.append(" ".join(words[1:]))
        elif len(words) == 2 and words[1].isdigit():
            values[words[0]] = int(words[1])
        else:
            raise Missing(f"{folder}/summary.txt has a line that cannot be read: {line}")
    for key in ("standard_cells", "memories", "register_clock_pins", "register_clock_pins_toggling"):
        if key not in values:
            raise Missing(f"{folder}/summary.txt has no {key}")
    scenario.update(values)
    scenario["origins"] = origins
    scenario["gates"] = gates
    scenario["others"] = others

    groups = read_json(folder, "power.json")
    memories = read_json(folder, "memories.json")
    instances = read_json(folder, "instances.json")
    try:
        scenario["total_w"] = float(groups["Total"]["total"])
        scenario["macro_group_w"] = float(groups["Macro"]["total"])
        scenario["memory_w"] = sum(float(entry["total"]) for entry in memories)
        memory_names = {entry["name"] for entry in memories}
        scenario["memory_count"] = len(memory_names)
        scenario["instance_sum_w"] = sum(float(entry["total"]) for entry in instances)
        scenario["instance_count"] = len(instances)
        blocks = {}
        for entry in instances:
            block = block_of(entry["name"])
            blocks[block] = blocks.get(block, 0.0) + float(entry["total"])
        scenario["blocks"] = blocks
    except (KeyError, TypeError, ValueError) as error:
        raise Missing(f"{folder}: power report without the expected fields ({error})")
    scenario["standard_w"] = scenario["total_w"] - scenario["memory_w"]
    return scenario


# ============================================================================
# Checks of one scenario
# ============================================================================


def scenario_problems(name, scenario, args):
    problems = []
    period = scenario["period_ns"]
    span = scenario["end_ns"] - scenario["start_ns"]
    if scenario["cycles"] < args.min_cycles:
        problems.append(f"{name}: window of {scenario['cycles']} cycles, fewer than {args.min_cycles}")
    if abs(span - scenario["cycles"] * period) > 0.01:
        problems.append(f"{name}: window spans {span:.3f} ns, not {scenario['cycles']} cycles")
    if abs(scenario["dump_start_ns"] - scenario["start_ns"]) > 0.002 or \
       abs(scenario["dump_end_ns"] - scenario["end_ns"]) > 0.002:
        problems.append(f"{name}: dump covers {scenario['dump_start_ns']:.3f} to {scenario['dump_end_ns']:.3f} ns, "
                        f"the testbench's window {scenario['start_ns']:.3f} to {scenario['end_ns']:.3f} ns")

    pins = sum(scenario["origins"].values())
    annotated = scenario["origins"].get("vcd", 0)
    share = 100.0 * annotated / pins if pins else 0.0
    scenario["annotated_pct"] = share
    if share < args.min_annotated:
        problems.append(f"{name}: activity from the dump on {share:.1f}% of the standard cells' pins, "
                        f"under {args.min_annotated:g}%")
    if scenario["others"]:
        problems.append(f"{name}: {len(scenario['others'])} leaf cells are neither kit cells nor memories, "
                        f"first {scenario['others'][0]}")
    if scenario["memory_count"] != scenario["memories"] or scenario["memories"] == 0:
        problems.append(f"{name}: {scenario['memories']} memories found, {scenario['memory_count']} reported")
    if not scenario["gates"]:
        problems.append(f"{name}: no regional clock gate found")
    tolerance = 1e-3 * scenario["total_w"] + 1e-9
    if abs(scenario["macro_group_w"] - scenario["memory_w"]) > tolerance:
        problems.append(f"{name}: the memories give {scenario['memory_w'] * 1e3:.3f} mW, "
                        f"the macro group {scenario['macro_group_w'] * 1e3:.3f} mW")
    if scenario["instance_count"] != scenario["standard_cells"]:
        problems.append(f"{name}: {scenario['instance_count']} of {scenario['standard_cells']} standard cells "
                        f"have a power figure")
    if abs(scenario["instance_sum_w"] - scenario["standard_w"]) > tolerance:
        problems.append(f"{name}: the standard cells add up to {scenario['instance_sum_w'] * 1e3:.3f} mW, "
                        f"the total less the memories is {scenario['standard_w'] * 1e3:.3f} mW")
    if scenario["standard_w"] <= 0:
        problems.append(f"{name}: standard-cell power is not positive")
    return problems


# ============================================================================
# Report
# ============================================================================


def clock_mhz(scenario, gate):
    # Activity is in transitions a second, two for each clock cycle
    return scenario["gates"].get(gate, 0.0) / 2e6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--min-annotated", type=float, required=True)
    parser.add_argument("--min-cycles", type=int, required=True)
    args = parser.parse_args()

    scenarios = {}
    problems = []
    for name, folder in (("workload", args.workload), ("idle", args.idle)):
        try:
            scenarios[name] = read_scenario(folder)
            problems += scenario_problems(name, scenarios[name], args)
        except (Missing, KeyError, ValueError) as error:
            problems.append(f"{name}: {error}")

    if len(scenarios) == 2:
        workload = scenarios["workload"]
        idle = scenarios["idle"]
        full_rate = 1e3 / workload["period_ns"]

        print(f"{'':26} {'idle':>12} {'workload':>12}")
        for name in ("run", "first_cycle", "cycles"):
            print(f"{'window ' + name.replace('_', ' '):26} {idle[name]:>12} {workload[name]:>12}")
        print(f"{'pins with dump activity':26} {idle['annotated_pct']:>11.1f}% {workload['annotated_pct']:>11.1f}%")
        for origin in sorted(set(idle["origins"]) | set(workload["origins"])):
            print(f"{'pins, ' + origin:26} {idle['origins'].get(origin, 0):>12} "
                  f"{workload['origins'].get(origin, 0):>12}")
        print(f"{'registers clocked':26} {idle['register_clock_pins_toggling']:>12} "
              f"{workload['register_clock_pins_toggling']:>12}  of {workload['register_clock_pins']}")
        for gate in sorted(workload["gates"]):
            print(f"{gate:26} {clock_mhz(idle, gate):>8.2f} MHz {clock_mhz(workload, gate):>8.2f} MHz")
            if clock_mhz(workload, gate) < 0.95 * full_rate:
                problems.append(f"workload: gate {gate} clocks at {clock_mhz(workload, gate):.2f} MHz, "
                                f"so the window is not at full load")
        for block in sorted(set(idle["blocks"]) | set(workload["blocks"])):
            print(f"{block:26} {idle['blocks'].get(block, 0.0) * 1e3:>9.3f} mW {workload['blocks'].get(block, 0.0) * 1e3:>9.3f} mW")
        print(f"{'memories (not counted)':26} {idle['memory_w'] * 1e3:>9.3f} mW {workload['memory_w'] * 1e3:>9.3f} mW"
              f"  {workload['memory_count']} macros")
        print(f"{'standard cells':26} {idle['standard_w'] * 1e3:>9.3f} mW {workload['standard_w'] * 1e3:>9.3f} mW")

        ratio = 100.0 * idle["standard_w"] / workload["standard_w"] if workload["standard_w"] > 0 else float("inf")
        print(f"idle {idle['standard_w'] * 1e3:.2f} mW, workload {workload['standard_w'] * 1e3:.2f} mW, "
              f"ratio {ratio:.2f}%")
        if ratio > args.limit_pct:
            problems.append(f"ratio {ratio:.2f}% is over {args.limit_pct:g}%")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        return 1
    print(f"PASS idle standard-cell power within {args.limit_pct:g}% of the workload's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
