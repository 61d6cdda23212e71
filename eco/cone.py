#!/usr/bin/env python3
# ------------------------------------------------------------------
# cone.py : changed registers and their new fan-in cones
# ------------------------------------------------------------------

# python3 eco/cone.py BASE_SYNTH PATCHED_SYNTH TCL_OUT REPORT_OUT LEF... LIB...
#
# Both netlists are the flat synthesis results of the flow, one from the
# release 1.0 RTL and one from the patched RTL. Gate and net names of the
# two need not match, but register, macro and port names do. Every net is
# given a structural signature down to registers, macros and ports, and a
# register whose input signature differs has a changed next state. Its
# fan-in cone from the patched netlist is written as a Tcl description for
# the layout ECO.

import gzip
import hashlib
import re
import subprocess
import sys
from collections import Counter

base_path, patched_path, tcl_path, report_path = sys.argv[1:5]
lef_paths = [path for path in sys.argv[5:] if path.endswith(".lef")]
liberty_paths = [path for path in sys.argv[5:] if ".lib" in path]

# ------------------------------------------------------------------
# Cell library
# ------------------------------------------------------------------

outputs = {}
widths = {}
sizes = {}
for path in lef_paths:
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
                widths.setdefault(macro, Counter())
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                widths[macro][re.sub(r"\[\d+\]$", "", pin)] += 1
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake)")


def sequential(master):
    return bool(SEQUENTIAL.match(master))

# ------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[\d+(?::\d+)?\]|\d+'[bh][0-9a-fA-Fx]+|[(){},.;:\[\]]")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        body = text[text.index(");") + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], words[1])
            else:
                self.instance(statement)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in outputs.get(master, ()) or pin.split("[")[0] in outputs.get(master, ()):
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)

    def declare(self, kind, rest):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", rest)
        if match:
            msb, lsb, name = int(match.group(1)), int(match.group(2)), clean(match.group(3).strip())
            self.ranges[name] = (msb, lsb)
            bits = [f"{name}[{i}]" for i in self.span(msb, lsb)]
        else:
            name = clean(rest.strip())
            bits = [name]
        if kind in ("input", "output"):
            for bit in bits:
                self.ports[bit] = kind

    @staticmethod
    def span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_concat(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        match = re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+)\]$", expression)
        if match:
            return [f"{clean(match.group(1))}[{match.group(2)}]"]
        match = re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            name = clean(match.group(1))
            return [f"{name}[{i}]" for i in self.span(int(match.group(2)), int(match.group(3)))]
        if re.match(r"^\d+'[bh]", expression):
            raise SystemExit(f"constant connection {expression} is not expected")
        name = clean(expression)
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            return [f"{name}[{i}]" for i in self.span(msb, lsb)]
        return [name]

    def instance(self, statement):
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"unread statement: {statement[:80]}")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            if not expression.strip():
                continue
            bits = self.bits(expression)
            if master in widths and widths[master].get(pin, 0) > 1:
                width = widths[master][pin]
                if len(bits) != width:
                    raise SystemExit(f"{name}.{pin}: {len(bits)} bits for a {width}-bit pin")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = [bit]
            else:
                pins[pin] = bits
        self.cells[name] = (master, pins)

    # Structural signature of a net, down to registers, macros and ports
    def signatures(self):
        cache = {}

        def signature(net):
            if net in cache:
                return cache[net]
            stack = [net]
            while stack:
                top = stack[-1]
                if top in cache:
                    stack.pop()
                    continue
                driver = self.drivers.get(top)
                if driver is None:
                    cache[top] = "undriven"
                    stack.pop()
                    continue
                name, pin = driver
                if name == "port":
                    cache[top] = f"port:{pin}"
                    stack.pop()
                    continue
                master, pins = self.cells[name]
                if sequential(master):
                    cache[top] = f"reg:{name}/{pin}"
                    stack.pop()
                    continue
                inputs = sorted((p, b[0]) for p, b in pins.items() if p not in outputs[master])
                missing = [b for _, b in inputs if b not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                text = master + ":" + pin + "(" + ",".join(f"{p}={cache[b]}" for p, b in inputs) + ")"
                cache[top] = hashlib.sha1(text.encode()).hexdigest()
                stack.pop()
            return cache[net]

        return signature


def split_concat(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts

# ------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------

base = Netlist(base_path)
patched = Netlist(patched_path)
base_signature = base.signatures()
patched_signature = patched.signatures()


def register_inputs(netlist, name):
    master, pins = netlist.cells[name]
    return {pin: bits[0] for pin, bits in pins.items() if pin not in outputs[master] and bits}


base_registers = {n for n, (m, _) in base.cells.items() if sequential(m)}
patched_registers = {n for n, (m, _) in patched.cells.items() if sequential(m)}
if base_registers != patched_registers:
    only_base = sorted(base_registers - patched_registers)
    only_patched = sorted(patched_registers - base_registers)
    raise SystemExit(f"register sets differ: {only_base[:5]} only in release 1.0, {only_patched[:5]} only in the patch")

changed = []
for name in sorted(patched_registers):
    if base.cells[name][0] != patched.cells[name][0]:
        raise SystemExit(f"{name}: master differs")
    old = register_inputs(base, name)
    new = register_inputs(patched, name)
    if set(old) != set(new):
        raise SystemExit(f"{name}: connected pins differ")
    for pin in sorted(new):
        if base_signature(old[pin]) != patched_signature(new[pin]):
            changed.append((name, pin, new[pin]))

# ------------------------------------------------------------------
# Functional comparison
# ------------------------------------------------------------------

# Synthesis maps the changed module again, so a register whose cone
# differs in structure may still compute the same function of the same
# registers and ports. Each such pair of cones is compared by Z3, and only
# the inputs whose functions differ are changed.


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)_ASAP7_75t_\w+\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return functions


def smt_expression(text, argument):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            value = disjunction()
            take()
            return value
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return argument(token)

    def conjunction():
        terms = [primary()]
        while peek() == "*" or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        value = terms[0]
        for term in terms[1:]:
            value = f"(xor {value} {term})"
        return value

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    value = disjunction()
    if position != len(tokens):
        raise SystemExit(f"unread function {text}")
    return value


functions = read_functions(liberty_paths)
symbols = {}


def symbol(text):
    if text not in symbols:
        symbols[text] = f"s{len(symbols)}"
    return symbols[text]


def cone_definitions(netlist, prefix, root, lines, defined, leaves_used):
    stack = [root]
    order = []
    while stack:
        net = stack.pop()
        key = (prefix, net)
        if key in defined:
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            defined[key] = "false"
            leaves_used.add(f"undriven {prefix} {net}")
            continue
        name, pin = driver
        if name == "port" or sequential(netlist.cells[name][0]):
            leaf_name = symbol(f"port:{pin}" if name == "port" else f"reg:{name}/{pin}")
            leaves_used.add(leaf_name)
            defined[key] = leaf_name
            continue
        master, pins = netlist.cells[name]
        inputs = [bits[0] for p, bits in pins.items() if p not in outputs[master]]
        missing = [b for b in inputs if (prefix, b) not in defined]
        if missing:
            stack.append(net)
            stack.extend(missing)
            continue
        base_name = re.sub(r"_ASAP7_75t_\w+$", "", master)
        function = functions.get((base_name, pin))
        if function is None:
            raise SystemExit(f"no function for {master}/{pin}")
        expression = smt_expression(function, lambda p: defined[(prefix, pins[p][0])])
        net_symbol = symbol(f"{prefix}:{net}")
        lines.append(f"(define-fun {net_symbol} () Bool {expression})")
        defined[key] = net_symbol
    return defined[(prefix, root)]


lines = []
defined = {}
leaves_used = set()
roots = []
for name, pin, net in changed:
    old_root = cone_definitions(base, "base", register_inputs(base, name)[pin], lines, defined, leaves_used)
    new_root = cone_definitions(patched, "patched", net, lines, defined, leaves_used)
    roots.append((old_root, new_root))
declarations = [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves_used) if not leaf.startswith("undriven")]
undriven = [leaf for leaf in leaves_used if leaf.startswith("undriven")]
if undriven:
    raise SystemExit(f"undriven nets in a cone: {undriven[:3]}")
script = declarations + lines
for old_root, new_root in roots:
    script += ["(push 1)", f"(assert (not (= {old_root} {new_root})))", "(check-sat)", "(pop 1)"]
result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(script) + "\n",
                        capture_output=True, text=True)
answers = result.stdout.split()
if len(answers) != len(changed) or any(a not in ("sat", "unsat") for a in answers):
    raise SystemExit(f"Z3 gave no answer for every cone: {result.stdout[:200]} {result.stderr[:200]}")
structural = len(changed)
changed = [entry for entry, answer in zip(changed, answers) if answer == "sat"]

if not changed:
    raise SystemExit("no register input changed")

# ------------------------------------------------------------------
# New cones
# ------------------------------------------------------------------

cone = []
seen = set()
leaves = set()
stack = [net for _, _, net in changed]
while stack:
    net = stack.pop()
    driver = patched.drivers.get(net)
    if driver is None:
        raise SystemExit(f"undriven net {net} in the new cone")
    name, pin = driver
    if name == "port" or sequential(patched.cells[name][0]):
        leaves.add(net)
        continue
    if name in seen:
        continue
    seen.add(name)
    cone.append(name)
    master, pins = patched.cells[name]
    for input_pin, bits in pins.items():
        if input_pin not in outputs[master]:
            stack.append(bits[0])


# The layout database keeps the brackets of an escaped instance name
# escaped, as its Verilog reader found them.
def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def leaf(net):
    name, pin = patched.drivers[net]
    return f"port {{{pin}}}" if name == "port" else f"pin {{{database_name(name)}}} {pin}"


cone.sort()
internal = {}
for name in cone:
    master, pins = patched.cells[name]
    for pin in outputs[master]:
        if pin in pins:
            internal[pins[pin][0]] = f"eco1_net_{len(internal)}"

# ------------------------------------------------------------------
# Tcl description
# ------------------------------------------------------------------

with open(tcl_path, "w") as handle:
    handle.write("# Generated by eco/cone.py from the two synthesis netlists. Do not edit.\n\n")
    handle.write("set eco_cells {\n")
    for index, name in enumerate(cone):
        master, pins = patched.cells[name]
        scope = name.rsplit(".", 1)[0] if "." in name else ""
        new_name = database_name(f"{scope}.eco1_{index}" if scope else f"eco1_{index}")
        connections = []
        for pin in sorted(pins):
            net = pins[pin][0]
            if net in internal:
                connections.append(f"{{{pin} net {internal[net]}}}")
            else:
                connections.append(f"{{{pin} {leaf(net)}}}")
        handle.write(f"    {{{{{new_name}}} {master} {{{name}}} {{{' '.join(connections)}}}}}\n")
    handle.write("}\n\n")
    handle.write("set eco_registers {\n")
    for name, pin, net in changed:
        target = f"net {internal[net]}" if net in internal else leaf(net)
        handle.write(f"    {{{{{database_name(name)}}} {pin} {{{target}}}}}\n")
    handle.write("}\n")

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

# Release 1.0 gates that drive nothing once the changed inputs leave
# their old nets, found in the release 1.0 synthesis
loads = {net: list(users) for net, users in base.loads.items()}
for name, pin, _ in changed:
    net = register_inputs(base, name)[pin]
    loads[net] = [user for user in loads.get(net, []) if user != (name, pin)]
old_cone = []
pending = [register_inputs(base, name)[pin] for name, pin, _ in changed]
while pending:
    net = pending.pop()
    if loads.get(net) or net in base.ports:
        continue
    driver = base.drivers.get(net)
    if driver is None or driver[0] == "port" or sequential(base.cells[driver[0]][0]):
        continue
    name = driver[0]
    master, pins = base.cells[name]
    if any(loads.get(bits[0]) for p, bits in pins.items() if p in outputs[master]) or name in old_cone:
        continue
    old_cone.append(name)
    for input_pin, bits in pins.items():
        if input_pin not in outputs[master]:
            loads[bits[0]] = [user for user in loads.get(bits[0], []) if user != (name, input_pin)]
            pending.append(bits[0])

masters = Counter(patched.cells[name][0] for name in cone)
area = sum(sizes[m][0] * sizes[m][1] for m in (patched.cells[name][0] for name in cone))
sites = sum(round(sizes[m][0] / 0.054) for m in (patched.cells[name][0] for name in cone))
with open(report_path, "w") as handle:
    handle.write(f"Register inputs with another cone structure: {structural}\n")
    handle.write(f"Register inputs with another function: {len(changed)}\n")
    for name, pin, _ in changed:
        handle.write(f"  {name}/{pin}\n")
    handle.write(f"New cone cells: {len(cone)}, {area:.3f} um2, {sites} sites\n")
    for master, count in sorted(masters.items()):
        handle.write(f"  {master:28s} {count}\n")
    handle.write(f"New cone nets: {len(internal)}\n")
    old_sites = sum(round(sizes[base.cells[name][0]][0] / 0.054) for name in old_cone)
    handle.write(f"Release 1.0 cells left without a load: {len(old_cone)}, {old_sites} sites\n")
    handle.write(f"Cone leaves: {len(leaves)}\n")
    for net in sorted(leaves, key=leaf):
        handle.write(f"  {leaf(net)}\n")
print(open(report_path).read())
