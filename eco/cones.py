#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks" / "gates"))
from netlist import Netlist  # noqa: E402

CONSTANT = re.compile(r"^\d+'[bB]([01])$")
DRIVE = re.compile(r"^(.+?)x(?:p?\d+)f?_ASAP7_75t_(?:R|L|SL)$")
WIDTH = 8192                  # random patterns per signal
RARE = WIDTH // 64            # by default, a net set this seldom is never matched by patterns alone
GAINED_NAND = "NAND2x1_ASAP7_75t_R"
GAINED_OAI = "OAI21x1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"


# LIBERTY
def read_cells(paths):
    """Pin directions, and the function of each output pin, by cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [(match.start(), match.group(1)) for match in
                  re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            functions = {}
            heads = list(re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body))
            for index, head in enumerate(heads):
                block = body[head.end():heads[index + 1].start() if index + 1 < len(heads) else len(body)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", block)
                pins[head.group(1)] = direction.group(1) if direction else "unknown"
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", block)
                if function and pins[head.group(1)] == "output":
                    functions[head.group(1)] = parse_function(function.group(1))
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body):
                functions = {}
            cells[name] = {"pins": pins, "functions": functions}
    return cells


def parse_function(text):
    """Liberty function as a tree: ('var', pin), ('const', bit), ('not', x), ('and', [..]), ('or', [..])."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|()^]", text)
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
            node = ("not", unary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected {token} in function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            right = unary()
            node = ("or", [("and", [node, ("not", right)]), ("and", [("not", node), right])])
        return node

    def conjunction():
        terms = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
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


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    result = mask if kind == "and" else 0
    for term in tree[1]:
        if kind == "and":
            result &= evaluate(term, values, mask)
        else:
            result |= evaluate(term, values, mask)
    return result


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {' '.join(smt(term, names) for term in tree[1])})"


def base_function(master):
    match = DRIVE.match(master)
    return match.group(1) if match else master


def is_clock_gate(master):
    return master.startswith("ICG")


# DESIGN
class Design:
    def __init__(self, path, cells, tag):
        self.netlist = Netlist(path)
        self.cells = cells
        self.tag = tag
        self.driver = {}
        for name, direction in self.netlist.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for inst, (master, pins) in self.netlist.cells.items():
            if master not in cells:
                raise ValueError(f"{path}: cell {master} of {inst} is in no Liberty file")
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    net = self.resolve(net)
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = ("cell", inst, pin)
        self.values = {}

    def direction(self, master, pin):
        pins = self.cells[master]["pins"]
        return pins.get(pin) or pins.get(pin.split("[")[0])

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases and net not in seen:
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def inputs(self, inst):
        master, pins = self.netlist.cells[inst]
        return {pin: self.resolve(net) for pin, net in pins.items() if self.direction(master, pin) == "input"}

    def is_logic(self, inst):
        master = self.netlist.cells[inst][0]
        return is_clock_gate(master) or bool(self.cells[master]["functions"])

    def source(self, net):
        """How a net is computed: ('const', bit), ('leaf', key) or ('cell', inst, pin)."""
        constant = CONSTANT.match(net)
        if constant:
            return ("const", int(constant.group(1)))
        driver = self.driver.get(net)
        if driver is None:
            return ("leaf", f"undriven {net}")
        if driver[0] == "port":
            return ("leaf", f"port {driver[1]}")
        inst, pin = driver[1], driver[2]
        if not self.is_logic(inst):
            return ("leaf", f"cell {inst} {pin}")
        return ("cell", inst, pin)

    def value(self, net):
        """Random-pattern value of a net; registers, macros and ports share patterns by name."""
        mask = (1 << WIDTH) - 1
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] == "const":
                self.values[current] = mask if source[1] else 0
            elif source[0] == "leaf":
                seed = int.from_bytes(hashlib.sha256(source[1].encode()).digest()[:8], "big")
                self.values[current] = random.Random(seed).getrandbits(WIDTH)
            else:
                inst, pin = source[1], source[2]
                inputs = self.inputs(inst)
                pending = [input_net for input_net in inputs.values() if input_net not in self.values]
                if pending:
                    stack.extend(pending)
                    continue
                values = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
                master = self.netlist.cells[inst][0]
                if is_clock_gate(master):
                    # Taken as CLK and (ENA or SE); the latch does not matter to a match
                    self.values[current] = values["CLK"] & (values["ENA"] | values["SE"])
                else:
                    self.values[current] = evaluate(self.cells[master]["functions"][pin], values, mask)
            stack.pop()
        return self.values[net]

    def formulas(self, nets, lines, defined):
        """SMT definitions of the given nets and their fan-in, appended to lines."""
        stack = [self.resolve(net) for net in nets]
        while stack:
            current = stack[-1]
            name = self.smt_name(current)
            if name in defined:
                stack.pop()
                continue
            source = self.source(current)
            if source[0] == "const":
                lines.append(f"(define-fun {name} () Bool {'true' if source[1] else 'false'})")
            elif source[0] == "leaf":
                leaf = "|leaf " + source[1].replace("|", "/") + "|"
                if leaf not in defined:
                    lines.append(f"(declare-const {leaf} Bool)")
                    defined.add(leaf)
                lines.append(f"(define-fun {name} () Bool {leaf})")
            else:
                inst, pin = source[1], source[2]
                inputs = self.inputs(inst)
                pending = [net for net in inputs.values() if self.smt_name(net) not in defined]
                if pending:
                    stack.extend(pending)
                    continue
                names = {input_pin: self.smt_name(input_net) for input_pin, input_net in inputs.items()}
                master = self.netlist.cells[inst][0]
                if is_clock_gate(master):
                    body = f"(and {names['CLK']} (or {names['ENA']} {names['SE']}))"
                else:
                    body = smt(self.cells[master]["functions"][pin], names)
                lines.append(f"(define-fun {name} () Bool {body})")
            defined.add(name)
            stack.pop()

    def smt_name(self, net):
        return "|" + self.tag + " " + net.replace("|", "/") + "|"


def endpoints(design):
    """Every input pin of a register or macro, and every output port."""
    points = {}
    for inst, (master, pins) in design.netlist.cells.items():
        if design.is_logic(inst):
            continue
        for pin, net in pins.items():
            if design.direction(master, pin) == "input":
                points[(inst, pin)] = design.resolve(net)
    for name, direction in design.netlist.ports.items():
        if direction == "output":
            points[("port", name)] = design.resolve(name)
    return points


def new_registers(old, new, points, db_cells):
    """Registers that only the new netlist has, each with a register of the database on its clock."""
    names = sorted({inst for inst, _ in points if inst != "port"})
    if any(inst == "port" for inst, _ in points):
        sys.exit("cones: the new netlist has ports that the old one lacks")
    clocks = {}
    for inst, (master, pins) in new.netlist.cells.items():
        if inst in old.netlist.cells and inst in db_cells and "CLK" in pins and not new.is_logic(inst):
            clocks.setdefault(new.resolve(pins["CLK"]), []).append(inst)
    registers = []
    for name in names:
        master, pins = new.netlist.cells[name]
        if not re.match(r"^DFFHQNx\d_ASAP7_75t_(R|L|SL)$", master) or set(pins) != {"CLK", "D", "QN"}:
            sys.exit(f"cones: added cell {name} ({master}) is not a plain flip-flop")
        peers = clocks.get(new.resolve(pins["CLK"]))
        if not peers:
            sys.exit(f"cones: added register {name} has a clock that no register of the database has")
        # The peer that shares most of the name is taken, as the one in the same unit
        prefix = lambda other: len(os.path.commonprefix([other, name]))
        peer = max(sorted(peers), key=prefix)
        registers.append({"name": name, "master": master, "clock_like": peer,
                          "data": pins["D"], "outputs": {"QN": pins["QN"]}})
    return registers


def prove(pairs, old, new, folder):
    """Names of the pairs whose two nets are not proved equal by z3 (or, with a
    fourth item that is true, not proved complementary)."""
    lines = ["(set-option :produce-models false)"]
    defined = set()
    old.formulas([pair[1] for pair in pairs], lines, defined)
    new.formulas([pair[2] for pair in pairs], lines, defined)
    for label, old_net, new_net, *inverted in pairs:
        old_term = f"(not {old.smt_name(old_net)})" if inverted and inverted[0] else old.smt_name(old_net)
        lines.append("(push 1)")
        lines.append(f"(assert (xor {old_term} {new.smt_name(new_net)}))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    path = Path(folder) / "cones.smt2"
    path.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", str(path)], capture_output=True, text=True, timeout=3600)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(pairs) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        sys.exit(f"cones: z3 gave no answer for every pair (status {result.returncode}): {result.stderr[:300]}")
    return [pair[0] for pair, answer in zip(pairs, answers) if answer != "unsat"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--db-netlist", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_cone")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rare", type=int, default=RARE, help="fewest ones or zeros of a reused net's patterns")
    parser.add_argument("--alternates", action="store_true",
                        help="where a reused net is refuted, try the next old net of the same or the inverted pattern")
    args = parser.parse_args()
    folder = Path(args.plan).parent

    cells = read_cells(args.liberty)
    old = Design(args.old, cells, "old")
    new = Design(args.new, cells, "new")
    db_cells = {inst: master for inst, (master, _) in Netlist(args.db_netlist).cells.items()}

    # CHANGED ENDPOINTS
    # Patterns show a change; equal patterns are confirmed by proof. A register
    # may be added, but none may go.
    old_points = endpoints(old)
    new_points = endpoints(new)
    if set(old_points) - set(new_points):
        missing = sorted(set(old_points) - set(new_points))[:5]
        sys.exit(f"cones: the new netlist lacks registers, macros or ports, first {missing}")
    registers = new_registers(old, new, set(new_points) - set(old_points), db_cells)
    changed = []
    to_prove = []
    for point in sorted(old_points):
        old_value = old.value(old_points[point])
        new_value = new.value(new_points[point])
        if old_value != new_value:
            changed.append(point)
        elif old_points[point] != new_points[point] or old.source(old_points[point])[0] == "cell":
            to_prove.append((point, old_points[point], new_points[point]))
    unproved = prove(to_prove, old, new, folder) if to_prove else []
    changed = sorted(changed + unproved)

    # EXISTING SIGNALS
    # An old net is reused when its driver is still in the database with the
    # same function, since repair only resized or buffered it. Rare patterns
    # say too little, so such nets are rebuilt.
    existing = {}
    candidates = {}
    mask = (1 << WIDTH) - 1
    for net, driver in old.driver.items():
        value = old.value(net)
        ones = bin(value).count("1")
        if ones < args.rare or ones > WIDTH - args.rare:
            continue
        if driver[0] == "cell":
            inst = driver[1]
            master = old.netlist.cells[inst][0]
            if inst not in db_cells:
                continue
            if old.is_logic(inst) and base_function(db_cells[inst]) != base_function(master):
                continue
            if is_clock_gate(master):
                continue
            reference = {"kind": "pin", "inst": inst, "pin": driver[2], "net": net}
        else:
            reference = {"kind": "port", "name": driver[1], "net": net}
        existing.setdefault(value, reference)
        existing.setdefault(~value & mask, None)
        candidates.setdefault(value, []).append((reference, False))
        candidates.setdefault(~value & mask, []).append((reference, True))
    for value in candidates:
        candidates[value].sort(key=lambda candidate: candidate[1])

    # CLOCK GATE ENABLES
    # A register whose gated clock changed only by its gate's enable keeps its
    # clock: the old gate, which drives exactly the same registers, takes the
    # new enable instead.
    gate_moves = {}
    gained = []
    for point in [point for point in changed if point[0] != "port" and point[1] == "CLK"]:
        old_clock = old.resolve(old.netlist.cells[point[0]][1]["CLK"])
        old_driver = old.driver.get(old_clock)
        new_driver = new.driver.get(new.resolve(new.netlist.cells[point[0]][1]["CLK"]))
        old_gated = old_driver and old_driver[0] == "cell" and is_clock_gate(old.netlist.cells[old_driver[1]][0])
        new_gated = new_driver and new_driver[0] == "cell" and is_clock_gate(new.netlist.cells[new_driver[1]][0])
        if new_gated and not old_gated:
            gained.append((point[0], new_driver[1], old_clock))
            continue
        if not (old_gated and new_gated):
            sys.exit(f"cones: the clock of {point[0]} changed other than by a clock gate's enable")
        if gate_moves.setdefault(old_driver[1], new_driver[1]) != new_driver[1]:
            sys.exit(f"cones: the registers of gate {old_driver[1]} are split over new gates")
    gate_reconnect = []
    for old_gate, new_gate in sorted(gate_moves.items()):
        def gated(design, gate):
            clock = design.resolve(design.netlist.cells[gate][1]["GCLK"])
            return {inst for inst, (_, pins) in design.netlist.cells.items()
                    if "CLK" in pins and design.resolve(pins["CLK"]) == clock}
        if gated(old, old_gate) != gated(new, new_gate):
            sys.exit(f"cones: gates {old_gate} and {new_gate} drive different registers")
        if old_gate not in db_cells:
            sys.exit(f"cones: gate {old_gate} is not in the database")
        old_pins, new_pins = old.netlist.cells[old_gate][1], new.netlist.cells[new_gate][1]
        for pin in ("CLK", "SE"):
            if old.value(old_pins[pin]) != new.value(new_pins[pin]):
                sys.exit(f"cones: gates {old_gate} and {new_gate} differ in {pin}")
        gate_reconnect.append((old_gate, new.resolve(new_pins["ENA"])))
    changed = [point for point in changed if point[0] == "port" or point[1] != "CLK"]

    # A register that the new netlist gates where the old one did not keeps its
    # free clock, and takes the enable as a feedback mux in front of D:
    # next = ENA ? D : Q, with Q = !QN, as OAI21(ENA, QN, NAND2(ENA, D)).
    gained_inputs = {}
    for inst, gate, old_clock in gained:
        gate_pins = new.netlist.cells[gate][1]
        if old.value(old_clock) != new.value(gate_pins["CLK"]) or new.value(gate_pins["SE"]) != 0:
            sys.exit(f"cones: gate {gate} of {inst} is not on the register's old clock with SE low")
        gained_inputs[inst] = (new.resolve(gate_pins["ENA"]), new.resolve(new.netlist.cells[inst][1]["D"]),
                               new.resolve(new.netlist.cells[inst][1]["QN"]))
    changed = [point for point in changed if point[0] not in gained_inputs]

    # CONE COPY
    # A reused net that the proof refutes (patterns can miss a difference that
    # only rare inputs show) is banned, and its cone is copied in the next round.
    # With --alternates only the pair is banned, and the next old net of the
    # same pattern, or of the inverted one behind a new inverter, is tried,
    # six times at most for one new net.
    banned = set()
    tries = {}
    rounds = 16 if args.alternates else 8
    for attempt in range(rounds):
        added = []
        made = {}

        register_outputs = {}
        for register in registers:
            for pin, net in register["outputs"].items():
                register_outputs[new.resolve(net)] = {"kind": "register", "inst": register["name"], "pin": pin}

        # An output of a register, macro or port that both netlists and the
        # database have is itself, even where its pattern was set aside above
        # because an inverter of it was met first.
        def kept_output(leaf):
            words = leaf.split()
            if words[0] == "port" and old.driver.get(words[1]) == ("port", words[1]):
                return {"kind": "port", "name": words[1], "net": words[1]}
            if words[0] == "cell" and words[1] in old.netlist.cells and words[1] in db_cells:
                for net, driver in old.driver.items():
                    if driver == ("cell", words[1], words[2]):
                        return {"kind": "pin", "inst": words[1], "pin": words[2], "net": net}
            return None

        def reference(net):
            net = new.resolve(net)
            if net in made:
                return made[net]
            source = new.source(net)
            inverted = False
            if args.alternates:
                found = None
                for candidate, candidate_inverted in candidates.get(new.value(net), []) if tries.get(net, 0) < 6 else []:
                    if (net, candidate["net"]) not in banned:
                        found, inverted = candidate, candidate_inverted
                        break
            else:
                found = None if net in banned else existing.get(new.value(net))
            if net in register_outputs:
                made[net] = register_outputs[net]
            elif source[0] == "const":
                made[net] = {"kind": "const", "value": source[1]}
            elif source[0] == "leaf" and kept_output(source[1]):
                made[net] = kept_output(source[1])
            elif found is not None and inverted:
                index = len(added)
                cell = {"name": f"{args.prefix}_{index}", "master": INVERTER, "source": f"inverse of {found['net']}",
                        "output": "Y", "net": f"{args.prefix}_net_{index}", "inputs": {"A": found}}
                added.append(cell)
                made[net] = {"kind": "new", "net": cell["net"], "new_net": net, "inverse_of": found}
            elif found is not None:
                made[net] = found
            elif source[0] != "cell" or is_clock_gate(new.netlist.cells[source[1]][0]):
                sys.exit(f"cones: net {net} of the new netlist has no counterpart in the database")
            else:
                inst, pin = source[1], source[2]
                index = len(added)
                cell = {"name": f"{args.prefix}_{index}", "master": new.netlist.cells[inst][0], "source": inst,
                        "output": pin, "net": f"{args.prefix}_net_{index}", "inputs": {}}
                added.append(cell)
                made[net] = {"kind": "new", "net": cell["net"], "new_net": net}
                for input_pin, input_net in sorted(new.inputs(inst).items()):
                    cell["inputs"][input_pin] = reference(input_net)
            return made[net]

        # Each item: the plan's reconnection, and the new netlist's net it must equal
        reconnect = []
        targets = []
        for register in registers:
            reconnect.append({"inst": register["name"], "pin": "D", "signal": reference(register["data"])})
            targets.append(new.resolve(register["data"]))
        for gate, enable in gate_reconnect:
            reconnect.append({"inst": gate, "pin": "ENA", "signal": reference(enable)})
            targets.append(enable)
        for inst, (enable, data, output) in sorted(gained_inputs.items()):
            # Each cell is listed before its inputs are referenced, which may list more
            nand = {"name": f"{args.prefix}_{len(added)}", "master": GAINED_NAND, "source": f"enable of {inst}",
                    "output": "Y", "net": f"{args.prefix}_net_{len(added)}", "inputs": {}}
            added.append(nand)
            nand["inputs"] = {"A": reference(enable), "B": reference(data)}
            hold = {"name": f"{args.prefix}_{len(added)}", "master": GAINED_OAI, "source": f"enable of {inst}",
                    "output": "Y", "net": f"{args.prefix}_net_{len(added)}", "inputs": {}}
            added.append(hold)
            hold["inputs"] = {"A1": reference(enable), "A2": reference(output), "B": {"kind": "new", "net": nand["net"]}}
            reconnect.append({"inst": inst, "pin": "D", "signal": {"kind": "new", "net": hold["net"]}})
            targets.append(None)
        for point in changed:
            signal = reference(new_points[point])
            if point[0] == "port":
                reconnect.append({"port": point[1], "signal": signal})
            else:
                reconnect.append({"inst": point[0], "pin": point[1], "signal": signal})
            targets.append(new_points[point])

        # PATCH PROOF
        # Each changed endpoint, as patched from reused old nets and copied cells,
        # must equal the new netlist.
        for cell in added:
            for input_pin, signal in cell["inputs"].items():
                if signal["kind"] in ("pin", "port") and signal["net"] not in old.driver and not CONSTANT.match(signal["net"]):
                    sys.exit(f"cones: reused net {signal['net']} has no driver")
        checks = []
        for item, target in zip(reconnect, targets):
            signal = item["signal"]
            if signal["kind"] in ("pin", "port"):
                checks.append((f"{item.get('inst', 'port')}/{item.get('pin', item.get('port'))}", signal["net"], target))
        reused = [(f"reuse {signal['net']} as {new_net}", signal["net"], new_net)
                  for new_net, signal in made.items() if signal["kind"] in ("pin", "port")]
        reused += [(f"reuse ~{signal['inverse_of']['net']} as {new_net}", signal["inverse_of"]["net"], new_net, True)
                   for new_net, signal in made.items() if "inverse_of" in signal]
        wrong = prove(reused + checks, old, new, folder) if reused or checks else []
        if args.alternates:
            refuted = {(label.split()[3], label.split()[1].lstrip("~")) for label in wrong if label.startswith("reuse ")}
        else:
            refuted = {label.split()[-1] for label in wrong if label.startswith("reuse ")}
        if not wrong:
            break
        if not refuted or attempt == rounds - 1:
            sys.exit(f"cones: {len(wrong)} reused nets are not proved equal, first {', '.join(wrong[:5])}")
        print(f"cones: round {attempt + 1} reused {len(reused)} nets, {len(refuted)} refuted and copied instead")
        banned |= refuted
        for pair in refuted:
            if args.alternates:
                tries[pair[0]] = tries.get(pair[0], 0) + 1

    if len({cell["name"] for cell in added}) != len(added):
        sys.exit("cones: two copied cells share a name")
    plan = {"cells": added, "reconnect": reconnect}
    if registers:
        plan["registers"] = [{key: register[key] for key in ("name", "master", "clock_like", "outputs")}
                             for register in registers]
    json.dump(plan, open(args.plan, "w"), indent=1)
    with open(args.report, "w") as report:
        report.write(f"endpoints compared {len(new_points)}\n")
        report.write(f"endpoints proved unchanged {len(to_prove) - len(unproved)}\n")
        if registers:
            report.write(f"registers added {len(registers)}\n")
            for register in registers:
                report.write(f"  {register['name']} {register['master']}, clock as {register['clock_like']}\n")
        if gained_inputs:
            report.write(f"registers gated by the new netlist, kept on their clock with an enable in front of D {len(gained_inputs)}\n")
        if gate_reconnect:
            report.write(f"clock gate enables changed {len(gate_reconnect)}\n")
            for gate, enable in gate_reconnect:
                report.write(f"  {gate} (as {gate_moves[gate]})\n")
        report.write(f"endpoints changed {len(changed)}\n")
        for point in changed:
            report.write(f"  {point[0]}/{point[1]}\n")
        report.write(f"old nets reused {len(reused)}, each proved equal\n")
        report.write(f"cells to add {len(added)}\n")
        for cell in added:
            report.write(f"  {cell['name']} {cell['master']} (from {cell['source']})\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
