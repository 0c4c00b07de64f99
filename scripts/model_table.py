#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
MARKER = "PORT FIGURES"
GROUPS = [
    ("DFI read data", "clk_core", re.compile(r"dfi_rddata(\[\d+\]|_valid)$")),
    ("DFI commands, write data", "clk_core", re.compile(r"dfi_(?!rddata\[|rddata_valid)\w+(\[\d+\])?$")),
    ("Channel 0 stream", "clk_nand", re.compile(r"ch_\w+\[\d+\]$")),
    ("AXI4-Lite", "clk_ctl", re.compile(r"ctl_\w+(\[\d+\])?$")),
]
LOADS = {"dfi_": 0.020}
DEFAULT_LOAD = 0.010
DOMAINS = {"clk_core": "core", "clk_nand": "nand", "clk_ctl": "ctl"}
TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(((?:"[^"]*"|[^;"])*)\)\s*;)', re.S)


def fail(message):
    sys.exit(f"model_table: {message}")


# LIBERTY
def parse_liberty(path):
    with open(path) as source:
        text = re.sub(r"\\\n", "", source.read())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = {"type": "root", "name": "", "attrs": {}, "children": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"{path}: not understood near {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1]["attrs"][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1]["attrs"].setdefault(match.group(6), []).append(match.group(7))
    return root


def numbers(argument):
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', argument)]


class Model:
    def __init__(self, path):
        library = next(child for child in parse_liberty(path)["children"] if child["type"] == "library")
        self.templates = {}
        for group in library["children"]:
            if group["type"] == "lu_table_template":
                self.templates[group["name"]] = {key: numbers(group["attrs"][key][0])[0]
                                                 for key in ("index_1", "index_2") if key in group["attrs"]}
        self.pins = {}
        for cell in (group for group in library["children"] if group["type"] == "cell"):
            for item in cell["children"]:
                members = item["children"] if item["type"] == "bus" else [item]
                for pin in members:
                    if pin["type"] == "pin":
                        self.pins[pin["name"]] = [group for group in pin["children"] if group["type"] == "timing"]
        if not self.pins:
            fail(f"{path}: no pins")

    def table(self, group, name):
        table = next((child for child in group["children"] if child["type"] == name), None)
        if table is None:
            return None
        return self.templates.get(table["name"], {}), numbers(table["attrs"]["values"][0])

    # Constraint at zero transition on both pins, or delay at zero clock
    # transition and the given load.
    def value(self, group, name, load=None):
        found = self.table(group, name)
        if found is None:
            return None
        template, values = found
        row = values[0]
        if load is None:
            return row[0]
        axis = template["index_2"]
        step = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
        low, high = axis[step - 1], axis[step]
        return row[step - 1] + (row[step] - row[step - 1]) * (load - low) / (high - low)

    def figures(self, port, clock):
        arcs = [group for group in self.pins.get(port, []) if group["attrs"].get("related_pin") == clock]
        result = {}
        for kind, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
            found = [self.value(group, table) for group in arcs if group["attrs"].get("timing_type") == timing_type
                     for table in ("rise_constraint", "fall_constraint")]
            found = [value for value in found if value is not None]
            if found:
                result[kind] = max(found)
        load = next((value for prefix, value in LOADS.items() if port.startswith(prefix)), DEFAULT_LOAD)
        delays = [self.value(group, table, load) for group in arcs if group["attrs"].get("timing_type") == "rising_edge"
                  for table in ("cell_rise", "cell_fall")]
        delays = [value for value in delays if value is not None]
        if delays:
            result["max"] = max(delays)
            result["min"] = min(delays)
        return result

    def insertion(self, clock):
        result = {}
        for kind, timing_type in (("min", "min_clock_tree_path"), ("max", "max_clock_tree_path")):
            found = [self.value(group, table) for group in self.pins.get(clock, [])
                     if group["attrs"].get("timing_type") == timing_type for table in ("cell_rise", "cell_fall")]
            found = [value for value in found if value is not None]
            if not found:
                fail(f"no {timing_type} on {clock}")
            result[kind] = min(found) if kind == "min" else max(found)
        return result


# BLOCK FIGURES
def read_ports(path):
    ports = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) == 4 and words[3] == "none":
                ports[words[0]] = (words[1], words[2], {})
            elif len(words) == 7:
                ports[words[0]] = (words[1], words[2], {words[3]: float(words[4]), words[5]: float(words[6])})
            else:
                fail(f"{path}:{number}: line not understood")
    if not ports:
        fail(f"{path}: no ports")
    return ports


def read_clock_report(path, corner):
    insertion = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            # The tree's slew lines share the first columns; only the insertion rows end in a result.
            if len(words) >= 7 and words[0] == corner and words[1] == "func" and words[2] in DOMAINS.values() \
                    and words[3].startswith("clk_"):
                insertion[words[2]] = {"min": float(words[5]), "max": float(words[6])}
    for domain in DOMAINS.values():
        if domain not in insertion:
            fail(f"{path}: no func row for {domain} at {corner}")
    return insertion


# TABLE
def compare(model, ports):
    rows = []
    faults = []
    for title, clock, pattern in GROUPS:
        members = sorted(name for name, (_, port_clock, _) in ports.items() if port_clock == clock and pattern.match(name))
        if not members:
            faults.append(f"no port of {title}")
            continue
        for direction, kinds in (("input", ("setup", "hold")), ("output", ("max", "min"))):
            chosen = [name for name in members if ports[name][0] == direction]
            if not chosen:
                continue
            worst = {}
            spread = 0.0
            unused = 0
            for name in chosen:
                block = ports[name][2]
                figures = model.figures(name, clock)
                if not block:
                    unused += 1
                    if any(kind in figures for kind in kinds):
                        faults.append(f"{name}: the model has an arc that the block does not time")
                    continue
                for kind in kinds:
                    if kind not in figures:
                        faults.append(f"{name}: no {kind} arc in the model")
                        continue
                    pick = min if kind == "min" else max
                    pair = worst.get(kind)
                    worst[kind] = (pick(pair[0], figures[kind]) if pair else figures[kind],
                                   pick(pair[1], block[kind]) if pair else block[kind])
                    spread = max(spread, abs(figures[kind] - block[kind]))
            rows.append((title, direction, len(chosen) - unused, unused, kinds, worst, spread))
    return rows, faults


def render(rows_by_corner, insertion_by_corner, run, commit, marker):
    names = {"setup": "setup", "hold": "hold", "max": "latest", "min": "earliest"}
    table = [("ports", "corner", "timed", "figure", "model", "block", "figure", "model", "block")]
    for corner, rows in rows_by_corner.items():
        short = corner.split("_")[0]
        for title, direction, timed, unused, kinds, worst, spread in rows:
            label = f"{title} ({'in' if direction == 'input' else 'out'})"
            cells = [label, short, f"{timed}" + (f" ({unused} tied)" if unused else "")]
            for kind in kinds:
                model, block = worst.get(kind, (float("nan"), float("nan")))
                cells += [names[kind], f"{model:.3f}", f"{block:.3f}"]
            table.append(tuple(cells))
        for clock, domain in DOMAINS.items():
            model, block = insertion_by_corner[corner][0][clock], insertion_by_corner[corner][1][domain]
            table.append((f"{clock} insertion", short, "", "earliest", f"{model['min']:.3f}", f"{block['min']:.3f}",
                          "latest", f"{model['max']:.3f}", f"{block['max']:.3f}"))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    body = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    return [f".. BEGIN {marker}", "",
            f"Figures of run {run} (commit {commit}) in ns, written by ``scripts/model_table.py``",
            "(``make port-figures``) from the func models and from the block's own timing",
            "with that corner's parasitics. Each row gives the worst port of its group.", "",
            rule, body[0], rule] + body[1:] + [rule, "", f".. END {marker}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the layout run, as in the run table")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--models", required=True, help="folder of the Liberty views")
    parser.add_argument("--ports", required=True, help="folder of the block's port figures, one file a corner")
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--top", default="vault_engine")
    parser.add_argument("--document", required=True, help="integration notes to update between the markers")
    parser.add_argument("--marker", default=MARKER, help="name of the marked block, as in '.. BEGIN NAME'")
    arguments = parser.parse_args()

    rows_by_corner = {}
    insertion_by_corner = {}
    faults = []
    for corner in CORNERS:
        model = Model(f"{arguments.models}/{arguments.top}_func_{corner}.lib")
        ports = read_ports(f"{arguments.ports}/{corner}.txt")
        rows, found = compare(model, ports)
        faults += [f"{corner}: {fault}" for fault in found]
        rows_by_corner[corner] = rows
        insertion_by_corner[corner] = ({clock: model.insertion(clock) for clock in DOMAINS},
                                       read_clock_report(arguments.clock_report, corner))
        for title, direction, timed, unused, kinds, worst, spread in rows:
            print(f"{corner} {title} {direction}: {timed} ports, largest difference {spread:.3f} ns")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        fail(f"{len(faults)} ports could not be compared")

    with open(arguments.document) as source:
        text = source.read()
    begin, end = f".. BEGIN {arguments.marker}", f".. END {arguments.marker}"
    if begin not in text or end not in text:
        fail(f"{arguments.document}: markers {begin!r} and {end!r} not found")
    head = text[:text.index(begin)]
    tail = text[text.index(end) + len(end):]
    with open(arguments.document, "w") as target:
        target.write(head + "\n".join(render(rows_by_corner, insertion_by_corner, arguments.run, arguments.commit, arguments.marker)) + tail)
    print(f"model_table: {arguments.document} updated with the figures of {arguments.run}")


if __name__ == "__main__":
    main()
