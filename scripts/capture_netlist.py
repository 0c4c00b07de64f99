#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Netlist, read_chains  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI"}
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__(sdlclkp|dlclkp)_\d+$")
MUX = re.compile(r"sky130_fd_sc_hd__mux2i?_\d+$")
SELECT = re.compile(r"sky130_fd_sc_hd__a22o_\d+$")
LATCH = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+$")
SRAM = re.compile(r"sky130_sram_\w+$")
DOMAINS = {"core": "clk_core", "nand": "clk_nand", "ctl": "clk_ctl"}


def fail(message):
    sys.exit(f"capture_netlist: {message}")


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Drivers:
    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        for name, pins in netlist.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[netlist.find(net)] = (name, pin)

    # Back from a clock pin through the tree, gates included, to the last mux
    # or AND-OR of the domain's controller. clk_shift must reach it.
    def controller_output(self, net):
        seen = set()
        gates = 0
        net = self.netlist.find(net)
        while net not in seen:
            seen.add(net)
            if net not in self.driver:
                fail(f"net {net} has no driver on the way back to the controller")
            name, _ = self.driver[net]
            master = self.netlist.cell[name]
            pins = self.netlist.pins[name]
            if MUX.match(master):
                if not any(self.reaches_port(pins[pin], "clk_shift") for pin in ("A0", "A1") if pin in pins):
                    fail(f"mux {name} on the clock path has no clk_shift input")
                return net, name, gates
            if SELECT.match(master):
                if not any(self.reaches_port(pins[pin], "clk_shift") for pin in ("A1", "B1") if pin in pins):
                    fail(f"AND-OR {name} on the clock path has no clk_shift input")
                return net, name, gates
            if PASS_THROUGH.match(master):
                net = self.netlist.find(pins["A"])
            elif CLOCK_GATE.match(master):
                net = self.netlist.find(pins["CLK"])
                gates += 1
            else:
                fail(f"{master} {name} on the clock path is neither a buffer, a clock gate, a mux nor an AND-OR")
        fail(f"clock path through {net} loops")

    def reaches_port(self, net, port):
        pending = [self.netlist.find(net)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == self.netlist.find(port):
                return True
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            master = self.netlist.cell[name]
            pins = self.netlist.pins[name]
            if PASS_THROUGH.match(master):
                pending.append(self.netlist.find(pins["A"]))
            elif CLOCK_GATE.match(master):
                pending.append(self.netlist.find(pins["CLK"]))
            elif MUX.match(master):
                pending.extend(self.netlist.find(pins[pin]) for pin in ("A0", "A1") if pin in pins)
            elif SELECT.match(master):
                pending.extend(self.netlist.find(pins[pin]) for pin in ("A1", "B1") if pin in pins)
        return False

# A copy of the netlist whose clk_core controller opens for one cycle or for
# three instead of two: the enable of its pulse gate or of its enable latch
# is cut to its first cycle, or stretched by one cycle through a flop on the
# functional clock.
def write_mutant(path, output, netlist, drivers, core_root, kind):
    cell = None
    pending = [core_root]
    seen = set()
    while pending and cell is None:
        net = pending.pop()
        if net in seen or net not in drivers.driver:
            continue
        seen.add(net)
        name, _ = drivers.driver[net]
        master = netlist.cell[name]
        pins = netlist.pins[name]
        if CLOCK_GATE.match(master) and drivers.reaches_port(pins["CLK"], "clk_core"):
            cell, enable_pin, clock_pin = name, "GATE", "CLK"
        elif LATCH.match(master) and drivers.reaches_port(pins["GATE_N"], "clk_core"):
            cell, enable_pin, clock_pin = name, "D", "GATE_N"
        elif MUX.match(master):
            pending.extend(netlist.find(pins[pin]) for pin in ("A0", "A1") if pin in pins)
        elif SELECT.match(master):
            pending.extend(netlist.find(pins[pin]) for pin in ("A1", "A2", "B1") if pin in pins)
        elif PASS_THROUGH.match(master):
            pending.append(netlist.find(pins["A"]))
    if cell is None:
        fail("no clk_core pulse gate or enable latch ahead of the controller output")
    with open(path) as source:
        text = source.read()
    start = text.index(escaped(cell) + " (") if escaped(cell).endswith(" ") else text.index(cell + " (")
    end = text.index(";", start)
    if kind == "open":
        # The enable latch made transparent while its clock is high.
        if not LATCH.match(netlist.cell[cell]):
            fail(f"{cell} is not an enable latch")
        head = text.rindex("\n", 0, start) + 1
        statement = text[head:end].replace(netlist.cell[cell], "sky130_fd_sc_hd__dlxtp_1", 1).replace(".GATE_N(", ".GATE(", 1)
        with open(output, "w") as target:
            target.write(text[:head] + statement + text[end:])
        print(f"capture_netlist: {output} has the enable latch {cell} transparent while its clock is high")
        return
    enable = netlist.pins[cell][enable_pin]
    clock = netlist.pins[cell][clock_pin]
    statement = re.sub(r"\." + enable_pin + r"\(\s*" + re.escape(escaped(enable).strip()) + r"\s*\)",
                       "." + enable_pin + "(mutant_enable)", text[start:end])
    if statement == text[start:end]:
        fail(f"{enable_pin} of {cell} not found in the netlist text")
    operator = "& !" if kind == "one" else "|"
    logic = (f" wire mutant_enable;\n reg mutant_delay;\n"
             f" always @(posedge {escaped(clock)}) mutant_delay <= {escaped(enable)};\n"
             f" assign mutant_enable = {escaped(enable)} {operator} mutant_delay;\n")
    text = text[:start] + statement + text[end:]
    head = text.index(");", text.index("module")) + 2
    with open(output, "w") as target:
        target.write(text[:head] + "\n" + logic + text[head:])
    print(f"capture_netlist: {output} has the enable of {cell} changed for {kind} pulse(s)")


# The AND-OR of a controller and its copies, which share its enable net.
def copies_of(netlist, name):
    if not SELECT.match(netlist.cell[name]):
        return [name]
    enable = netlist.find(netlist.pins[name]["A2"])
    return sorted(load for load, pin in netlist.loads.get(enable, [])
                  if pin == "A2" and SELECT.match(netlist.cell[load]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="stitch order from placement")
    parser.add_argument("netlist", help="final gate-level netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--mutant", choices=("one", "three", "open"),
                        help="pulse count of a mutated clk_core controller, or its enable latch open while the clock is high")
    parser.add_argument("--mutant-netlist", help="where the mutated netlist goes")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    netlist = Netlist(arguments.netlist)
    drivers = Drivers(netlist)

    roots = {}
    selects = {}

    # PROBES AND ROOTS
    # The probe is the first flop in chain order with no clock gate on its
    # path, since a gate closed in capture would hide the pulses.
    lines = []
    for domain, clock in DOMAINS.items():
        members = [chain for chain in chains if chain["clock"] == clock]
        if not members:
            fail(f"no chain on {clock}")
        probe = None
        for flop in (flop for chain in members for flop in chain["flops"]):
            if flop not in netlist.pins or "CLK" not in netlist.pins[flop]:
                fail(f"{flop} has no clock pin in {arguments.netlist}")
            root, mux, gates = drivers.controller_output(netlist.pins[flop]["CLK"])
            if gates == 0:
                probe = flop
                break
        if probe is None:
            fail(f"every {clock} flop is behind a clock gate")
        flop = probe
        roots[domain] = root
        selects[domain] = copies_of(netlist, mux)
        lines.append(f"`define {domain.upper()}_PROBE dut.{escaped(flop)}.CLK")
        lines.append(f"`define {domain.upper()}_ROOT dut.{escaped(root)}")
        print(f"capture_netlist: {clock} probe {flop}, controller output {root} from {mux}"
              f" and {len(selects[domain]) - 1} copies")

    # CONTROLLER OUTPUTS
    # The reference run forces the output of every copy of the fast domains'
    # AND-OR (or of their mux). Every AND-OR copy's latched enable must change
    # only while its functional clock is low, which the constraints time with
    # a multicycle data check.
    forces = []
    checks = []
    for domain, ideal in (("core", "ideal_core"), ("nand", "ideal_nand")):
        for name in selects[domain]:
            forces.append(f"force dut.{escaped(netlist.find(netlist.pins[name]['X']))} = {ideal};")
            if SELECT.match(netlist.cell[name]):
                cell = f"dut.{escaped(name)}"
                checks.append(f"always @({cell}.A2) if (checking && {cell}.A1 !== 1'b0) "
                              f"fail(\"enable of {name} changed while its clock was not low\");")
    lines.append("`define FORCE_IDEAL_ROOTS " + " ".join(forces))
    lines.append("`define SELECT_CHECKS " + " ".join(checks))
    lines.append(f"localparam int SELECT_CHECKED = {len(checks)};")

    # CHAINS
    lengths = [len(chain["flops"]) for chain in chains]
    domains = [chain["clock"] for chain in chains]
    lines.append(f"localparam int SCAN_CHAINS = {len(chains)};")
    lines.append(f"localparam int SHIFT_CYCLES = {max(lengths)};")
    lines.append("localparam int SCAN_LENGTH [SCAN_CHAINS] = '{" + ", ".join(map(str, lengths)) + "};")
    lines.append("localparam string SCAN_CLOCK [SCAN_CHAINS] = '{" + ", ".join(f'"{clock}"' for clock in domains) + "};")

    # The domain of every position from scan_in, a letter each (c, n, t), so
    # that a chain across domains is judged segment by segment.
    letters = {"clk_core": "c", "clk_nand": "n", "clk_ctl": "t"}
    positions = []
    for chain in chains:
        if chain["segments"]:
            text = "".join(letters[domain] * size for domain, size, _ in chain["segments"])
        else:
            text = letters[chain["clock"]] * len(chain["flops"])
        if len(text) != len(chain["flops"]):
            fail(f"chain {chain['index']}: segments give {len(text)} flops, {len(chain['flops'])} listed")
        positions.append(text)
    lines.append("localparam string SCAN_DOMAIN [SCAN_CHAINS] = '{" + ", ".join(f'"{text}"' for text in positions) + "};")

    # MEMORIES
    memories = sorted(name for name, master in netlist.cell.items() if SRAM.match(master))
    if not memories:
        fail("no SRAM in the netlist")
    lines.append("task automatic fill_memories();")
    for index, name in enumerate(memories):
        lines.append(f"  for (int word = 0; word < 512; word++) dut.{escaped(name)}.mem[word] = memory_word({index}, word);")
    lines.append("endtask")
    for name in memories:
        lines.append(f"defparam dut.{escaped(name)}.VERBOSE = 0;")
    print(f"capture_netlist: {len(chains)} chains, longest {max(lengths)}, {len(memories)} SRAMs")

    if arguments.mutant:
        if not arguments.mutant_netlist:
            fail("--mutant needs --mutant-netlist")
        write_mutant(arguments.netlist, arguments.mutant_netlist, netlist, drivers, roots["core"], arguments.mutant)

    with open(arguments.output, "w") as header:
        header.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
