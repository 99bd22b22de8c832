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

        # The analysis reads any code that starts with '#' after a value as a
        # time stamp and stops, so such codes get a prefix of '~' longer
        # than any code in the file, which keeps every code unique
        codes = re.findall(r"\$var\s+\S+\s+\d+\s+(\S+)", header)
        prefix = "~" * max(len(code) for code in codes)
        renamed = {code.encode(): (prefix + code).encode() for code in codes if code.startswith("#")}

        # Changes of real variables (the memory models' own times) are left
        # out, since they belong to no pin
        dropped = 0
        with open(path + ".new", "wb") as output:
            for line in data[:dump_off + 1].split(b"\n")[:-1]:
                if line.lstrip().startswith(b"$var") and renamed:
                    fields = line.split()
                    if len(fields) > 3 and fields[3] in renamed:
                        fields[3] = renamed[fields[3]]
                        line = b" ".join(fields)
                elif line[:1] in (b"r", b"R"):
                    dropped += 1
                    continue
                elif line[:1] in (b"b", b"B"):
                    value, _, code = line.partition(b" ")
                    if code in renamed:
                        line = value + b" " + renamed[code]
                elif line[:1] in (b"0", b"1", b"x", b"z", b"X", b"Z") and line[1:] in renamed:
                    line = line[:1] + renamed[line[1:]]
                output.write(line + b"\n")
        data.close()
    os.replace(path + ".new", path)

    print(f"variables {variables}")
    print(f"real_changes_dropped {dropped}")
    print(f"codes_renamed {len(renamed)}")
    print(f"start_ps {first_time * unit_ps:.0f}")
    print(f"end_ps {last_time * unit_ps:.0f}")


if __name__ == "__main__":
    main()
