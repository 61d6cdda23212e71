#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py : scan chains traced through a gate-level netlist
# ------------------------------------------------------------------

import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INVERTER      = re.compile(r"^(INV|CKINV)")
BUFFER        = re.compile(r"^(BUF|HB)")
SCAN_FLOP     = re.compile(r"^SDF")
CLOCK_GATE    = re.compile(r"^ICG")

CLOCK_PORTS   = ("clk", "ring_clk")
ENABLE_PORT   = "scan_en"
GATE_MODEL    = "ICGx1_ASAP7_75t_R"
MACRO         = re.compile(r"^fake(ram|regfile)_")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

def read_models(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"\bmodule\s+(\S+?)\s*[(#;](.*?)\bendmodule\b", text, re.S):
            pins = {}
            body = module.group(2)
            for match in re.finditer(r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)", body):
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", match.group(2))
                for name in re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", names):
                    pins[name] = match.group(1)
            directions[module.group(1)] = pins
    return directions


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.stream = list(tokens(handle.read()))
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.parse()

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise SyntaxError(f"expected '{value}' at token {self.position}, found '{token[1]}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def net(self):
        kind, value = self.take()
        if kind == "const":
            return "const:" + value
        if kind != "name":
            raise SyntaxError(f"net expected at token {self.position}, found '{value}'")
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()[1]
            self.take("]")
            value = f"{value}[{index}]"
        return value

    def expression(self):
        if self.peek()[1] == ")":
            return []
        if self.peek()[1] == "{":
            self.take("{")
            nets = [self.net()]
            while self.peek()[1] == ",":
                self.take(",")
                nets.append(self.net())
            self.take("}")
            return nets
        return [self.net()]

    def declaration(self, direction):
        self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        names = [self.take()[1]]
        while self.peek()[1] == ",":
            self.take(",")
            names.append(self.take()[1])
        self.take(";")
        if direction in ("input", "output", "inout"):
            for name in names:
                if width is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(width), max(width) + 1):
                        self.ports[f"{name}[{bit}]"] = direction

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            kind, value = self.peek()
            if value == "module":
                modules += 1
                if modules > 1:
                    raise SyntaxError("more than one module in the netlist")
                self.skip_statement()
            elif value == "endmodule":
                self.take()
            elif value in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.declaration(value)
            elif value == "assign":
                self.take()
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                self.aliases[left] = right
            elif kind == "name":
                master = self.take()[1]
                name = self.take()[1]
                if self.peek()[1] == "[":
                    self.take("[")
                    name += "[" + self.take()[1] + "]"
                    self.take("]")
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if name in self.instances:
                    raise SyntaxError(f"instance {name} appears twice")
                self.instances[name] = (master, pins)
            else:
                raise SyntaxError(f"unexpected '{value}' at token {self.position}")
        if modules != 1:
            raise SyntaxError("no module in the netlist")


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.loads = {}
        self.drivers = {}
        self.unmodelled = set()

        # Nets joined by assign statements share one name
        def root(net):
            seen = set()
            while net in netlist.aliases and net not in seen:
                seen.add(net)
                net = netlist.aliases[net]
            return net
        self.root = root

        for port, direction in netlist.ports.items():
            net = root(port)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("port", port))
            else:
                self.loads.setdefault(net, []).append(("port", port))

        for name, (master, pins) in netlist.instances.items():
            if master not in models:
                if not PHYSICAL_ONLY.match(master):
                    self.unmodelled.add(master)
                continue
            for pin, nets in pins.items():
                direction = models[master].get(pin)
                if direction is None:
                    raise SyntaxError(f"{master} has no pin {pin} ({name})")
                for net in nets:
                    if net.startswith("const:"):
                        continue
                    net = root(net)
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, pin))
                    else:
                        self.drivers.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        if len(nets) != 1 or nets[0].startswith("const:"):
            return None
        return self.root(nets[0])

    def output_net(self, name):
        for pin in ("Y", "QN", "Q", "GCLK"):
            net = self.pin_net(name, pin)
            if net is not None:
                return net
        return None

    # Scan inputs and scan ports reached from a net through buffers and
    # inverters, each with its inversion parity
    def forward(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity))
                    continue
                master = self.master(name)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((name, pin, parity))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = self.output_net(name)
                    if output is not None:
                        pending.append((output, parity ^ bool(INVERTER.match(master))))
        return found

    # The port that drives a pin through buffers, inverters and clock gates
    def source(self, name, pin):
        net = self.pin_net(name, pin)
        parity = 0
        for _ in range(256):
            if net is None:
                return None, parity
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, parity
            driver, output = drivers[0]
            if driver == "port":
                return output, parity
            master = self.master(driver)
            if BUFFER.match(master):
                net = self.pin_net(driver, "A")
            elif INVERTER.match(master):
                net = self.pin_net(driver, "A")
                parity ^= 1
            elif CLOCK_GATE.match(master):
                net = self.pin_net(driver, "CLK")
            else:
                return None, parity
        return None, parity


# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

def trace(graph, index):
    port = f"scan_in[{index}]"
    net = graph.root(port)
    flops = []
    parity = 0
    visited = set()
    while True:
        found = graph.forward(net)
        if not found:
            return flops, parity, "broken after " + (flops[-1] if flops else port)
        if len(found) > 1:
            names = ", ".join(item[1] if item[0] == "port" else item[0] for item in found[:4])
            return flops, parity, f"fork after {flops[-1] if flops else port} to {names}"
        name, pin, step = found[0]
        parity ^= step
        if name == "port":
            if pin != f"scan_out[{index}]":
                return flops, parity, f"ends on {pin}"
            return flops, parity, None
        if name in visited:
            return flops, parity, f"loop at {name}"
        visited.add(name)
        flops.append(name)
        parity ^= 1
        net = graph.pin_net(name, "QN")
        if net is None:
            return flops, parity, f"{name} has no QN net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--ring-chains", type=int, nargs="+", default=[14, 15])
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--order")
    options = parser.parse_args()

    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + text)
        failures += not ok

    try:
        models = read_models(options.models)
        netlist = Netlist(options.netlist)
    except (OSError, SyntaxError) as error:
        print(f"FAIL netlist: {error}")
        print("SUMMARY scan trace: FAIL (netlist not read)")
        return 1

    # Physical-only cells get empty modules, so that the simulator links
    # them. Clock gates of other sizes and Vt flavors share the function of
    # the project's own ICGx1 model, which Liberty cannot give.
    masters = {master for master, _ in netlist.instances.values()}
    with open(options.stubs, "w") as handle:
        for master in sorted(masters - set(models)):
            if PHYSICAL_ONLY.match(master):
                handle.write(f"module {master};\nendmodule\n\n")
            elif CLOCK_GATE.match(master) and GATE_MODEL in models:
                handle.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                             f"    {GATE_MODEL} u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                             "endmodule\n\n")
                models[master] = models[GATE_MODEL]

    try:
        graph = Graph(netlist, models)
    except SyntaxError as error:
        print(f"FAIL netlist: {error}")
        print("SUMMARY scan trace: FAIL (netlist not read)")
        return 1

    used = len(masters - set(graph.unmodelled))
    verdict(not graph.unmodelled, "models: " + (", ".join(sorted(graph.unmodelled)) + " without a model"
                                                if graph.unmodelled else f"all {used} cell types modelled"))

    # Chains
    lengths = []
    parities = []
    chained = set()
    orders = []
    for index in range(options.chains):
        flops, parity, problem = trace(graph, index)
        domains = set()
        for flop in flops:
            domains.add(graph.source(flop, "CLK")[0])
        domain = ",".join(sorted(str(item) for item in domains)) or "none"
        expected = CLOCK_PORTS[1] if index in options.ring_chains else CLOCK_PORTS[0]
        if problem is None and domains != {expected}:
            problem = f"clocked by {domain}, not {expected} alone"
        if problem is None:
            enables = {graph.source(flop, "SE") for flop in flops}
            if enables != {(ENABLE_PORT, 0)}:
                problem = "scan enable not from " + ENABLE_PORT
        chained.update(flops)
        orders.append(flops)
        lengths.append(len(flops) if problem is None else -1)
        parities.append(parity)
        state = "inverting" if parity else "true"
        print(("PASS " if problem is None else "FAIL ")
              + f"trace chain {index:>2}  length {len(flops):>5}  clock {domain:<9}  parity {state:<9}  "
              + ("traced" if problem is None else problem))
        failures += problem is not None

    # Every scan flop on a chain
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    loose = sorted(scan_flops - chained)
    verdict(not loose, f"chained flops: {len(chained)} of {len(scan_flops)}"
            + (f", {loose[0]} and {len(loose) - 1} more off every chain" if loose else ""))

    # Clock gates open in shift, except the gates of the macro clock pins,
    # which stay shut so that shifting never clocks a macro
    gates = [name for name, (master, _) in netlist.instances.items() if CLOCK_GATE.match(master)]

    def macro_gate(name):
        loads = graph.loads.get(graph.pin_net(name, "GCLK"), [])
        return bool(loads) and all(load != "port" and MACRO.match(graph.master(load)) for load, _ in loads)

    macro_gates = [name for name in gates if macro_gate(name)]
    stray = [name for name in gates if name not in macro_gates and graph.source(name, "SE") != (ENABLE_PORT, 0)]
    verdict(not stray, f"clock gates: {len(gates) - len(macro_gates)}"
            + (f", {len(stray)} without {ENABLE_PORT} on SE ({stray[0]})" if stray else f", SE from {ENABLE_PORT}"))
    def tied_low(name):
        nets = graph.netlist.instances[name][1].get("SE", [])
        if len(nets) == 1 and nets[0].startswith("const:"):
            return nets[0] in ("const:0", "const:1'b0", "const:1'h0")
        drivers = graph.drivers.get(graph.pin_net(name, "SE"), [])
        return len(drivers) == 1 and drivers[0][0] != "port" and graph.master(drivers[0][0]).startswith("TIELO")

    tied = [name for name in macro_gates if not tied_low(name)]
    verdict(len(macro_gates) == 40 and not tied, f"macro clock gates: {len(macro_gates)} of 40"
            + (f", {len(tied)} with SE not tied low ({tied[0]})" if tied else ", SE tied low"))

    # Testbench arguments
    longest = max([length for length in lengths if length > 0] + [len(scan_flops) // options.chains, 1])
    with open(options.plusargs, "w") as handle:
        handle.write(f"+chains={options.chains} +cycles={2 * longest + 64}\n")
        for index in range(options.chains):
            handle.write(f"+length{index}={lengths[index]} +invert{index}={parities[index]}\n")
    if options.order:
        with open(options.order, "w") as handle:
            for index, flops in enumerate(orders):
                for position, flop in enumerate(flops):
                    handle.write(f"{index} {position} {flop}\n")

    print(f"SUMMARY scan trace: {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
