#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through routed netlists, testbench inputs
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# ============================================================================
# Cells
# ============================================================================

PASS_THROUGH_CELLS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTING_CELLS = re.compile(r"^sg13g2_inv")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
LOCKUP_LATCH = "sg13g2_dllrq_1"
TIE_CELLS = re.compile(r"^sg13g2_tie(lo|hi)$")

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"

# Stimulus window over the longest traced chain
WINDOW_MARGIN = 1.25
WINDOW_EXTRA = 16


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped if PLAIN_NAME.match(escaped) else "\\" + escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Parser:
    def __init__(self, text, path):
        self.stream = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            raise ValueError(f"{self.path}: expected {value or kind}, found '{token[1]}' at token {self.position}")
        self.position += 1
        return token[1]

    def accept(self, value):
        if self.peek() == ("symbol", value):
            self.position += 1
            return True
        return False

    def skip_parenthesis(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def range_(self):
        self.take("symbol", "[")
        msb = int(self.take("number"))
        self.take("symbol", ":")
        lsb = int(self.take("number"))
        self.take("symbol", "]")
        return msb, lsb

    def constant_bits(self, text):
        size, value = text.split("'")
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        if base != "b":
            if any(character in "xXzZ?" for character in digits):
                raise ValueError(f"{self.path}: constant {text} is not read")
            digits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
        width = int(size) if size else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit.lower()}" for digit in digits]

    def expression(self, module):
        if self.accept("{"):
            bits = []
            while True:
                bits += self.expression(module)
                if self.accept("}"):
                    return bits
                self.take("symbol", ",")
        kind, value = self.peek()
        if kind == "constant":
            self.position += 1
            return self.constant_bits(value)
        name = self.take("name")
        if self.peek() == ("symbol", "["):
            start = self.position
            self.take("symbol", "[")
            index = int(self.take("number"))
            if self.accept("]"):
                return [f"{name}[{index}]"]
            self.position = start
            msb, lsb = self.range_()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return module.port_bits(name)

    def declaration(self, module, direction):
        bounds = self.range_() if self.peek() == ("symbol", "[") else None
        while True:
            name = self.take("name")
            if bounds:
                module.ranges[name] = bounds
            if direction != "wire":
                module.directions[name] = direction
            if self.accept(";"):
                return
            self.take("symbol", ",")

    def instance(self, module, cell, modules):
        if self.accept("#"):
            self.skip_parenthesis()
        instance = Instance(cell, self.take("name"))
        self.take("symbol", "(")
        if not self.accept(")"):
            while True:
                self.take("symbol", ".")
                pin = self.take("name")
                self.take("symbol", "(")
                bits = [] if self.peek() == ("symbol", ")") else self.expression(module)
                self.take("symbol", ")")
                child = modules.get(cell)
                if child is not None and pin in child.ranges:
                    names = child.port_bits(pin)
                elif len(bits) > 1:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin]
                if len(names) != len(bits) and bits:
                    raise ValueError(f"{self.path}: {instance.name}.{pin} takes {len(names)} bits, given {len(bits)}")
                instance.pins.update(zip(names, bits))
                if self.accept(")"):
                    break
                self.take("symbol", ",")
        self.take("symbol", ";")
        module.instances.append(instance)

    def module(self, modules):
        self.take("name", "module")
        module = Module(self.take("name"))
        self.take("symbol", "(")
        while not self.accept(")"):
            self.take()
        self.take("symbol", ";")
        while True:
            kind, value = self.peek()
            if kind != "name":
                raise ValueError(f"{self.path}: unexpected '{value}' in module {module.name}")
            if value == "endmodule":
                self.position += 1
                break
            if value in ("input", "output", "inout", "wire"):
                self.position += 1
                if self.peek() == ("name", "wire"):
                    self.position += 1
                self.declaration(module, value)
            elif value == "assign":
                self.position += 1
                left = self.expression(module)
                self.take("symbol", "=")
                right = self.expression(module)
                self.take("symbol", ";")
                if len(left) != len(right):
                    raise ValueError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.aliases += list(zip(left, right))
            else:
                self.position += 1
                self.instance(module, value, modules)
        module.ports = [bit for name in module.directions for bit in module.port_bits(name)]
        return module


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(handle.read(), path)
        while parser.peek()[0] != "end":
            module = parser.module(modules)
            if module.name in modules:
                raise ValueError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module
    return modules


def read_cell_outputs(path):
    # Output pins of every kit cell, from the models' port declarations
    outputs = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(",", " ").replace(";", " ").split()
            if not words:
                continue
            if words[0] == "module":
                cell = words[1].split("(")[0]
                outputs[cell] = set()
            elif words[0] == "output" and cell:
                outputs[cell].update(word for word in words[1:] if not word.startswith("["))
            elif words[0] == "endmodule":
                cell = None
    if not outputs:
        raise ValueError(f"{path}: no cell models")
    return outputs


# ============================================================================
# Connectivity
# ============================================================================

class Graph:
    def __init__(self, module, modules, cell_outputs):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            left, right = self.root(left), self.root(right)
            if left != right:
                self.parent[left] = right
        self.loads = {}
        self.driver = {}
        self.flops = []
        for instance in module.instances:
            child = modules.get(instance.cell)
            outputs = cell_outputs.get(instance.cell, set())
            if SCAN_FLOPS.match(instance.cell):
                self.flops.append(instance)
            for pin, net in instance.pins.items():
                net = self.root(net)
                if child is not None:
                    output = child.directions.get(pin.split("[")[0]) == "output"
                else:
                    output = pin in outputs
                if output:
                    if net in self.driver:
                        raise ValueError(f"{module.name}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def port_direction(self, bit):
        return self.module.directions.get(bit.split("[")[0])


def output_pin(instance):
    for pin in ("X", "Y", "Q"):
        if pin in instance.pins:
            return instance.pins[pin]
    return None


# ============================================================================
# Chain tracing
# ============================================================================

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.tail = []
        self.latches = 0
        self.inversions = 0
        self.fault = ""
        self.end = None
        self.seen = set()


class Broken(Exception):
    pass


def stops_after(graph, net):
    # Shift inputs, lockup latches, block scan inputs and scan outputs
    # behind a net's buffers and inverters
    stops = []
    queue = [(graph.root(net), 0)]
    seen = set()
    while queue:
        current, parity = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith(SCAN_OUT + "[") and graph.port_direction(current) == "output":
            stops.append(("port", current, parity))
        for instance, pin in graph.loads.get(current, []):
            cell = instance.cell
            if cell in graph.modules:
                if pin.startswith(SCAN_IN + "["):
                    stops.append(("block", (instance, pin), parity))
            elif SCAN_FLOPS.match(cell):
                if pin == "SCD":
                    stops.append(("flop", instance, parity))
            elif cell == LOCKUP_LATCH:
                if pin == "D":
                    stops.append(("latch", instance, parity))
            elif pin == "A" and output_pin(instance) is not None:
                if PASS_THROUGH_CELLS.match(cell):
                    queue.append((graph.root(output_pin(instance)), parity))
                elif INVERTING_CELLS.match(cell):
                    queue.append((graph.root(output_pin(instance)), parity ^ 1))
    return stops


def trace_forward(graphs, graph, net, chain, prefix, limit):
    # Returns the scan output port bit that ends the walk
    for _ in range(limit):
        stops = stops_after(graph, net)
        if len(stops) != 1:
            where = chain.flops[-1] if chain.flops else f"{prefix}{net}"
            if not stops:
                raise Broken(f"stops after {where}: no shift input or scan output follows")
            names = [stop_name(stop) for stop in stops[:3]]
            raise Broken(f"forks after {where} into {len(stops)} shift inputs ({', '.join(names)})")
        kind, target, parity = stops[0]
        chain.inversions += parity
        if kind == "port":
            return target
        if kind == "flop":
            name = prefix + target.name
            if name in chain.seen:
                raise Broken(f"loops back to {name}")
            chain.seen.add(name)
            chain.flops.append(name)
            net = target.pins.get("Q")
        elif kind == "latch":
            chain.latches += 1
            net = target.pins.get("Q")
        else:
            instance, pin = target
            child = graphs[instance.cell]
            end = trace_forward(graphs, child, pin, chain, f"{prefix}{instance.name}.", limit)
            net = instance.pins.get(end)
            if net is None:
                raise Broken(f"{prefix}{instance.name}.{end} is open")
        if net is None:
            raise Broken(f"output of {chain.flops[-1] if chain.flops else 'a lockup latch'} is open")
    raise Broken("is longer than the design")


def stop_name(stop):
    kind, target, _ = stop
    if kind == "port":
        return target
    if kind == "block":
        return f"{target[0].name}.{target[1]}"
    return target.name


def trace_backward(graphs, graph, net, chain, prefix, limit):
    # Walks from a scan output towards its scan input, flops in reverse order
    for _ in range(limit):
        net = graph.root(net)
        if net.startswith(SCAN_IN + "[") and graph.port_direction(net) == "input":
            return net
        if net not in graph.driver:
            raise Broken(f"net {prefix}{net} has no driver")
        instance, pin = graph.driver[net]
        cell = instance.cell
        if cell in graphs:
            if not pin.startswith(SCAN_OUT + "["):
                raise Broken(f"reached {prefix}{instance.name}.{pin}")
            start = trace_backward(graphs, graphs[cell], pin, chain, f"{prefix}{instance.name}.", limit)
            net = instance.pins.get(start)
        elif SCAN_FLOPS.match(cell):
            name = prefix + instance.name
            if name in chain.seen:
                return None
            chain.seen.add(name)
            chain.tail.append(name)
            net = instance.pins.get("SCD")
        elif cell == LOCKUP_LATCH:
            net = instance.pins.get("D")
        elif PASS_THROUGH_CELLS.match(cell) or INVERTING_CELLS.match(cell):
            net = instance.pins.get("A")
        else:
            raise Broken(f"{prefix}{instance.name} ({cell}) drives {prefix}{net}")
        if net is None:
            raise Broken(f"input of {prefix}{instance.name} is open")
    raise Broken("is longer than the design")


def all_flops(graphs, graph, prefix=""):
    names = [prefix + flop.name for flop in graph.flops]
    for instance in graph.module.instances:
        if instance.cell in graphs:
            names += all_flops(graphs, graphs[instance.cell], f"{prefix}{instance.name}.")
    return names


def idle_flops(graphs, graph, prefix=""):
    # Flops whose every input comes straight from a tie cell, so that they
    # neither clock nor change
    names = set()
    for flop in graph.flops:
        inputs = [net for pin, net in flop.pins.items() if pin not in ("Q", "Q_N")]
        drivers = [graph.driver.get(graph.root(net)) for net in inputs]
        if drivers and all(driver is not None and TIE_CELLS.match(driver[0].cell) for driver in drivers):
            names.add(prefix + flop.name)
    for instance in graph.module.instances:
        if instance.cell in graphs:
            names |= idle_flops(graphs, graphs[instance.cell], f"{prefix}{instance.name}.")
    return names


def trace_chains(modules, top, cell_outputs):
    graphs = {name: Graph(module, modules, cell_outputs) for name, module in modules.items()}
    graph = graphs[top]
    flops = all_flops(graphs, graph)
    limit = 4 * len(flops) + 1000
    indices = sorted(int(bit[len(SCAN_IN) + 1:-1]) for bit in graph.module.ports
                     if bit.startswith(SCAN_IN + "["))
    outputs = {int(bit[len(SCAN_OUT) + 1:-1]) for bit in graph.module.ports if bit.startswith(SCAN_OUT + "[")}
    if not indices or set(indices) != outputs:
        raise ValueError(f"{top}: scan ports do not pair up ({len(indices)} in, {len(outputs)} out)")

    chains = []
    for index in indices:
        chain = Chain(index)
        try:
            chain.end = trace_forward(graphs, graph, f"{SCAN_IN}[{index}]", chain, "", limit)
            if chain.end != f"{SCAN_OUT}[{index}]":
                raise Broken(f"ends at {chain.end}")
            if not chain.flops:
                raise Broken("holds no flop")
            if chain.inversions:
                raise Broken(f"inverts {chain.inversions} times")
        except Broken as fault:
            chain.fault = str(fault)
            try:
                trace_backward(graphs, graph, f"{SCAN_OUT}[{index}]", chain, "", limit)
            except Broken:
                pass
        chains.append(chain)

    chained = set()
    for chain in chains:
        chained.update(chain.flops, chain.tail)
    unchained = [name for name in flops if name not in chained]
    return chains, flops, unchained, idle_flops(graphs, graph)


# ============================================================================
# Testbench inputs
# ============================================================================

def testbench_inputs(module, chains, clock, holds, window, folder):
    # Inputs other than the clock, the held controls and the scan ports are X
    unknown = [name for name in list(holds) + [clock, SCAN_IN, SCAN_OUT] if name not in module.directions]
    if unknown:
        raise ValueError(f"{module.name} has no port {', '.join(unknown)}")
    traced = ", ".join(str(0 if chain.fault else len(chain.flops)) for chain in chains)
    banner = f"// Generated by checks/scan_shift/scan_chains.py from {module.name}\n"
    with open(os.path.join(folder, "chains.svh"), "w") as handle:
        handle.write(banner)
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int WINDOW = {window};\n")
        handle.write(f"localparam int TRACED [CHAINS] = '{{{traced}}};\n")

    connections = []
    for name, direction in module.directions.items():
        if name == clock:
            connections.append(f"  .{name}(shift_clock)")
        elif name == SCAN_IN:
            connections.append(f"  .{name}(shift_in)")
        elif name == SCAN_OUT:
            connections.append(f"  .{name}(shift_out)")
        elif name in holds:
            connections.append(f"  .{name}({holds[name]})")
        elif direction == "input":
            connections.append(f"  .{name}({len(module.port_bits(name))}'bx)")
        else:
            connections.append(f"  .{name}()")
    with open(os.path.join(folder, "dut.svh"), "w") as handle:
        handle.write(banner)
        handle.write(f"{module.name} dut (\n" + ",\n".join(connections) + "\n);\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains through routed netlists.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", required=True, help="kit cell models, for output pins")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--testbench-dir")
    parser.add_argument("--spare-prefix", help="name prefix of spare flops, which may stay off the chains if tied")
    arguments = parser.parse_args()

    holds = {}
    for hold in arguments.hold:
        name, _, value = hold.partition("=")
        if value not in ("0", "1"):
            print(f"FAIL inputs: hold {hold} is not PORT=0 or PORT=1")
            return 1
        holds[name] = f"1'b{value}"

    try:
        modules = read_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise ValueError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
        cell_outputs = read_cell_outputs(arguments.cells)
        chains, flops, unchained, idle = trace_chains(modules, arguments.top, cell_outputs)
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    longest = max(len(chain.flops) + len(chain.tail) for chain in chains)
    window = int(longest * WINDOW_MARGIN) + WINDOW_EXTRA
    failures = 0
    os.makedirs(os.path.dirname(os.path.abspath(arguments.chains_out)), exist_ok=True)
    with open(arguments.chains_out, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain.index} flops {len(chain.flops)} latches {chain.latches} "
                         f"fault {chain.fault or 'none'}\n")
            for name in chain.flops:
                handle.write(f"  {name}\n")
            for name in reversed(chain.tail):
                handle.write(f"  tail {name}\n")

    print(f"{'chain':>5}  {'flops':>5}  {'latches':>7}  trace")
    for chain in chains:
        if chain.fault:
            failures += 1
            detail = f"FAIL {chain.fault}"
            if chain.tail:
                detail += f"; {len(chain.tail)} flops back from {SCAN_OUT}[{chain.index}]"
        else:
            detail = f"PASS {chain.flops[0]} to {chain.flops[-1]}"
        print(f"{chain.index:>5}  {len(chain.flops):>5}  {chain.latches:>7}  {detail}")
    # Spare flops stay off the chains only while every input is tied
    spares = [name for name in unchained if arguments.spare_prefix
              and name.split(".")[-1].startswith(arguments.spare_prefix)]
    busy_spares = [name for name in spares if name not in idle]
    unchained = [name for name in unchained if name not in spares]
    if unchained:
        failures += 1
        print(f"FAIL unchained: {len(unchained)} of {len(flops)} scan flops on no chain, first {unchained[0]}")
    else:
        others = f" but the {len(spares)} spares" if spares else ""
        print(f"PASS unchained: all {len(flops) - len(spares)} scan flops{others} lie on the {len(chains)} chains")
    if busy_spares:
        failures += 1
        print(f"FAIL spares: {len(busy_spares)} of {len(spares)} spare flops off the chains have an input "
              f"that no tie cell drives, first {busy_spares[0]}")
    elif spares:
        print(f"PASS spares: {len(spares)} spare flops off the chains, every input tied")

    if arguments.testbench_dir:
        try:
            testbench_inputs(modules[arguments.top], chains, arguments.clock, holds, window,
                             arguments.testbench_dir)
        except ValueError as error:
            print(f"FAIL inputs: {error}")
            return 1
    print(f"trace: {len(chains)} chains, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
