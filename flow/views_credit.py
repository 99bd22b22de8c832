# ----------------------------------------------------------------------------
# views_credit.py
# Late and early timing views with the port credits
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# Arcs that each credit moves, their tables, and the views that hold them.
# Checks are moved in both views, so that either view read alone keeps
# them; the delay arcs of the two views differ.
ARC_TYPES = {
    "setup": {"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"},
    "hold": {"hold_rising", "hold_falling", "removal_rising", "removal_falling"},
    "late": {"rising_edge", "falling_edge", "combinational"},
    "early": {"rising_edge", "falling_edge", "combinational"},
}
TABLES = {
    "setup": ("rise_constraint", "fall_constraint"),
    "hold": ("rise_constraint", "fall_constraint"),
    "late": ("cell_rise", "cell_fall"),
    "early": ("cell_rise", "cell_fall"),
}
VIEWS = {"late": ("late", "setup", "hold"), "early": ("early", "setup", "hold")}


def read_credits(path):
    """Offsets by port, related pin and arcs; several lines add up."""
    offsets = defaultdict(float)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            port, related, arcs, offset = line.rstrip("\n").split("\t")
            if arcs not in ARC_TYPES:
                sys.exit(f"unknown arcs {arcs} in {path}")
            offsets[(port, related, arcs)] += float(offset)
    return offsets


def read_port_slack(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            port, check, slack, clock_pin, direction = line.rstrip("\n").split("\t")
            table[(port, check)] = (float(slack), clock_pin, direction)
    return table


def read_derates(path):
    """Global cell derates of an SDC, early and late."""
    derates = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)(\s+-cell_delay)?\s*$", line)
            if match:
                derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        sys.exit(f"no global cell derates in {path}")
    return derates


def timing_groups(lines):
    """Yield port, related pin, timing type, first and last line of every timing group."""
    port = None
    index = 0
    while index < len(lines):
        pin = re.match(r'\s*pin\("([^"]+)"\)\s*\{', lines[index])
        if pin:
            port = pin.group(1)
        if re.match(r"\s*timing\(\)\s*\{", lines[index]):
            first = index
            depth = 0
            while True:
                depth += lines[index].count("{") - lines[index].count("}")
                if depth == 0:
                    break
                index += 1
            text = "\n".join(lines[first:index + 1])
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
            kind = re.search(r"timing_type\s*:\s*(\w+)", text)
            if related and kind:
                yield port, related.group(1), kind.group(1), first, index
        index += 1


def shifted(text, tables, offset):
    """The timing group with every value of the named tables moved by offset."""
    def move_table(match):
        def move_value(number):
            return format(float(number.group(0)) + offset, ".6g")
        values = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", move_value, match.group(2))
        return match.group(1) + values
    pattern = r"(\b(?:%s)\s*\([^)]*\)\s*\{\s*values\s*)(\([^;]*\);)" % "|".join(tables)
    return re.sub(pattern, move_table, text)


parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("credits")
parser.add_argument("late_view")
parser.add_argument("early_view")
parser.add_argument("--boundary", nargs=2, metavar=("LAYOUT", "MODEL"),
                    help="port slack of the layout and of the model, inputs behind the SDC's driving cells")
parser.add_argument("--sdc", help="SDC whose cell derates the reader applies to the delay arcs")
options = parser.parse_args()
if options.boundary and not options.sdc:
    sys.exit("--boundary needs --sdc")

offsets = read_credits(options.credits)

# Each input's checks move by what the model misses of the layout's slack
# behind the same driving cell. Each output's delay arcs move likewise, the
# late ones for setup and the early ones for hold, less the derate that the
# reader applies to them.
if options.boundary:
    layout, model = (read_port_slack(path) for path in options.boundary)
    derates = read_derates(options.sdc)
    if layout.keys() != model.keys():
        sys.exit(f"the layout and the model time other port checks: {sorted(layout.keys() ^ model.keys())[:4]}")
    for (port, check), (slack, clock_pin, direction) in layout.items():
        difference = slack - model[(port, check)][0]
        if abs(difference) < 0.0005:
            continue
        if direction == "in":
            offsets[(port, clock_pin, check)] -= difference
        elif check == "setup":
            offsets[(port, clock_pin, "late")] -= difference / derates["late"]
        else:
            offsets[(port, clock_pin, "early")] += difference / derates["early"]

with open(options.model) as handle:
    lines = handle.read().split("\n")
groups = list(timing_groups(lines))

applied = defaultdict(int)
for name, path in (("late", options.late_view), ("early", options.early_view)):
    edited = list(lines)
    for port, related, kind, first, last in groups:
        for arcs in VIEWS[name]:
            key = (port, related, arcs)
            if key in offsets and kind in ARC_TYPES[arcs]:
                text = shifted("\n".join(lines[first:last + 1]), TABLES[arcs], offsets[key])
                edited[first:last + 1] = text.split("\n")
                applied[key] += 1

    # The early view needs a library name of its own beside the late one
    if name == "early":
        for index, line in enumerate(edited):
            library = re.match(r"(\s*library\s*\(\s*)(\w+)(\s*\).*)", line)
            if library:
                edited[index] = library.group(1) + library.group(2) + "_early" + library.group(3)
                break
    with open(path, "w") as handle:
        handle.write("\n".join(edited))

missing = [key for key in offsets if not applied[key]]
for port, related, arcs in missing:
    print(f"no {arcs} arc from {related} at {port} in {options.model}", file=sys.stderr)
if missing:
    sys.exit(1)
print(f"{len(offsets)} credits on {len({key[0] for key in offsets})} ports")
