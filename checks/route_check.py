#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_check.py
# Router violations and unwired nets of routed layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# ============================================================================
# Router reports
# ============================================================================

VIOLATION = re.compile(r"^violation type: (.+)$")
DETAIL = re.compile(r"^\s+(srcs:|bbox = |congestion information:|comment:)")


def read_violations(path):
    """Count the violations of one report by type; any other line is an error."""
    counts = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = VIOLATION.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
            elif not DETAIL.match(line):
                raise ValueError(f"{path}:{number}: unparsed line: {line[:80]}")
    return counts


# ============================================================================
# Layout
# ============================================================================

PIN = re.compile(r"\(\s*\S+\s+\S+\s*\)")


def unwired_nets(path):
    """Signal nets with two or more connections and no wiring at all."""
    found = []
    checked = 0
    in_nets = False
    saw_end = False
    name = None
    pins = 0
    header = False
    wired = False

    def finish():
        nonlocal checked
        if name is not None and pins >= 2:
            checked += 1
            if not wired:
                found.append(name)

    with open(path) as layout:
        for line in layout:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                finish()
                saw_end = True
                break
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                finish()
                name, pins, header, wired = start.group(1), 0, True, False
                line = line[start.end():]
            if name is None:
                continue
            if header:
                connections, plus, rest = line.partition("+")
                pins += len(PIN.findall(connections))
                if plus or ";" in connections:
                    header = False
                line = plus + rest
            if re.search(r"\+ ROUTED |^\s*NEW ", line):
                wired = True
    if not saw_end:
        raise ValueError(f"{path}: no complete NETS section")
    return checked, found


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Fail on router violations and unwired nets.")
    parser.add_argument("--name", required=True, help="level or stage named in the verdict")
    parser.add_argument("--drc", action="append", default=[], help="router violation report")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    arguments = parser.parse_args()

    failures = 0
    try:
        for path in arguments.drc:
            counts = read_violations(path)
            total = sum(counts.values())
            detail = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
            print(f"{'PASS' if total == 0 else 'FAIL'} violations {path}: {total}"
                  + (f" ({detail})" if detail else ""))
            failures += total > 0
        checked, found = unwired_nets(arguments.layout)
        print(f"{'PASS' if not found else 'FAIL'} unwired {arguments.layout}: {len(found)} of {checked} nets"
              + (f" (first: {', '.join(found[:5])})" if found else ""))
        failures += bool(found)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        failures += 1
    print(f"route check {arguments.name}: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
