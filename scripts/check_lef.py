#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"
RECT = re.compile(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def fail(message):
    sys.exit(f"check_lef: {message}")


def read_dump(path):
    size = None
    pins = defaultdict(list)
    kinds = {}
    obstructions = defaultdict(list)
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            words = line.split()
            if words[0] == "size":
                size = (int(words[1]), int(words[2]))
            elif words[0] == "pin":
                name, kind, layer = words[1:4]
                pins[name].append((layer, *map(int, words[4:8])))
                kinds[name] = kind
            elif words[0] == "obs":
                obstructions[words[1]].append(tuple(map(int, words[2:6])))
            else:
                fail(f"{path}:{number}: line not understood")
    if size is None or not pins:
        fail(f"{path}: no macro size or no pins")
    return size, pins, kinds, obstructions


# The PINS section of the final DEF, with each port shape moved to its place.
def read_def(path):
    die = None
    pins = defaultdict(list)
    with open(path) as layout:
        for line in layout:
            if line.startswith("DIEAREA"):
                numbers = list(map(int, re.findall(r"-?\d+", line)))
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            if line.startswith("PINS"):
                break
        else:
            fail(f"{path}: no PINS section")
        text = []
        for line in layout:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            fail(f"{path}: PINS section not closed")
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"{path}: pin statement not understood: {statement.strip()[:80]!r}")
        name = words[1].replace("\\", "")
        for port in statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]:
            placement = PLACEMENT.search(port)
            if not placement:
                fail(f"{path}: pin {name} has an unplaced port")
            x, y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
            if orientation != "N":
                fail(f"{path}: pin {name} in orientation {orientation}, which this check does not handle")
            for layer, x1, y1, x2, y2 in RECT.findall(port):
                pins[name].append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    if die is None or not pins:
        fail(f"{path}: no die area or no pins")
    return die, pins


def edges(shapes, size):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if x1 == 0:
            found.add("west")
        if x2 == size[0]:
            found.add("east")
        if y1 == 0:
            found.add("south")
        if y2 == size[1]:
            found.add("north")
    return found


# Area of a union of rectangles, on a grid of their own edges.
def union_area(rectangles):
    xs = sorted({x for r in rectangles for x in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="pins and obstructions of the abstract as the layout tool read it")
    parser.add_argument("layout", help="final DEF")
    arguments = parser.parse_args()

    size, lef_pins, kinds, obstructions = read_dump(arguments.dump)
    die, def_pins = read_def(arguments.layout)
    faults = []

    # OUTLINE AND PINS
    if size != die:
        faults.append(f"abstract size {size}, die {die}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name}: in the layout, not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name}: in the abstract, not in the layout")
    for name in sorted(set(lef_pins) & set(def_pins)):
        if Counter(lef_pins[name]) != Counter(def_pins[name]):
            extra = sorted((Counter(lef_pins[name]) - Counter(def_pins[name])).elements())
            missing = sorted((Counter(def_pins[name]) - Counter(lef_pins[name])).elements())
            faults.append(f"{name}: abstract has {extra[:2]}, layout has {missing[:2]}")
            continue
        if edges(lef_pins[name], size) != edges(def_pins[name], die):
            faults.append(f"{name}: on {edges(lef_pins[name], size)} in the abstract, {edges(def_pins[name], die)} in the layout")

    # LAYERS AND EDGES
    count = Counter()
    supply_shapes = []
    for name, shapes in lef_pins.items():
        layers = {shape[0] for shape in shapes}
        sides = edges(shapes, size)
        if kinds[name] in ("POWER", "GROUND"):
            if layers != {SUPPLY_LAYER}:
                faults.append(f"supply pin {name} on {sorted(layers)}")
            if not {"west", "east"} <= sides:
                faults.append(f"supply pin {name} reaches only {sorted(sides)}")
            supply_shapes += [shape[1:] for shape in shapes]
            count[(kinds[name].lower(), SUPPLY_LAYER, "west and east")] += 1
        else:
            if not layers <= set(SIGNAL_LAYERS) or len(sides) != 1:
                faults.append(f"signal pin {name} on {sorted(layers)} at {sorted(sides) or 'no edge'}")
            count[("signal", "/".join(sorted(layers)), "/".join(sorted(sides)))] += 1

    # OBSTRUCTIONS
    whole = (0, 0, size[0], size[1])
    for layer in SIGNAL_LAYERS:
        if union_area(obstructions.get(layer, [])) != size[0] * size[1]:
            faults.append(f"{layer} is not obstructed over the whole block")
    met5 = obstructions.get(SUPPLY_LAYER, [])
    if union_area(met5 + supply_shapes) != size[0] * size[1]:
        faults.append(f"{SUPPLY_LAYER} obstructions and supply pins leave part of the block open")
    for box in met5:
        if any(overlap(box, shape) for shape in supply_shapes):
            faults.append(f"{SUPPLY_LAYER} obstruction {box} covers a supply pin")
            break
    for layer in sorted(set(obstructions) - set(SIGNAL_LAYERS) - {SUPPLY_LAYER, "li1"}):
        faults.append(f"obstruction on {layer}")
    if any(box != whole for layer in SIGNAL_LAYERS for box in obstructions.get(layer, [])):
        faults.append("signal layers hold obstructions other than the whole block")

    # REPORT
    for (kind, layer, side), number in sorted(count.items()):
        print(f"{number:4d} {kind} pins on {layer}, {side}")
    for layer in sorted(obstructions):
        print(f"obstruction {layer}: {len(obstructions[layer])} rectangles, "
              f"{union_area(obstructions[layer]) / (size[0] * size[1]):.1%} of the block")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        fail(f"{len(faults)} differences between the abstract and the layout")
    print(f"check_lef: {len(lef_pins)} pins equal in position, layer and edge to the layout, obstructions as required")


if __name__ == "__main__":
    main()
