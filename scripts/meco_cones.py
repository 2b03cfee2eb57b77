import argparse
import re
import sys

# Output pins of the kit's cells, and the cells whose inputs end a cone
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|fakeram|fakeregfile)")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def name(text):
    return text.strip().lstrip("\\").replace(" ", "")


def read_netlist(path):
    """Returns the cells (name: master, pins) and each net's driver."""
    with open(path) as file:
        text = file.read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[name(left)] = name(right)
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"meco_cones: cannot read '{statement[:80]}' in {path}")
        master, instance, connections = match.groups()
        pins = {pin: name(net) for pin, net in PIN.findall(connections)}
        cells[name(instance)] = (master, pins)
    drivers = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = instance
    return cells, drivers, aliases


def support(net, cells, drivers, aliases):
    """The registers, macros, ports and constants that reach a net."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        while net in aliases and net not in drivers:
            net = aliases[net]
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            found.add(net)
            continue
        instance = drivers[net]
        master, pins = cells[instance]
        if BOUNDARY.match(master):
            found.add(instance)
            continue
        stack.extend(value for pin, value in pins.items() if pin not in OUTPUTS)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--expect", help="the one register that must change")
    arguments = parser.parse_args()

    old = read_netlist(arguments.old)
    new = read_netlist(arguments.new)
    registers = lambda cells: {instance for instance, (master, pins) in cells.items() if master.startswith("DFF")}
    old_registers = registers(old[0])
    new_registers = registers(new[0])
    changed = []
    for register in sorted(old_registers ^ new_registers):
        changed.append(register)
        print(f"{register}: only in the {'old' if register in old_registers else 'new'} netlist")
    for register in sorted(old_registers & new_registers):
        before = support(old[0][register][1]["D"], *old)
        after = support(new[0][register][1]["D"], *new)
        if before != after:
            changed.append(register)
            print(f"{register}: {len(before)} inputs before, {len(after)} after")
            print(f"  added: {' '.join(sorted(after - before))}")
            print(f"  removed: {' '.join(sorted(before - after))}")
    print(f"meco_cones: {len(old_registers & new_registers)} registers compared, {len(changed)} changed")
    if arguments.expect and changed != [arguments.expect]:
        sys.exit(f"meco_cones: expected {arguments.expect} alone to change")


main()
