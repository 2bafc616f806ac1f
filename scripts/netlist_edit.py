#!/usr/bin/env python3
import argparse
import re
import sys

SWAPS = {"INV": "BUFx2", "BUF": "INVx1"}


def fail(message):
    sys.exit(f"netlist_edit: {message}")


def instance_pattern(name):
    # An instance is named by its source name, and synthesis may append a suffix after '$'.
    escaped = re.escape(name)
    return re.compile(r"^(\s*)(\S+)\s+(\\" + escaped + r"(\$\S*)?\s|" + escaped + r"\s)\s*\(", re.M)


def find_instance(text, name):
    matches = list(instance_pattern(name).finditer(text))
    if len(matches) != 1:
        fail(f"instance {name} found {len(matches)} times")
    match = matches[0]
    end = text.index(");", match.end())
    return match, end


def pin_net(text, name, pin):
    match, end = find_instance(text, name)
    body = text[match.end():end]
    found = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    if not found:
        fail(f"instance {name} has no pin {pin}")
    return found.group(1).strip(), match.end() + found.start(1), match.end() + found.end(1)


def set_pin(text, name, pin, value):
    _, start, stop = pin_net(text, name, pin)
    return text[:start] + value + text[stop:]


def driver_of(text, net):
    pattern = re.compile(r"\.(Y|QN|Q)\(" + re.escape(net) + r"\s*\)")
    hits = [hit for hit in pattern.finditer(text)]
    if len(hits) != 1:
        fail(f"net {net} has {len(hits)} drivers")
    start = text.rfind(";", 0, hits[0].start()) + 1
    header = re.match(r"\s*(\S+)\s+(\S+)", text[start:])
    return header.group(1), start + header.start(1), start + header.end(1)


def swap_driver(text, net):
    master, start, stop = driver_of(text, net)
    kind = re.match(r"(INV|BUF)", master)
    if not kind:
        fail(f"the driver of {net} is {master}, neither an inverter nor a buffer")
    suffix = master.split("_", 1)[1]
    replacement = SWAPS[kind.group(1)] + "_" + suffix
    print(f"netlist_edit: {master} -> {replacement} drives {net}")
    return text[:start] + replacement + text[stop:]


def drop_output(text, port):
    opening = text.index("(")
    closing = text.index(");")
    ports = [name.strip() for name in text[opening + 1:closing].split(",")]
    if port not in ports:
        fail(f"output {port} not found")
    ports.remove(port)
    rest, declared = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r";",
                             lambda found: "wire" + (found.group(1) or "") + " " + port + ";", text[closing:], count=1)
    if declared != 1:
        fail(f"output {port} not declared")
    return text[:opening + 1] + ",\n    ".join(ports) + rest


# An instance takes the name that synthesis gave a register of the source, as found in another
# netlist: RTL NAME or RTL NAME followed by synthesis's suffix after '$', exactly once there. The new
# name must be free in the netlist that is edited. A name carries no function, so the edit changes
# nothing that the netlist computes.
def rename_instance(text, old, register, names_from):
    escaped = re.escape(register)
    found = sorted(set(re.findall(r"\\(" + escaped + r"(?:\$\S*)?)\s", names_from)))
    if len(found) != 1:
        fail(f"register {register} found {len(found)} times in the netlist of the names")
    new = found[0]
    if re.search(r"\\" + re.escape(new) + r"\s", text):
        fail(f"instance {new} already in the netlist")
    match, _ = find_instance(text, old)
    start, stop = match.start(3), match.end(3)
    print(f"netlist_edit: {old} -> \\{new}")
    return text[:start] + "\\" + new + " " + text[stop:]


# A test case holds one edit a line (connect, tie, swap-driver, swap-port-driver), and each edit
# must find exactly one instance or driver.
def apply_case(text, path):
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        operation = words[0]
        if operation == "connect" and len(words) == 5:
            net, _, _ = pin_net(text, words[3], words[4])
            text = set_pin(text, words[1], words[2], net)
        elif operation == "tie" and len(words) == 4:
            text = set_pin(text, words[1], words[2], words[3])
        elif operation == "swap-driver" and len(words) == 3:
            text = swap_driver(text, pin_net(text, words[1], words[2])[0])
        elif operation == "swap-port-driver" and len(words) == 2:
            text = swap_driver(text, words[1])
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        print(f"netlist_edit: {' '.join(words)}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--case")
    parser.add_argument("--rename", nargs=2, action="append", default=[], metavar=("INSTANCE", "REGISTER"),
                        help="give INSTANCE the name of the register REGISTER in the netlist of --names")
    parser.add_argument("--names", help="netlist whose register names --rename takes")
    args = parser.parse_args()
    if args.rename and not args.names:
        fail("--rename needs --names")

    text = open(args.netlist).read()
    for port in args.drop_output:
        text = drop_output(text, port)
    if args.case:
        text = apply_case(text, args.case)
    if args.rename:
        names_from = open(args.names).read()
        for old, register in args.rename:
            text = rename_instance(text, old, register, names_from)
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
