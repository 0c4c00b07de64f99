#!/usr/bin/env python3
import argparse
import os
import re
import sys

failures = []


def fail(message):
    failures.append(message)


def stop():
    for message in failures[:40]:
        print("FAIL " + message)
    if len(failures) > 40:
        print("FAIL and %d more" % (len(failures) - 40))
    sys.exit(1)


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
    "5_4_eco_contacts": "ECO round, contacts",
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
    ("timing repair, split loads", r"split\d+", BUFFER, REPAIR),
    ("timing repair, remapped gates", r"remap\d+", r"sky130_fd_sc_hd__\w+", REPAIR),
    ("repair for slew", r"load_slew\d+", BUFFER + "|" + DELAY, REPAIR),
    ("repair for load", r"max_cap\d+", BUFFER, REPAIR),
    ("repair for fanout", r"fanout\d+", BUFFER, REPAIR),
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


# STAGE LIST
# A merged entry such as 4_2_hold_shift+4_3_hold_capture=4_cts lets the one
# database stand in for the listed stages where none of them was written.
def merged_stages(text):
    merged = {}
    for entry in text.split():
        names, database = entry.split("=")
        merged[database] = names.split("+")
    return merged


def choose_databases(stages, merged, results, reference):
    chosen = []
    for stage in stages:
        if os.path.isfile(os.path.join(results, stage + ".odb")):
            chosen.append(stage)
            continue
        stand_in = [database for database, names in merged.items() if stage in names]
        if stand_in and not any(os.path.isfile(os.path.join(results, name + ".odb")) for name in merged[stand_in[0]]):
            if os.path.isfile(os.path.join(results, stand_in[0] + ".odb")):
                if stand_in[0] not in chosen:
                    chosen.append(stand_in[0])
                continue
        fail("database %s.odb is missing in %s" % (stage, results))
    if not os.path.isfile(os.path.join(results, reference + ".odb")):
        fail("reference database %s.odb is missing in %s" % (reference, results))
    return chosen


# DUMPS
# Connections (net, pin and port lines) are kept where the dump holds them.
class Dump:
    def __init__(self, units, design_area, sizes, instances):
        self.units = units
        self.design_area = design_area
        self.sizes = sizes
        self.instances = instances
        self.nets = {}
        self.pins = {}
        self.ports = {}


def read_dump(folder, stage):
    path = os.path.join(folder, stage + ".txt")
    if not os.path.isfile(path):
        fail("no dump of %s (%s)" % (stage, path))
        return None
    units = None
    design_area = None
    sizes = {}
    instances = {}
    nets = {}
    pins = {}
    ports = {}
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
        elif fields[0] == "net" and len(fields) == 4:
            nets[fields[1]] = (fields[2], float(fields[3]), [])
        elif fields[0] == "pin" and len(fields) == 5 and fields[4] in nets:
            pins.setdefault(fields[1], []).append((fields[2], fields[3], fields[4]))
            nets[fields[4]][2].append((fields[1], fields[2], fields[3]))
        elif fields[0] == "port" and len(fields) == 4 and fields[3] in nets:
            ports[fields[1]] = (fields[2], fields[3])
        else:
            fail("%s: line not understood: %s" % (path, line.strip()))
            return None
    missing = set(instances.values()) - set(sizes)
    if units is None or design_area is None or not instances or missing:
        fail("%s lacks its units, design area, instances or masters %s" % (path, " ".join(sorted(missing))))
        return None
    dump = Dump(units, design_area, sizes, instances)
    dump.nets = nets
    dump.pins = pins
    dump.ports = ports
    return dump


def read_dumps(folder, order):
    dumps = {stage: read_dump(folder, stage) for stage in order}
    if failures:
        stop()
    if any(dump.units != dumps[order[-1]].units for dump in dumps.values()):
        fail("the databases differ in their units")
        stop()
    return dumps


# ATTRIBUTION
# A cell belongs to the first database from which its name stays in every
# later one. A name that a later session gives again to a new cell, after
# the first cell of that name was removed, is so counted where it came back.
class Sources:
    pass


def attribute(reference_stage, stages, dumps):
    sources = Sources()
    sizes = {}
    for dump in dumps.values():
        sizes.update(dump.sizes)
    sources.sizes = sizes
    sources.units = dumps[stages[-1]].units
    reference = dumps[reference_stage].instances
    final = dumps[stages[-1]].instances
    sources.reference = reference
    sources.final = final

    def is_macro(master):
        return sizes[master][0] == "BLOCK"

    def area(master):
        return sizes[master][1]

    sources.is_macro = is_macro
    sources.area = area
    rows = {}
    resized = {}
    removed = {}
    returned = 0

    previous = reference
    for stage in stages:
        current = dumps[stage].instances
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
        current = dumps[stage].instances
        for name in current:
            if name in reference:
                continue
            if name not in first_seen:
                first_seen[name] = index
            elif dumps[stages[index - 1]].instances.get(name) is None and index > 0:
                first_seen[name] = index
                if name in final:
                    returned += 1

    causes = {}
    for name, index in first_seen.items():
        stage = stages[index]
        master = dumps[stage].instances[name]
        if is_macro(master):
            fail("macro %s appears in %s but not in the reference" % (name, stage))
            continue
        cause, problem = classify(name, master, stage)
        if problem:
            fail(problem)
            continue
        causes[name] = (stage, cause)
        entry = rows.setdefault((stage, cause), {"cells": 0, "inverters": 0, "area": 0, "gone": 0})
        if name in final:
            entry["cells"] += 1
            entry["area"] += area(final[name])
            entry["inverters"] += 1 if INVERTER.match(final[name]) else 0
        else:
            entry["gone"] += 1
    if failures:
        stop()
    sources.rows = rows
    sources.resized = resized
    sources.removed = removed
    sources.returned = returned
    sources.causes = causes
    return sources


# TOTALS
# The parts must give the final standard-cell area exactly, in database
# units, or the table is wrong.
def check_totals(sources, final_dump):
    is_macro = sources.is_macro
    area = sources.area
    reference = sources.reference
    final = sources.final
    rows = sources.rows
    totals = {}
    macros_reference = sorted(name for name, master in reference.items() if is_macro(master))
    macros_final = sorted(name for name, master in final.items() if is_macro(master))
    if macros_reference != macros_final:
        fail("the macros of the reference and the final database differ")
    totals["synthesized_area"] = sum(area(master) for master in reference.values() if not is_macro(master))
    totals["synthesized_cells"] = sum(1 for master in reference.values() if not is_macro(master))
    totals["final_area"] = sum(area(master) for master in final.values() if not is_macro(master))
    totals["final_cells"] = sum(1 for master in final.values() if not is_macro(master))
    totals["room_area"] = sum(entry["area"] for (stage, cause), entry in rows.items() if cause in ROOM)
    totals["room_cells"] = sum(entry["cells"] for (stage, cause), entry in rows.items() if cause in ROOM)
    totals["added_area"] = sum(entry["area"] for entry in rows.values())
    totals["added_cells"] = sum(entry["cells"] for entry in rows.values())
    resized_area = sum(entry[1] for entry in sources.resized.values())
    removed_area = sum(entry[1] for entry in sources.removed.values())
    removed_cells = sum(-entry[0] for entry in sources.removed.values())
    parts_area = totals["synthesized_area"] + resized_area + removed_area + totals["added_area"]
    parts_cells = totals["synthesized_cells"] + removed_cells + totals["added_cells"]
    units = sources.units
    if parts_area != totals["final_area"] or parts_cells != totals["final_cells"]:
        fail("the parts give %d cells and %.3f um2, the final database holds %d cells and %.3f um2"
             % (parts_cells, parts_area / units**2, totals["final_cells"], totals["final_area"] / units**2))

    # The tool's design area leaves out spacers (fill) and counts the macros.
    sizes = sources.sizes
    macro_area = sum(area(master) for master in final.values() if is_macro(master))
    spacer_area = sum(area(master) for master in final.values() if sizes[master][0] == "CORE_SPACER")
    tool_area = final_dump.design_area - macro_area / units**2
    own_area = (parts_area - spacer_area) / units**2
    if abs(tool_area - own_area) > 0.1:
        fail("the parts give %.3f um2 of cells without fill, the final database's design area less its macros is %.3f um2"
             % (own_area, tool_area))
    if failures:
        stop()
    return totals


def step_of(stage):
    return "%s (%s)" % (STEPS.get(stage, stage), stage)


# TABLE
def write_table(sources, totals, reference_stage, stages, merged, run, rst, text):
    units = sources.units
    rows = sources.rows
    resized = sources.resized
    removed = sources.removed
    final_cells = totals["final_cells"]
    final_area = totals["final_area"]
    room_area = totals["room_area"]
    room_cells = totals["room_cells"]
    square = float(units * units)
    lines = []
    lines.append(("synthesized netlist (%s)" % reference_stage, "standard cells", totals["synthesized_cells"], "",
                  totals["synthesized_area"] / square, ""))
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
        text_line = []
        for column, value in enumerate(line):
            text_line.append(str(value).rjust(widths[column]) if column >= 2 else str(value).ljust(widths[column]))
        return "  ".join(text_line).rstrip()

    notes = [
        "Cells of the final database (%s) by the step that added them, against the synthesized netlist (%s)%s."
        % (stages[-1], reference_stage, ", " + run if run else ""),
        "Added cells count at their final size. The last column counts cells that the step added and a later one removed.",
    ]
    for database, names in merged.items():
        if database in stages:
            notes.append("%s are missing, so %s stands for both steps together." % (" and ".join(n + ".odb" for n in names), database + ".odb"))
    if sources.returned:
        notes.append("%d names were given again to new cells after their first cells had gone, and count where they came back."
                     % sources.returned)

    rule = "  ".join("=" * width for width in widths)
    if rst:
        with open(rst, "w") as out:
            for note in notes:
                out.write(note + "\n\n")
            out.write(rule + "\n" + formatted(cells[0]) + "\n" + rule + "\n")
            for line in cells[1:]:
                out.write(formatted(line) + "\n")
            out.write(rule + "\n")
    if text:
        with open(text, "w") as out:
            for note in notes:
                out.write(note + "\n")
            out.write("\n" + formatted(cells[0]) + "\n")
            for line in cells[1:]:
                out.write(formatted(line) + "\n")


def main():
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

    stages = arguments.stages.split()
    merged = merged_stages(arguments.merged)
    if arguments.databases:
        chosen = choose_databases(stages, merged, arguments.results, arguments.reference)
        if failures:
            stop()
        print(" ".join(chosen))
        sys.exit(0)

    order = [arguments.reference] + stages
    dumps = read_dumps(arguments.dumps, order)
    sources = attribute(arguments.reference, stages, dumps)
    totals = check_totals(sources, dumps[order[-1]])
    write_table(sources, totals, arguments.reference, stages, merged, arguments.run, arguments.rst, arguments.text)
    print("cell sources: %d added cells, %d synthesized, final %d cells of %.1f um2"
          % (totals["added_cells"], totals["final_cells"] - totals["added_cells"], totals["final_cells"],
             totals["final_area"] / float(sources.units ** 2)))


if __name__ == "__main__":
    main()
