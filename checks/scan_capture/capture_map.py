#!/usr/bin/env python3

import argparse
import importlib.util
import json
import os
import random
import re
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "gates"))
from netlist import Netlist, escape  # noqa: E402

# The shift check's tracer, loaded by path: its module name is also a standard library module.
_spec = importlib.util.spec_from_file_location("scan_trace", os.path.join(HERE, "..", "scan_shift", "trace.py"))
scan_trace = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(scan_trace)

TEST_PORTS = {"scan_clk", "test_mode", "scan_en", "scan_in"}
RESET_PORTS = {"rst_core_n", "rx_rst_a_n", "rx_rst_b_n", "presetn"}
MACRO = re.compile(r"^fakeram\w*$")
RESET_ASSERTED = 0.25       # share of patterns with a given reset pin low
REFERENCES = [("borneo_djr_reference", "reference"), ("borneo_djr_reference_high", "reference_high")]


class MapError(Exception):
    pass


# CHAINS
def chain_order(netlist):
    """Flops of each chain from scan_in to scan_out, with the inversions
    between scan_in and each flop's SI and between scan_in and scan_out."""
    loads = scan_trace.build_loads(netlist)
    enables = scan_trace.test_mode_nets(netlist, loads)
    port_nets = {}
    for port, direction in netlist.ports.items():
        if direction == "output" and port.startswith("scan_out["):
            port_nets.setdefault(netlist.aliases.get(port, port), []).append(port)
    chains = []
    for index in range(len(scan_trace.CHAIN_CLOCKS)):
        net = netlist.aliases.get(f"scan_in[{index}]", f"scan_in[{index}]")
        flops, parities, inversions = [], [], 0
        while True:
            hops = scan_trace.next_hops(netlist, loads, port_nets, net, enables)
            if len(hops) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                raise MapError(f"chain {index}: after {where} the chain reaches {len(hops)} places")
            kind, name, hop_inversions = hops[0]
            inversions += hop_inversions
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise MapError(f"chain {index} ends at {name}")
                break
            flops.append(name)
            parities.append(inversions % 2)
            inversions += 1
            if len(flops) > len(netlist.cells):
                raise MapError(f"chain {index} loops back on itself")
            net = netlist.cells[name][1].get("QN")
            if net is None:
                raise MapError(f"{name} has no QN connection")
        chains.append({"chain": index, "flops": flops, "parity": parities, "out_parity": inversions % 2})
    return chains


# YOSYS DESIGNS
def top_module(path):
    modules = json.load(open(path))["modules"]
    if "borneo_djr" not in modules:
        raise MapError(f"{path} has no borneo_djr module")
    return modules["borneo_djr"]


def bit_names(module):
    bits = {}
    for name, net in module["netnames"].items():
        if len(net["bits"]) == 1:
            bits[name] = net["bits"][0]
            continue
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            bits[f"{name}[{index + offset}]"] = bit
    return bits


def read_fsm_codes(path):
    """Recoded state registers: base name, old width, new width, new code by old code."""
    groups = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == ".fsm":
            module, wire = words[1], words[2]
            path_prefix = module.split("$borneo_djr.", 1)[1] + "." if "$borneo_djr." in module else ""
            groups.append({"register": path_prefix + wire, "codes": {}})
        elif words[0] == ".map" and groups:
            old, new = words[1], words[2]
            groups[-1]["old_width"] = len(old)
            groups[-1]["new_width"] = len(new)
            groups[-1]["codes"][int(old, 2)] = int(new.replace("-", "0"), 2)
        else:
            raise MapError(f"{path}: unexpected line {line.strip()}")
    return groups


def bit_name(register, width, index):
    return f"{register}[{index}]" if width > 1 else register


# FLOP TO REGISTER MAP
def build_map(netlist, chains, synchronizers, reference, aliases, used, fsm_groups):
    scan_flops = [flop for chain in chains for flop in chain["flops"]]
    nonscan = sorted(name for name, (cell, _) in netlist.cells.items()
                     if scan_trace.PLAIN_FLOP.match(cell) or (scan_trace.SCAN_FLOP.match(cell) and name in synchronizers))
    if set(scan_flops) & set(nonscan):
        raise MapError("a synchronizer flop is on a chain")
    flops = scan_flops + nonscan

    registers = {}
    for name, cell in reference["cells"].items():
        if "DFF" not in cell["type"]:
            continue
        if name.startswith("$") or not name.endswith("_reg"):
            raise MapError(f"reference flop {name} has no register name")
        registers[name[:-4]] = cell
    reference_bits = bit_names(reference)
    for register, cell in registers.items():
        if reference_bits.get(register) != cell["connections"]["Q"][0]:
            raise MapError(f"reference register {register} is not the output of its flop")
    alias_bits = bit_names(aliases)
    used_names = set(bit_names(used))

    flop_registers = {}
    sources = {}
    recoded = []
    recoded_flops = set()
    for group in fsm_groups:
        old = [bit_name(group["register"], group["old_width"], i) for i in range(group["old_width"])]
        new = [bit_name(group["register"], group["new_width"], i) + "_reg" for i in range(group["new_width"])]
        missing = [name for name in old if name not in registers] + [name for name in new if name not in netlist.cells]
        if missing:
            raise MapError(f"recoded register {group['register']}: {missing[0]} not found")
        stray = [flop for flop in flops if flop.startswith(group["register"] + "[") and flop not in new]
        if stray:
            raise MapError(f"recoded register {group['register']}: netlist flop {stray[0]} beyond its code")
        recoded.append({"register": group["register"], "registers": old, "flops": new,
                        "codes": {str(key): value for key, value in group["codes"].items()}})
        recoded_flops.update(new)
        for name in old:
            sources[name] = {"kind": "recoded", "flop": group["register"]}

    # Same name, else a net that synthesis shows equal to the flop's output
    unnamed = []
    for flop in flops:
        if flop in recoded_flops:
            continue
        if not flop.endswith("_reg"):
            raise MapError(f"netlist flop {flop} has no _reg name")
        base = flop[:-4]
        if base in registers and base not in sources:
            flop_registers[flop] = [base]
            sources[base] = {"kind": "flop", "flop": flop}
        else:
            unnamed.append(flop)
    flop_by_alias = {}
    for flop in flops:
        bit = alias_bits.get(flop[:-4])
        if bit is not None and bit not in ("0", "1", "x", "z") and flop not in recoded_flops:
            flop_by_alias.setdefault(bit, []).append(flop)
    register_by_output = {cell["connections"]["Q"][0]: register for register, cell in registers.items()}
    for flop in unnamed:
        register = register_by_output.get(reference_bits.get(flop[:-4]))
        if register is not None and register not in sources:
            flop_registers[flop] = [register]
            sources[register] = {"kind": "flop", "flop": flop, "how": "net of the same name in the RTL"}
            continue
        bit = alias_bits.get(flop[:-4])
        matches = [register for register in registers
                   if register not in sources and bit not in (None, "0", "1", "x", "z") and alias_bits.get(register) == bit]
        if not matches:
            raise MapError(f"netlist flop {flop} matches no RTL register")
        flop_registers[flop] = matches
        for register in matches:
            sources[register] = {"kind": "flop", "flop": flop, "how": "equal net in synthesis"}

    # Registers without a flop of their own name
    twins = {}
    for register, cell in registers.items():
        if cell["type"] == "$_DFF_P_":
            twins.setdefault((tuple(cell["connections"]["D"]), tuple(cell["connections"]["C"])), []).append(register)
    unloaded = []
    changed = True
    while changed:
        changed = False
        for register, cell in registers.items():
            if register in sources:
                continue
            source = None
            if cell["type"] == "$_DFF_P_":
                key = (tuple(cell["connections"]["D"]), tuple(cell["connections"]["C"]))
                twin = next((other for other in twins[key] if sources.get(other, {}).get("kind") == "flop"), None)
                if twin:
                    source = {"kind": "flop", "flop": sources[twin]["flop"], "how": f"same input as {twin}"}
            bit = alias_bits.get(register)
            if source is None and bit in flop_by_alias:
                flop = flop_by_alias[bit][0]
                source = {"kind": "flop", "flop": flop, "how": "merged in synthesis"}
            if source:
                sources[register] = source
                flop_registers.setdefault(source["flop"], []).append(register)
                changed = True
    for register in sorted(registers):
        if register in sources:
            continue
        bit = alias_bits.get(register)
        if bit in ("0", "1"):
            sources[register] = {"kind": "constant", "value": int(bit), "reason": f"constant {bit} in synthesis"}
        elif register not in used_names or bit in (None, "x"):
            sources[register] = {"kind": "free", "reason": "no load in synthesis, removed"}
        else:
            raise MapError(f"RTL register {register} has no netlist flop and is used")
        unloaded.append({"register": register, **sources[register]})

    return {
        "chains": chains,
        "nonscan": nonscan,
        "flop_registers": flop_registers,
        "recoded": recoded,
        "registers": sorted(registers),
        "sources": sources,
        "unloaded": unloaded,
    }


# BENCH ACCESS
def instance_path(nets, name):
    """Bench path of a netlist instance; checks/gates/netlist.py renames an
    instance that is named like a net."""
    return "dut.gates." + escape(name + "_cell" if name in nets else name)


def write_access(netlist, reference, plan, patterns, path):
    buses = netlist.port_buses()
    inputs = sorted(name for name, (direction, _) in buses.items()
                    if direction == "input" and name not in TEST_PORTS)
    widths = {name: (max(bits) + 1 if bits else 1) for name, (_, bits) in buses.items()}
    macros = sorted((name, cell) for name, (cell, _) in netlist.cells.items() if MACRO.match(cell))
    macro_widths = {"fakeram_256x128": 128, "fakeram_256x64": 64, "fakeram7_64x28": 28}
    for name, cell in macros:
        if reference["cells"].get(name, {}).get("type") != cell:
            raise MapError(f"macro {name} is not in the reference model")
        if cell not in macro_widths:
            raise MapError(f"macro {name} of unknown type {cell}")
    reference_ports = reference["ports"]
    nets = set(netlist.aliases) | set(netlist.ports)
    for _, pins in netlist.cells.values():
        nets.update(pins.values())

    input_fields = []
    offset = 0
    for name in inputs:
        input_fields.append((name, offset, widths[name]))
        offset += widths[name]
    input_bits = offset
    macro_fields = []
    offset = 0
    for name, cell in macros:
        macro_fields.append((name, offset, macro_widths[cell]))
        offset += macro_widths[cell]
    macro_bits = offset
    registers = plan["registers"]
    nonscan = plan["nonscan"]
    shift = max(len(chain["flops"]) for chain in plan["chains"])

    lines = []
    out = lines.append
    out(f"localparam int PATTERNS      = {patterns};")
    out(f"localparam int SHIFT_CYCLES  = {shift};")
    out(f"localparam int INPUT_BITS    = {input_bits};")
    out(f"localparam int MACRO_BITS    = {macro_bits};")
    out(f"localparam int NONSCAN_BITS  = {len(nonscan)};")
    out(f"localparam int REGISTER_BITS = {len(registers)};")
    out("")
    out("// PORTS")
    for name, (direction, bits) in buses.items():
        vector = f"[{widths[name] - 1}:0] " if bits else ""
        out(f"logic {vector}{name};")
    out("logic reference_clock;")
    out("")
    out("borneo_djr dut (")
    out(",\n".join(f"  .{name}({name})" for name in buses))
    out(");")
    out("")
    connections = []
    for port, info in sorted(reference_ports.items()):
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        base, bit = (match.group(1), int(match.group(2))) if match else (port, None)
        if base not in buses:
            raise MapError(f"reference port {port} is not a netlist port")
        if info["direction"] == "output":
            connections.append(f"  .{escape(port)}()")
        elif port == "scan_clk":
            connections.append(f"  .{escape(port)}(reference_clock)")
        else:
            connections.append(f"  .{escape(port)}({base}{'' if bit is None else f'[{bit}]'})")
    for module, instance in REFERENCES:
        out(f"{module} {instance} (")
        out(",\n".join(connections))
        out(");")
        out("")
    out("// FUNCTIONAL INPUTS")
    out("task automatic apply_inputs(input logic [INPUT_BITS-1:0] value);")
    for name, start, width in input_fields:
        out(f"  {name} = value[{start + width - 1}:{start}];")
    out("endtask")
    out("")
    out("// MACRO OUTPUTS ON BOTH SIDES")
    out("task automatic set_macros(input logic [MACRO_BITS-1:0] value);")
    for name, start, width in macro_fields:
        out(f"  {instance_path(nets, name)}.rd_out = value[{start + width - 1}:{start}];")
        for _, instance in REFERENCES:
            out(f"  {instance}.{escape(name)}.rd_out = value[{start + width - 1}:{start}];")
    out("endtask")
    out("")
    out("// NETLIST FLOPS OFF THE CHAINS")
    out("task automatic set_nonscan(input logic [NONSCAN_BITS-1:0] value);")
    for index, flop in enumerate(nonscan):
        out(f"  {instance_path(nets, flop)}.QN = ~value[{index}];")
    out("endtask")
    out("")
    out("task automatic read_nonscan(output logic [NONSCAN_BITS-1:0] value);")
    for index, flop in enumerate(nonscan):
        out(f"  value[{index}] = ~{instance_path(nets, flop)}.QN;")
    out("endtask")
    out("")
    out("// REFERENCE REGISTERS")
    out("task automatic load_reference(input logic [REGISTER_BITS-1:0] value);")
    for _, instance in REFERENCES:
        for index, register in enumerate(registers):
            out(f"  {instance}.{escape(register)} = value[{index}];")
    out("endtask")
    out("")
    out("task automatic read_reference(output logic [REGISTER_BITS-1:0] low, output logic [REGISTER_BITS-1:0] high);")
    for (_, instance), name in zip(REFERENCES, ("low", "high")):
        for index, register in enumerate(registers):
            out(f"  {name}[{index}] = {instance}.{escape(register)};")
    out("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return {"inputs": input_fields, "macros": macro_fields, "shift": shift}


# PATTERNS
def to_hex(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{value:0{(len(bits) + 3) // 4}x}"


def write_patterns(plan, fields, count, seed, folder):
    """Pattern 0 puts 1 in every flop; the rest are random. A recoded state
    register always holds one of its codes."""
    generator = random.Random(seed)
    chains = plan["chains"]
    shift = fields["shift"]
    registers = plan["registers"]
    index_of = {register: index for index, register in enumerate(registers)}
    recoded_flops = {flop: group for group in plan["recoded"] for flop in group["flops"]}
    files = {name: open(os.path.join(folder, f"{name}.hex"), "w")
             for name in ("shift", "inputs", "macros", "nonscan", "load")}
    for pattern in range(count):
        ones = pattern == 0
        value = {}
        for chain in chains:
            for flop in chain["flops"]:
                value[flop] = 1 if ones else generator.getrandbits(1)
        for flop in plan["nonscan"]:
            value[flop] = 1 if ones else generator.getrandbits(1)
        load = [0] * len(registers)
        for group in plan["recoded"]:
            old = generator.choice(sorted(int(code) for code in group["codes"]))
            new = group["codes"][str(old)]
            for index, flop in enumerate(group["flops"]):
                value[flop] = (new >> index) & 1
            for index, register in enumerate(group["registers"]):
                load[index_of[register]] = (old >> index) & 1
        for register, source in plan["sources"].items():
            if source["kind"] == "flop":
                load[index_of[register]] = value[source["flop"]]
            elif source["kind"] == "constant":
                load[index_of[register]] = source["value"]
            elif source["kind"] == "free":
                load[index_of[register]] = 1 if ones else generator.getrandbits(1)

        # Shift in: the bit before edge k of M lands in flop M - k, counted from scan_in.
        for edge in range(1, shift + 1):
            word = 0
            for chain in chains:
                position = shift - edge
                if position < len(chain["flops"]):
                    bit = value[chain["flops"][position]] ^ chain["parity"][position]
                    word |= bit << chain["chain"]
            files["shift"].write(f"{word:04x}\n")

        inputs = []
        for name, _, width in fields["inputs"]:
            if name in RESET_PORTS:
                inputs.append(0 if generator.random() < RESET_ASSERTED else 1)
            else:
                inputs.extend(generator.getrandbits(1) for _ in range(width))
        files["inputs"].write(to_hex(inputs) + "\n")
        files["macros"].write(to_hex([generator.getrandbits(1) for _ in range(sum(f[2] for f in fields["macros"]))]) + "\n")
        files["nonscan"].write(to_hex([value[flop] for flop in plan["nonscan"]]) + "\n")
        files["load"].write(to_hex(load) + "\n")
    for handle in files.values():
        handle.close()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--reference", required=True, help="folder of reference.json, aliases.json, used.json, fsm_codes.txt")
    parser.add_argument("--patterns", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--mutate-chain-map", action="store_true",
                        help="shift the map of chain 0 by one flop, to see the check fail")
    parser.add_argument("--out", required=True, help="folder for capture_map.json, access.svh and the pattern files")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        synchronizers = {line.strip() for line in open(args.synchronizers) if line.strip()}
        chains = chain_order(netlist)
        reference = top_module(os.path.join(args.reference, "reference.json"))
        aliases = top_module(os.path.join(args.reference, "aliases.json"))
        used = top_module(os.path.join(args.reference, "used.json"))
        fsm_groups = read_fsm_codes(os.path.join(args.reference, "fsm_codes.txt"))
        if args.mutate_chain_map:
            flops = chains[0]["flops"]
            flops.append(flops.pop(0))
            print(f"MUTATED chain 0: map off by one position, {flops[0]} first")
        plan = build_map(netlist, chains, synchronizers, reference, aliases, used, fsm_groups)
        fields = write_access(netlist, reference, plan, args.patterns, os.path.join(args.out, "access.svh"))
        write_patterns(plan, fields, args.patterns, args.seed, args.out)
    except (OSError, ValueError, KeyError, MapError) as error:
        print(f"ERROR {error}")
        return 1

    plan["shift"] = fields["shift"]
    plan["patterns"] = args.patterns
    plan["seed"] = args.seed
    with open(os.path.join(args.out, "capture_map.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    mapped = sum(1 for source in plan["sources"].values() if source["kind"] == "flop")
    merged = sum(1 for registers in plan["flop_registers"].values() if len(registers) > 1)
    print(f"{len(chains)} chains, {sum(len(c['flops']) for c in chains)} scan flops, "
          f"{len(plan['nonscan'])} flops off the chains")
    print(f"{len(plan['registers'])} RTL register bits: {mapped} loaded from a flop, "
          f"{sum(len(g['registers']) for g in plan['recoded'])} through a state code, "
          f"{len(plan['unloaded'])} not loaded; {merged} flops stand for more than one bit")
    for group in plan["recoded"]:
        print(f"recoded {group['register']}: {group['registers']} as {group['flops']}")
    for entry in plan["unloaded"]:
        print(f"not loaded {entry['register']}: {entry['reason']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
