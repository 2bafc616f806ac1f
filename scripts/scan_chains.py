#!/usr/bin/env python3
# Traces every scan chain of a placed netlist from its scan output back to its scan input and
# writes the length and polarity that the shift simulation must see. Every scan flop must lie on
# exactly one chain, and each chain must end in a lockup latch, never on a synchronizer's first
# stage. A block on a chain counts with the lengths that its own trace gave.
import argparse
import fnmatch
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def fail(message):
    sys.exit(f"scan_chains: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("expect")
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--scan-flop", default="SDFH")
parser.add_argument("--lockup", default="DLL")
parser.add_argument("--keep-off-end", default="*first_stage*", help="flops that must not end a chain")
parser.add_argument("--json", help="lengths and polarities for a level above that holds this one as a block")
parser.add_argument("--block", action="append", default=[], help="MASTER=JSON of a block on the chains")
args = parser.parse_args()

blocks = {}
for entry in args.block:
    master, path = entry.split("=", 1)
    blocks[master] = json.load(open(path))


def bus_bits(connection):
    # A bus pin is connected with a concatenation, most significant bit first.
    bits = [bit.strip() for bit in connection.strip().lstrip("{").rstrip("}").split(",")]
    return list(reversed(bits))

# INSTANCES
text = open(args.netlist).read()
body = text[text.index(");") + 2:]
driver = {}
instances = {}
statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)", re.S)
for part in body.split(";"):
    found = statement.match(part)
    if not found or found.group(1) in ("wire", "input", "output", "assign"):
        continue
    master, name, connections = found.groups()
    pins = dict(pin_pattern.findall(connections))
    instances[name] = (master, pins)
    if master in blocks:
        for index, net in enumerate(bus_bits(pins["scan_out"])):
            driver[net] = (name, f"scan_out[{index}]")
        continue
    for pin, net in pins.items():
        if pin in OUTPUT_PINS and net:
            driver[net] = (name, pin)

# Spare flops wait unstitched until an ECO takes one.
scan_flops = {name for name, (master, _) in instances.items()
              if master.startswith(args.scan_flop) and not name.startswith("spare_")}

# CHAINS
seen = set()
lengths = []
inverts = []
for chain in range(args.chains):
    net = f"scan_out[{chain}]"
    source = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    latches = 0
    ends_in_block = False
    for step in range(1_000_000):
        if net == source:
            break
        if net not in driver:
            fail(f"chain {chain}: net {net} has no driver and is not {source}")
        name, pin = driver[net]
        master, pins = instances[name]
        if master in blocks:
            ends_in_block = ends_in_block or (length == 0 and latches == 0)
            index = int(pin[pin.index("[") + 1:-1])
            length += blocks[master]["lengths"][index]
            inversions += blocks[master]["inverts"][index]
            net = bus_bits(pins["scan_in"])[index]
        elif master.startswith(args.scan_flop):
            if name in seen:
                fail(f"chain {chain}: flop {name} lies on two chains or on a loop")
            seen.add(name)
            if length == 0 and fnmatch.fnmatchcase(name.lstrip("\\"), args.keep_off_end):
                fail(f"chain {chain} ends on {name}")
            length += 1
            inversions += 1
            net = pins["SI"]
        elif master.startswith(args.lockup):
            latches += 1
            if length > 0 or latches > 1:
                fail(f"chain {chain}: lockup latch {name} is not at the end of the chain")
            net = pins["D"]
        elif master.startswith("INV"):
            inversions += 1
            net = pins["A"]
        elif master.startswith("BUF"):
            net = pins["A"]
        else:
            fail(f"chain {chain}: {name} ({master}) lies on the chain")
    if latches != 1 and not ends_in_block:
        fail(f"chain {chain}: {latches} lockup latches")
    if length == 0:
        fail(f"chain {chain}: no flops")
    lengths.append(length)
    inverts.append(inversions % 2)
    print(f"scan_chains: chain {chain}: {length} flops, {'inverting' if inversions % 2 else 'not inverting'}")

missing = scan_flops - seen
if missing:
    fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
print(f"scan_chains: {len(seen)} scan flops on {args.chains} chains")

with open(args.expect, "w") as output:
    output.write(f"localparam int CHAIN_COUNT = {args.chains};\n")
    output.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
    output.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, inverts))}}};\n")
    output.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")

if args.json:
    with open(args.json, "w") as output:
        json.dump({"lengths": lengths, "inverts": inverts}, output)
