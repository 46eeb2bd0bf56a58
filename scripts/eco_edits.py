#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import threading
import traceback
from collections import defaultdict

# LIBRARY
# Pin directions, classes and sizes of every master, from the LEFs that the
# routed engine was streamed with.


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "cell"
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.functions = {}
        self.area = 0.0


def read_lefs(manifest):
    masters = {}
    for line in open(manifest):
        kind, path = line.split()
        if kind != "lef":
            continue
        master = None
        pin = None
        for text in open(path):
            words = text.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                if "BLOCK" in words:
                    master.kind = "macro"
                elif "SPACER" in words or "WELLTAP" in words:
                    master.kind = "physical"
            elif words[0] == "SIZE":
                master.area = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                if words[1] == "INPUT":
                    master.inputs.add(pin)
                elif words[1] == "OUTPUT":
                    master.outputs.add(pin)
            elif words[0] == "USE" and pin and words[1] == "CLOCK":
                master.clocks.add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    for master in masters.values():
        if master.kind != "cell":
            continue
        stem = function_of(master.name)
        if re.match(r"(TAPCELL|FILLER|DECAP)", stem):
            master.kind = "physical"
        elif re.match(r"(DFF|SDF)", stem):
            master.kind = "register"
        elif stem.startswith("ICG"):
            master.kind = "gate"
        elif stem.startswith("TIE"):
            master.kind = "tie"
        elif re.match(r"(BUF|HB)", stem):
            master.kind = "buffer"
        else:
            master.kind = "logic"
    return masters


def read_functions(paths, masters):
    """Output functions of the logic cells, from Liberty."""
    for path in paths:
        text = gzip.open(path, "rt") if path.endswith(".gz") else open(path)
        cell = pin = None
        for line in text:
            found = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if found:
                if found.group(1) == "cell":
                    cell, pin = found.group(2), None
                else:
                    pin = found.group(2)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell in masters and pin:
                masters[cell].functions[pin] = compile_function(found.group(1))


def compile_function(text):
    """A Liberty function as Python over integers used as bit vectors."""
    code = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|\S", text):
        if token in ("!", "*", "&", "+", "|", "^", "(", ")"):
            code.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        elif token == "0":
            code.append("0")
        elif token == "1":
            code.append("-1")
        else:
            code.append(f"values[{token!r}]")
    return eval("lambda values: " + " ".join(code))


def function_of(master):
    """AO21x1_ASAP7_75t_SL and AO21x2_ASAP7_75t_L both give AO21."""
    stem = master.split("_ASAP7")[0]
    found = re.match(r"([A-Z][A-Z0-9]*?)x(p?\d)", stem)
    return found.group(1) if found else stem


# NETLIST READER
# Flat structural Verilog as synthesis and the router write it: ports,
# wires and cell instances with named connections.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path, masters):
        self.masters = masters
        self.ports = {}          # bit -> input or output
        self.vectors = {}
        self.instances = {}
        self.read(path)
        self.index()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = []
        for escaped, plain, constant, number, symbol in TOKEN.findall(text):
            if escaped:
                self.tokens.append(("name", escaped.replace("[", "\\[").replace("]", "\\]")))
            elif plain:
                self.tokens.append(("name", plain))
            elif constant:
                self.tokens.append(("const", constant))
            elif number:
                self.tokens.append(("number", int(number)))
            else:
                self.tokens.append(("symbol", symbol))
        self.position = 0
        self.expect("name", "module")
        self.module = self.take()[1]
        while self.take() != ("symbol", ";"):
            pass
        while True:
            kind, word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                sys.exit(f"eco_edits: {path}: assign statements are not supported")
            else:
                self.instance(word)
        del self.tokens

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, kind, word=None):
        token = self.take()
        if token[0] != kind or (word is not None and token[1] != word):
            sys.exit(f"eco_edits: expected {word or kind}, found {token[1]}")
        return token[1]

    def declaration(self, keyword):
        width = None
        if self.peek() == ("symbol", "["):
            self.take()
            msb = self.expect("number")
            self.expect("symbol", ":")
            lsb = self.expect("number")
            self.expect("symbol", "]")
            width = (msb, lsb)
        while True:
            name = self.expect("name")
            if width:
                self.vectors[name] = width
            if keyword in ("input", "output"):
                for bit in self.bits_of(name):
                    self.ports[bit] = keyword
            if self.take() == ("symbol", ";"):
                break

    def bits_of(self, name):
        if name not in self.vectors:
            return [name]
        msb, lsb = self.vectors[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        """Bits of a connection, most significant first."""
        kind, word = self.take()
        if (kind, word) == ("symbol", "{"):
            bits = []
            while True:
                bits += self.expression()
                if self.take() == ("symbol", "}"):
                    return bits
        if kind == "const":
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [("const", (number >> index) & 1) for index in reversed(range(int(width)))]
        if self.peek() == ("symbol", "["):
            self.take()
            high = self.expect("number")
            low = high
            if self.peek() == ("symbol", ":"):
                self.take()
                low = self.expect("number")
            self.expect("symbol", "]")
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        return self.bits_of(word)

    def instance(self, master):
        name = self.expect("name")
        if master not in self.masters:
            sys.exit(f"eco_edits: no LEF for {master} ({name})")
        instance = Instance(name, self.masters[master])
        self.expect("symbol", "(")
        while self.peek() != ("symbol", ")"):
            self.expect("symbol", ".")
            pin = self.expect("name")
            self.expect("symbol", "(")
            bits = [] if self.peek() == ("symbol", ")") else self.expression()
            self.expect("symbol", ")")
            if len(bits) == 1 and pin in instance.master.inputs | instance.master.outputs:
                instance.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    instance.pins[f"{pin}[{index}]"] = bit
            if self.peek() == ("symbol", ","):
                self.take()
        self.expect("symbol", ")")
        self.expect("symbol", ";")
        if name in self.instances:
            sys.exit(f"eco_edits: instance {name} appears twice")
        self.instances[name] = instance

    def index(self):
        self.driver = {}
        self.loads = defaultdict(set)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].add(("port", bit))
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if isinstance(net, tuple):
                    continue
                if pin in instance.master.outputs:
                    if net in self.driver:
                        sys.exit(f"eco_edits: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                elif pin in instance.master.inputs:
                    self.loads[net].add((instance.name, pin))


# CONES
# Both netlists are cut at their registers, ports, macro outputs and gated
# clocks, which are named leaves shared by the two. Every net gets a number
# for the structure of its cone, and both netlists are written as one
# combinational network. ABC's SAT sweep of that network merges the nets of
# equal function, so that equal literals afterwards are proved equal.
def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]*_$", "", name)


class Cones:
    def __init__(self):
        self.numbers = {}
        self.leaves = {}
        self.lines = []
        self.outputs = []
        self.literals = None

    def number(self, key):
        return self.numbers.setdefault(key, len(self.numbers))

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
        return self.leaves[key]

    def walk(self, netlist, tag):
        """Numbers and network signals of every net, cones first."""
        labels = {}
        signals = {}
        for start in list(netlist.driver) + list(netlist.loads):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in labels:
                    stack.pop()
                    continue
                pending = self.evaluate(netlist, tag, net, labels, signals)
                if pending:
                    if len(stack) > 10 * len(netlist.instances):
                        sys.exit(f"eco_edits: combinational loop through {net}")
                    stack.extend(pending)
                    continue
                stack.pop()
        return labels, signals

    def evaluate(self, netlist, tag, net, labels, signals):
        key = None
        if isinstance(net, tuple):
            key = ("const", net[1])
        elif net not in netlist.driver:
            key = ("undriven", tag, net)
        else:
            name, pin = netlist.driver[net]
            if name == "port":
                key = ("port", pin)
            else:
                instance = netlist.instances[name]
                master = instance.master
                if master.kind == "register":
                    key = ("register", register_base(name), pin)
                elif master.kind in ("gate", "macro"):
                    key = (master.kind, name, pin)
        if key is not None:
            labels[net] = self.number(key)
            signals[net] = self.leaf(key)
            return None
        inputs = sorted(pin for pin in instance.pins if pin in master.inputs)
        pending = [instance.pins[pin] for pin in inputs if instance.pins[pin] not in labels]
        if pending:
            return pending
        if master.kind == "buffer":
            labels[net] = labels[instance.pins["A"]]
            signals[net] = signals[instance.pins["A"]]
            return None
        if pin not in master.functions:
            sys.exit(f"eco_edits: no Liberty function for {master.name}/{pin}")
        operands = tuple((input_pin, labels[instance.pins[input_pin]]) for input_pin in inputs)
        labels[net] = self.number(("logic", function_of(master.name), pin, operands))
        signal = f"{tag}{len(self.outputs)}"
        signals[net] = signal
        self.outputs.append(signal)
        self.lines.append(".names " + " ".join([signals[instance.pins[input_pin]] for input_pin in inputs] + [signal]))
        self.lines.extend(truth_table(master.functions[pin], inputs))
        return None

    def sweep(self, folder):
        """Runs the SAT sweep and reads back the literal of every signal."""
        network = f"{folder}/cones.blif"
        swept = f"{folder}/cones.aig"
        with open(network, "w") as out:
            leaves = sorted(self.leaves.values(), key=lambda name: int(name[1:]))
            out.write(".model cones\n.inputs " + " ".join(leaves) + "\n")
            out.write(".outputs " + " ".join(self.outputs) + "\n")
            out.write("\n".join(self.lines) + "\n.end\n")
        script = f"read_blif {network}; strash; &get -n; &fraig -x -C 1000; &put; write_aiger -s {swept}"
        result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(swept):
            sys.exit("eco_edits: the SAT sweep failed\n" + result.stdout[-2000:] + result.stderr[-2000:])
        self.literals = read_aiger_literals(swept)
        for name in self.leaves.values():
            if name not in self.literals:
                sys.exit(f"eco_edits: the swept network lost input {name}")

    def literal(self, signals, net):
        return self.literals[signals[net]]


def truth_table(function, inputs):
    """Rows of the on-set of a cell output, for a .names block."""
    rows = 1 << len(inputs)
    columns = {pin: sum(1 << row for row in range(rows) if row >> index & 1) for index, pin in enumerate(inputs)}
    table = function(columns) & ((1 << rows) - 1)
    lines = []
    for row in range(rows):
        if table >> row & 1:
            lines.append("".join(str(row >> index & 1) for index in range(len(inputs))) + " 1")
    return lines


def read_aiger_literals(path):
    """Literals of the named inputs and outputs of a binary AIGER file."""
    data = open(path, "rb").read()
    header_end = data.index(b"\n")
    kind, highest, inputs, latches, outputs, ands = data[:header_end].split()[:6]
    if kind != b"aig" or int(latches) != 0:
        sys.exit(f"eco_edits: {path} is not a combinational binary AIGER file")
    position = header_end + 1
    output_literals = []
    for _ in range(int(outputs)):
        end = data.index(b"\n", position)
        output_literals.append(int(data[position:end]))
        position = end + 1
    for _ in range(2 * int(ands)):
        while data[position] & 0x80:
            position += 1
        position += 1
    literals = {}
    for line in data[position:].split(b"\n"):
        if line.startswith(b"c"):
            break
        found = re.match(rb"([io])(\d+) (\S+)", line)
        if found:
            index = int(found.group(2))
            name = found.group(3).decode()
            literals[name] = 2 * (index + 1) if found.group(1) == b"i" else output_literals[index]
    return literals


def endpoints(netlist):
    """Pins that the cones end on: data and enable inputs of registers, clock
    gates and macros, and output ports. Clock pins are left out."""
    found = {}
    for instance in netlist.instances.values():
        master = instance.master
        if master.kind == "register":
            key = ("register", register_base(instance.name))
        elif master.kind in ("gate", "macro"):
            key = (master.kind, instance.name)
        else:
            continue
        for pin, net in instance.pins.items():
            if pin in master.inputs and pin not in master.clocks and pin.lower() != "clk":
                if master.kind == "register" and pin in ("SE", "SI"):
                    continue
                found[key + (pin,)] = (instance.name, pin, net)
    for bit, direction in netlist.ports.items():
        if direction == "output":
            found[("port", bit)] = ("port", bit, bit)
    return found


def clock_source(netlist, instance):
    net = instance.pins.get("CLK")
    while net is not None:
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "port":
            return ("port", pin)
        source = netlist.instances[name]
        if source.master.kind != "buffer":
            return (source.master.kind, name)
        net = source.pins.get("A")
    return None


# ROUTED DATABASE MODEL
# The routed netlist, kept up to date with every edit, so that the dead
# logic can be swept and the edits written in order.
class Routed:
    def __init__(self, netlist):
        self.netlist = netlist
        self.instances = netlist.instances
        self.port_net = {}
        self.nets = defaultdict(set)
        for bit in netlist.ports:
            self.port_net[bit] = bit
            self.nets[bit].add(("port", bit))
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if not isinstance(net, tuple):
                    self.nets[net].add((instance.name, pin))
        self.edits = []
        self.added_cells = []
        self.added_nets = 0
        self.removed_cells = []
        self.touched = set()

    def direction(self, instance, pin):
        if instance == "port":
            return "out" if self.netlist.ports[pin] == "input" else "in"
        master = self.instances[instance].master
        return "out" if pin in master.outputs else "in"

    def driver(self, net):
        for instance, pin in self.nets.get(net, ()):
            if self.direction(instance, pin) == "out":
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, ()) if self.direction(instance, pin) == "in"]

    def add_net(self, name):
        if name in self.nets:
            sys.exit(f"eco_edits: net {name} exists already")
        self.nets[name] = set()
        self.added_nets += 1
        self.edits.append(f"eco_add_net {{{name}}}")
        return name

    def add_cell(self, name, master):
        if name in self.instances:
            sys.exit(f"eco_edits: instance {name} exists already")
        self.instances[name] = Instance(name, master)
        self.added_cells.append(name)
        self.edits.append(f"eco_add_cell {{{name}}} {master.name}")

    def add_register(self, name, master, sibling):
        self.instances[name] = Instance(name, master)
        self.added_cells.append(name)
        self.edits.append(f"eco_add_register {{{name}}} {master.name} {{{sibling}}}")

    def connect(self, instance, pin, net):
        old = self.instances[instance].pins.get(pin)
        if old == net:
            return
        if old is not None and not isinstance(old, tuple):
            self.nets[old].discard((instance, pin))
            self.touched.add(old)
        self.instances[instance].pins[pin] = net
        self.nets[net].add((instance, pin))
        self.edits.append(f"eco_connect {{{instance}}} {{{pin}}} {{{net}}}")

    def connect_port(self, bit, net):
        old = self.port_net[bit]
        if old == net:
            return
        self.nets[old].discard(("port", bit))
        self.touched.add(old)
        self.port_net[bit] = net
        self.nets[net].add(("port", bit))
        self.edits.append(f"eco_connect_port {{{bit}}} {{{net}}}")

    def output_net(self, instance, pin, name):
        net = self.instances[instance].pins.get(pin)
        if net is None or isinstance(net, tuple):
            net = self.add_net(name)
            self.connect(instance, pin, net)
        return net

    def remove_cell(self, name):
        instance = self.instances.pop(name)
        for pin, net in instance.pins.items():
            if not isinstance(net, tuple):
                self.nets[net].discard((name, pin))
                self.touched.add(net)
        self.removed_cells.append(instance)
        self.edits.append(f"eco_remove_cell {{{name}}}")

    def sweep(self):
        """Removes logic and buffers whose outputs reach nothing, then the
        nets left without pins."""
        work = sorted(self.touched)
        while work:
            net = work.pop()
            if self.loads(net):
                continue
            driver = self.driver(net)
            if driver is None or driver[0] == "port":
                continue
            instance = self.instances[driver[0]]
            if instance.master.kind not in ("logic", "buffer", "tie"):
                continue
            outputs = [instance.pins[pin] for pin in instance.master.outputs if instance.pins.get(pin) is not None]
            if any(self.loads(output) for output in outputs):
                continue
            inputs = [net for pin, net in instance.pins.items() if pin in instance.master.inputs and not isinstance(net, tuple)]
            self.remove_cell(instance.name)
            work.extend(inputs)
        removed_nets = 0
        for net in sorted(self.touched):
            if net in self.nets and not self.nets[net]:
                del self.nets[net]
                self.edits.append(f"eco_remove_net {{{net}}}")
                removed_nets += 1
        return removed_nets


# SCAN CHAINS
# A chain runs from a flop's QN, through any buffers and inverters, to the
# SI pin of the next flop or to a scan_out port.
def chain_successor(routed, net):
    found = []
    todo = [net]
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in sorted(routed.nets.get(net, ())):
            if instance == "port":
                if pin.startswith("scan_out") and routed.direction(instance, pin) == "in":
                    found.append((net, instance, pin))
                continue
            master = routed.instances[instance].master
            if pin not in master.inputs:
                continue
            if master.kind == "register" and pin == "SI":
                found.append((net, instance, pin))
            elif master.kind == "buffer" or function_of(master.name) in ("INV", "CKINVDC"):
                for output in master.outputs:
                    if routed.instances[instance].pins.get(output) is not None:
                        todo.append(routed.instances[instance].pins[output])
    return found


def net_name(net, prefix="eco_n"):
    return prefix + (net if net.startswith("_") else "_" + re.sub(r"[^A-Za-z0-9_]", "_", net))


def cell_name(patched_instance):
    return "eco" + (patched_instance if patched_instance.startswith("_") else "_" + patched_instance)


def scan_twin(masters, name):
    twin = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", name)
    if twin not in masters:
        sys.exit(f"eco_edits: no scan twin for {name}")
    return masters[twin]


def main():
    parser = argparse.ArgumentParser(description="Edits that take the routed engine to the patched netlist.")
    parser.add_argument("--frozen", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed frozen database")
    parser.add_argument("--lefs", required=True, help="file list with one 'lef PATH' a line")
    parser.add_argument("--libs", required=True, nargs="+", help="Liberty files of the logic cells")
    parser.add_argument("--out", required=True, help="Tcl edit list for the router")
    args = parser.parse_args()
    sys.setrecursionlimit(1000000)

    masters = read_lefs(args.lefs)
    read_functions(args.libs, masters)
    frozen = Netlist(args.frozen, masters)
    patched = Netlist(args.patched, masters)
    routed = Routed(Netlist(args.routed, masters))
    print(f"frozen {len(frozen.instances)} cells, patched {len(patched.instances)}, routed {len(routed.instances)}")

    if set(frozen.ports) != set(patched.ports):
        sys.exit("eco_edits: the patched netlist has other ports: " + " ".join(sorted(set(frozen.ports) ^ set(patched.ports))))

    # COMPARE
    # An endpoint is unchanged if its cone has the same structure, or if the
    # SAT sweep proved it to have the same function.
    cones = Cones()
    frozen_labels, frozen_signals = cones.walk(frozen, "f")
    patched_labels, patched_signals = cones.walk(patched, "p")
    cones.sweep(os.path.dirname(os.path.abspath(args.out)))
    frozen_ends = endpoints(frozen)
    patched_ends = endpoints(patched)
    changed = []
    proved = 0
    for key, (instance, pin, net) in sorted(patched_ends.items()):
        old = frozen_ends.get(key)
        if old is not None and frozen_labels[old[2]] == patched_labels[net]:
            continue
        if old is not None and cones.literal(frozen_signals, old[2]) == cones.literal(patched_signals, net):
            proved += 1
            continue
        changed.append(key)
        print(f"changed endpoint {'/'.join(key[1:])}{' (new)' if old is None else ''}")
    print(f"endpoints {len(patched_ends)}, changed {len(changed)}, equal by function but not by structure {proved}")

    frozen_registers = {register_base(name): name for name, instance in frozen.instances.items() if instance.master.kind == "register"}
    patched_registers = {register_base(name): name for name, instance in patched.instances.items() if instance.master.kind == "register"}
    for kind in ("gate", "macro"):
        old = {name for name, instance in frozen.instances.items() if instance.master.kind == kind}
        new = {name for name, instance in patched.instances.items() if instance.master.kind == kind}
        if old != new:
            sys.exit(f"eco_edits: {kind} instances differ: " + " ".join(sorted(old ^ new)))
    added_registers = sorted(set(patched_registers) - set(frozen_registers))
    removed_registers = sorted(set(frozen_registers) - set(patched_registers))
    for base in frozen_registers:
        if frozen_registers[base] not in routed.instances:
            sys.exit(f"eco_edits: register {frozen_registers[base]} is not in the routed database")
    print(f"registers added {len(added_registers)}, removed {len(removed_registers)}")
    for base in added_registers:
        print(f"new register {patched_registers[base]}")

    # SIGNALS OF THE ROUTED DATABASE
    # A cone that the frozen netlist also has, by structure or by function,
    # is taken from the routed cell of that name, if it is still there with
    # the same function. Buffered copies are the last choice.
    frozen_by_label = defaultdict(list)
    frozen_by_literal = defaultdict(list)
    for net, number in frozen_labels.items():
        driver = frozen.driver.get(net)
        if driver is None:
            continue
        buffered = driver[0] != "port" and frozen.instances[driver[0]].master.kind == "buffer"
        frozen_by_label[number].append((buffered, net))
        frozen_by_literal[cones.literal(frozen_signals, net)].append((buffered, net))
    for table in (frozen_by_label, frozen_by_literal):
        for candidates in table.values():
            candidates.sort()

    def routed_signal(frozen_net):
        name, pin = frozen.driver[frozen_net]
        if name == "port":
            return routed.port_net[pin]
        instance = routed.instances.get(name)
        if instance is None:
            return None
        original = frozen.instances[name].master
        if original.kind != "register" and function_of(instance.master.name) != function_of(original.name):
            return None
        return routed.output_net(name, pin, net_name(frozen_net, "eco_f"))

    # NEW REGISTERS
    # Each is the scan twin of its patched flop. Once it is placed, the
    # router hangs it on the leaf clock net, scan enable and chain of the
    # nearest register behind the same clock gate; the register named in the
    # edit is one of those.
    clock_groups = defaultdict(list)
    for base, name in patched_registers.items():
        clock_groups[clock_source(patched, patched.instances[name])].append(base)
    for base in added_registers:
        name = patched_registers[base]
        source = clock_source(patched, patched.instances[name])
        siblings = sorted(other for other in clock_groups[source] if other in frozen_registers and other not in removed_registers)
        if not siblings:
            sys.exit(f"eco_edits: no register shares the clock of {name}")
        routed.add_register(name, scan_twin(masters, patched.instances[name].master.name), frozen_registers[siblings[0]])
        qn = patched.instances[name].pins.get("QN")
        routed.connect(name, "QN", routed.add_net(net_name(qn) if qn else net_name(name + "_QN")))

    # CHANGED CONES
    # The patched cone of each changed endpoint is built from the signals
    # that the routed database already has, and new cells for the rest.
    realized = {}

    # A cone whose complement the routed database has costs one inverter.
    inverter = masters["INVx1_ASAP7_75t_L"]

    def complement_of(patched_net):
        literal = cones.literal(patched_signals, patched_net)
        instance = patched.instances[patched.driver[patched_net][0]]
        if literal < 2 or function_of(instance.master.name) == "INV":
            return None
        for buffered, frozen_net in frozen_by_literal.get(literal ^ 1, []):
            source = routed_signal(frozen_net)
            if source is not None:
                cell = cell_name(patched_net + "_inv")
                routed.add_cell(cell, inverter)
                routed.connect(cell, "A", source)
                signal = routed.add_net(net_name(patched_net))
                routed.connect(cell, "Y", signal)
                return signal
        return None

    def realize(patched_net):
        if isinstance(patched_net, tuple):
            constant = "TIEHIx1" if patched_net[1] else "TIELOx1"
            patched_net = ("const", patched_net[1])
            if patched_net not in realized:
                master = masters[f"{constant}_ASAP7_75t_L"]
                name = f"eco_tie_{patched_net[1]}"
                routed.add_cell(name, master)
                realized[patched_net] = routed.add_net(net_name(name))
                routed.connect(name, next(iter(master.outputs)), realized[patched_net])
            return realized[patched_net]
        if patched_net in realized:
            return realized[patched_net]
        candidates = frozen_by_label.get(patched_labels[patched_net], []) \
            + frozen_by_literal.get(cones.literal(patched_signals, patched_net), [])
        for buffered, frozen_net in candidates:
            signal = routed_signal(frozen_net)
            if signal is not None:
                realized[patched_net] = signal
                return signal
        driver = patched.driver.get(patched_net)
        if driver is None:
            sys.exit(f"eco_edits: patched net {patched_net} has no driver")
        name, pin = driver
        if name == "port":
            sys.exit(f"eco_edits: input {pin} is not in the routed database")
        instance = patched.instances[name]
        kind = instance.master.kind
        if kind == "register" and register_base(name) in added_registers:
            signal = routed.instances[name].pins[pin]
        elif kind in ("register", "gate", "macro"):
            sys.exit(f"eco_edits: {name}/{pin} has no routed counterpart")
        elif kind == "buffer":
            signal = realize(instance.pins["A"])
        else:
            signal = complement_of(patched_net)
        if signal is None:
            cell = cell_name(name)
            if cell not in routed.instances:
                routed.add_cell(cell, instance.master)
                for input_pin in sorted(instance.master.inputs & set(instance.pins)):
                    routed.connect(cell, input_pin, realize(instance.pins[input_pin]))
            signal = routed.add_net(net_name(patched_net))
            routed.connect(cell, pin, signal)
        realized[patched_net] = signal
        return signal

    for key in changed:
        instance, pin, net = patched_ends[key]
        signal = realize(net)
        if instance == "port":
            routed.connect_port(pin, signal)
        else:
            target = instance if key[0] != "register" or key[1] in added_registers else frozen_registers[key[1]]
            routed.connect(target, pin, signal)

    # REMOVED REGISTERS
    # The chain closes over each one before it goes.
    for base in removed_registers:
        name = frozen_registers[base]
        instance = routed.instances[name]
        for link, element, pin in chain_successor(routed, instance.pins["QN"]):
            if element == "port":
                routed.connect_port(pin, instance.pins["SI"])
            else:
                routed.connect(element, pin, instance.pins["SI"])
        routed.remove_cell(name)

    # DEAD LOGIC
    removed_nets = routed.sweep()
    for net, pins in routed.nets.items():
        loads = routed.loads(net)
        if loads and routed.driver(net) is None:
            sys.exit(f"eco_edits: net {net} is left without a driver ({loads[0][0]}/{loads[0][1]})")

    added_area = sum(routed.instances[name].master.area for name in routed.added_cells)
    removed_area = sum(instance.master.area for instance in routed.removed_cells)
    print(f"cells added {len(routed.added_cells)} ({added_area:.2f} um2), removed {len(routed.removed_cells)} ({removed_area:.2f} um2)")
    print(f"nets added {routed.added_nets}, removed {removed_nets}, edits {len(routed.edits)}")

    with open(args.out, "w") as out:
        out.write(f"# {len(changed)} changed endpoints, {len(added_registers)} new and {len(removed_registers)} removed registers\n")
        out.write("\n".join(routed.edits) + "\n")


if __name__ == "__main__":
    # The walk through the patched cones is recursive and they can be deep,
    # so it runs in a thread with a large stack. A failure there must still
    # end the script with an error.
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            if stop.code not in (None, 0):
                print(stop.code, file=sys.stderr)
            status.append(0 if stop.code in (None, 0) else 1)
        except BaseException:
            traceback.print_exc()
            status.append(1)

    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
