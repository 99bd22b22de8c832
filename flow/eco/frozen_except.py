#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_except.py
# Removed cells of the ECO into its sign-off configuration
# ----------------------------------------------------------------------------

import argparse
import sys

BEGIN = "# Removed cells, written by flow/eco/frozen_except.py from the ECO's list\n"
END = "# End of removed cells\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", help="the ECO's list of removed cells, one a line")
    parser.add_argument("config", help="sign-off configuration holding the list")
    parser.add_argument("--check", action="store_true", help="fail if the configuration's list differs")
    args = parser.parse_args()

    names = sorted(line.strip() for line in open(args.removed) if line.strip())
    block = BEGIN + "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n" + END
    text = open(args.config).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"{args.config} has no removed-cell block")
    start = text.index(BEGIN)
    end = text.index(END) + len(END)
    if args.check:
        if text[start:end] != block:
            sys.exit(f"FAIL: the removed cells in {args.config} differ from {args.removed}")
        print(f"PASS: {len(names)} removed cells listed")
        return 0
    open(args.config, "w").write(text[:start] + block + text[end:])
    print(f"{len(names)} removed cells written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
