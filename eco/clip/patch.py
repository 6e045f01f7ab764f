# Netlist patch of the clip ECO, run by openroad -python

import fnmatch
import functools
import gzip
import os
import random
import re
import sys

import odb

PATTERN_BITS = 4096
MASK = (1 << PATTERN_BITS) - 1


def fail(message):
    print(f"[ERROR CLIP-PATCH] {message}")
    sys.exit(1)


# Liberty functions

def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        stack = []
        cell = pin = None
        for line in text.splitlines():
            line = line.strip()
            group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "ff": None, "clock_gate": False})
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = cell["pins"].setdefault(name, {"direction": None, "function": None})
                elif kind in ("ff", "latch") and cell is not None:
                    if kind == "ff":
                        cell["ff"] = {"state": [n.strip() for n in name.split(",")], "next_state": None}
                    else:
                        cell["latch"] = True
                continue
            # A statetable's last row ends its group on the same line.
            closing = re.sub(r'"[^"]*"', "", line).count("}")
            for _ in range(closing):
                kind = stack.pop()
                if kind == "cell":
                    cell = None
                elif kind == "pin":
                    pin = None
            if closing and line.startswith("}"):
                continue
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;", line)
            if not attribute or cell is None:
                continue
            key, value = attribute.group(1), attribute.group(2).strip('"')
            if key == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif pin is not None and stack[-1] == "pin" and key in ("direction", "function"):
                pin[key] = value
            elif stack and stack[-1] == "ff" and key == "next_state":
                cell["ff"]["next_state"] = value
    return cells


@functools.cache
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(MASK ^ {parse_not()})"
        operand = parse_atom()
        while peek() == "'":
            take()
            operand = f"(MASK ^ {operand})"
        return operand

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                fail(f"unbalanced Liberty function {text}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        return f"v[{token!r}]"

    source = parse_or()
    if position != len(tokens):
        fail(f"unparsed Liberty function {text}")
    return eval(f"lambda v: {source}", {"MASK": MASK})


# Designs

def is_gate(cell):
    return (cell is not None and not cell["ff"] and not cell["clock_gate"] and not cell.get("latch")
            and any(p["direction"] == "output" and p["function"] for p in cell["pins"].values()))


def register_name(name):
    if re.fullmatch(r"_\d+_", name):
        return None
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.replace("\\", ""))


class Design:
    def __init__(self, path, cells):
        self.db = odb.dbDatabase.create()
        self.db = odb.read_db(self.db, path)
        if self.db is None:
            fail(f"cannot read {path}")
        self.block = self.db.getChip().getBlock()
        self.cells = cells
        self.driver = {}
        self.registers = {}
        self.gates = []
        for inst in self.block.getInsts():
            master = inst.getMaster()
            outputs = [it for it in inst.getITerms() if it.isOutputSignal() and it.getNet() is not None]
            for it in outputs:
                self.driver[it.getNet().getName()] = (inst, it.getMTerm().getName())
            cell = cells.get(master.getName())
            if cell and cell["ff"]:
                self.registers[inst.getName()] = inst
            elif is_gate(cell):
                self.gates.append(inst)
        self.gate_names = {inst.getName() for inst in self.gates}
        self.signature = {}

    def pin_nets(self, inst):
        return {it.getMTerm().getName(): it.getNet() for it in inst.getITerms()
                if it.getMTerm().getSigType() not in ("POWER", "GROUND")}

    def simulate(self, stimulus):
        self.signature = {}

        # Sources first: ports, register outputs, macro outputs, clock gates
        for bterm in self.block.getBTerms():
            net = bterm.getNet()
            if net is not None and bterm.getIoType() == "INPUT":
                self.signature[net.getName()] = stimulus("port", bterm.getName())
        for name, inst in self.registers.items():
            cell = self.cells[inst.getMaster().getName()]
            state = {cell["ff"]["state"][0]: stimulus("register", self.state_key[name])}
            state[cell["ff"]["state"][1]] = MASK ^ state[cell["ff"]["state"][0]]
            for pin, net in self.pin_nets(inst).items():
                function = cell["pins"].get(pin, {}).get("function")
                if net is not None and function:
                    self.signature[net.getName()] = compile_function(function)(state)
        for inst in self.block.getInsts():
            cell = self.cells.get(inst.getMaster().getName())
            if is_gate(cell) or (cell is not None and cell["ff"]):
                continue
            for it in inst.getITerms():
                if it.isOutputSignal() and it.getNet() is not None:
                    self.signature[it.getNet().getName()] = stimulus("macro", f"{inst.getName()}/{it.getMTerm().getName()}")

        # Gates in topological order
        functions = {}
        for inst in self.gates:
            cell = self.cells[inst.getMaster().getName()]
            functions[inst.getName()] = {pin: compile_function(p["function"])
                                         for pin, p in cell["pins"].items()
                                         if p["direction"] == "output" and p["function"]}
        done = set()

        def evaluate(net_name):
            if net_name in self.signature:
                return self.signature[net_name]
            source = self.driver.get(net_name)
            if source is None or source[0].getName() not in functions:
                self.signature[net_name] = stimulus("undriven", net_name)
                return self.signature[net_name]
            stack = [source[0]]
            while stack:
                inst = stack[-1]
                pins = self.pin_nets(inst)
                pending = []
                for pin, net in pins.items():
                    if net is None or pin in functions[inst.getName()]:
                        continue
                    name = net.getName()
                    if name in self.signature:
                        continue
                    upstream = self.driver.get(name)
                    if upstream is None or upstream[0].getName() not in functions:
                        self.signature[name] = stimulus("undriven", name)
                    else:
                        pending.append(upstream[0])
                if pending:
                    if len(stack) > len(self.gates):
                        fail("combinational loop")
                    stack.extend(pending)
                    continue
                stack.pop()
                if inst.getName() in done:
                    continue
                values = {pin: self.signature[net.getName()] if net is not None else 0
                          for pin, net in pins.items() if pin not in functions[inst.getName()]}
                for pin, function in functions[inst.getName()].items():
                    net = pins.get(pin)
                    if net is not None:
                        self.signature[net.getName()] = function(values)
                done.add(inst.getName())
            return self.signature[net_name]

        for net in self.block.getNets():
            if not net.isSpecial():
                evaluate(net.getName())
        self.next_state = {}
        for name, inst in self.registers.items():
            cell = self.cells[inst.getMaster().getName()]
            values = {pin: self.signature[net.getName()] if net is not None else stimulus("open", f"{name}/{pin}")
                      for pin, net in self.pin_nets(inst).items()}
            self.next_state[name] = compile_function(cell["ff"]["next_state"])(values)


def main():
    start_path = os.environ["CLIP_START_ODB"]
    synth_path = os.environ["CLIP_SYNTH_ODB"]
    out_path = os.environ["CLIP_PATCH"]
    libraries = os.environ["CLIP_LIBS"].split()
    hold = dict(item.split("=") for item in os.environ.get("CLIP_HOLD", "scan_en=0").split())
    inserted = os.environ.get("CLIP_INSERTED", "scan_out*").split()

    cells = liberty_cells(libraries)
    start = Design(start_path, cells)
    synth = Design(synth_path, cells)

    # Random patterns, one per port, register state and macro output, shared
    # by name between the two designs. Held ports are constant.
    seed = random.Random(1)
    patterns = {}

    def stimulus(kind, name):
        if kind == "port" and name in hold:
            return MASK if hold[name] == "1" else 0
        if kind in ("undriven", "open"):
            return seed.getrandbits(PATTERN_BITS)
        return patterns.setdefault((kind, name), seed.getrandbits(PATTERN_BITS))

    # Register correspondence
    # Registers of equal name share a state, without the suffix that
    # synthesis appends ($_DFFE_PP_), since the new next state changes it.
    # The rest, which synthesis named otherwise, merged differently or left
    # unnamed (16 in the first build), start in one class with one state,
    # and a class is split by next state until every class is closed.
    named = {}
    for name in start.registers:
        if register_name(name) is not None:
            named.setdefault(register_name(name), name)
    start.state_key = {name: name for name in start.registers}
    synth.state_key = {name: named.get(register_name(name)) for name in synth.registers}
    paired = set(synth.state_key.values())
    for name in start.registers:
        if name not in paired:
            start.state_key[name] = "class 0"
    for name in synth.registers:
        if synth.state_key[name] is None:
            synth.state_key[name] = "class 0"
    classes = 1
    while True:
        start.simulate(stimulus)
        synth.simulate(stimulus)
        groups = {}
        for design in (start, synth):
            for name in sorted(design.registers):
                key = design.state_key[name]
                if key.startswith("class "):
                    groups.setdefault(key, {}).setdefault(design.next_state[name], []).append((design, name))
        split = 0
        for key in sorted(groups):
            for members in list(groups[key].values())[1:]:
                for design, name in members:
                    design.state_key[name] = f"class {classes}"
                classes += 1
                split += 1
        if not split:
            break
    for key in sorted(groups):
        members = [name for members in groups[key].values() for _, name in members]
        print(f"Registers paired by next state: {' '.join(sorted(members))}")

    synth_states = set(synth.state_key.values())
    only_start = sorted(name for name in start.registers if start.state_key[name] not in synth_states)
    only_synth = sorted(name for name in synth.registers if synth.state_key[name].startswith("synthesis "))
    if only_start or only_synth:
        fail(f"registers without a counterpart: {len(only_start)} in the database ({only_start[:5]}), "
             f"{len(only_synth)} in the synthesis ({only_synth[:5]})")
    counterpart = {}
    for name in sorted(synth.registers):
        counterpart.setdefault(synth.state_key[name], []).append(name)
    changed = []
    for name in sorted(start.registers):
        others = counterpart[start.state_key[name]]
        if any(synth.next_state[other] != start.next_state[name] for other in others):
            if len(others) != 1:
                fail(f"{name} changed and stands for {len(others)} registers of the synthesis")
            changed.append((name, others[0]))
    for bterm in synth.block.getBTerms():
        if bterm.getIoType() != "OUTPUT" or bterm.getNet() is None:
            continue
        if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in inserted):
            continue
        routed = start.block.findBTerm(bterm.getName())
        if routed is None or routed.getNet() is None:
            fail(f"output {bterm.getName()} is missing from the database")
        if start.signature[routed.getNet().getName()] != synth.signature[bterm.getNet().getName()]:
            fail(f"output {bterm.getName()} changed without a register, which this patch does not cover")
    if not changed:
        fail("no register's next state changed")
    print(f"Registers with a new next state: {len(changed)}")
    for name, _ in changed:
        print(f"  {name}")

    # Functions that the routed database already has, nearest driver first
    existing = {}
    for net in start.block.getNets():
        if net.isSpecial() or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
            continue
        existing.setdefault(start.signature[net.getName()], []).append(net)

    def driver_location(net):
        source = start.driver.get(net.getName())
        if source is not None:
            return source[0].getLocation()
        bterms = list(net.getBTerms())
        if bterms:
            box = bterms[0].getBBox()
            return (box.xMin(), box.yMin())
        return (0, 0)

    def nearest(nets, target):
        def distance(net):
            x, y = driver_location(net)
            return (abs(x - target[0]) + abs(y - target[1]), net.getName())
        return min(nets, key=distance)

    # Cone copy from each changed register's D pin
    gates = []
    copied = {}
    reused = {}
    new_nets = 0

    def copy(net, target):
        nonlocal new_nets
        name = net.getName()
        if name in copied:
            return copied[name]
        signature = synth.signature[name]
        if signature in existing:
            chosen = nearest(existing[signature], target)
            copied[name] = ("net", chosen.getName())
            reused[chosen.getName()] = reused.get(chosen.getName(), 0) + 1
            return copied[name]
        source = synth.driver.get(name)
        if source is None or source[0].getName() not in synth.gate_names:
            fail(f"{name} of the synthesis has no equal in the database and is not a gate's output")
        inst, output = source
        cell = cells[inst.getMaster().getName()]
        pins = {}
        outputs = [pin for pin, p in cell["pins"].items() if p["direction"] == "output"]
        if len(outputs) != 1:
            fail(f"{inst.getMaster().getName()} has {len(outputs)} outputs")
        result = ("new", f"clip_net_{new_nets}")
        new_nets += 1
        copied[name] = result
        for pin, pin_net in synth.pin_nets(inst).items():
            if pin == output:
                pins[pin] = result
            elif pin_net is None:
                fail(f"open input {pin} of {inst.getName()} in the synthesis")
            else:
                pins[pin] = copy(pin_net, target)
        gates.append({"master": inst.getMaster().getName(), "pins": pins, "target": target})
        return result

    rewire = []
    for routed_name, synth_name in changed:
        routed = start.registers[routed_name]
        patched = synth.registers[synth_name]
        key = routed_name
        if synth.pin_nets(patched).get("D") is None:
            fail(f"{key} has no D net in the synthesis")
        source = copy(synth.pin_nets(patched)["D"], routed.getLocation())
        old = start.pin_nets(routed)["D"]
        rewire.append((routed.getName(), "D", source, old.getName() if old is not None else ""))

    # Gates of the database that only fed the rewired pins
    loads = {}
    for net in start.block.getNets():
        if net.isSpecial():
            continue
        loads[net.getName()] = sum(1 for it in net.getITerms() if it.isInputSignal()) + \
            sum(1 for bt in net.getBTerms() if bt.getIoType() == "OUTPUT")
    for _, _, source, old in rewire:
        if old:
            loads[old] -= 1
    for gate in gates:
        for pin, (kind, name) in gate["pins"].items():
            if kind == "net":
                loads[name] += 1
    dead = []
    sweep = [old for _, _, _, old in rewire if old]
    while sweep:
        name = sweep.pop()
        if loads.get(name, 1) > 0:
            continue
        source = start.driver.get(name)
        if source is None or source[0].getName() not in start.gate_names or source[0].getName() in dead:
            continue
        dead.append(source[0].getName())
        for pin, net in start.pin_nets(source[0]).items():
            if net is not None and pin != source[1]:
                loads[net.getName()] -= 1
                sweep.append(net.getName())

    # Placement hint of each new gate: the register that it serves
    names = {}
    with open(out_path, "w") as out:
        out.write("# Generated by eco/clip/patch.py from the routed database and the patched synthesis\n")
        for index, gate in enumerate(gates):
            gate["name"] = f"clip_gate_{index}"
            x, y = gate["target"]
            pins = " ".join(f"{pin} {kind} {{{name}}}" for pin, (kind, name) in sorted(gate["pins"].items()))
            out.write(f"gate {gate['name']} {gate['master']} {x} {y} {pins}\n")
        for inst, pin, (kind, name), old in rewire:
            out.write(f"rewire {{{inst}}} {pin} {kind} {{{name}}}\n")
        for inst in dead:
            out.write(f"remove {{{inst}}}\n")

    masters = {}
    for gate in gates:
        masters[gate["master"]] = masters.get(gate["master"], 0) + 1
    print(f"Gates to add: {len(gates)}")
    for master, count in sorted(masters.items()):
        print(f"  {master} {count}")
    print(f"Nets to create: {new_nets}")
    print(f"Database nets that feed the new gates: {len(reused)}")
    for name in sorted(reused):
        print(f"  {name}")
    print(f"Register pins rewired: {len(rewire)}")
    print(f"Dead gates to remove: {len(dead)}")
    for inst in dead:
        print(f"  {inst}")


if __name__ == "__main__":
    main()
