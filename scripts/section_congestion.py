#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("dump")
arguments = parser.parse_args()

# DUMP
units = None
die = None
macros = []
gcells = []
for line in open(arguments.dump):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "units":
        units = float(fields[1])
    elif fields[0] == "die":
        die = [int(value) for value in fields[1:5]]
    elif fields[0] == "macro":
        match = re.match(r"macro\s+(\{.*\}|\S+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", line)
        macros.append([int(value) for value in match.groups()[1:]])
    elif fields[0] == "gcell":
        layer = fields[1]
        x0, y0, x1, y1 = (int(value) for value in fields[2:6])
        capacity, usage = float(fields[6]), float(fields[7])
        gcells.append((layer, (x0 + x1) / 2, (y0 + y1) / 2, capacity, usage))
if units is None or die is None or len(macros) != 8 or not gcells:
    sys.exit("section_congestion: the dump lacks its units, die, eight macros or gcells")

# SECTIONS
# Rows of macros from north to south; the columns' inner edges bound the
# centre channel, the die's edges and the columns' outer edges the corridors.
halo = 10.0 * units
west = sorted((m for m in macros if m[0] + m[2] < die[2]), key=lambda m: -m[1])
east = sorted((m for m in macros if m[0] + m[2] >= die[2]), key=lambda m: -m[1])
if len(west) != 4 or len(east) != 4:
    sys.exit("section_congestion: expected four macros in each column")
channel_x0 = max(m[2] for m in west)
channel_x1 = min(m[0] for m in east)
column_x0 = min(m[0] for m in west)
column_x1 = max(m[2] for m in east)
tops = [max(w[3], e[3]) for w, e in zip(west, east)]
bottoms = [min(w[1], e[1]) for w, e in zip(west, east)]

def section(x, y):
    if x < column_x0 or x > column_x1:
        return "corridors"
    if channel_x0 <= x <= channel_x1:
        return "centre channel"
    if y >= tops[0]:
        return "north strip"
    if y <= bottoms[3]:
        return "south strip"
    for row in range(3):
        if bottoms[row] > y > tops[row + 1]:
            return "gap %d-%d" % (row + 1, row + 2)
    return None

# USE PER SECTION
# Tracks on met2 to met4 only: met1 serves the cells' own pins.
names = ["north strip", "gap 1-2", "gap 2-3", "gap 3-4", "south strip", "centre channel", "corridors"]
totals = {name: [0.0, 0.0, 0.0, 0] for name in names}
for layer, x, y, capacity, usage in gcells:
    if layer not in ("met2", "met3", "met4") or capacity <= 0:
        continue
    name = section(x, y)
    if name is None:
        continue
    total = totals[name]
    total[0] += capacity
    total[1] += usage
    total[2] = max(total[2], usage / capacity)
    total[3] += usage > capacity
print("%-15s %9s %9s %7s %9s %6s" % ("section", "tracks", "used", "use", "worst", "over"))
for name in names:
    capacity, usage, worst, over = totals[name]
    if capacity == 0:
        sys.exit("section_congestion: no gcells in %s" % name)
    print("%-15s %9.0f %9.0f %6.1f%% %8.0f%% %6d" % (name, capacity, usage, 100 * usage / capacity, 100 * worst, over))
