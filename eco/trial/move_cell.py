#!/usr/bin/env python3
"""Moves one scan flip-flop of a DEF by one site, as a base-layer change that the trial's [frozen] table must catch."""
import re
import sys

SITE_DBU = 54
path = sys.argv[1]
lines = open(path).read().split("\n")
placed = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)$")
in_components = False
moved = None
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    match = placed.match(line) if in_components else None
    if match and match.group(3).startswith("SDFH"):
        x = int(match.group(4)) + SITE_DBU
        lines[index] = f"{match.group(1)}{x} {match.group(5)}{match.group(6)}"
        moved = match.group(2)
        break
if moved is None:
    sys.exit("no scan flip-flop found to move")
print(f"moved {moved} by one site")
open(path, "w").write("\n".join(lines))
