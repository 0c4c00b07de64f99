#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) clock (\S+) length (\d+) in (scan_in\[\d+\]) out (scan_out\[\d+\])$")
MEMBER = re.compile(r"^  (\S+)$")
SEGMENT = re.compile(r"^  segment (\S+) (\d+)$")
LOCKUP = re.compile(r"^  lockup (\S+)$")
LATCH = re.compile(r"sky130_fd_sc_hd__dlx[tb]n_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)

# Cells that repair may put into a scan path, with their output pin and
# whether they invert.
FOLLOW = [
    (re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$"), "X", False),
    (re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$"), "Y", True),
]


def fail(message):
    sys.exit(f"scan_chains: {message}")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            segment = SEGMENT.match(line)
            lockup = LOCKUP.match(line)
            member = MEMBER.match(line)
            if header:
                index, clock, length, port_in, port_out = header.groups()
                chains.append({"index": int(index), "clock": clock, "length": int(length),
                               "in": port_in, "out": port_out, "flops": [], "links": [], "segments": []})
            elif segment and chains:
                chains[-1]["segments"].append((segment.group(1), int(segment.group(2)), len(chains[-1]["flops"])))
            elif lockup and chains:
                chains[-1]["links"].append(plain(lockup.group(1)))
            elif member and chains:
                chains[-1]["flops"].append(plain(member.group(1)))
                chains[-1]["links"].append(plain(member.group(1)))
            else:
                fail(f"{path}:{number}: line not understood: {line!r}")
    if not chains:
        fail(f"{path}: no chain")
    return chains


class Netlist:
    def __init__(self, path):
        with open(path) as netlist_file:
            text = netlist_file.read()
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        self.alias = {}
        self.cell = {}
        self.pins = {}
        self.loads = {}
        self.ports = {}
        for statement in self.statements(body):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.join(plain(assign.group(1)), plain(assign.group(2)))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"{path}: statement not understood: {statement[:120]!r}")
            master, name, connections = instance.groups()
            name = plain(name)
            self.cell[name] = master
            self.pins[name] = {pin: plain(net) for pin, net in CONNECTION.findall(connections)}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))

    # Escaped names end at white space and may hold any other character.
    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for character in body:
            if escaped:
                escaped = not character.isspace()
            elif character == "\\":
                escaped = True
            elif character == ";":
                yield "".join(statement)
                statement = []
                continue
            statement.append(character)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def add_port(self, port):
        self.ports[self.find(port)] = port

    # Every scan data pin, lockup latch and scan output port that a net
    # reaches through buffers and inverters, with the count of inversions on
    # the way.
    def scan_loads(self, net):
        reached = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports:
                reached.append((self.ports[net], inversions))
            for name, pin in self.loads.get(net, []):
                if pin == "SCD" or (pin == "D" and LATCH.match(self.cell[name])):
                    reached.append((name, inversions))
                    continue
                if pin != "A":
                    continue
                for pattern, output, inverting in FOLLOW:
                    if pattern.match(self.cell[name]) and output in self.pins[name]:
                        pending.append((self.find(self.pins[name][output]), inversions + inverting))
        return reached


def trace(chain, netlist):
    faults = []
    net = chain["in"]
    previous = chain["in"]
    for target in chain["links"] + [chain["out"]]:
        reached = netlist.scan_loads(net)
        names = [name for name, _ in reached]
        if names != [target]:
            faults.append(f"{previous} reaches {', '.join(names) or 'nothing'}, the stitch order gives {target}")
            break
        if reached[0][1] % 2:
            faults.append(f"{previous} reaches {target} through {reached[0][1]} inverters")
            break
        if target == chain["out"]:
            break
        if netlist.cell.get(target) is None or "Q" not in netlist.pins[target]:
            faults.append(f"{target} has no Q output in the netlist")
            break
        if target not in chain["flops"] and not LATCH.match(netlist.cell[target]):
            faults.append(f"{target} is listed as a lockup latch but is a {netlist.cell[target]}")
            break
        net = netlist.pins[target]["Q"]
        previous = target
    return faults


def write_description(path, chains, netlist):
    with open(path, "w") as description:
        for chain in chains:
            description.write(f"chain {chain['index']} scan_in {chain['in']} scan_out {chain['out']} "
                              f"clock {chain['clock']} length {len(chain['flops'])}\n")
            segments = {start: (domain, size) for domain, size, start in chain["segments"]}
            position = 0
            for name in chain["links"]:
                if name not in chain["flops"]:
                    description.write(f"  lockup {netlist.cell[name]} {name}\n")
                    continue
                if position in segments:
                    description.write("  segment {} {}\n".format(*segments[position]))
                description.write(f"  {position} {netlist.cell[name]} {name}\n")
                position += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="stitch order from placement")
    parser.add_argument("netlist", help="final gate-level netlist")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    netlist = Netlist(arguments.netlist)
    for chain in chains:
        netlist.add_port(chain["out"])
    failures = 0
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            print(f"FAIL chain {chain['index']}: length {chain['length']}, {len(chain['flops'])} flops listed")
            failures += 1
            continue
        faults = trace(chain, netlist)
        for fault in faults:
            print(f"FAIL chain {chain['index']}: {fault}")
        failures += bool(faults)
        if not faults:
            print(f"chain {chain['index']}: {chain['in']} to {chain['out']}, {chain['clock']}, "
                  f"{len(chain['flops'])} flops traced")
    if failures:
        fail(f"{failures} of {len(chains)} chains do not trace through {arguments.netlist}")
    write_description(arguments.output, chains, netlist)
    print(f"scan_chains: {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} flops")


if __name__ == "__main__":
    main()
