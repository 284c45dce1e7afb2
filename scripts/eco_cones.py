#!/usr/bin/env python3
"""Functional ECO cones"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys

import netlist
import numpy as np

CONSTANT = re.compile(r"^1'b([01xz])$")


def note(text):
    print(f"eco cones: {text}", flush=True)


def fail(text):
    print(f"eco cones: FAIL, {text}", flush=True)
    sys.exit(1)


# Liberty

def block_end(text, start):
    """Index just past the brace block that opens at or after start"""
    depth = 0
    index = text.index("{", start)
    while True:
        match = re.compile(r"[{}]").search(text, index)
        if not match:
            raise ValueError("unbalanced braces")
        depth += 1 if match.group() == "{" else -1
        index = match.end()
        if depth == 0:
            return index


def read_liberty(paths):
    """Pin directions, output functions and kind of every cell"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            end = block_end(text, match.start())
            body = text[match.end():end]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_end = block_end(body, pin.start())
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                pins[pin.group(2)] = direction.group(1) if direction else "internal"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    functions[pin.group(2)] = " ".join(function.group(1).split())
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body)
                              or "clock_gating_integrated_cell" in body)
            outputs = [name for name, direction in pins.items() if direction == "output"]
            combinational = not sequential and outputs and all(name in functions for name in outputs)
            cells[match.group(1)] = {"pins": pins, "functions": functions, "combinational": bool(combinational)}
    return cells


# Netlists

def clean(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def bit_base(pin):
    return pin.split("[", 1)[0]


class Design:
    """One flat netlist: drivers and loads of every net bit"""

    def __init__(self, path, top, cells):
        modules, _ = netlist.read(path)
        if top not in modules:
            fail(f"{path} has no module {top}")
        module = modules[top]
        self.path = path
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        self.inputs = set()
        self.outputs = set()
        for port in module.ports:
            port = clean(port)
            for bit in module.bits(port):
                bit = clean(bit)
                if module.directions.get(port) == "input":
                    self.inputs.add(bit)
                    self.driver[bit] = ("port", bit, None)
                elif module.directions.get(port) == "output":
                    self.outputs.add(bit)
        for left, right in module.assigns:
            self.alias[clean(left)] = clean(right)
        unknown = set()
        for instance in module.instances:
            name = clean(instance.name)
            master = instance.master
            pins = {}
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    pins[pin] = clean(bits[0])
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = clean(bit)
            cell = cells.get(master)
            if cell is None:
                # Fill and tap cells have no view and no connection
                if pins:
                    unknown.add(master)
                continue
            self.instances[name] = (master, pins)
            for pin, bit in pins.items():
                direction = cell["pins"].get(pin, cell["pins"].get(bit_base(pin)))
                if direction == "output":
                    self.driver[bit] = ("cell", name, pin)
                elif direction == "input":
                    self.loads.setdefault(bit, []).append((name, pin))
        if unknown:
            fail(f"{path}: cells without a library view: {', '.join(sorted(unknown))}")

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in self.driver:
            if bit in seen:
                fail(f"{self.path}: assignment loop at {bit}")
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def rename(self, old, name):
        """Give an instance another name, with every reference to its pins"""
        master, pins = self.instances.pop(old)
        self.instances[name] = (master, pins)
        for pin, bit in pins.items():
            if self.driver.get(bit) == ("cell", old, pin):
                self.driver[bit] = ("cell", name, pin)
            if bit in self.loads:
                self.loads[bit] = [(name if load == old else load, load_pin) for load, load_pin in self.loads[bit]]

    def kind(self, master):
        return "gate" if self.cells[master]["combinational"] else "boundary"

    def source(self, bit):
        """What drives a net bit: ('const', v), ('port', name), ('boundary', inst, pin),
        ('gate', inst, pin) or ('undriven', bit)"""
        bit = self.resolve(bit)
        constant = CONSTANT.match(bit)
        if constant:
            return ("const", constant.group(1))
        if bit not in self.driver:
            return ("undriven", bit)
        kind, name, pin = self.driver[bit]
        if kind == "port":
            return ("port", name)
        master = self.instances[name][0]
        return (self.kind(master), name, pin)

    def roots(self):
        """Every input pin of a register, clock gate or macro, and every output port"""
        found = {}
        for name, (master, pins) in self.instances.items():
            if self.kind(master) != "boundary":
                continue
            cell = self.cells[master]
            for pin, bit in pins.items():
                if cell["pins"].get(pin, cell["pins"].get(bit_base(pin))) == "input":
                    found[(name, pin)] = bit
        for bit in self.outputs:
            found[("port", bit)] = bit
        return found


# Simulation

def compile_function(text, inputs):
    """A Liberty function as a Python expression over numpy words"""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*+^()|&']", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.fullmatch(r"[A-Za-z_]\w*|[01]", token) or token in "(!"
        if operand_start and previous is not None and (re.fullmatch(r"[A-Za-z_]\w*|[01]", previous) or previous in ")'"):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "'":
            out[-1] = f"(~{out[-1]})"
        elif token == "0":
            out.append("ZERO")
        elif token == "1":
            out.append("ONE")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in inputs:
                raise ValueError(f"function '{text}' names {token}")
            out.append(f"v[{token!r}]")
        else:
            out.append(token)
        previous = token
    return eval("lambda v, ZERO, ONE: " + " ".join(out))


class Simulation:
    """Values of every net under the same random words at the cut points of both designs"""

    def __init__(self, design, words, seed, held):
        self.design = design
        self.words = words
        self.seed = seed
        self.held = held
        self.values = {}
        self.zero = np.zeros(words, dtype=np.uint64)
        self.one = ~self.zero
        self.functions = {}

    def cut(self, key):
        """Random words for one cut point, alike in both designs. Bits of one bus or
        register group share a bias in each word, so that rare codes such as an address
        of all zeros occur."""
        group = re.sub(r"\[\d+\]", "", key)
        group_rng = np.random.default_rng(int.from_bytes(hashlib.sha1(f"{self.seed}/{group}".encode()).digest()[:8], "little"))
        biases = group_rng.choice(np.array([0.5, 0.5, 0.02, 0.98, 0.2, 0.8]), size=self.words)
        rng = np.random.default_rng(int.from_bytes(hashlib.sha1(f"{self.seed}/{key}".encode()).digest()[:8], "little"))
        bits = rng.random((self.words, 64)) < biases[:, None]
        return np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(self.words)

    def value(self, bit):
        design = self.design
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = design.source(current)
            kind = source[0]
            if kind == "const":
                self.values[current] = self.one if source[1] == "1" else self.zero
            elif kind == "undriven":
                self.values[current] = self.zero
            elif kind == "port":
                self.values[current] = self.zero if source[1] in self.held else self.cut(f"port/{source[1]}")
            elif kind == "boundary":
                self.values[current] = self.cut(f"{source[1]}/{source[2]}")
            else:
                _, name, pin = source
                master, pins = design.instances[name]
                cell = design.cells[master]
                inputs = {p: b for p, b in pins.items() if cell["pins"].get(p) == "input"}
                missing = [b for b in inputs.values() if b not in self.values]
                if missing:
                    if len(stack) > 500000:
                        fail(f"{design.path}: a combinational loop near {name}")
                    stack.extend(missing)
                    continue
                key = (master, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(cell["functions"][pin], set(cell["pins"]))
                arguments = {p: self.values[b] for p, b in inputs.items()}
                self.values[current] = self.functions[key](arguments, self.zero, self.one)
            stack.pop()
        return self.values[bit]

    def signature(self, bit):
        return hashlib.blake2b(self.value(bit).tobytes(), digest_size=16).hexdigest()

    def ones(self, bit):
        return int(sum(bin(int(word)).count("1") for word in self.value(bit)))


def tcl_reference(ref):
    if ref["kind"] == "net":
        return ["net", ref["name"]]
    if ref["kind"] == "pin":
        return ["pin", ref["instance"], ref["pin"]]
    if ref["kind"] == "new_register":
        return ["new_register", ref["instance"], ref["pin"]]
    if ref["kind"] == "port":
        return ["port", ref["name"]]
    return ["const", ref["value"]]


def tcl_word(item):
    if isinstance(item, list):
        return "{" + " ".join(tcl_word(element) for element in item) + "}"
    text = str(item)
    if re.search(r"[{}\\\s]", text):
        raise ValueError(f"name '{text}' cannot stand in a braced Tcl word")
    return "{" + text + "}"


def tcl_patch(patch):
    """The patch as Tcl lists: new registers, copied gates and reconnected inputs"""
    lines = ["# Generated by scripts/eco_cones.py from the synthesized netlist of the changed RTL", ""]
    registers = []
    for entry in patch["registers"]:
        inputs = [[pin, tcl_reference(ref)] for pin, ref in entry["inputs"].items()]
        outputs = [[pin, net] for pin, net in entry["outputs"].items()]
        registers.append([entry["instance"], entry["master"], entry["clock_sibling"], inputs, outputs])
    gates = []
    for entry in patch["gates"]:
        inputs = [[pin, tcl_reference(ref)] for pin, ref in entry["inputs"].items()]
        outputs = [[pin, net] for pin, net in entry["outputs"].items()]
        gates.append([entry["instance"], entry["master"], inputs, outputs])
    roots = [[entry["instance"], entry["pin"], tcl_reference(entry["net"])] for entry in patch["roots"]]
    for name, items in (("eco_registers", registers), ("eco_gates", gates), ("eco_roots", roots)):
        lines.append(f"set {name} {{")
        lines += [f"    {tcl_word(item)}" for item in items]
        lines.append("}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the start design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--held", action="append", default=[], help="input port held at 0")
    parser.add_argument("--words", type=int, default=512, help="64-bit words of random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco1", help="prefix of the names of copied cells and new nets")
    parser.add_argument("--clock-sibling", action="append", default=[],
                        help="NEW_REGISTER=REGISTER whose clock and scan enable nets the new one joins")
    parser.add_argument("--same-register", action="append", default=[],
                        help="OLD_SUFFIX=NEW_SUFFIX: a new register whose name ends in NEW_SUFFIX is the routed "
                             "register of the same name with OLD_SUFFIX, where only the other exists")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that the layout adds or rewires (scan), not compared")
    parser.add_argument("--json", required=True, help="the patch, as data")
    parser.add_argument("--tcl", required=True, help="the patch, for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    note("reading the libraries")
    cells = read_liberty(args.liberty)
    note(f"{len(cells)} cells")
    note(f"reading the new netlist {args.new}")
    new = Design(args.new, args.top, cells)
    note(f"reading the routed netlist {args.routed}")
    routed = Design(args.routed, args.top, cells)

    # Registers that synthesis names by their new enable are the routed registers
    renamed = []
    for item in args.same_register:
        old_suffix, new_suffix = item.split("=", 1)
        for name in sorted(new.instances):
            if not name.endswith(new_suffix) or name in routed.instances:
                continue
            old = name[:-len(new_suffix)] + old_suffix
            if old in routed.instances and old not in new.instances \
                    and new.kind(new.instances[name][0]) == "boundary" \
                    and routed.kind(routed.instances[old][0]) == "boundary":
                new.rename(name, old)
                renamed.append(f"{name} = {old}")
    if renamed:
        note(f"{len(renamed)} new registers taken as routed ones of another suffix")

    # Compare every input of a register, clock gate or macro, and every output port,
    # under the same patterns
    note(f"simulating {args.words * 64} patterns")
    held = set(args.held)
    new_sim = Simulation(new, args.words, args.seed, held)
    routed_sim = Simulation(routed, args.words, args.seed, held)
    new_roots = new.roots()
    routed_roots = routed.roots()
    new_registers = sorted(name for name, (master, _) in new.instances.items()
                           if new.kind(master) == "boundary" and name not in routed.instances)
    gone = sorted(name for name, (master, _) in routed.instances.items()
                  if routed.kind(master) == "boundary" and name not in new.instances
                  and not routed.cells[master]["pins"].get("SI"))
    changed = []
    for key in sorted(new_roots):
        name, pin = key
        if name in new_registers:
            continue
        if name == "port" and any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.inserted):
            continue
        if key not in routed_roots:
            fail(f"{name}/{pin} of the new netlist is not in the routed design")
        if new_sim.signature(new_roots[key]) != routed_sim.signature(routed_roots[key]):
            changed.append(key)
    note(f"{len(changed)} of {len(new_roots)} register, clock gate, macro and port inputs changed; "
         f"{len(new_registers)} new registers")

    # Nets of the routed design by their values, for reuse
    minimum = 32
    patterns = args.words * 64
    reusable = {}
    for bit, (kind, name, pin) in sorted(routed.driver.items()):
        if kind != "cell":
            continue
        ones = routed_sim.ones(bit)
        if minimum <= ones <= patterns - minimum:
            reusable.setdefault(routed_sim.signature(bit), {"kind": "pin", "instance": name, "pin": pin})

    def reference(bit):
        """A net of the routed design, or None where the gate must be copied"""
        source = new.source(bit)
        kind = source[0]
        if kind == "const":
            return {"kind": "const", "value": source[1]}
        if kind == "port":
            return {"kind": "port", "name": source[1]}
        if kind == "undriven":
            fail(f"{bit} of the new netlist has no driver")
        if kind == "boundary":
            name, pin = source[1], source[2]
            if name in new_registers:
                return {"kind": "new_register", "instance": name, "pin": pin}
            if name not in routed.instances:
                fail(f"register {name} is not in the routed design")
            master = routed.instances[name][0]
            if pin not in cells[master]["pins"] and bit_base(pin) not in cells[master]["pins"]:
                fail(f"{name} ({master}) of the routed design has no pin {pin}")
            return {"kind": "pin", "instance": name, "pin": pin}
        ones = new_sim.ones(bit)
        if minimum <= ones <= patterns - minimum:
            return reusable.get(new_sim.signature(bit))
        return None

    # Walk each changed cone back to logic that the routed design has
    copies = {}
    nets = {}
    order = []

    def net_of(bit):
        found = reference(bit)
        if found is not None:
            return found
        _, name, pin = new.source(bit)
        if name not in copies:
            master, pins = new.instances[name]
            copies[name] = {"instance": f"{args.prefix}{name}" if name.startswith("_") else f"{args.prefix}_{name}",
                            "master": master, "inputs": {}, "outputs": {}}
            order.append(name)
            for input_pin, input_bit in sorted(pins.items()):
                if cells[master]["pins"].get(input_pin) == "input":
                    copies[name]["inputs"][input_pin] = net_of(input_bit)
        if bit not in nets:
            nets[bit] = f"{args.prefix}_net{len(nets)}"
        copies[name]["outputs"][pin] = nets[bit]
        return {"kind": "net", "name": nets[bit]}

    sys.setrecursionlimit(100000)
    roots = []
    for key in changed:
        name, pin = key
        roots.append({"instance": name, "pin": pin, "net": net_of(new_roots[key])})

    siblings = dict(item.split("=", 1) for item in args.clock_sibling)
    registers = []
    for name in new_registers:
        master, pins = new.instances[name]
        cell = cells[master]
        entry = {"instance": name, "master": master, "inputs": {}, "outputs": {}}
        for pin, bit in sorted(pins.items()):
            direction = cell["pins"].get(pin)
            if direction == "input" and pin != "CLK":
                entry["inputs"][pin] = net_of(bit)
            elif direction == "output":
                entry["outputs"][pin] = f"{args.prefix}_net_{name}_{pin}"
        # Join the clock of a register that shares the new one's clock net
        sibling = siblings.get(name)
        if sibling is None:
            fail(f"no clock sibling given for the new register {name}")
        if sibling not in new.instances or sibling not in routed.instances:
            fail(f"clock sibling {sibling} of {name} is missing")
        if new.resolve(new.instances[sibling][1].get("CLK", "")) != new.resolve(pins.get("CLK", "")):
            fail(f"{sibling} does not share the clock net of {name} in the new netlist")
        entry["clock_sibling"] = sibling
        registers.append(entry)

    patch = {"roots": roots, "registers": registers,
             "gates": [copies[name] for name in order],
             "changed": [f"{name}/{pin}" if name != "port" else pin for name, pin in changed]}
    with open(args.json, "w") as handle:
        json.dump(patch, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write(tcl_patch(patch))

    # Report
    lines = [f"Patterns: {patterns}, seed {args.seed}, held at 0: {' '.join(sorted(held)) or 'none'}",
             f"Changed inputs: {len(changed)} of {len(new_roots)}"]
    lines += [f"  {entry}" for entry in patch["changed"]]
    lines.append(f"Registers renamed by synthesis: {len(renamed)}")
    lines += [f"  {entry}" for entry in renamed]
    lines.append(f"New registers: {len(registers)}")
    lines += [f"  {entry['instance']} ({entry['master']}), clock of {entry['clock_sibling']}"
              for entry in registers]
    lines.append(f"Gates copied: {len(order)}")
    lines += [f"  {copies[name]['instance']} {copies[name]['master']}" for name in order]
    lines.append(f"Registers of the routed design that the new netlist lacks: {len(gone)}")
    lines += [f"  {name}" for name in gone]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    note(f"{len(order)} gates to copy, {len(registers)} new registers, {len(roots)} inputs to reconnect; "
         f"report {args.report}")
    if gone:
        fail(f"{len(gone)} registers of the routed design are not in the new netlist")


if __name__ == "__main__":
    main()
