#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_diff.py
# Functional patch of a placed netlist from two syntheses
# ----------------------------------------------------------------------------

import argparse
import random
import re
import sys
import zlib

import numpy
from collections import defaultdict

# ============================================================================
# Cells
# ============================================================================

# Cells whose outputs start a cone: flops, latches, clock gates, blocks
SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dl|slgcp|lgcp)\w*|RM_IHPSG13_\w+|tfb_lane)$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def read_liberty(liberty_files):
    # Pin directions of every cell, and output functions of the logic cells
    directions = {}
    functions = {}
    for path in liberty_files:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                directions.setdefault(cell, {})
                continue
            found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(2)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                directions[cell][pin] = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return directions, functions


# ============================================================================
# Netlist reader
# ============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# A concatenation lists a bus pin's bits from the most significant
def bits_of(pin, net):
    if not net.startswith("{"):
        return [(pin, plain(net))]
    parts = [plain(part.strip()) for part in net[1:-1].split(",")]
    return [(f"{pin}[{len(parts) - 1 - index}]", part) for index, part in enumerate(parts)]


class Netlist:

    def __init__(self, path, directions):
        text = open(path).read()
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in PORT.findall(text):
            bits = [name] if msb == "" else [f"{name}[{index}]" for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire"):
                continue
            name = plain(name)
            self.cells[name] = cell
            pins = {}
            for bus, nets in CONNECTION.findall(body):
                if not nets:
                    continue
                for pin, net in bits_of(bus, nets):
                    self.connect(name, cell, pins, pin, net, directions)
            self.pins[name] = pins

    def connect(self, name, cell, pins, pin, net, directions):
        pins[pin] = net
        direction = directions.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin))
        if direction is None:
            sys.exit(f"no direction for {cell}/{pin}")
        if direction == "output":
            self.driver[net] = (name, pin)
        else:
            self.loads[net].append((name, pin))


# ============================================================================
# Signatures
# ============================================================================

# Every net gets its values over the same random patterns in both netlists.
# Leaves (ports and outputs of sequential cells, by name) draw their values
# from their names. The patterns come in four quarters: even odds, leaning
# to 1, leaning to 0, and whole buses holding small numbers, so that wide
# gates and address decoders change too.
PATTERNS = 1 << 16
QUARTER = PATTERNS // 4
MASK = (1 << PATTERNS) - 1
SMALL_NUMBERS = 64
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]([^\[\]]*)$")
bus_words = {}


def small_number_bits(name):
    # Half of these patterns give the bus a small number, the rest are even
    found = BUS_BIT.match(name)
    if not found:
        return random.Random("small " + name).getrandbits(QUARTER)
    base = found.group(1) + found.group(3)
    index = int(found.group(2))
    if base not in bus_words:
        generator = numpy.random.default_rng(zlib.crc32(base.encode()))
        bus_words[base] = (generator.random(QUARTER) < 0.5, generator.integers(0, SMALL_NUMBERS, QUARTER))
    small, number = bus_words[base]
    even = numpy.random.default_rng(zlib.crc32(name.encode())).random(QUARTER) < 0.5
    plane = numpy.where(small, (number >> index) & 1 if index < 63 else 0, even)
    return int.from_bytes(numpy.packbits(plane.astype(numpy.uint8), bitorder="little").tobytes(), "little")


def leaf_values(name):
    generator = random.Random(name)
    words = [generator.getrandbits(QUARTER) for _ in range(3)]
    even = words[0]
    high = words[0] | words[1] | words[2]
    low = words[0] & words[1] & words[2]
    return even | high << QUARTER | low << (2 * QUARTER) | small_number_bits(name) << (3 * QUARTER)


def simulate(netlist, functions):
    values = {}
    for start in list(netlist.driver) + list(netlist.inputs):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                values[net] = leaf_values(("port " if net in netlist.inputs else "open ") + net)
                stack.pop()
                continue
            inst, out_pin = driver
            cell = netlist.cells[inst]
            if SEQUENTIAL.match(cell):
                values[net] = leaf_values(f"{inst}/{out_pin}")
                stack.pop()
                continue
            inputs = {pin: other for pin, other in netlist.pins[inst].items() if other != net}
            waiting = [other for other in inputs.values() if other not in values]
            if waiting:
                stack.extend(waiting)
                continue
            arguments = {pin: values[other] for pin, other in inputs.items()}
            result = eval(functions[cell][out_pin], {}, arguments)
            values[net] = (MASK if result == 1 else result) & MASK
            stack.pop()
    return values


def informative(value):
    ones = bin(value).count("1")
    return 64 <= ones <= PATTERNS - 64


# ============================================================================
# Patch
# ============================================================================

def endpoints(netlist):
    found = []
    for inst, cell in netlist.cells.items():
        if SEQUENTIAL.match(cell):
            for pin, net in netlist.pins[inst].items():
                if (inst, pin) in netlist.loads[net]:
                    found.append((inst, pin, net))
    for port in netlist.outputs:
        found.append(("", port, port))
    return found


def build_patch(old, new, layout_cells, values_old, values_new):
    # Reusable drivers of the old netlist by key, kept only where the
    # placed layout still has the instance
    reusable = {}
    for net, (inst, pin) in old.driver.items():
        if BUFFER.match(old.cells[inst]) or TIE.match(old.cells[inst]) or inst not in layout_cells:
            continue
        if informative(values_old[net]):
            reusable.setdefault(values_old[net], (inst, pin))

    added_registers = [inst for inst, cell in new.cells.items() if SEQUENTIAL.match(cell) and inst not in old.cells]
    removed_registers = [inst for inst, cell in old.cells.items() if SEQUENTIAL.match(cell) and inst not in new.cells]
    if removed_registers:
        sys.exit(f"registers of the old netlist are gone: {removed_registers[:10]}")

    changed = []
    for inst, pin, net in endpoints(new):
        if inst in added_registers:
            changed.append((inst, pin, net))
            continue
        if inst:
            old_net = old.pins.get(inst, {}).get(pin)
            if old_net is None:
                sys.exit(f"{inst}/{pin} has no connection in the old netlist")
        else:
            old_net = pin
        if values_new[net] != values_old[old_net]:
            if pin in ("CLK", "GCLK"):
                sys.exit(f"clock pin {inst}/{pin} changes, which this patch does not handle")
            changed.append((inst, pin, net))

    # Sources of the changed endpoints: reused drivers, leaves, or copies
    gates = []
    source = {}

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in source:
                stack.pop()
                continue
            value = values_new[current]
            driver = new.driver.get(current)
            if driver is None:
                source[current] = ("port", current)
                stack.pop()
                continue
            inst, pin = driver
            cell = new.cells[inst]
            if SEQUENTIAL.match(cell):
                source[current] = ("new" if inst in added_registers else "pin", inst, pin)
                stack.pop()
                continue
            if BUFFER.match(cell):
                upstream = new.pins[inst]["A"]
                if upstream not in source:
                    stack.append(upstream)
                    continue
                source[current] = source[upstream]
                stack.pop()
                continue
            if value in reusable and not TIE.match(cell):
                source[current] = ("pin",) + reusable[value]
                stack.pop()
                continue
            if value ^ MASK in reusable and not TIE.match(cell):
                name = f"eco_{len(gates)}"
                gates.append((name, "sg13g2_inv_1", "Y", [("A", ("pin",) + reusable[value ^ MASK])]))
                source[current] = ("new", name, "Y")
                stack.pop()
                continue
            inputs = [(pin_name, other) for pin_name, other in sorted(new.pins[inst].items()) if other != current]
            waiting = [other for _, other in inputs if other not in source]
            if waiting:
                stack.extend(waiting)
                continue
            name = f"eco_{len(gates)}"
            gates.append((name, cell, pin, [(pin_name, source[other]) for pin_name, other in inputs]))
            source[current] = ("new", name, pin)
            stack.pop()

    for inst, pin, net in changed:
        if inst not in added_registers:
            resolve(net)
    like = {}
    for inst in added_registers:
        for pin, net in new.pins[inst].items():
            if (inst, pin) not in new.loads[net] or pin == "CLK":
                continue
            if pin != "D":
                like[inst, pin] = like_registers(new, values_new, added_registers, pin, net)
            if not like.get((inst, pin)):
                resolve(net)
    return added_registers, changed, gates, source, like


# ============================================================================
# Tcl writer
# ============================================================================

def reference(source):
    if source[0] == "port":
        return f"{{port {{{source[1]}}}}}"
    return f"{{{source[0]} {{{source[1]}}} {source[2]}}}"


def like_registers(new, values_new, added_registers, pin, net, limit=400):
    found = []
    for other, cell in new.cells.items():
        if other in added_registers or not SEQUENTIAL.match(cell) or cell.startswith(("RM_", "tfb_lane")):
            continue
        other_net = new.pins[other].get(pin)
        if other_net is not None and values_new[other_net] == values_new[net]:
            found.append(other)
            if len(found) == limit:
                break
    return found


def write_tcl(path, new, added_registers, changed, gates, source, like):
    with open(path, "w") as handle:
        handle.write("# Generated by flow/eco/eco_diff.py from the two syntheses\n\n")
        handle.write("# Added registers: name, cell, synthesized clock sibling\n")
        for inst in sorted(added_registers):
            cell = SCAN_TWIN.get(new.cells[inst], new.cells[inst])
            clock = new.pins[inst].get("CLK", "")
            siblings = [load for load, pin in new.loads[clock] if load not in added_registers and pin == "CLK"]
            handle.write(f"eco_register {{{inst}}} {cell} {{{siblings[0] if siblings else ''}}}\n")
        handle.write("\n# Added gates: name, cell, output pin\n")
        for name, cell, pin, _ in gates:
            handle.write(f"eco_gate {name} {cell} {pin}\n")
        handle.write("\n# Gate inputs\n")
        for name, cell, pin, inputs in gates:
            for pin_name, origin in inputs:
                handle.write(f"eco_connect {{{name}}} {pin_name} {reference(origin)}\n")
        handle.write("\n# Inputs of added registers, clocks left to the tree. Resets and\n")
        handle.write("# other controls are taken from a nearby register that has the same one.\n")
        for inst in sorted(added_registers):
            for pin, net in sorted(new.pins[inst].items()):
                if (inst, pin) not in new.loads[net] or pin == "CLK":
                    continue
                if like.get((inst, pin)):
                    names = ' '.join('{' + name + '}' for name in like[inst, pin])
                    handle.write(f"eco_connect_like {{{inst}}} {pin} {{{names}}}\n")
                else:
                    handle.write(f"eco_connect {{{inst}}} {pin} {reference(source[net])}\n")
        handle.write("\n# Changed endpoints of kept cells and ports\n")
        for inst, pin, net in sorted(changed):
            if inst in added_registers:
                continue
            if inst:
                handle.write(f"eco_connect {{{inst}}} {pin} {reference(source[net])}\n")
            else:
                handle.write(f"eco_output {{{pin}}} {reference(source[net])}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the placed design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the placed design")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    directions, functions = read_liberty(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    layout_cells = set(Netlist(args.layout, directions).cells)
    values_old = simulate(old, functions)
    values_new = simulate(new, functions)

    added, changed, gates, source, like = build_patch(old, new, layout_cells, values_old, values_new)
    write_tcl(args.tcl, new, added, changed, gates, source, like)

    registers = sorted({inst for inst, _, _ in changed if inst and inst not in added})
    print(f"registers added:      {len(added)}")
    print(f"endpoints changed:    {len(changed)} ({len(registers)} kept registers, "
          f"{sum(1 for inst, _, _ in changed if not inst)} ports)")
    print(f"gates added:          {len(gates)}")
    for inst in registers:
        print(f"  changed {inst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
