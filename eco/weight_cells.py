#!/usr/bin/env python3
"""Find the cells that release 1.2's rounding changes in a routed engine netlist.

usage: weight_cells.py NETLIST OUT [--config SIGNOFF_TOML]

The rounding constant joins column 11 of the multiplier's constant row, which
has no other bit there, so in the first carry-save stage of each lane only
Booth rows 0 and 1 meet the constant in that column. Their half adder
becomes one that adds a constant one: the sum's XOR turns into an XNOR and the
carry's AND into an OR. OUT gets one line a cell: instance, master, new master.
"""

import re
import sys
import tomllib

LANES = 4
COLUMN = 11
OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK"}
SWAPS = [(r"^XOR2(x\w+)$", r"XNOR2\1"), (r"^XNOR2(x\w+)$", r"XOR2\1"),
         (r"^AND2(x\w+)$", r"OR2\1"), (r"^NAND2(x\w+)$", r"NOR2\1")]


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
    drivers, loads = {}, {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append(name)
    return cells, drivers, loads


def main():
    arguments = sys.argv[1:]
    config = None
    if len(arguments) == 4 and arguments[2] == "--config":
        config = arguments[3]
        arguments = arguments[:2]
    if len(arguments) != 2:
        sys.exit(__doc__.split("\n\n")[1])
    cells, drivers, loads = read_netlist(arguments[0])

    def source(net):
        # the register or gate behind buffers and inverters
        while net in drivers:
            master, pins = cells[drivers[net]]
            if not re.match(r"(BUF|INV|HB)", master):
                return drivers[net]
            net = pins["A"]
        return None

    def inputs(name):
        master, pins = cells[name]
        return [net for pin, net in sorted(pins.items()) if pin not in OUTPUT_PINS]

    def register_bits(name, register):
        bits = set()
        for net in inputs(name):
            driver = source(net)
            match = driver and re.search(re.escape(register) + r"\[(\d+)\]\$", driver)
            if match:
                bits.add(int(match.group(1)))
        return bits

    def booth_row(net, lane):
        # an XOR of a digit's sign with a multiple select: (row, difference bits)
        gate = source(net)
        if gate is None or not re.match(r"X(N)?OR2", cells[gate][0]):
            return None
        signs = register_bits(gate, f"g_weight[{lane}].u_weight.digit_negative")
        if len(signs) != 1:
            return None
        for other in inputs(gate):
            select = source(other)
            if select and not re.search(r"\$_DFF", select):
                return signs.pop(), register_bits(select, "u_diff.difference")
        return None

    lines = []
    for lane in range(LANES):
        prefix = f"\\g_weight[{lane}].u_weight."
        base = 32 * lane
        wanted = {0: {base + COLUMN - 1, base + COLUMN}, 1: {base + COLUMN - 3, base + COLUMN - 2}}
        found = []
        for name, (master, pins) in cells.items():
            if not name.startswith(prefix) or not re.match(r"XOR2x", master):
                continue
            rows = [booth_row(net, lane) for net in inputs(name)]
            if None in rows:
                continue
            if {row: bits for row, bits in rows} == wanted:
                found.append(name)
        if len(found) != 1:
            sys.exit(f"weight_cells: lane {lane}: {len(found)} sum gates of column {COLUMN}, expected one")
        sum_gate = found[0]
        a, b = inputs(sum_gate)
        partners = [name for name in set(loads.get(a, [])) & set(loads.get(b, [])) if name != sum_gate]
        if len(partners) != 1 or not re.match(r"N?AND2x", cells[partners[0]][0]):
            sys.exit(f"weight_cells: lane {lane}: no single carry gate beside {sum_gate}: {partners}")
        carry_gate = partners[0]
        for gate in (sum_gate, carry_gate):
            master, pins = cells[gate]
            if len(inputs(gate)) != 2:
                sys.exit(f"weight_cells: {gate} has {len(inputs(gate))} inputs")
            body, flavour = master.split("_", 1)
            for pattern, replacement in SWAPS:
                if re.match(pattern, body):
                    lines.append(f"{gate[1:]} {master} {re.sub(pattern, replacement, body)}_{flavour}")
                    break

    with open(arguments[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"weight_cells: {len(lines)} cells in {LANES} lanes")

    # the sign-off configuration excepts exactly these cells from its frozen netlist
    if config:
        with open(config, "rb") as handle:
            excepted = tomllib.load(handle).get("frozen", {}).get("except", [])
        names = [line.split()[0] for line in lines]
        if sorted(excepted) != sorted(names):
            sys.exit(f"weight_cells: {config} excepts {sorted(excepted)}, the ECO changes {sorted(names)}")
        print(f"weight_cells: {config} excepts the same {len(names)} cells")


if __name__ == "__main__":
    main()
