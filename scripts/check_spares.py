#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^spare_g(\d+)_")


def fail(message):
    print(f"check_spares: {message}")
    sys.exit(1)


# Signal inputs and outputs of each master.
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        master = pin = None
        direction = use = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {"input": set(), "output": set()}
                elif words[0] == "PIN" and master:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1].lower()
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                    if use in ("SIGNAL", "CLOCK") and direction in ("input", "output"):
                        pins[master][direction].add(pin)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return pins


# Spare cells (master, status, location) and the pins of every net that
# reaches one.
def read_def(path):
    cells = {}
    connections = {}
    with open(path) as def_file:
        text = def_file.read()

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail(f"{path}: no COMPONENTS section")
    for statement in components.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or not SPARE.match(words[1]):
            continue
        status, location = None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                status = word
                location = (int(words[index + 2]), int(words[index + 3]))
        cells[words[1]] = {"master": words[2], "status": status, "location": location}

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        fail(f"{path}: no NETS section")
    for statement in nets.group(1).split(";"):
        statement = statement.split("+")[0]
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, body = match.groups()
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        if any(SPARE.match(instance) for instance, _ in pins):
            for instance, pin in pins:
                connections.setdefault(instance, {})[pin] = name
            connections.setdefault(("net", name), {})["pins"] = pins
    return cells, connections


def check_structure(cells, connections, lef_pins, used):
    faults = []
    groups = {}
    for name in cells:
        groups.setdefault(SPARE.match(name).group(1), []).append(name)
    for group, members in sorted(groups.items()):
        tie = f"spare_g{group}_tie"
        net = f"spare_g{group}_tie_lo"
        if tie not in cells:
            faults.append(f"group {group} has no tie cell {tie}")
            continue
        if connections.get(tie, {}).get("LO") != net:
            faults.append(f"{tie} LO does not drive {net}")
        expected = {(tie, "LO")}
        for name in members:
            master = cells[name]["master"]
            if master not in lef_pins:
                faults.append(f"{name}: master {master} not in the LEF")
                continue
            pins = connections.get(name, {})
            if name in used:
                # A used spare has left its tie net and drives the change.
                for pin in lef_pins[master]["input"]:
                    if pins.get(pin) in (None, net):
                        faults.append(f"{name}/{pin} is declared used but is on {pins.get(pin, 'no net')}")
                if not any(pin in pins for pin in lef_pins[master]["output"]):
                    faults.append(f"{name} is declared used but drives nothing")
                continue
            for pin in lef_pins[master]["input"]:
                if pins.get(pin) != net:
                    faults.append(f"{name}/{pin} is on {pins.get(pin, 'no net')}, not {net}")
                expected.add((name, pin))
            for pin in lef_pins[master]["output"]:
                if pin in pins and (name, pin) != (tie, "LO"):
                    faults.append(f"{name}/{pin} drives {pins[pin]}")
        found = set(connections.get(("net", net), {}).get("pins", []))
        for instance, pin in sorted(found - expected):
            # A used tie cell may hold the input of a gate outside the spares low.
            if tie in used and not SPARE.match(instance):
                continue
            faults.append(f"{net} also reaches {instance}/{pin}")
    return groups, faults


def compare(reference, checked, reference_connections, checked_connections, used):
    faults = []
    moved = 0.0
    for name, cell in sorted(reference.items()):
        if name not in checked:
            faults.append(f"{name} is gone")
            continue
        other = checked[name]
        if other["master"] != cell["master"]:
            faults.append(f"{name} is {other['master']}, was {cell['master']}")
        if other["status"] not in ("PLACED", "FIXED"):
            faults.append(f"{name} is not placed")
        elif cell["location"]:
            dx = abs(other["location"][0] - cell["location"][0])
            dy = abs(other["location"][1] - cell["location"][1])
            moved = max(moved, (dx + dy) / 1000.0)
        if name in used:
            continue
        before = {pin: net for pin, net in reference_connections.get(name, {}).items()}
        after = {pin: net for pin, net in checked_connections.get(name, {}).items()}
        if before != after:
            changed = sorted(set(before.items()) ^ set(after.items()))
            faults.append(f"{name} pins changed: {changed[:4]}")
    for name in sorted(set(checked) - set(reference)):
        faults.append(f"{name} is not in the reference")
    return moved, faults


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cells of a DEF to those of the DEF they were placed in.")
    parser.add_argument("def_file", help="DEF to check, such as the final layout's")
    parser.add_argument("--reference", required=True, help="DEF that the spare cells were placed in")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the pin directions")
    parser.add_argument("--used", help="file naming the spare cells that a metal change uses, one a line")
    arguments = parser.parse_args()

    used = set()
    if arguments.used:
        with open(arguments.used) as names:
            used = {line.split()[0] for line in names if line.strip() and not line.startswith("#")}

    lef_pins = read_lef_pins(arguments.lef)
    reference, reference_connections = read_def(arguments.reference)
    checked, checked_connections = read_def(arguments.def_file)
    if not reference:
        fail(f"{arguments.reference}: no spare cells")

    groups, faults = check_structure(checked, checked_connections, lef_pins, used)
    moved, differences = compare(reference, checked, reference_connections, checked_connections, used)
    faults += differences
    faults += [f"{name} is declared used but is not a spare of the reference" for name in sorted(used - set(reference))]

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_spares: {len(checked)} of {len(reference)} spare cells in {len(groups)} groups, {len(used)} declared used, "
          f"largest move {moved:.2f} um since the reference, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
