#!/usr/bin/env python3
# ==============================================================================
# def_short_ends.py : drop wire tails that a path's extension covers
# ==============================================================================

# The router ends some wires with a segment of a few nanometres and no
# extension. KLayout joins it to the path before it and takes the zero
# extension for the whole end, which cuts off the half width that the
# database has there. Where the tail is no longer than the narrowest half
# width (9 nm), the previous point with its default extension covers it, so
# the tail is dropped.

import re
import sys

TAIL_NM = 9

horizontal = re.compile(r"\( (-?\d+) \* \) \( (-?\d+) \* 0 \)(\s*)$")
vertical   = re.compile(r"\( \* (-?\d+) \) \( \* (-?\d+) 0 \)(\s*)$")

source, target = sys.argv[1], sys.argv[2]
units = None
dropped = 0

with open(source) as infile, open(target, "w") as outfile:
    for line in infile:
        if units is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        for pattern, keep in ((horizontal, "( {} * ){}"), (vertical, "( * {} ){}")):
            match = pattern.search(line)
            if match and units and abs(int(match.group(2)) - int(match.group(1))) * 1000 <= TAIL_NM * units:
                line = line[:match.start()] + keep.format(match.group(1), match.group(3))
                dropped += 1
                break
        outfile.write(line)

if units is None:
    sys.exit(f"def_short_ends: no UNITS line in {source}")
print(f"def_short_ends: {dropped} wire tails dropped")
