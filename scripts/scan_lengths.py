#!/usr/bin/env python3
import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) clock (\S+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]$")
MEMBER = re.compile(r"^  (\S+)$")
SEGMENT = re.compile(r"^  segment (\S+) (\d+)$")
LOCKUP = re.compile(r"^  lockup (\S+)$")
EDIT = re.compile(r"^chain (\d+) length ([+-]\d+)$")


def fail(message):
    sys.exit(f"scan_lengths: {message}")


def read_chains(path):
    chains = []
    members = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                index, clock, length, port_in, port_out = header.groups()
                index = int(index)
                if index != len(chains) or int(port_in) != index or int(port_out) != index:
                    fail(f"{path}:{number}: chain {index} out of order or on the pins of another chain")
                chains.append({"clock": clock, "length": int(length), "flops": 0, "lockups": 0})
            elif SEGMENT.match(line) and chains:
                continue
            elif LOCKUP.match(line) and chains:
                # The latch holds a bit for half a cycle and adds no shift cycle.
                chains[-1]["lockups"] += 1
            elif member and chains:
                name = member.group(1)
                if name in members:
                    fail(f"{path}:{number}: {name} is in chains {members[name]} and {len(chains) - 1}")
                members[name] = len(chains) - 1
                chains[-1]["flops"] += 1
            else:
                fail(f"{path}:{number}: line not understood: {line!r}")

    if not chains:
        fail(f"{path}: no chain")
    for index, chain in enumerate(chains):
        if chain["length"] != chain["flops"] or chain["length"] == 0:
            fail(f"{path}: chain {index} gives length {chain['length']} and lists {chain['flops']} flops")
    return chains


# Length edits are for the cases that the bench must refuse.
def apply_edits(path, chains):
    with open(path) as edit_file:
        for number, line in enumerate(edit_file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            edit = EDIT.match(line)
            if not edit:
                fail(f"{path}:{number}: line not understood: {line!r}")
            index = int(edit.group(1))
            if index >= len(chains):
                fail(f"{path}:{number}: no chain {index}")
            chains[index]["length"] += int(edit.group(2))
            print(f"scan_lengths: chain {index} taken as {chains[index]['length']} flops ({path})")


def main():
    parser = argparse.ArgumentParser(description="Chain lengths for the scan shift bench")
    parser.add_argument("chains", help="chain file written by the scan stitching step")
    parser.add_argument("--edit", help="file of length changes (chain N length +D)")
    parser.add_argument("-o", "--output", required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if args.edit:
        apply_edits(args.edit, chains)

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    clocks = ", ".join(f'"{chain["clock"]}"' for chain in chains)
    with open(args.output, "w") as include:
        include.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
        include.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam string SCAN_CLOCK [SCAN_CHAINS] = '{{{clocks}}};\n")
    print(f"scan_lengths: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, "
          f"{sum(chain['lockups'] for chain in chains)} lockup latches")


if __name__ == "__main__":
    main()
