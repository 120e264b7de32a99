#!/usr/bin/env python3
# ============================================================================
# lef_clock_pins.py  Clock pins of a hand-off LEF marked USE CLOCK
# ============================================================================
#
#   python3 flow/common/lef_clock_pins.py --sdc LEVEL_func_slow.sdc --sdc LEVEL_shift_slow.sdc \
#     ABSTRACT_LEF HANDOFF_LEF
#
# write_abstract_lef gives every signal pin USE SIGNAL, clocks included. The
# clock pins are the ports on which the hand-off SDCs create a clock, in any
# mode, and their USE is set to CLOCK in the copy.

import argparse
import re
import sys
from pathlib import Path

CLOCK = re.compile(r"^create_clock\b")
PORT = re.compile(r"\[get_ports \{([^}]+)\}\]")
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
END_PIN = re.compile(r"^\s*END\s+(\S+)\s*$")
USE = re.compile(r"^(\s*)USE\s+(\S+)\s*;\s*$")


def clock_ports(paths):
    ports = set()
    for path in paths:
        # write_sdc continues a long command on the next line after a backslash
        text = path.read_text().replace("\\\n", " ")
        for line in text.splitlines():
            if CLOCK.match(line):
                ports.update(PORT.findall(line))
    return ports


def mark_clocks(lines, clocks):
    marked = set()
    pin = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        match = END_PIN.match(line)
        if match and match.group(1) == pin:
            pin = None
            continue
        match = USE.match(line)
        if match and pin in clocks:
            if match.group(2) not in ("SIGNAL", "CLOCK"):
                raise ValueError(f"line {number + 1}: clock pin {pin} is USE {match.group(2)}")
            lines[number] = f"{match.group(1)}USE CLOCK ;"
            marked.add(pin)
    return marked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", type=Path, action="append", required=True, help="hand-off SDC, once per file")
    parser.add_argument("abstract", type=Path, help="LEF from write_abstract_lef or handoff_lef.py")
    parser.add_argument("handoff", type=Path, help="hand-off LEF to write")
    args = parser.parse_args()

    try:
        clocks = clock_ports(args.sdc)
        if not clocks:
            raise ValueError("no create_clock on a port in " + ", ".join(str(path) for path in args.sdc))
        lines = args.abstract.read_text().splitlines()
        marked = mark_clocks(lines, clocks)
    except (ValueError, OSError, UnicodeDecodeError) as error:
        print(f"lef_clock_pins.py: {error}", file=sys.stderr)
        return 1
    missing = sorted(clocks - marked)
    if missing:
        print(f"lef_clock_pins.py: {args.abstract} has no pin with a USE statement for {', '.join(missing)}",
              file=sys.stderr)
        return 1

    args.handoff.write_text("\n".join(lines) + "\n")
    print(f"lef_clock_pins.py: {', '.join(sorted(marked))} USE CLOCK in {args.handoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
