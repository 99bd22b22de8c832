#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_chain.py
# Copy of a netlist with one scan input tied low
# ----------------------------------------------------------------------------

import argparse
import re
import sys

from scan_chains import read_cell_outputs, read_netlists, trace_chains

TIE_CELL = "sg13g2_tielo"
TIE_NAME = "scan_break_tie"
TIE_NET = "scan_break_low"


def instance_text(name):
    # The netlist writes an escaped name with a backslash and a space after it
    return re.escape(name + " " if name.startswith("\\") else name)


def main():
    parser = argparse.ArgumentParser(description="Tie one scan flop's shift input low in a copy of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        modules = read_netlists([arguments.netlist])
        chains = trace_chains(modules, arguments.top, read_cell_outputs(arguments.cells))[0]
        chain = next(chain for chain in chains if chain.index == arguments.chain)
    except (OSError, ValueError, StopIteration) as error:
        print(f"FAIL inputs: {error}")
        return 1
    if chain.fault:
        print(f"FAIL inputs: chain {chain.index} is already broken: {chain.fault}")
        return 1

    # The middle flop, so that flops remain on both sides of the break
    position = len(chain.flops) // 2
    victim = chain.flops[position]
    with open(arguments.netlist) as handle:
        text = handle.read()
    match = re.search(r"^\s*sg13g2_sdf\w+\s+" + instance_text(victim) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        print(f"FAIL inputs: instance {victim} not found in {arguments.netlist}")
        return 1
    pins = match.group(1)
    tied, count = re.subn(r"\.SCD\([^)]*\)", f".SCD({TIE_NET})", pins)
    if count != 1:
        print(f"FAIL inputs: {victim} has {count} SCD connections")
        return 1
    text = text[:match.start(1)] + tied + text[match.end(1):]

    start = max((header.start() for header in re.finditer(r"^module\s", text[:match.start()], re.M)), default=-1)
    declaration = re.compile(r"^\s*wire\s", re.M).search(text, start)
    end = text.find("endmodule", match.end())
    if start < 0 or not declaration or end < 0:
        print(f"FAIL inputs: no wire declaration or endmodule in {arguments.netlist}")
        return 1
    text = (text[:declaration.start()] + f" wire {TIE_NET};\n" + text[declaration.start():end] +
            f" {TIE_CELL} {TIE_NAME} (.L_LO({TIE_NET}));\n" + text[end:])

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"chain {chain.index}: SCD of {victim}, flop {position + 1} of {len(chain.flops)}, tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
