#!/usr/bin/env python3
# usage: pair_registers.py WORK
#
# Synthesis merges registers with equal next states and keeps one of their
# names, and which one can change between two syntheses. Where one unit has
# exactly one unmatched single-bit register on each side, the synthesis's
# register takes the layout's name in synthesis.blif and in the input and
# output lists. The pairing cannot hide a difference, since cec then compares
# the pair's next states as one output.

import re
import sys
from collections import defaultdict
from pathlib import Path

work = Path(sys.argv[1])


def registers(names):
    found = defaultdict(set)
    for name in names:
        match = re.fullmatch(r"((.*)\.([A-Za-z_]\w*))/(QN|Q)", name)
        if match:
            found[match.group(2)].add(match.group(1))
    return found


inputs = {side: set((work / f"{side}.inputs").read_text().split()) for side in ("synthesis", "layout")}
only_synthesis = registers(inputs["synthesis"] - inputs["layout"])
only_layout = registers(inputs["layout"] - inputs["synthesis"])

renames = {}
for unit in sorted(set(only_synthesis) & set(only_layout)):
    if len(only_synthesis[unit]) == 1 and len(only_layout[unit]) == 1:
        old = next(iter(only_synthesis[unit]))
        new = next(iter(only_layout[unit]))
        renames[old] = new
        print(f"register {old} of the synthesis paired with {new} of the layout")

if renames:
    pattern = re.compile(r"(?<!\S)(" + "|".join(re.escape(name) for name in renames) + r")/")
    for file in ("synthesis.blif", "synthesis.inputs", "synthesis.outputs"):
        path = work / file
        path.write_text(pattern.sub(lambda match: renames[match.group(1)] + "/", path.read_text()))
print(f"{len(renames)} registers paired across a merge of equal registers")
