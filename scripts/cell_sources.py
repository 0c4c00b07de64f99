#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--merged", default="")
parser.add_argument("--results")
parser.add_argument("--databases", action="store_true")
parser.add_argument("--dumps")
parser.add_argument("--run", default="")
parser.add_argument("--rst")
parser.add_argument("--text")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)


def stop():
    for message in failures[:40]:
        print("FAIL " + message)
    if len(failures) > 40:
        print("FAIL and %d more" % (len(failures) - 40))
    sys.exit(1)


# STAGE LIST
# A merged entry such as 4_2_hold_shift+4_3_hold_capture=4_cts lets the one
# database stand in for the listed stages where none of them was written.
stages = arguments.stages.split()
merged = {}
for entry in arguments.merged.split():
    names, database = entry.split("=")
    merged[database] = names.split("+")

if arguments.databases:
    chosen = []
    for stage in stages:
        if os.path.isfile(os.path.join(arguments.results, stage + ".odb")):
            chosen.append(stage)
            continue
        stand_in = [database for database, names in merged.items() if stage in names]
        if stand_in and not any(os.path.isfile(os.path.join(arguments.results, name + ".odb")) for name in merged[stand_in[0]]):
            if os.path.isfile(os.path.join(arguments.results, stand_in[0] + ".odb")):
                if stand_in[0] not in chosen:
                    chosen.append(stand_in[0])
                continue
        fail("database %s.odb is missing in %s" % (stage, arguments.results))
    if not os.path.isfile(os.path.join(arguments.results, arguments.reference + ".odb")):
        fail("reference database %s.odb is missing in %s" % (arguments.reference, arguments.results))
    if failures:
        stop()
    print(" ".join(chosen))
    sys.exit(0)

STEPS = {
    "2_1_floorplan": "floorplan",
    "2_floorplan": "taps, scan swap, power grid",
    "3_3_place_gp": "global placement",
    "3_4_place_resized": "placement repair",
    "3_5_place_dp": "detailed placement",
    "4_1_cts": "clock tree and repair on it",
    "4_2_hold_shift": "hold session, shift",
    "4_3_hold_capture": "hold session, capture",
    "4_cts": "hold sessions, shift and capture",
    "5_1_grt": "global route and its repair",
    "5_2_route": "detailed route",
    "5_3_fillcell": "fill",
    "5_4_eco_clock_slew": "ECO round, clock slew",
    "5_4_eco_clock": "ECO round, clock",
    "5_4_eco_clock_again": "ECO round, clock again",
    "5_4_eco_func": "ECO round, func",
    "5_4_eco_shift": "ECO round, shift",
    "5_4_eco_capture": "ECO round, capture",
    "5_4_eco_slew": "ECO round, slew",
    "5_4_eco_slew_again": "ECO round, slew again",
    "5_4_eco_slew_last": "ECO round, slew last",
    "6_final": "final",
}

# CLASSES
# Name, master and the stages where the class may appear. The first match
# counts. Fill and decap are room, not logic, and are totalled apart.
REPAIR = r"2_1_floorplan|3_3_place_gp|3_4_place_resized|4_1_cts|5_1_grt|5_4_eco_\w+"
HOLD = r"4_1_cts|4_2_hold_shift|4_3_hold_capture|4_cts|5_1_grt|5_4_eco_\w+"
BUFFER = r"sky130_fd_sc_hd__(clk)?(buf|bufbuf|bufinv|inv|clkinv)_\d+"
DELAY = r"sky130_fd_sc_hd__(clk)?(buf|dlygate|dlybuf|clkdlybuf|dlymetal)\w*_\d+"
CLASSES = [
    ("taps", r"TAP_\w+", r"sky130_fd_sc_hd__tapvpwrvgnd_1", r"2_floorplan"),
    ("fill", r"FILLER_\w+", r"sky130_fd_sc_hd__fill_\d+", r"5_3_fillcell|5_4_eco_\w+"),
    ("decap", r"FILLER_\w+", r"sky130_fd_sc_hd__decap_\d+", r"5_3_fillcell|5_4_eco_\w+"),
    ("spares", r"spare_\w+", r".*", r".*"),
    ("ties", r".*", r"sky130_fd_sc_hd__conb_1", r"2_1_floorplan"),
    ("antenna diodes", r"ANTENNA_\w+", r"sky130_fd_sc_hd__diode_2", r"5_1_grt|5_2_route|5_4_eco_\w+"),
    ("antenna repeaters", r"antbuf\d+", BUFFER, r"5_1_grt|5_2_route|5_4_eco_\w+"),
    ("antenna loads", r"antload\d+", BUFFER, r"5_1_grt|5_2_route|5_4_eco_\w+"),
    ("hold buffers", r"hold\d+", DELAY, HOLD),
    ("DFI output load buffers", r"dfi_output_load\d+", BUFFER, r"4_1_cts|5_1_grt"),
    ("DFI read delays", r"dfi_\w+", DELAY, r"3_5_place_dp|4_1_cts|5_1_grt|5_4_eco_\w+"),
    ("port buffers, placer", r"(input|output)\d+", BUFFER, r"3_3_place_gp"),
    ("port buffers, own", r"port_buffer\d+", BUFFER, r"4_1_cts"),
    ("tree buffers", r"clk_(core|nand|ctl|shift)_\w+|clkbuf_(leaf_)?\d+_\w+", BUFFER, r"4_1_cts"),
    ("tree balance delays", r"clk_balance\d+", DELAY, r"4_1_cts"),
    ("scan_en tree", r"scan_en_\w+", BUFFER, r"4_1_cts"),
    ("scan lockup latches", r"scan_lockup_\d+_\d+", r"sky130_fd_sc_hd__dlxtn_\d+", r"3_3_place_gp"),
    ("tree buffers in place of a gate", r"clk_core_match_\d+", DELAY, r"4_1_cts"),
    ("clock gate copies", r".*_copy\d+", r"sky130_fd_sc_hd__sdlclkp_\d+", r"4_1_cts"),
    ("controller AND-OR copies", r".*_copy\d+", r"sky130_fd_sc_hd__a22o_\d+", r"4_1_cts"),
    ("tree re-balance, routed", r"clk_rebalance\w*", BUFFER + "|" + DELAY, r"5_4_eco_clock\w*"),
    ("timing repair, rebuffering", r"rebuffer\d+", BUFFER + "|" + DELAY, REPAIR),
    ("timing repair, remapped gates", r"remap\d+", r"sky130_fd_sc_hd__\w+", REPAIR),
    ("repair for slew", r"load_slew\d+", BUFFER + "|" + DELAY, REPAIR),
    ("repair for load", r"max_cap\d+", BUFFER, REPAIR),
    ("repair for wire length", r"wire\d+", BUFFER, REPAIR),
]
ROOM = ("fill", "decap")
INVERTER = re.compile(r"sky130_fd_sc_hd__(clk)?inv_\d+$")
SCAN = re.compile(r"sky130_fd_sc_hd__sdf")


def classify(name, master, stage):
    for cause, name_pattern, master_pattern, allowed in CLASSES:
        if re.fullmatch(name_pattern, name) and re.fullmatch(master_pattern, master):
            if not re.fullmatch(allowed, stage):
                return None, "%s (%s) is %s, which %s should not add" % (name, master, cause, stage)
            return cause, None
    return None, "%s (%s), first in %s, fits no class" % (name, master, stage)


# DUMPS
def read_dump(stage):
    path = os.path.join(arguments.dumps, stage + ".txt")
    if not os.path.isfile(path):
        fail("no dump of %s (%s)" % (stage, path))
        return None
    units = None
    design_area = None
    sizes = {}
    instances = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "units" and len(fields) == 2:
            units = int(fields[1])
        elif fields[0] == "design_area" and len(fields) == 2:
            design_area = float(fields[1])
        elif fields[0] == "master" and len(fields) == 5:
            sizes[fields[1]] = (fields[2], int(fields[3]) * int(fields[4]))
        elif fields[0] == "inst" and len(fields) == 3:
            instances[fields[1]] = fields[2]
        else:
            fail("%s: line not understood: %s" % (path, line.strip()))
            return None
    missing = set(instances.values()) - set(sizes)
    if units is None or design_area is None or not instances or missing:
        fail("%s lacks its units, design area, instances or masters %s" % (path, " ".join(sorted(missing))))
        return None
    return units, sizes, instances, design_area


order = [arguments.reference] + stages
dumps = {stage: read_dump(stage) for stage in order}
if failures:
    stop()
units = dumps[order[-1]][0]
if any(dump[0] != units for dump in dumps.values()):
    fail("the databases differ in their units")
    stop()
sizes = {}
for dump in dumps.values():
    sizes.update(dump[1])


def is_macro(master):
    return sizes[master][0] == "BLOCK"


def area(master):
    return sizes[master][1]


# ATTRIBUTION
# A cell belongs to the first database from which its name stays in every
# later one. A name that a later session gives again to a new cell, after
# the first cell of that name was removed, is so counted where it came back.
reference = dumps[arguments.reference][2]
final = dumps[order[-1]][2]
rows = {}
resized = {}
removed = {}
added_gone = {}
returned = 0


def row(stage, cause):
    return rows.setdefault((stage, cause), {"cells": 0, "inverters": 0, "area": 0, "gone": 0})


previous = reference
for stage in stages:
    current = dumps[stage][2]
    for name, master in current.items():
        if is_macro(master):
            continue
        before = previous.get(name)
        if before is not None and before != master and name in reference:
            change = "scan swap" if SCAN.match(master) and not SCAN.match(before) else "resized"
            entry = resized.setdefault((stage, change), [0, 0])
            entry[0] += 1
            entry[1] += area(master) - area(before)
    for name, master in previous.items():
        if name not in current and not is_macro(master) and name in reference:
            entry = removed.setdefault(stage, [0, 0])
            entry[0] += 1
            entry[1] -= area(master)
    previous = current

first_seen = {}
for index, stage in enumerate(stages):
    current = dumps[stage][2]
    for name in current:
        if name in reference:
            continue
        if name not in first_seen:
            first_seen[name] = index
        elif dumps[stages[index - 1]][2].get(name) is None and index > 0:
            first_seen[name] = index
            if name in final:
                returned += 1

for name, index in first_seen.items():
    stage = stages[index]
    master = dumps[stage][2][name]
    if is_macro(master):
        fail("macro %s appears in %s but not in the reference" % (name, stage))
        continue
    cause, problem = classify(name, master, stage)
    if problem:
        fail(problem)
        continue
    entry = row(stage, cause)
    if name in final:
        entry["cells"] += 1
        entry["area"] += area(final[name])
        entry["inverters"] += 1 if INVERTER.match(final[name]) else 0
    else:
        entry["gone"] += 1
if failures:
    stop()

# TOTALS
# The parts must give the final standard-cell area exactly, in database
# units, or the table is wrong.
macros_reference = sorted(name for name, master in reference.items() if is_macro(master))
macros_final = sorted(name for name, master in final.items() if is_macro(master))
if macros_reference != macros_final:
    fail("the macros of the reference and the final database differ")
synthesized_area = sum(area(master) for master in reference.values() if not is_macro(master))
synthesized_cells = sum(1 for master in reference.values() if not is_macro(master))
final_area = sum(area(master) for master in final.values() if not is_macro(master))
final_cells = sum(1 for master in final.values() if not is_macro(master))
room_area = sum(entry["area"] for (stage, cause), entry in rows.items() if cause in ROOM)
room_cells = sum(entry["cells"] for (stage, cause), entry in rows.items() if cause in ROOM)
added_area = sum(entry["area"] for entry in rows.values())
added_cells = sum(entry["cells"] for entry in rows.values())
resized_area = sum(entry[1] for entry in resized.values())
removed_area = sum(entry[1] for entry in removed.values())
removed_cells = sum(-entry[0] for entry in removed.values())
parts_area = synthesized_area + resized_area + removed_area + added_area
parts_cells = synthesized_cells + removed_cells + added_cells
if parts_area != final_area or parts_cells != final_cells:
    fail("the parts give %d cells and %.3f um2, the final database holds %d cells and %.3f um2"
         % (parts_cells, parts_area / units**2, final_cells, final_area / units**2))

# The tool's design area leaves out spacers (fill) and counts the macros.
macro_area = sum(area(master) for master in final.values() if is_macro(master))
spacer_area = sum(area(master) for master in final.values() if sizes[master][0] == "CORE_SPACER")
tool_area = dumps[order[-1]][3] - macro_area / units**2
own_area = (parts_area - spacer_area) / units**2
if abs(tool_area - own_area) > 0.1:
    fail("the parts give %.3f um2 of cells without fill, the final database's design area less its macros is %.3f um2"
         % (own_area, tool_area))
if failures:
    stop()

# TABLE
square = float(units * units)
lines = []


def step_of(stage):
    return "%s (%s)" % (STEPS.get(stage, stage), stage)


lines.append(("synthesized netlist (%s)" % arguments.reference, "standard cells", synthesized_cells, "", synthesized_area / square, ""))
for stage in stages:
    if stage in removed:
        lines.append((step_of(stage), "synthesized cells removed", -removed[stage][0], "", removed[stage][1] / square, ""))
    for change in ("scan swap", "resized"):
        if (stage, change) in resized:
            entry = resized[(stage, change)]
            lines.append((step_of(stage), "synthesized cells, " + change, entry[0], "", entry[1] / square, ""))
    for cause, *_ in CLASSES:
        if cause in ROOM or (stage, cause) not in rows:
            continue
        entry = rows[(stage, cause)]
        lines.append((step_of(stage), cause, entry["cells"], entry["inverters"] or "", entry["area"] / square, entry["gone"] or ""))
if not any(key[1] == "spares" for key in rows):
    lines.append(("all steps", "spares", 0, "", 0.0, ""))
tap_cells = sum(entry["cells"] for (stage, cause), entry in rows.items() if cause == "taps")
tap_area = sum(entry["area"] for (stage, cause), entry in rows.items() if cause == "taps")
logic_cells = final_cells - room_cells
lines.append(("all steps", "logic without taps", logic_cells - tap_cells, "", (final_area - room_area - tap_area) / square, ""))
lines.append(("all steps", "logic and taps", logic_cells, "", (final_area - room_area) / square, ""))
for stage in stages:
    for cause in ROOM:
        if (stage, cause) in rows:
            entry = rows[(stage, cause)]
            lines.append((step_of(stage), cause, entry["cells"], "", entry["area"] / square, entry["gone"] or ""))
if not any(key[1] == "decap" for key in rows):
    lines.append(("all steps", "decap", 0, "", 0.0, ""))
lines.append(("all steps", "final standard cells", final_cells, "", final_area / square, ""))

headings = ("step (database)", "cause", "cells", "inverters", "area (um2)", "added, removed later")
cells = [headings] + [(step, cause, "{:,}".format(count), "{:,}".format(inverters) if inverters != "" else "",
                       "{:,.1f}".format(area_value), "{:,}".format(gone) if gone != "" else "")
                      for step, cause, count, inverters, area_value, gone in lines]
widths = [max(len(str(line[column])) for line in cells) for column in range(len(headings))]


def formatted(line):
    text = []
    for column, value in enumerate(line):
        text.append(str(value).rjust(widths[column]) if column >= 2 else str(value).ljust(widths[column]))
    return "  ".join(text).rstrip()


notes = [
    "Cells of the final database (%s) by the step that added them, against the synthesized netlist (%s)%s."
    % (order[-1], arguments.reference, ", " + arguments.run if arguments.run else ""),
    "Added cells count at their final size. The last column counts cells that the step added and a later one removed.",
]
for database, names in merged.items():
    if database in stages:
        notes.append("%s are missing, so %s stands for both steps together." % (" and ".join(n + ".odb" for n in names), database + ".odb"))
if returned:
    notes.append("%d names were given again to new cells after their first cells had gone, and count where they came back." % returned)

rule = "  ".join("=" * width for width in widths)
if arguments.rst:
    with open(arguments.rst, "w") as out:
        for note in notes:
            out.write(note + "\n\n")
        out.write(rule + "\n" + formatted(cells[0]) + "\n" + rule + "\n")
        for line in cells[1:]:
            out.write(formatted(line) + "\n")
        out.write(rule + "\n")
if arguments.text:
    with open(arguments.text, "w") as out:
        for note in notes:
            out.write(note + "\n")
        out.write("\n" + formatted(cells[0]) + "\n")
        for line in cells[1:]:
            out.write(formatted(line) + "\n")
print("cell sources: %d added cells, %d synthesized, final %d cells of %.1f um2"
      % (added_cells, final_cells - added_cells, final_cells, final_area / square))
