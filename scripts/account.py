#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import tomllib

import cell_sources
from cell_sources import fail, failures, stop

PLACED = "3_3_place_gp"
PLACEMENT_REPAIR = "3_4_place_resized"
TREE_STAGE = "4_1_cts"
HOLD_STAGES = (("4_2_hold_shift", "4_3_hold_capture"), ("4_cts",))
GLOBAL_ROUTE = "5_1_grt"

# REASONS
# The repair at placement runs without a wire length limit, so a wire
# repeater serves the slew of a long wire.
REASONS = {
    "load_slew": "slew",
    "wire": "slew",
    "max_cap": "load",
    "fanout": "fanout",
    "rebuffer": "setup",
    "split": "setup",
    "remap": "setup",
}
REASON_ORDER = ("slew", "load", "fanout", "setup")
DESIGN_REPAIR = ("load_slew", "wire", "max_cap", "fanout")
REPAIR_NAME = re.compile(r"([a-z_]+?)\d+")

# PLACEMENT REPAIR LOG
# Its counts of what each pass found and inserted.
FOUND = {
    "RSZ-0034": ("slew", r"Found (\d+) slew violations\."),
    "RSZ-0035": ("fanout", r"Found (\d+) fanout violations\."),
    "RSZ-0036": ("load", r"Found (\d+) capacitance violations\."),
    "RSZ-0037": ("slew", r"Found (\d+) long wires\."),
}
INSERTED = ("RSZ-0038", r"Inserted (\d+) buffers in (\d+) nets\.")
PASS_LINE = re.compile(r"repair of nets up to (\S+) um: ")
SPAN_CLASSES = re.compile(r"set ::repair_classes \{((?:\{\S+ \S+ \S+\} ?)+)\}")

# TREES
# A tree holds every cell that its pin drives through buffers, inverters,
# delay cells and the clock input of clock gates. The controllers' AND-OR
# cells and clk_ctl's mux go with their own domain, so clk_shift's tree
# ends at their inputs.
TREES = ("clk_core", "clk_nand", "clk_ctl", "clk_shift", "scan_en")
CLOCK_TREES = TREES[:4]
PASSING = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv|bufbuf|bufinv|dlybuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
CONTROLLERS = (
    (r"u_core_clock\.u_clock_select\.u_cell(_copy\d+)?", "clk_core"),
    (r"u_nand_clock\.u_clock_select\.u_cell(_copy\d+)?", "clk_nand"),
    (r"u_ctl_clock\.u_cell", "clk_ctl"),
)
REGISTER = re.compile(r"sky130_fd_sc_hd__(s?e?df|dlx|dlr)\w*_\d+$")
ROLES = ("trunk and runs", "balance padding", "gates", "leaves", "tree's own repair")
ROLE_RULES = {
    "trunk and runs": "TREE_root, _repeater, _spine, _trunk, _input, _output, _read*; clkbuf_N_*; pin buffer",
    "balance padding": "clk_balance*, clk_rebalance*, TREE_match_*",
    "gates": "clock gate or AND-OR copy (*_copyN)",
    "leaves": "TREE_leaf_*, clkbuf_leaf_*",
    "tree's own repair": "repair name (load_slew, max_cap, ...)",
}

HOLD_SESSIONS = {
    "4_1_cts": "clock tree step",
    "4_2_hold_shift": "shift session",
    "4_3_hold_capture": "capture session",
    "4_cts": "shift and capture sessions",
    "5_1_grt": "global route",
}

# SECTIONS AND GROUPS
# Rows stand in these sections, and the power summary adds them up by group.
SECTIONS = ["synthesis", "placement repair (%s)" % PLACEMENT_REPAIR] + ["%s tree" % tree for tree in TREES] + [
    "repair at the clock tree step, off the trees", "global-route repair (%s)" % GLOBAL_ROUTE, "hold buffers",
    "ECO rounds", "spares and port buffers", "other cells", "fill"]
GROUPS = ("clock trees", "registers", "logic", "repair buffers", "macros", "taps and fill")
REPAIR_PARTS = ("placement", "clock tree step and trees", "global route", "hold", "ECO")
SIMPLE = {
    "spares": ("spares and port buffers", "spares", "spare_*", "logic"),
    "port buffers, placer": ("spares and port buffers", "port buffers, placer", "input*, output*", "logic"),
    "port buffers, own": ("spares and port buffers", "port buffers, own", "port_buffer*, off the trees", "logic"),
    "ties": ("other cells", "ties", "conb_1 not from synthesis", "logic"),
    "DFI read delays": ("other cells", "DFI read delays", "dfi_read_delay*", "logic"),
    "DFI output load buffers": ("other cells", "DFI output load buffers", "dfi_output_load*", "logic"),
    "scan lockup latches": ("other cells", "scan lockup latches", "scan_lockup_*", "registers"),
    "antenna diodes": ("other cells", "antenna diodes", "ANTENNA_*", "logic"),
    "antenna repeaters": ("other cells", "antenna repeaters", "antbuf*", "logic"),
    "antenna loads": ("other cells", "antenna loads", "antload*", "logic"),
    "taps": ("other cells", "taps", "TAP_*", "taps and fill"),
}


def session_of(stage):
    if stage.startswith("5_4_eco_"):
        return "ECO round " + stage[len("5_4_eco_"):].replace("_", " ")
    return HOLD_SESSIONS[stage]


def milliwatts(value, sign=""):
    text = ("%" + sign + ".3f") % value
    return text.replace("-", sign) if text == "-0.000" else text


# ROWS
# A row of a change (resize, scan swap) counts the cells changed, which the
# sums leave out; a removal counts its cells as negative.
class Account:
    def __init__(self):
        self.rows = {}
        self.sections = {section: [] for section in SECTIONS}
        self.members = {}

    def row(self, section, label, rule, group, part="", change=False):
        key = (section, label)
        if key not in self.rows:
            self.rows[key] = {"section": section, "row": label, "rule": rule, "group": group, "part": part,
                              "change": change, "cells": 0, "area": 0, "power": {}}
            self.sections[section].append(key)
            self.members[key] = []
        return key

    def add(self, key, name, area):
        self.rows[key]["cells"] += 1
        self.rows[key]["area"] += area
        self.members[key].append(name)

    def ordered(self):
        return [key for section in SECTIONS for key in self.sections[section]]

    def total(self, keys, field, grade=None):
        if field == "cells":
            return sum(self.rows[key]["cells"] for key in keys if not self.rows[key]["change"])
        if field == "area":
            return sum(self.rows[key]["area"] for key in keys)
        return sum(self.rows[key]["power"].get(grade, 0.0) for key in keys)


def read_span_classes(path):
    if not os.path.isfile(path):
        fail("no repair classes file %s" % path)
        return []
    found = SPAN_CLASSES.search(open(path).read())
    if not found:
        fail("%s sets no ::repair_classes" % path)
        return []
    return [float(entry.split()[0]) for entry in re.findall(r"\{([^{}]+)\}", found.group(1))]


def span_label(span, limits):
    lower = 0.0
    for limit in limits:
        if span < limit:
            break
        lower = limit
    if limit == float("inf"):
        return "nets of %g um and longer" % lower
    if lower == 0.0:
        return "nets under %g um" % limit
    return "nets of %g to %g um" % (lower, limit)


def read_repair_log(path):
    if not os.path.isfile(path):
        fail("no placement repair log %s" % path)
        return None
    found = {}
    passes = []
    for line in open(path):
        heading = PASS_LINE.match(line)
        if heading:
            passes.append([heading.group(1), 0])
            continue
        for code, (reason, pattern) in FOUND.items():
            if code in line:
                match = re.search(pattern, line)
                if not match:
                    fail("%s: line not understood: %s" % (path, line.strip()))
                    continue
                found[reason] = found.get(reason, 0) + int(match.group(1))
        if INSERTED[0] in line:
            match = re.search(INSERTED[1], line)
            if not match or not passes:
                fail("%s: line not understood: %s" % (path, line.strip()))
                continue
            passes[-1][1] += int(match.group(1))
    if not passes:
        fail("%s holds no pass of the placement repair" % path)
    return {"found": found, "passes": passes}


# TREE MEMBERS
def owner_of(name):
    for pattern, tree in CONTROLLERS:
        if re.fullmatch(pattern, name):
            return tree
    return None


def tree_members(dump):
    members = {}
    for tree in TREES:
        if tree not in dump.ports:
            fail("the final database has no port %s" % tree)
            continue
        queue = [dump.ports[tree][1]]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin, direction in dump.nets[net][2]:
                if direction != "in":
                    continue
                master = dump.instances[name]
                owner = owner_of(name)
                if owner:
                    if owner != tree:
                        continue
                elif GATE.match(master):
                    if pin != "CLK":
                        continue
                elif not PASSING.match(master):
                    continue
                if name in members and members[name] != tree:
                    fail("%s lies on the trees of both %s and %s" % (name, members[name], tree))
                    continue
                members[name] = tree
                queue.extend(output for _, way, output in dump.pins[name] if way == "out")
    return members


def named_tree(name):
    for tree in TREES:
        if name.startswith(tree + "_"):
            return tree
    return None


def role_of(name, master, tree):
    prefix = re.escape(tree)
    if re.fullmatch(prefix + r"_leaf_\d+|clkbuf_leaf_\d+_\w+", name):
        return "leaves"
    if re.fullmatch(r"clk_balance\d+|clk_rebalance\w*|" + prefix + r"_match_\d+", name):
        return "balance padding"
    if re.fullmatch(prefix + r"_(root|repeater|spine|trunk|input|output|read)\w*|scan_en_\w+|clkbuf_\d+_\w+|port_buffer\d+",
                    name):
        return "trunk and runs"
    if re.fullmatch(r".*_copy\d+", name) and re.match(r"sky130_fd_sc_hd__(s?dlclkp|a22o)_\d+$", master):
        return "gates"
    match = REPAIR_NAME.fullmatch(name)
    if match and match.group(1) in REASONS:
        return "tree's own repair"
    return None


# NET OF A PLACEMENT REPAIR CELL
# Up from the cell's input through the cells that the same step added, to
# the first driver that the placement before it held, whose net there is
# the one repaired. The repair may give the driver's side a new net name,
# so the driver is followed, not the name.
def repaired_net(name, dump, added, placed):
    visited = set()
    while True:
        inputs = [net for pin, direction, net in dump.pins.get(name, []) if direction == "in"]
        if not inputs:
            return None
        net = inputs[0]
        drivers = [(inst, pin) for inst, pin, direction in dump.nets[net][2] if direction == "out"]
        if not drivers:
            ports = [port for port, (direction, port_net) in dump.ports.items() if port_net == net]
            return placed.ports[ports[0]][1] if ports and ports[0] in placed.ports else None
        inst, pin = drivers[0]
        if inst not in added or inst in visited:
            nets = [net for other, direction, net in placed.pins.get(inst, []) if other == pin and direction == "out"]
            return nets[0] if nets else None
        visited.add(inst)
        name = inst


# POWER
# The sign-off's own table, one row an instance, names without the escapes
# that the database keeps, and its total in report.json.
def read_power(folder, instances):
    table = os.path.join(folder, "power", "instances.tsv")
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(table) or not os.path.isfile(report):
        fail("no sign-off power table or report in %s" % folder)
        return None
    power = {}
    with open(table) as handle:
        reader = csv.reader(handle, delimiter="\t")
        heading = next(reader, None)
        if heading != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("%s: heading not understood: %s" % (table, heading))
            return None
        for fields in reader:
            try:
                total = float(fields[5]) * 1e3
            except (ValueError, IndexError):
                fail("%s: line not understood: %s" % (table, "\t".join(fields)))
                continue
            if len(fields) != 6 or fields[0] in power:
                fail("%s: line not understood or instance given twice: %s" % (table, "\t".join(fields)))
                continue
            power[fields[0]] = (fields[1], total)
    plain = {name.replace("\\", ""): name for name in instances}
    if len(plain) != len(instances):
        fail("instance names of the final database differ only by escapes")
    extra = [name for name in power if name not in plain]
    for name in extra[:5]:
        fail("%s has %s, which the final database lacks" % (table, name))
    for name, (cell, total) in power.items():
        if name in plain and instances[plain[name]] != cell:
            fail("%s has %s as %s, the final database as %s" % (table, name, cell, instances[plain[name]]))
    missing = [name for name in plain if name not in power]
    for name in missing[:5]:
        fail("instance %s of the final database has no row in %s" % (plain[name], table))
    if len(missing) > 5:
        fail("and %d more instances without a row in %s" % (len(missing) - 5, table))
    try:
        figure = json.load(open(report))["figures"]["power_mw"]
    except (ValueError, KeyError):
        fail("%s gives no power_mw" % report)
        return None
    if failures:
        return None
    return {plain[name]: value[1] for name, value in power.items()}, figure


def macro_estimates(config):
    estimates = {}
    pending = [config]
    while pending:
        path = pending.pop()
        if not os.path.isfile(path):
            fail("no sign-off configuration %s" % path)
            continue
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
        estimates.update(settings.get("power", {}).get("macro_mw", {}))
        included = settings.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
    return estimates


# TEXT AND RST
# Names such as clk_balance* or TAP_* would start emphasis or a reference.
def escaped(text):
    return re.sub(r"_(?=\W|$)", r"\\_", re.sub(r"([*`|])", r"\\\1", str(text)))


def table(heading, body, numeric_from, rst):
    if rst:
        heading = [escaped(value) for value in heading]
        body = [[escaped(value) for value in line] for line in body]
    widths = [max(len(str(line[column])) for line in [heading] + body) for column in range(len(heading))]

    def formatted(line):
        return "  ".join(str(value).rjust(widths[column]) if column >= numeric_from else str(value).ljust(widths[column])
                         for column, value in enumerate(line)).rstrip()
    if not rst:
        return "\n".join([formatted(heading)] + [formatted(line) for line in body]) + "\n"
    # A blank first cell would continue the row above.
    rule = "  ".join("=" * width for width in widths)
    body = [[line[0] or "\\"] + list(line[1:]) for line in body]
    return "\n".join([rule, formatted(heading), rule] + [formatted(line) for line in body] + [rule]) + "\n"


def write(path, notes, tables, rst):
    with open(path, "w") as out:
        out.write(("\n\n".join(escaped(note) for note in notes) if rst else "\n".join(notes)) + "\n")
        for heading, body, numeric_from in tables:
            out.write("\n" + table(heading, body, numeric_from, rst))


def compared(account_file, against_file, text, rst):
    this = json.load(open(account_file))
    other = json.load(open(against_file))
    keys = []
    for rows in (other["rows"], this["rows"]):
        for entry in rows:
            if (entry["section"], entry["row"]) not in keys:
                keys.append((entry["section"], entry["row"]))
    keys.sort(key=lambda key: SECTIONS.index(key[0]))
    other_rows = {(entry["section"], entry["row"]): entry for entry in other["rows"]}
    this_rows = {(entry["section"], entry["row"]): entry for entry in this["rows"]}
    names = [(run or label).split(" (")[0] for run, label in ((other["run"], "before"), (this["run"], "after"))]

    # A grade that the other account lacks is compared with its first.
    bases = {grade: grade if grade in other["grades"] else other["grades"][0] for grade in this["grades"] if other["grades"]}
    heading = ["section", "row", "%s cells" % names[0], "%s um2" % names[0], "%s cells" % names[1], "%s um2" % names[1],
               "change um2"] + ["%s g%s mW" % (names[0], grade) for grade in other["grades"]]
    for grade in bases:
        heading += ["%s g%s mW" % (names[1], grade), "change mW"]

    body = []
    previous = None
    empty = {"cells": 0, "area_um2": 0.0, "power_mw": {}}
    for key in keys:
        before = other_rows.get(key, empty)
        after = this_rows.get(key, empty)
        if not before["cells"] and not after["cells"] and not before["area_um2"] and not after["area_um2"]:
            continue
        line = [key[0] if key[0] != previous else "", key[1], "{:,}".format(before["cells"]), "{:,.1f}".format(before["area_um2"]),
                "{:,}".format(after["cells"]), "{:,.1f}".format(after["area_um2"]),
                "{:+,.1f}".format(after["area_um2"] - before["area_um2"])]
        previous = key[0]
        powered = before["power_mw"] or after["power_mw"]
        line += [milliwatts(before["power_mw"].get(grade, 0.0)) if powered else "" for grade in other["grades"]]
        for grade, base in bases.items():
            new = after["power_mw"].get(grade, 0.0)
            line += [milliwatts(new), milliwatts(new - before["power_mw"].get(base, 0.0), "+")] if powered else ["", ""]
        body.append(line)

    summary_heading = ["group", "%s um2" % names[0], "%s um2" % names[1], "change um2"] + \
        ["%s g%s mW" % (names[0], grade) for grade in other["grades"]]
    for grade in bases:
        summary_heading += ["%s g%s mW" % (names[1], grade), "change mW"]
    summary = []
    other_summary = {entry["group"]: entry for entry in other["summary"]}
    for entry in this["summary"]:
        before = other_summary.get(entry["group"], {})
        old_area = before.get("area (um2)", "")
        new_area = entry["area (um2)"]
        line = [entry["group"], old_area, new_area,
                "{:+,.1f}".format(float(new_area.replace(",", "")) - float(old_area.replace(",", ""))) if old_area and new_area else ""]
        line += [before.get("grade %s (mW)" % grade, "") for grade in other["grades"]]
        for grade, base in bases.items():
            old = before.get("grade %s (mW)" % base, "")
            new = entry.get("grade %s (mW)" % grade, "")
            line += [new, milliwatts(float(new) - float(old), "+") if old and new else ""]
        summary.append(line)
    notes = ["Area and power by source, %s against %s, with the change from the first to the second%s. Rows empty in "
             "both are left out." % (this["run"] or names[1], other["run"] or names[0],
                                     "".join(", grade %s against grade %s" % (grade, base) for grade, base in bases.items()
                                             if grade != base))]
    for path, is_rst in ((text, False), (rst, True)):
        if path:
            write(path, notes, [(heading, body, 2), (summary_heading, summary, 1)], is_rst)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--merged", default="")
    parser.add_argument("--dumps", required=True)
    parser.add_argument("--repair-log", required=True)
    parser.add_argument("--repair-classes", required=True)
    parser.add_argument("--power", nargs="*", default=[], help="GRADE=SIGNOFF_FOLDER=CONFIGURATION, none for area alone")
    parser.add_argument("--run", default="")
    parser.add_argument("--text")
    parser.add_argument("--rst")
    parser.add_argument("--json")
    parser.add_argument("--against", help="another account's JSON, to compare with")
    parser.add_argument("--compare-text")
    parser.add_argument("--compare-rst")
    arguments = parser.parse_args()

    # INPUTS
    stages = arguments.stages.split()
    merged = cell_sources.merged_stages(arguments.merged)
    for needed in (PLACED, PLACEMENT_REPAIR, TREE_STAGE, GLOBAL_ROUTE):
        if needed not in stages:
            fail("the stage list lacks %s" % needed)
    if not any(all(stage in stages for stage in sessions) for sessions in HOLD_STAGES):
        fail("the stage list lacks the hold sessions: %s" % ", or ".join(" and ".join(sessions) for sessions in HOLD_STAGES))
    limits = read_span_classes(arguments.repair_classes)
    log = read_repair_log(arguments.repair_log)
    grades = []
    for entry in arguments.power:
        parts = entry.split("=")
        if len(parts) != 3:
            fail("power entry not understood: %s" % entry)
        grades.append(parts)
    if failures:
        stop()

    order = [arguments.reference] + stages
    dumps = cell_sources.read_dumps(arguments.dumps, order)
    for stage in (PLACED, PLACEMENT_REPAIR, stages[-1]):
        if not dumps[stage].nets:
            fail("the dump of %s holds no connections" % stage)
    if failures:
        stop()
    sources = cell_sources.attribute(arguments.reference, stages, dumps)
    totals = cell_sources.check_totals(sources, dumps[stages[-1]])
    square = float(sources.units ** 2)
    area = sources.area
    final = sources.final
    members = tree_members(dumps[stages[-1]])
    if failures:
        stop()
    account = Account()

    # SYNTHESIS
    # Synthesized cells count at their size in the netlist and their power
    # at their final size; their later changes have rows of their own.
    synthesis = "synthesis"
    kinds = {
        "registers": account.row(synthesis, "registers, as synthesized", "flop or latch", "registers"),
        "clock": account.row(synthesis, "clock gates and controller cells, as synthesized", "on a clock tree", "clock trees"),
        "logic": account.row(synthesis, "logic, as synthesized", "the rest", "logic"),
    }
    for name, master in sources.reference.items():
        if sources.is_macro(master):
            continue
        if REGISTER.match(master):
            key = kinds["registers"]
        elif members.get(name) in CLOCK_TREES:
            key = kinds["clock"]
        else:
            key = kinds["logic"]
        account.rows[key]["cells"] += 1
        account.rows[key]["area"] += area(master)
        if name in final:
            account.members[key].append(name)
    for stage in stages:
        for change in ("scan swap", "resized"):
            if (stage, change) in sources.resized:
                cells, delta = sources.resized[(stage, change)]
                label = "scan swap (%s)" % stage if change == "scan swap" else "resized in %s" % stage
                key = account.row(synthesis, label, "master changed", "", change=True)
                account.rows[key]["cells"] += cells
                account.rows[key]["area"] += delta
        if stage in sources.removed:
            cells, delta = sources.removed[stage]
            key = account.row(synthesis, "removed in %s" % stage, "name gone", "")
            account.rows[key]["cells"] -= cells
            account.rows[key]["area"] += delta

    # PLACEMENT REPAIR
    placement = "placement repair (%s)" % PLACEMENT_REPAIR
    for reason in REASON_ORDER:
        names = ", ".join(prefix for prefix, value in REASONS.items() if value == reason)
        lower = 0.0
        for limit in limits:
            account.row(placement, "%s, %s" % (reason, span_label(lower, limits)), "%s; span at %s" % (names, PLACED),
                        "repair buffers", "placement")
            lower = limit
    added_here = {name for name, (stage, cause) in sources.causes.items() if stage == PLACEMENT_REPAIR}
    ahead_of_tree = {}
    design_count = 0
    reasons_seen = {}
    for name in sorted(added_here):
        match = REPAIR_NAME.fullmatch(name)
        prefix = match.group(1) if match else name
        if prefix not in REASONS:
            fail("%s, first in %s, has the prefix %s, which fits no reason" % (name, PLACEMENT_REPAIR, prefix))
            continue
        reason = REASONS[prefix]
        reasons_seen[reason] = reasons_seen.get(reason, 0) + 1
        design_count += prefix in DESIGN_REPAIR
        if name not in final:
            continue
        net = repaired_net(name, dumps[PLACEMENT_REPAIR], added_here, dumps[PLACED])
        if net is None or net not in dumps[PLACED].nets:
            fail("%s repairs no net that %s holds" % (name, PLACED))
            continue
        key = (placement, "%s, %s" % (reason, span_label(dumps[PLACED].nets[net][1], limits)))
        account.add(key, name, area(final[name]))
        if name in members:
            early = ahead_of_tree.setdefault(members[name], [0, 0])
            early[0] += 1
            early[1] += area(final[name])
    if log:
        for reason, count in reasons_seen.items():
            if reason != "setup" and not log["found"].get(reason):
                fail("%d cells repair %s, but the placement repair log reports no %s violation" % (count, reason, reason))
        inserted = sum(count for limit, count in log["passes"])
        if inserted != design_count:
            fail("the placement repair log inserted %d buffers, the databases show %d" % (inserted, design_count))

    # CLOCK TREES
    for tree in TREES:
        for role in ROLES:
            repair = role == "tree's own repair"
            rule = ROLE_RULES[role].replace("TREE", tree)
            if tree == "scan_en" and role == "trunk and runs":
                rule = "scan_en_*"
            account.row("%s tree" % tree, role, rule, "repair buffers" if repair else "clock trees",
                        "clock tree step and trees" if repair else "")

    # EVERY OTHER ADDED CELL
    for cause in SIMPLE:
        section, label, rule, group = SIMPLE[cause]
        account.row(section, label, rule, group)
    for name, (stage, cause) in sorted(sources.causes.items(), key=lambda item: (stages.index(item[1][0]), item[0])):
        if name not in final or stage == PLACEMENT_REPAIR:
            continue
        master = final[name]
        tree = members.get(name)
        if named_tree(name) and tree not in (None, named_tree(name)):
            fail("%s is named for %s but lies on the %s tree" % (name, named_tree(name), tree))
            continue
        tree = tree or named_tree(name)
        # A cell that came before the trees keeps the row of its own step.
        if tree and stages.index(stage) < stages.index(TREE_STAGE):
            early = ahead_of_tree.setdefault(tree, [0, 0])
            early[0] += 1
            early[1] += area(master)
            tree = None
        match = REPAIR_NAME.fullmatch(name)
        reason = REASONS.get(match.group(1)) if match else None
        if cause == "hold buffers":
            key = account.row("hold buffers", session_of(stage), "hold*, by its step", "repair buffers", "hold")
        elif cause in ("fill", "decap"):
            key = account.row("fill", "%s, %s" % (cause, stage), "FILLER_*", "taps and fill")
        elif cause in SIMPLE and not (tree and cause == "port buffers, own"):
            key = SIMPLE[cause][:2]
        elif tree:
            role = role_of(name, master, tree)
            if role is None:
                fail("%s (%s), first in %s, lies on the %s tree and fits no role" % (name, master, stage, tree))
                continue
            key = ("%s tree" % tree, role)
        elif reason and stage == TREE_STAGE:
            key = account.row("repair at the clock tree step, off the trees", reason, "repair name", "repair buffers",
                              "clock tree step and trees")
        elif reason and stage == GLOBAL_ROUTE:
            key = account.row("global-route repair (%s)" % GLOBAL_ROUTE, reason, "repair name", "repair buffers",
                              "global route")
        elif reason and stage.startswith("5_4_eco_"):
            key = account.row("ECO rounds", "%s, %s" % (session_of(stage), reason), "repair name", "repair buffers", "ECO")
        elif reason and stage == "2_1_floorplan":
            key = account.row("other cells", "floorplan repair, %s" % reason, "repair name in 2_1_floorplan", "logic")
        else:
            fail("%s (%s), first in %s as %s, fits no row of the account" % (name, master, stage, cause))
            continue
        account.add(key, name, area(master))
    if failures:
        stop()

    # SUMS
    # Every final cell stands in exactly one row, and the rows give the final
    # standard-cell area exactly, in database units.
    placed = {}
    for key, names in account.members.items():
        for name in names:
            if name in placed:
                fail("%s stands in the rows %s and %s" % (name, placed[name], key))
            placed[name] = key
    unplaced = [name for name, master in final.items() if not sources.is_macro(master) and name not in placed]
    for name in unplaced[:10]:
        fail("%s (%s) stands in no row" % (name, final[name]))
    keys = account.ordered()
    if account.total(keys, "area") != totals["final_area"] or account.total(keys, "cells") != totals["final_cells"]:
        fail("the rows give %d cells and %.3f um2, the final database holds %d cells and %.3f um2"
             % (account.total(keys, "cells"), account.total(keys, "area") / square, totals["final_cells"],
                totals["final_area"] / square))
    if failures:
        stop()

    # POWER
    # The rows and the macros must give the sign-off's own total.
    macros = sorted(name for name, master in final.items() if sources.is_macro(master))
    powers = {}
    for grade, folder, config in grades:
        result = read_power(folder, final)
        estimates = macro_estimates(config)
        if result is None:
            continue
        power, figure = result
        for key, names in account.members.items():
            account.rows[key]["power"][grade] = sum(power[name] for name in names)
        liberty = sum(power[name] for name in macros)
        configured = 0.0
        for name in macros:
            if final[name] not in estimates:
                fail("%s gives no power for the macro %s (%s)" % (config, name, final[name]))
            configured += estimates.get(final[name], 0.0)
        total = account.total(keys, "power", grade) + liberty + configured
        if abs(total - figure) > 0.01:
            fail("grade %s: the account gives %.3f mW, the sign-off's power_mw in %s is %.3f mW" % (grade, total, folder, figure))
        powers[grade] = {"liberty": liberty, "configured": configured, "total": total, "figure": figure, "folder": folder}
    if failures:
        stop()

    # ROWS
    grade_names = [grade for grade, folder, config in grades]
    heading = ["section", "row", "decided by", "cells", "area (um2)"] + ["grade %s (mW)" % grade for grade in grade_names]
    body = []
    previous = None
    for key in keys:
        entry = account.rows[key]
        shown = [milliwatts(entry["power"][grade]) if entry["group"] else "" for grade in grade_names]
        body.append([entry["section"] if entry["section"] != previous else "", entry["row"], entry["rule"],
                     "{:,}".format(entry["cells"]), "{:,.1f}".format(entry["area"] / square)] + shown)
        previous = entry["section"]
    logic_keys = [key for key in keys if account.rows[key]["group"] != "taps and fill"]
    body.append(["all", "standard cells without taps and fill", "", "{:,}".format(account.total(logic_keys, "cells")),
                 "{:,.1f}".format(account.total(logic_keys, "area") / square)]
                + [milliwatts(account.total(logic_keys, "power", grade)) for grade in grade_names])
    body.append(["", "final standard cells", "", "{:,}".format(totals["final_cells"]), "{:,.1f}".format(totals["final_area"] / square)]
                + [milliwatts(account.total(keys, "power", grade)) for grade in grade_names])

    # SUMMARY
    summary_heading = ["group", "cells", "area (um2)"] + ["grade %s (mW)" % grade for grade in grade_names]
    summary = []
    for group in GROUPS:
        if group == "macros":
            summary.append([group, "{:,}".format(len(macros)), ""]
                           + [milliwatts(powers[grade]["liberty"] + powers[grade]["configured"]) for grade in grade_names])
            continue
        group_keys = [key for key in keys if account.rows[key]["group"] == group]
        summary.append([group, "{:,}".format(account.total(group_keys, "cells")), "{:,.1f}".format(account.total(group_keys, "area") / square)]
                       + [milliwatts(account.total(group_keys, "power", grade)) for grade in grade_names])
        if group == "repair buffers":
            for part in REPAIR_PARTS:
                part_keys = [key for key in group_keys if account.rows[key]["part"] == part]
                summary.append(["  " + part, "{:,}".format(account.total(part_keys, "cells")),
                                "{:,.1f}".format(account.total(part_keys, "area") / square)]
                               + [milliwatts(account.total(part_keys, "power", grade)) for grade in grade_names])
    changed = [key for key in keys if not account.rows[key]["group"]]
    summary.append(["synthesized cells resized, swapped, removed", "{:,}".format(account.total(changed, "cells")),
                    "{:,.1f}".format(account.total(changed, "area") / square)] + ["" for grade in grade_names])
    summary.append(["standard cells without taps and fill", "{:,}".format(account.total(logic_keys, "cells")),
                    "{:,.1f}".format(account.total(logic_keys, "area") / square)]
                   + [milliwatts(account.total(logic_keys, "power", grade)) for grade in grade_names])
    summary.append(["total", "{:,}".format(totals["final_cells"]), "{:,.1f}".format(totals["final_area"] / square)]
                   + [milliwatts(powers[grade]["total"]) for grade in grade_names])
    summary.append(["sign-off power_mw", "", ""] + [milliwatts(powers[grade]["figure"]) for grade in grade_names])

    # NOTES
    notes = [
        "Area and power of the final database (%s) by source%s. An added cell counts at its final size. A synthesized "
        "cell counts at its size in %s, with its resizes, scan swap and removal in rows of their own (cells changed, "
        "left out of the sums), and its power at its final size." % (stages[-1], ", " + arguments.run if arguments.run else "",
                                                                    arguments.reference),
        "A tree holds the cells that its pin drives through buffers, inverters, delay cells and the clock input of clock "
        "gates. The AND-OR cells of the clk_core and clk_nand controllers and clk_ctl's mux belong to their own domain, "
        "so clk_shift's tree ends at their inputs. A tree's rows take its cells from the clock tree step on, by name. "
        "Hold buffers and antenna cells on a tree stay in their own rows.",
        "The span of a placement repair cell is the half perimeter at %s of the net that it repairs, found up through "
        "the cells that the same step added. The reason follows from the name: %s." % (
            PLACED, ", ".join("%s for %s" % (prefix, reason) for prefix, reason in REASONS.items())),
    ]
    if log:
        passes = ["%d on nets %s" % (count, "of any span" if limit == "inf" else "under %s um" % limit)
                  for limit, count in log["passes"]]
        notes.append("The placement repair log reports %s. Its passes inserted %s, %d buffers in all, as many as the "
                     "databases show." % (" and ".join("%d %s violations" % (count, reason) for reason, count in sorted(log["found"].items())),
                                          ", ".join(passes), sum(count for limit, count in log["passes"])))
    for tree, (cells, tree_area) in sorted(ahead_of_tree.items()):
        notes.append("%d cells (%.1f um2) that steps before the clock tree added lie on the %s tree and stay in the rows "
                     "of their steps." % (cells, tree_area / square, tree))
    for database, names in merged.items():
        if database in stages:
            notes.append("%s are missing, so %s stands for both steps together." % (" and ".join(n + ".odb" for n in names), database + ".odb"))
    for grade in grade_names:
        entry = powers[grade]
        notes.append("Grade %s power from %s: %.3f mW of standard cells and %.3f mW of macros (%.3f from Liberty and %.3f "
                     "as configured for %d macros), %.3f mW in all against the sign-off's %.3f mW."
                     % (grade, os.path.join(entry["folder"], "power", "instances.tsv"), account.total(keys, "power", grade),
                        entry["liberty"] + entry["configured"], entry["liberty"], entry["configured"], len(macros),
                        entry["total"], entry["figure"]))
    if not grades:
        notes.append("Power not asked for: the account gives area alone.")

    tables = [(heading, body, 3)] + ([(summary_heading, summary, 1)] if grades else [])
    if arguments.text:
        write(arguments.text, notes, tables, False)
    if arguments.rst:
        write(arguments.rst, notes, tables, True)
    if arguments.json:
        with open(arguments.json, "w") as out:
            json.dump({"run": arguments.run, "grades": grade_names,
                       "rows": [{"section": account.rows[key]["section"], "row": account.rows[key]["row"],
                                 "group": account.rows[key]["group"], "cells": account.rows[key]["cells"],
                                 "area_um2": account.rows[key]["area"] / square,
                                 "power_mw": account.rows[key]["power"] if account.rows[key]["group"] else {}}
                                for key in keys],
                       "summary": [dict(zip(summary_heading, line)) for line in summary] if grades else []}, out, indent=1)
    if arguments.against:
        compared(arguments.json, arguments.against, arguments.compare_text, arguments.compare_rst)
    print("account: %d cells of %.1f um2, %.1f um2 without taps and fill%s"
          % (totals["final_cells"], totals["final_area"] / square, account.total(logic_keys, "area") / square,
             "".join(", grade %s %.3f mW" % (grade, powers[grade]["total"]) for grade in grade_names)
             if grades else ", power not asked for"))


if __name__ == "__main__":
    main()
