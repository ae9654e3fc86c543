#!/usr/bin/env python3
"""Functional ECO cones

Compares one module of two synthesized netlists, finds the register, clock gate and output
inputs whose logic changed, and writes the OpenROAD commands that copy only the changed gates
of the new netlist into the routed database. Every net is given a signature by simulating the
module on random values at its inputs and register outputs, so that a new gate whose function
already exists in the database is not copied and its net is reused instead.
"""

import argparse
import gzip
import json
import random
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# Liberty cell functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is not None and re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                    cell["sequential"] = True
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell is not None and pin is not None:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and pin is not None:
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text, inputs):
    # Liberty's ! * + ^ become Python's ~ & | ^, whose precedence order is the same
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in inputs:
            raise ValueError(f"function {text} names {name}, not an input")
    return compile(expression, text, "eval")


def parse_function(text):
    # Liberty expression as a tree: ! binds tighter than * and &, which bind tighter than + and |
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+&|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            tree = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return tree
        return ("var", token)

    def conjunction():
        terms = [unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return tree


def smt_term(tree, pins):
    kind = tree[0]
    if kind == "var":
        return pins[tree[1]]
    if kind == "not":
        return f"(not {smt_term(tree[1], pins)})"
    return f"({kind} {' '.join(smt_term(term, pins) for term in tree[1])})"


# Netlist reading

def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def split_concat(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [clean(part) for part in inner.split(",")]
    return [clean(expression)]


def module_text(lines, name):
    start = None
    for index, line in enumerate(lines):
        if start is None and line.startswith("module ") and clean(line.split()[1].split("(")[0]) == name:
            start = index
        elif start is not None and line.startswith("endmodule"):
            return "".join(lines[start:index])
    raise SystemExit(f"module {name} not found")


def statements(text):
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    body = text.split(";", 1)[1]
    return [statement.strip() for statement in body.split(";") if statement.strip()]


def read_module(lines, name, liberty):
    module = {"inputs": [], "outputs": [], "cells": {}, "assigns": {}}
    for statement in statements(module_text(lines, name)):
        words = statement.split()
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            port = clean(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [port]
            module[words[0] + "s"].extend(bits)
        elif words[0] in ("wire", "reg", "endmodule"):
            continue
        elif words[0] == "assign":
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            module["assigns"][clean(match.group(1))] = clean(match.group(2))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                raise SystemExit(f"unparsed statement in {name}: {statement[:120]}")
            cell_type, instance, body = match.group(1), clean(match.group(2)), match.group(3)
            if cell_type not in liberty:
                raise SystemExit(f"cell {cell_type} of {instance} has no Liberty view")
            pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
            module["cells"][instance] = {"type": cell_type, "pins": pins}
    return module


def instance_ports(lines, top, instance):
    # Parent nets of each port bit of one instance in the top module
    text = None
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("module ") and clean(line.split()[1].split("(")[0]) == top:
            inside = True
        elif inside and re.match(r"\s*\S+\s+" + re.escape(instance) + r"\s*\($", line):
            end = index
            while not lines[end].strip().endswith(");"):
                end += 1
            text = "".join(lines[index + 1:end + 1])
            break
    if text is None:
        raise SystemExit(f"instance {instance} not found in {top}")
    ports = {}
    for port, expression in re.findall(r"\.(\w+)\((\{.*?\}|[^()]*?)\)", text, flags=re.S):
        ports[port] = split_concat(expression)
    return ports


def port_bits(module, connections):
    # Each port bit's parent net, lowest bit first as the module declares it
    parents = {}
    for port, nets in connections.items():
        bits = [bit for bit in module["inputs"] + module["outputs"]
                if bit == port or bit.startswith(port + "[")]
        if len(bits) != len(nets):
            raise SystemExit(f"port {port} has {len(bits)} bits and {len(nets)} nets")
        if len(bits) > 1:
            bits.sort(key=lambda bit: int(bit[len(port) + 1:-1]))
        for bit, net in zip(bits, reversed(nets)):
            parents[bit] = net
    return parents


# Simulation

class Evaluator:
    def __init__(self, module, liberty, leaves):
        self.module = module
        self.liberty = liberty
        self.leaves = leaves
        self.driver = {}
        self.sequential = set()
        for instance, cell in module["cells"].items():
            view = liberty[cell["type"]]
            if view["sequential"] or any(function is None for function in view["outputs"].values()):
                self.sequential.add(instance)
            for pin in view["outputs"]:
                if pin in cell["pins"]:
                    net = cell["pins"][pin]
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
        self.values = {}
        self.code = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.getrandbits(WIDTH)
        return self.leaves[key]

    def value(self, net):
        if net not in self.values:
            for other in self.inputs_of(net):
                self.value(other)
            self.values[net] = self.compute(net)
        return self.values[net]

    def inputs_of(self, net):
        if re.fullmatch(r"\d+'[hb][01]", net) or net in self.module["inputs"]:
            return []
        if net in self.module["assigns"]:
            return [self.module["assigns"][net]]
        if net not in self.driver:
            raise SystemExit(f"net {net} has no driver")
        instance, pin = self.driver[net]
        if instance in self.sequential:
            return []
        cell = self.module["cells"][instance]
        return [cell["pins"][name] for name in self.liberty[cell["type"]]["inputs"]]

    def compute(self, net):
        if re.fullmatch(r"\d+'[hb]0", net):
            return 0
        if re.fullmatch(r"\d+'[hb]1", net):
            return MASK
        if net in self.module["inputs"]:
            return self.leaf("port " + net)
        if net in self.module["assigns"]:
            return self.values[self.module["assigns"][net]]
        instance, pin = self.driver[net]
        if instance in self.sequential:
            return self.leaf(f"pin {instance} {pin}")
        cell = self.module["cells"][instance]
        view = self.liberty[cell["type"]]
        key = (cell["type"], pin)
        if key not in self.code:
            self.code[key] = compile_function(view["outputs"][pin], view["inputs"])
        names = {name: self.values[cell["pins"][name]] for name in view["inputs"]}
        return eval(self.code[key], {}, names) & MASK

    def sinks(self):
        result = {}
        for instance in sorted(self.sequential):
            cell = self.module["cells"][instance]
            for pin in self.liberty[cell["type"]]["inputs"]:
                if pin != "CLK" and pin in cell["pins"]:
                    result[f"pin {instance} {pin}"] = cell["pins"][pin]
        for port in self.module["outputs"]:
            result["port " + port] = port
        return result


# Equivalence by SMT
# Random values miss functions that differ on few inputs (an address decode), so every pair that
# simulates alike is proved equal by z3 before it is trusted.

class Prover:
    def __init__(self, liberty):
        self.liberty = liberty
        self.calls = 0

    def define(self, evaluator, prefix, net, lines, names, leaves):
        key = (prefix, net)
        if key in names:
            return names[key]
        if re.fullmatch(r"\d+'[hb]0", net):
            return "false"
        if re.fullmatch(r"\d+'[hb]1", net):
            return "true"
        if net in evaluator.module["inputs"]:
            return self.leaf("port " + net, lines, leaves)
        if net in evaluator.module["assigns"]:
            names[key] = self.define(evaluator, prefix, evaluator.module["assigns"][net], lines, names, leaves)
            return names[key]
        instance, pin = evaluator.driver[net]
        if instance in evaluator.sequential:
            names[key] = self.leaf(f"pin {instance} {pin}", lines, leaves)
            return names[key]
        cell = evaluator.module["cells"][instance]
        view = self.liberty[cell["type"]]
        pins = {name: self.define(evaluator, prefix, cell["pins"][name], lines, names, leaves)
                for name in view["inputs"]}
        symbol = f"{prefix}{len(names)}"
        lines.append(f"(define-fun {symbol} () Bool {smt_term(parse_function(view['outputs'][pin]), pins)})")
        names[key] = symbol
        return symbol

    def leaf(self, key, lines, leaves):
        if key not in leaves:
            leaves[key] = f"l{len(leaves)}"
            lines.append(f"(declare-const {leaves[key]} Bool)")
        return leaves[key]

    def equal(self, pairs):
        """Prove each (old evaluator, old net, new evaluator, new net) pair equal or not."""
        lines = []
        names = {}
        leaves = {}
        queries = []
        for old_eval, old_net, new_eval, new_net in pairs:
            left = self.define(old_eval, "o", old_net, lines, names, leaves)
            right = self.define(new_eval, "n", new_net, lines, names, leaves)
            queries.append(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
        script = "\n".join(lines + queries) + "\n"
        self.calls += 1
        result = subprocess.run(["z3", "-in", "-T:600"], input=script, capture_output=True, text=True, timeout=700)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            raise SystemExit(f"z3 left the proof undecided: {result.stdout[:200]} {result.stderr[:200]}")
        return [answer == "unsat" for answer in answers]


# Database names

def database_name(prefix, local):
    return prefix + re.sub(r"([\[\]])", r"\\\1", local)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the start database's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True, help="instance of the changed module in the top")
    parser.add_argument("--database", required=True, help="dump of the start database's instances")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="edit commands to write")
    parser.add_argument("--report", required=True, help="cone report to write")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    random.seed(options.seed)
    print("Reading Liberty")
    liberty = read_liberty(options.liberty)

    print("Reading the netlists")
    old_lines = open(options.old).readlines()
    new_lines = open(options.new).readlines()
    module_name = None
    for line in new_lines:
        match = re.match(r"module (\S+)", line)
        if match and clean(match.group(1)).endswith("." + options.instance):
            module_name = clean(match.group(1))
    if module_name is None:
        raise SystemExit(f"no module for instance {options.instance}")

    # Check that every other module is unchanged
    def modules(lines):
        result = {}
        name = None
        for line in lines:
            if line.startswith("module "):
                name = clean(line.split()[1].split("(")[0])
                result[name] = []
            elif name is not None and "(* src =" not in line:
                result[name].append(line)
        return result
    old_modules = modules(old_lines)
    new_modules = modules(new_lines)
    if sorted(old_modules) != sorted(new_modules):
        raise SystemExit("the netlists have different modules")
    changed_modules = [name for name in new_modules if old_modules[name] != new_modules[name]]
    print(f"Changed modules: {changed_modules}")
    if changed_modules != [module_name]:
        raise SystemExit(f"only {module_name} may change")

    old = read_module(old_lines, module_name, liberty)
    new = read_module(new_lines, module_name, liberty)
    if old["inputs"] != new["inputs"] or old["outputs"] != new["outputs"]:
        raise SystemExit("the module's ports changed")
    connections = instance_ports(new_lines, options.top, options.instance)
    if connections != instance_ports(old_lines, options.top, options.instance):
        raise SystemExit("the module's connections in the top changed")
    parents = port_bits(new, connections)

    # Simulate both netlists on the same leaves
    leaves = {}
    old_eval = Evaluator(old, liberty, leaves)
    new_eval = Evaluator(new, liberty, leaves)
    if old_eval.sequential != new_eval.sequential:
        raise SystemExit("the registers and clock gates differ")
    old_sinks = old_eval.sinks()
    new_sinks = new_eval.sinks()
    if sorted(old_sinks) != sorted(new_sinks):
        raise SystemExit("the register, clock gate and output inputs differ")
    prover = Prover(liberty)
    changed = [sink for sink in new_sinks
               if new_eval.value(new_sinks[sink]) != old_eval.value(old_sinks[sink])]
    alike = [sink for sink in new_sinks if sink not in changed]
    proved = prover.equal([(old_eval, old_sinks[sink], new_eval, new_sinks[sink]) for sink in alike])
    changed += [sink for sink, equal in zip(alike, proved) if not equal]
    print(f"{len(new_sinks)} register, clock gate and output inputs, {len(changed)} changed: {changed}")
    print(f"{sum(proved)} others proved unchanged by z3")

    # Read the start database's names
    database = json.load(open(options.database))
    instances = database["instances"]
    nets = set(database["nets"])
    prefix = options.instance + "/"

    def database_net(kind, name, pin=None):
        if kind == "port":
            parent = parents[name]
            for candidate in (parent, database_name("", parent)):
                if candidate in nets:
                    return candidate
            return None
        instance = instances.get(database_name(prefix, name))
        if instance is None:
            return None
        return instance["pins"].get(pin)

    # Old nets by signature, as places in the start database
    # Inputs and register outputs come first, as they are never swept.
    by_signature = {}
    drivers = sorted(old_eval.driver, key=lambda net: old_eval.driver[net][0] not in old_eval.sequential)
    for net in old["inputs"] + drivers:
        signature = old_eval.value(net)
        if net in old["inputs"]:
            place = database_net("port", net)
        else:
            instance, pin = old_eval.driver[net]
            place = database_net("pin", instance, pin)
        if place is not None:
            by_signature.setdefault(signature, []).append((net, place))

    # Copy each changed cone back to existing nets
    commands = []
    copied = {}
    reused = {}
    new_nets = {}

    def resolve(net):
        if net in new_nets:
            return new_nets[net]
        if net in reused:
            return reused[net]
        candidates = by_signature.get(new_eval.value(net), [])
        for (old_net, place), equal in zip(candidates, prover.equal(
                [(old_eval, old_net, new_eval, net) for old_net, place in candidates])):
            if equal:
                reused[net] = place
                return place
        instance, pin = new_eval.driver[net]
        if instance in new_eval.sequential or net in new["inputs"]:
            raise SystemExit(f"net {net} has no place in the database")
        cell = new["cells"][instance]
        name = f"{prefix}eco1_{len(copied) + 1}"
        net_name = f"{prefix}eco1_net_{len(copied) + 1}"
        copied[instance] = {"name": name, "type": cell["type"], "net": net_name}
        new_nets[net] = net_name
        commands.append(f"eco_cell {{{name}}} {cell['type']}")
        commands.append(f"eco_net {{{net_name}}}")
        commands.append(f"eco_connect {{{name}}} {pin} {{{net_name}}}")
        for input_pin in liberty[cell["type"]]["inputs"]:
            source = resolve(cell["pins"][input_pin])
            commands.append(f"eco_connect {{{name}}} {input_pin} {{{source}}}")
        return net_name

    for sink in changed:
        root = resolve(new_sinks[sink])
        kind, *rest = sink.split(" ")
        if kind == "pin":
            instance, pin = rest
            commands.append(f"eco_move_load {{{database_name(prefix, instance)}}} {pin} {{{root}}}")
        else:
            target = database_net("port", rest[0])
            if target is None:
                raise SystemExit(f"output {rest[0]} has no net in the database")
            commands.append(f"eco_move_driver {{{target}}} {{{root}}}")

    with open(options.tcl, "w") as handle:
        handle.write("# Generated by flow/eco1_cones.py: the changed cones of the patched netlist\n")
        handle.write("\n".join(commands) + "\n")
    report = {"module": module_name, "changed_sinks": changed,
              "copied": copied, "reused": reused, "commands": len(commands)}
    with open(options.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"{len(copied)} gates copied, {len(reused)} nets reused")
    for instance, entry in copied.items():
        print(f"  {entry['name']} {entry['type']} from {instance}")
    for net, place in reused.items():
        print(f"  net {net} reuses {place}")


if __name__ == "__main__":
    sys.exit(main())
