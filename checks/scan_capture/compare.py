#!/usr/bin/env python3

import json
import sys

PIECE = 4096                # bits a line of the bench's reference state

# Reasons a netlist flop may go without comparison
EXEMPT = {}
UNDEFINED = "the RTL next value rests on an X (differs between X as 0 and X as 1)"


def bits_of(text, width):
    value = int(text, 16)
    return [(value >> index) & 1 for index in range(width)]


def main():
    out = sys.argv[1]
    plan = json.load(open(f"{out}/capture_map.json"))
    chains = plan["chains"]
    registers = plan["registers"]
    index_of = {register: index for index, register in enumerate(registers)}
    patterns = plan["patterns"]
    shift = plan["shift"]
    misses = []

    # CAPTURE LOG
    samples = {}
    next_state = {}
    next_high = {}
    nonscan_next = {}
    done = None
    pieces = {}
    for number, line in enumerate(open(f"{out}/capture.txt"), 1):
        words = line.split()
        if words[:1] == ["out"] and len(words) == 4:
            samples[(int(words[1]), int(words[2]))] = int(words[3], 16)
        elif words[:1] in (["next"], ["high"]) and len(words) == 4:
            pieces.setdefault((words[0], int(words[1])), {})[int(words[2])] = words[3]
        elif words[:1] == ["nonscan"] and len(words) == 3:
            nonscan_next[int(words[1])] = bits_of(words[2], len(plan["nonscan"]))
        elif words[:1] == ["done"] and len(words) == 2:
            done = int(words[1])
        else:
            misses.append(f"capture.txt line {number} not understood: {line.strip()[:60]}")
            break
    for (kind, pattern), parts in pieces.items():
        value = 0
        for index in sorted(parts):
            value |= int(parts[index], 16) << (PIECE * index)
        (next_state if kind == "next" else next_high)[pattern] = [(value >> index) & 1 for index in range(len(registers))]
    if done != patterns:
        misses.append(f"the bench finished {done} of {patterns} patterns")
    for pattern in range(patterns):
        if pattern not in next_state or pattern not in next_high or pattern not in nonscan_next:
            misses.append(f"pattern {pattern} has no reference state")
        for cycle in range(shift):
            if (pattern, cycle) not in samples:
                misses.append(f"pattern {pattern} has no scan_out sample {cycle}")
                break
    if misses:
        return report(out, plan, misses, {}, {}, 0, 0, 0)

    # EXPECTED AND CAPTURED VALUES
    recoded = {flop: group for group in plan["recoded"] for flop in group["flops"]}
    wrong = {}
    undefined = {}
    compared = 0
    compared_nonscan = 0
    disagreeing = set()

    def expect_from(state, flop):
        if flop in recoded:
            group = recoded[flop]
            old = sum(state[index_of[register]] << index for index, register in enumerate(group["registers"]))
            new = group["codes"].get(str(old))
            return None if new is None else (new >> group["flops"].index(flop)) & 1
        values = {state[index_of[register]] for register in plan["flop_registers"][flop]}
        if len(values) > 1:
            disagreeing.add(flop)
            return None
        return values.pop()

    def expect(flop, pattern):
        """The RTL next value, or "undefined" where it rests on an X."""
        low = expect_from(next_state[pattern], flop)
        high = expect_from(next_high[pattern], flop)
        return low if low == high else "undefined"

    for pattern in range(patterns):
        for chain in chains:
            flops = chain["flops"]
            length = len(flops)
            for position, flop in enumerate(flops):
                sample = samples[(pattern, length - 1 - position)]
                captured = ((sample >> chain["chain"]) & 1) ^ ((chain["out_parity"] + chain["parity"][position]) & 1)
                expected = expect(flop, pattern)
                if expected == "undefined":
                    undefined[flop] = undefined.get(flop, 0) + 1
                    continue
                compared += 1
                if captured != expected:
                    wrong.setdefault(flop, []).append((pattern, captured, expected))
        for index, flop in enumerate(plan["nonscan"]):
            expected = expect(flop, pattern)
            if expected == "undefined":
                undefined[flop] = undefined.get(flop, 0) + 1
                continue
            compared_nonscan += 1
            if nonscan_next[pattern][index] != expected:
                wrong.setdefault(flop, []).append((pattern, nonscan_next[pattern][index], expected))

    return report(out, plan, misses, wrong, undefined, compared, compared_nonscan, len(disagreeing))


def report(out, plan, misses, wrong, undefined, compared, compared_nonscan, disagreeing):
    patterns = plan["patterns"]
    scan_flops = sum(len(chain["flops"]) for chain in plan["chains"])
    not_compared = [{"flop": flop, "reason": reason} for flop, reason in sorted(EXEMPT.items())]
    for flop, count in sorted(undefined.items()):
        if count == patterns:
            not_compared.append({"flop": flop, "reason": UNDEFINED})
    skipped = [{"flop": flop, "patterns": count} for flop, count in sorted(undefined.items()) if count < patterns]
    print(f"{patterns} patterns (pattern 0 all ones), seed {plan['seed']}, {plan['shift']} shift cycles each")
    print(f"{scan_flops} scan flops compared through the chains, {len(plan['nonscan'])} flops off the chains "
          f"compared in the simulation, {compared + compared_nonscan} values in all")
    print(f"{len(not_compared)} netlist flops not compared")
    for entry in not_compared:
        print(f"  {entry['flop']}: {entry['reason']}")
    print(f"{len(skipped)} more flops not compared in some patterns, {sum(undefined.values())} values in all: "
          f"{UNDEFINED}")
    for entry in skipped[:20]:
        print(f"  {entry['flop']}: {entry['patterns']} of {patterns} patterns")
    if len(skipped) > 20:
        print(f"  ... {len(skipped) - 20} more in result.json")
    for group in plan["recoded"]:
        print(f"recoded state register {group['register']}: {len(group['flops'])} flops against "
              f"{len(group['registers'])} RTL bits through its state codes")
    print(f"{len(plan['unloaded'])} RTL register bits not loaded")
    for entry in plan["unloaded"]:
        print(f"  {entry['register']}: {entry['reason']}")
    if disagreeing:
        misses.append(f"{disagreeing} flops stand for RTL bits whose next values differ")
    mismatches = []
    for flop, errors in sorted(wrong.items()):
        pattern, captured, expected = errors[0]
        mismatches.append({"flop": flop, "patterns": len(errors), "first_pattern": pattern,
                           "netlist": captured, "reference": expected,
                           "registers": plan["flop_registers"].get(flop)})
    if mismatches:
        misses.append(f"{len(mismatches)} flops captured a value other than the RTL next state")
        for entry in mismatches[:40]:
            print(f"MISMATCH {entry['flop']}: {entry['patterns']} of {patterns} patterns, first pattern "
                  f"{entry['first_pattern']} netlist {entry['netlist']} RTL {entry['reference']}")
        if len(mismatches) > 40:
            print(f"MISMATCH ... {len(mismatches) - 40} more in result.json")
    result = {
        "check": "scan_capture",
        "pass": not misses,
        "patterns": patterns,
        "seed": plan["seed"],
        "scan_flops_compared": scan_flops if compared else 0,
        "nonscan_flops_compared": len(plan["nonscan"]) if compared_nonscan else 0,
        "values_compared": compared + compared_nonscan,
        "not_compared": not_compared,
        "undefined_in_some_patterns": skipped,
        "recoded": [{key: group[key] for key in ("register", "registers", "flops", "codes")} for group in plan["recoded"]],
        "not_loaded": plan["unloaded"],
        "mismatches": mismatches,
        "misses": misses,
    }
    json.dump(result, open(f"{out}/result.json", "w"), indent=1)
    if misses:
        print(f"CHECK FAIL scan_capture: {misses[0]}")
        return 1
    print("CHECK PASS scan_capture")
    return 0


if __name__ == "__main__":
    sys.exit(main())
