#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vcd_window.py
# Cuts an activity dump at its window end
# ----------------------------------------------------------------------------

import mmap
import os
import re
import sys

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}


def fail(message):
    print(f"vcd_window: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: vcd_window.py DUMP.vcd")
    path = sys.argv[1]
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")

    with open(path, "rb") as handle:
        data = mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ)

        # Header
        definitions_end = data.find(b"$enddefinitions")
        if definitions_end < 0:
            fail(f"{path} has no $enddefinitions")
        header = data[:definitions_end].decode("ascii", "replace")
        scale = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us|ms|s)\s+\$end", header)
        if not scale:
            fail(f"{path} has no timescale that can be read")
        unit_ps = int(scale.group(1)) * UNITS_PS[scale.group(2)]
        variables = header.count("$var ")
        if variables == 0:
            fail(f"{path} declares no variables")

        first = data.find(b"\n#", definitions_end)
        if first < 0:
            fail(f"{path} has no time stamp")
        first_time = int(data[first + 2:data.find(b"\n", first + 2)])

        # The simulator writes every variable as x at $dumpoff and keeps
        # counting time to the end of the run. Both would be read as
        # activity, so the file ends at the last stamp before $dumpoff.
        dump_off = data.find(b"\n$dumpoff", first)
        if dump_off < 0:
            fail(f"{path} has no $dumpoff, so the window never closed")
        if data.find(b"\n$dumpon", dump_off) >= 0:
            fail(f"{path} is dumped again after its window")
        last = data.rfind(b"\n#", first, dump_off + 1)
        last_time = int(data[last + 2:data.find(b"\n", last + 2)])
        if last_time <= first_time:
            fail(f"{path} window is empty ({first_time} to {last_time})")

        # Changes of real variables (the memory models' own times) are left
        # out. They belong to no pin, and the analysis reads a real change
        # whose code starts with '#' as a time stamp and stops.
        dropped = 0
        with open(path + ".new", "wb") as output:
            position = 0
            while True:
                found = data.find(b"\nr", max(position, definitions_end), dump_off)
                if found < 0:
                    break
                output.write(data[position:found + 1])
                position = data.find(b"\n", found + 1) + 1
                dropped += 1
            output.write(data[position:dump_off + 1])
        data.close()
    os.replace(path + ".new", path)

    print(f"variables {variables}")
    print(f"real_changes_dropped {dropped}")
    print(f"start_ps {first_time * unit_ps:.0f}")
    print(f"end_ps {last_time * unit_ps:.0f}")


if __name__ == "__main__":
    main()
