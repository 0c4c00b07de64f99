#!/usr/bin/env python3
"""Pin positions by port group from a DEF, written into the integration notes."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--doc", help="document whose PIN POSITIONS block is replaced")
parser.add_argument("--run", required=True, help="run and commit named in the table's caption")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (\-?\d+) (\-?\d+) \) \( (\-?\d+) (\-?\d+) \)", text)
die_x1, die_y1 = int(die.group(3)), int(die.group(4))
pins_block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
if not pins_block:
    sys.exit("no PINS section in " + arguments.def_file)

# PLACED PINS
groups = {}
for entry in pins_block.group(1).split(";"):
    name = re.search(r"^\s*-\s+(\S+)", entry)
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (\-?\d+) (\-?\d+) \)", entry)
    if not name or "USE POWER" in entry or "USE GROUND" in entry:
        continue
    if not placed:
        sys.exit("pin without a position: " + name.group(1))
    port = re.sub(r"\[\d+\]$", "", name.group(1).replace("\\", ""))
    x, y = int(placed.group(1)), int(placed.group(2))
    # A pin's origin is the centre of its shape, just inside the edge.
    distances = {"north": die_y1 - y, "south": y, "west": x, "east": die_x1 - x}
    edge = min(distances, key=distances.get)
    if distances[edge] > 2 * units:
        sys.exit("pin away from every edge: " + name.group(1))
    along = x if edge in ("north", "south") else y
    groups.setdefault((edge, port), []).append(along / units)

# TABLE
rows = [("edge", "port", "pins", "from (um)", "to (um)")]
for (edge, port), positions in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]))):
    rows.append((edge, port, str(len(positions)), f"{min(positions):.2f}", f"{max(positions):.2f}"))
widths = [max(len(row[column]) for row in rows) for column in range(5)]
rule = "  ".join("=" * width for width in widths)
lines = [f"Written by ``scripts/pin_table.py`` from the final DEF of {arguments.run}. Positions run",
         "west to east on the north and south edges and south to north on the west",
         "and east edges, measured from the die's lower left corner.", "", rule]
lines.append("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
lines.append(rule)
for row in rows[1:]:
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
lines.append(rule)
table = "\n".join(lines)

if arguments.doc:
    doc = open(arguments.doc).read()
    begin, end = ".. BEGIN PIN POSITIONS", ".. END PIN POSITIONS"
    if begin not in doc or end not in doc:
        sys.exit("no PIN POSITIONS block in " + arguments.doc)
    head, rest = doc.split(begin, 1)
    tail = rest.split(end, 1)[1]
    open(arguments.doc, "w").write(head + begin + "\n\n" + table + "\n\n" + end + tail)
else:
    print(table)
