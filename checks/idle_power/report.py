#!/usr/bin/env python3

import json
import math
import os
import re
import sys

RUNS = ("idle", "workload")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
COLUMNS = ("internal", "switching", "leakage", "total")
PARTS = (("clock_tree", "clock tree", "Clock"),
         ("registers", "registers", "Sequential"),
         ("combinational", "combinational logic", "Combinational"))
KINDS = {"clock_gate": "clock gates", "buffer": "buffers and inverters", "dummy_load": "dummy loads",
         "hold_buffer": "hold buffers", "flip_flop": "flip-flops", "latch": "latches", "tie": "tie cells",
         "logic": "logic cells", "physical": "taps, fillers and decaps", "sram": "SRAM macros"}
CONTENT = {
    "Clock": "Cells whose outputs are all in the clock network, and cells without outputs. "
             "Their switching power is that of the clock nets, register clock pins included.",
    "Sequential": "Registers outside the clock network. Internal power includes the clock pin.",
    "Combinational": "Every other standard cell.",
    "Macro": "SRAMs, from their typical view. Not part of the standard-cell figure.",
    "Pad": "Pad cells, none in this block.",
}
REASONS = {
    "clk_aon": "always-on branch, no root gate (synchronizers, gate enables, busy flags, FIFO read "
               "sides, core counters, PTP and port registers)",
    "clk_pkt": "gated branch, runs while FIFO words wait, a stream is enabled or flushing, or "
               "packet_control or packet_buffer is busy",
    "clk_cnc": "gated branch, runs while conceal is busy",
    "rx_clk_a": "MAC clock, no root gate, and the link stays busy with other traffic",
    "rx_clk_b": "MAC clock, no root gate, and the link stays busy with other traffic",
    "pclk": "APB clock, no root gate",
    "none": "reached by no functional clock",
}
NAME = r"(\S+)"
NUMBER = r"(\d+(?:\.\d+)?(?:e[-+]?\d+)?)"
DETAIL_LINES = {
    "corner": re.compile(r"corner (SS|TT|FF)$"),
    "nets": re.compile(r"nets (\d+) loaded (\d+) annotated (\d+) unannotated_from_macros (\d+)$"),
    "cells": re.compile(rf"cells (Sequential|Combinational|Clock|Macro|Pad) ([a-z_]+) (\d+) {NUMBER} {NUMBER} {NUMBER}$"),
    "gate": re.compile(rf"gate {NAME} {NAME} (root|enable) {NAME} {NAME} {NUMBER} {NUMBER} ([a-z]+) {NUMBER}$"),
    "end": re.compile(r"end$"),
}


class Unreadable(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise Unreadable(f"{where} is not a power figure: {value!r}")
    return float(value)


# POWER REPORT
def read_power(path):
    try:
        power = json.loads(read(path))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} does not parse: {error}")
    if not isinstance(power, dict) or set(power) != set(GROUPS):
        found = sorted(power) if isinstance(power, dict) else type(power).__name__
        raise Unreadable(f"{path} has groups {found}, expected {list(GROUPS)}")
    groups = {}
    for group in GROUPS:
        if not isinstance(power[group], dict) or set(power[group]) != set(COLUMNS):
            raise Unreadable(f"{path} group {group} lacks one of the columns {list(COLUMNS)}")
        groups[group] = {column: number(power[group][column], f"{path} {group} {column}") for column in COLUMNS}
        parts = sum(groups[group][column] for column in COLUMNS[:3])
        if not math.isclose(parts, groups[group]["total"], rel_tol=1e-4, abs_tol=1e-11):
            raise Unreadable(f"{path} group {group}: columns add to {parts:.6e} W, total {groups[group]['total']:.6e} W")
    # The Total row is summed apart from the groups and differs from their sum
    # by a few parts in 10,000.
    for column in COLUMNS:
        summed = sum(groups[group][column] for group in GROUPS[:-1])
        if not math.isclose(summed, groups["Total"][column], rel_tol=1e-3, abs_tol=1e-11):
            raise Unreadable(f"{path} {column}: groups add to {summed:.6e} W, Total {groups['Total'][column]:.6e} W")
    return groups


# DETAIL FROM power.tcl
def read_detail(path):
    detail = {"cells": {}, "gates": []}
    lines = read(path).splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} does not end with its end line, so it is cut short")
    for index, line in enumerate(lines, 1):
        kind = line.split(" ", 1)[0]
        found = DETAIL_LINES[kind].match(line) if kind in DETAIL_LINES else None
        if not found:
            raise Unreadable(f"{path} line {index} does not parse: {line[:80]!r}")
        if kind == "end" and index != len(lines):
            raise Unreadable(f"{path} line {index}: end before the last line")
        if kind in ("corner", "nets") and kind in detail:
            raise Unreadable(f"{path} line {index}: second {kind} line")
        if kind == "corner":
            detail["corner"] = found.group(1)
        elif kind == "nets":
            detail["nets"] = tuple(int(value) for value in found.groups())
        elif kind == "cells":
            group, cell_kind, count = found.group(1), found.group(2), int(found.group(3))
            if cell_kind not in KINDS or (group, cell_kind) in detail["cells"]:
                raise Unreadable(f"{path} line {index}: unknown or repeated cell kind {group} {cell_kind}")
            detail["cells"][group, cell_kind] = (count, *(float(value) for value in found.groups()[3:]))
        elif kind == "gate":
            name, master, role, branch, unit, clock, gated, origin, enable = found.groups()
            detail["gates"].append({"name": name, "master": master, "role": role, "branch": branch, "unit": unit,
                                    "clock": float(clock), "gated": float(gated), "origin": origin,
                                    "enable_duty": float(enable)})
    for section in ("corner", "nets"):
        if section not in detail:
            raise Unreadable(f"{path} has no {section} line")
    if not detail["cells"]:
        raise Unreadable(f"{path} has no cells lines")
    if not any(gate["role"] == "root" for gate in detail["gates"]):
        raise Unreadable(f"{path} names no root clock gate u_clock_reset.u_gate_*")
    return detail


def read_run(out, run):
    figures = {}
    groups = read_power(f"{out}/{run}.power.json")
    detail = read_detail(f"{out}/{run}.detail.txt")

    found = re.search(r"^Annotated (\d+) pin activities", read(f"{out}/power_{run}.log"), re.M)
    if not found:
        raise Unreadable(f"power_{run}.log has no annotation line from read_saif")
    pins_text = read(f"{out}/{run}.pins.txt").strip()
    if not pins_text.isdigit() or int(pins_text) == 0:
        raise Unreadable(f"{run}.pins.txt holds no pin count: {pins_text[:40]!r}")
    nets, loaded, annotated_nets, from_macros = detail["nets"]
    if loaded == 0:
        raise Unreadable(f"{run}.detail.txt counts no net with a load")
    figures["annotated_pins"] = int(found.group(1))
    figures["annotated_pct"] = round(100.0 * int(found.group(1)) / int(pins_text), 1)
    figures["nets"], figures["nets_loaded"] = nets, loaded
    figures["nets_annotated_pct"] = round(100.0 * annotated_nets / loaded, 1)
    figures["nets_unannotated"] = loaded - annotated_nets
    figures["nets_unannotated_from_macros"] = from_macros

    found = re.search(r"^window ([0-9.]+) to ([0-9.]+) ns$", read(f"{out}/window_{run}.log"), re.M)
    if not found:
        raise Unreadable(f"window_{run}.log gives no window")
    figures["window_ns"] = [float(found.group(1)), float(found.group(2))]
    found = re.search(r"^POWER_TOP end ([0-9.]+) ns.*m_pkt beats (\d+), m_coef beats (\d+)$",
                      read(f"{out}/gates_{run}.log"), re.M)
    if not found:
        raise Unreadable(f"gates_{run}.log has no POWER_TOP end line")
    figures["m_pkt_beats"], figures["m_coef_beats"] = int(found.group(2)), int(found.group(3))

    # The cells must add up to the report's groups, or the content table
    # would describe another grouping than the one measured.
    for group in GROUPS[:-1]:
        for index, column in enumerate(COLUMNS[:3]):
            summed = sum(sums[index + 1] for (name, _), sums in detail["cells"].items() if name == group)
            reported = groups[group][column]
            if abs(summed - reported) > 1e-3 * groups[group]["total"] + 1e-9:
                raise Unreadable(f"{run}: cells of group {group} add to {column} {summed:.6e} W, "
                                 f"report_power gives {reported:.6e} W")

    cells_w = sum(groups[group]["total"] for _, _, group in PARTS)
    if cells_w <= 0.0:
        raise Unreadable(f"{run}: standard-cell power is {cells_w:.3e} W")
    split = {key: groups[group]["internal"] + groups[group]["switching"] for key, _, group in PARTS}
    split["leakage"] = sum(groups[group]["leakage"] for _, _, group in PARTS)
    figures["cell_power_mw"] = round(1e3 * cells_w, 4)
    figures["macro_power_mw"] = round(1e3 * groups["Macro"]["total"], 4)
    figures["clock_power_mw"] = round(1e3 * groups["Clock"]["total"], 4)
    figures["split_mw"] = {key: round(1e3 * value, 4) for key, value in split.items()}
    figures["split_pct"] = {key: round(100.0 * value / cells_w, 1) for key, value in split.items()}
    figures["groups_w"] = groups
    figures["corner"] = detail["corner"]
    return figures, detail


# CLOCK GATES
def open_share(gate):
    return gate["gated"] / gate["clock"] if gate["clock"] > 0.0 else 0.0


def gate_figures(details):
    idle, workload = details["idle"]["gates"], details["workload"]["gates"]
    if [gate["name"] for gate in idle] != [gate["name"] for gate in workload]:
        raise Unreadable("the two runs list different clock gates")
    estimated = [gate["name"] for gate in idle + workload if gate["origin"] not in ("saif", "clock")]
    if estimated:
        raise Unreadable(f"{len(estimated)} gate outputs have no activity from the SAIF, first {estimated[0]}")
    roots = [{"name": one["name"], "branch": "clk_" + re.match(r"u_clock_reset\.u_gate_([^.]+)", one["name"]).group(1),
              "idle_open_pct": round(100.0 * open_share(one), 2), "workload_open_pct": round(100.0 * open_share(other), 2),
              "idle_enable_duty": one["enable_duty"]}
             for one, other in zip(idle, workload) if one["role"] == "root"]
    branches, units = {}, {}
    for one, other in zip(idle, workload):
        if one["role"] != "enable":
            continue
        row = branches.setdefault(one["branch"], {"gates": 0, "idle_open": 0, "workload_open": 0})
        row["gates"] += 1
        row["idle_open"] += one["gated"] > 0.0
        row["workload_open"] += other["gated"] > 0.0
        if one["gated"] > 0.0:
            unit = units.setdefault((one["branch"], one["unit"]), {"open": 0, "share": 0.0})
            unit["open"] += 1
            unit["share"] += open_share(one)
    return {"root": roots, "enable_by_branch": branches,
            "idle_open_by_unit": [{"branch": branch, "unit": unit, "open": row["open"],
                                   "mean_open_pct": round(100.0 * row["share"] / row["open"], 2)}
                                  for (branch, unit), row in sorted(units.items())]}


# REPORT
def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def write_report(path, result, details):
    runs, gates = result["runs"], result["gates"]
    source = {"spef": f"``{result['spef']}``", "extract": "extraction of the routed database",
              "placement": "the placement estimate (a progress figure, not a sign-off one)"}[result["parasitics"]]
    verdict = "PASS" if result["pass"] else "FAIL"
    text = ["Idle power", "==========", "",
            f"Database ``{result['database']}``, parasitics from {source}, kit Liberty at {result['corner']} "
            "(SRAMs from their typical view).", "",
            f"Idle standard-cell power is {runs['idle']['cell_power_mw']:.3f} mW, {result['ratio_pct']:.2f}% of the "
            f"workload's {runs['workload']['cell_power_mw']:.3f} mW. The limit is {result['limit_pct']:g}%. "
            f"Result: {verdict}.", ""]
    text += [f"* {miss}" for miss in result["misses"]] + ([""] if result["misses"] else [])

    text += ["Runs", "----", ""]
    text.append(table(["run", "window (ns)", "length (us)", "pins annotated (%)", "nets annotated (%)",
                       "m_pkt beats", "m_coef beats"],
                      [[run, f"{runs[run]['window_ns'][0]:.1f} to {runs[run]['window_ns'][1]:.1f}",
                        f"{(runs[run]['window_ns'][1] - runs[run]['window_ns'][0]) / 1e3:.2f}",
                        f"{runs[run]['annotated_pct']:.1f}", f"{runs[run]['nets_annotated_pct']:.1f}",
                        f"{runs[run]['m_pkt_beats']:,}", f"{runs[run]['m_coef_beats']:,}"] for run in RUNS]))
    text += ["The window of each run is the span of link traffic in its RTL run. "
             "A net counts when it has a load, and it is annotated when its activity comes from the SAIF "
             "or, for the clock ports and their first buffers, from the clock definition. "
             f"Of the {runs['idle']['nets_unannotated']:,} nets left in the idle run, "
             f"{runs['idle']['nets_unannotated_from_macros']:,} are driven by SRAM read data pins, which "
             "read_saif does not annotate. The internal power of their load pins is therefore missing "
             "from both runs.", ""]

    text += ["Standard-cell power", "-------------------", ""]
    rows = [[label] + sum(([f"{runs[run]['split_mw'][key]:.3f}", f"{runs[run]['split_pct'][key]:.1f}"]
                           for run in RUNS), [])
            for key, label in [(key, label) for key, label, _ in PARTS] + [("leakage", "leakage")]]
    rows.append(["standard cells"] + sum(([f"{runs[run]['cell_power_mw']:.3f}", "100.0"] for run in RUNS), []))
    rows.append(["SRAM macros, not counted"] + sum(([f"{runs[run]['macro_power_mw']:.3f}", ""] for run in RUNS), []))
    text.append(table(["part", "idle (mW)", "idle (%)", "workload (mW)", "workload (%)"], rows))
    text += ["Clock tree, registers and combinational logic are the internal and switching power of the "
             "report_power groups Clock, Sequential and Combinational. Leakage is that of the same three "
             "groups.", ""]

    text += ["Power groups", "------------", ""]
    rows = []
    for group in GROUPS[:-1]:
        kinds = [(count, KINDS[kind]) for (name, kind), (count, *_) in sorted(details["idle"]["cells"].items())
                 if name == group]
        rows.append([group, ", ".join(f"{count:,} {label}" for count, label in kinds) or "none", CONTENT[group]])
    text.append(table(["group", "cells", "content"], rows))

    text += ["Clock gates in the idle run", "---------------------------", ""]
    text.append(table(["root gate", "branch", "idle, open (%)", "workload, open (%)"],
                      [[gate["name"], gate["branch"], f"{gate['idle_open_pct']:.2f}", f"{gate['workload_open_pct']:.2f}"]
                       for gate in gates["root"]]))
    text += ["A gate's open share is the toggle rate of its GCLK over that of its CLK. The root gates are "
             "held open through the core reset and for 4 cycles after it, which falls before either window.", ""]
    rows = [[branch, f"{row['gates']:,}", row["idle_open"], row["workload_open"], REASONS.get(branch, "")]
            for branch, row in sorted(gates["enable_by_branch"].items())]
    text.append(table(["branch", "register-enable gates", "open in idle", "open in workload", "branch clock"], rows))
    text += ["A register-enable gate counts as open when its GCLK toggles in the window. Open gates of the "
             "idle run by the unit of their registers:", ""]
    text.append(table(["unit", "branch", "open gates", "mean open share (%)"],
                      [[row["unit"], row["branch"], row["open"], f"{row['mean_open_pct']:.2f}"]
                       for row in gates["idle_open_by_unit"]]))
    open(path, "w").write("\n".join(text))


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def main():
    out, limit, min_annotated, parasitics, database, spef = sys.argv[1:7]
    database, spef = shown(database), shown(spef)
    limit, min_annotated = float(limit), float(min_annotated)
    runs, details, misses = {}, {}, []
    try:
        for run in RUNS:
            runs[run], details[run] = read_run(out, run)
        gates = gate_figures(details)
    except Unreadable as error:
        json.dump({"check": "idle_power", "pass": False, "reason": str(error)}, open(f"{out}/result.json", "w"), indent=1)
        print(f"CHECK FAIL idle_power: {error}")
        return 1
    corner = runs["idle"]["corner"]
    if runs["workload"]["corner"] != corner:
        misses.append("the two runs were analysed at different corners")

    for run in RUNS:
        figures = runs[run]
        split = ", ".join(f"{label} {figures['split_mw'][key]:.3f} mW ({figures['split_pct'][key]:.1f}%)"
                          for key, label in [(key, label) for key, label, _ in PARTS] + [("leakage", "leakage")])
        print(f"{run:8s}: standard cells {figures['cell_power_mw']:.3f} mW: {split}; "
              f"macros {figures['macro_power_mw']:.3f} mW")
        print(f"{'':8s}  window {figures['window_ns'][0]:.1f} to {figures['window_ns'][1]:.1f} ns, "
              f"{figures['annotated_pct']:.1f}% of pins and {figures['nets_annotated_pct']:.1f}% of nets annotated")
        if figures["annotated_pins"] == 0:
            misses.append(f"{run} run annotates no pin")
        for measure, label in (("annotated_pct", "pins"), ("nets_annotated_pct", "nets")):
            if figures[measure] < min_annotated:
                misses.append(f"{run} run annotates {figures[measure]:.1f}% of {label}, below {min_annotated:g}%")
    if runs["idle"]["m_pkt_beats"] != 0:
        misses.append(f"the idle window has {runs['idle']['m_pkt_beats']} m_pkt beats")
    for gate in gates["root"]:
        print(f"root gate {gate['name']} ({gate['branch']}): open {gate['idle_open_pct']:.2f}% of the idle window")
    for branch, row in sorted(gates["enable_by_branch"].items()):
        print(f"register-enable gates on {branch}: {row['idle_open']} of {row['gates']} open in the idle window")

    ratio = 100.0 * runs["idle"]["cell_power_mw"] / runs["workload"]["cell_power_mw"]
    print(f"idle standard-cell power is {ratio:.2f}% of full load, limit {limit:g}%")
    if ratio > limit:
        misses.append(f"idle {runs['idle']['cell_power_mw']:.3f} mW is {ratio:.2f}% of full load "
                      f"{runs['workload']['cell_power_mw']:.3f} mW, limit {limit:g}%")
    result = {"check": "idle_power", "pass": not misses, "database": database, "parasitics": parasitics,
              "spef": spef, "corner": corner, "ratio_pct": round(ratio, 2), "limit_pct": limit,
              "runs": runs, "gates": gates, "misses": misses}
    write_report(f"{out}/report.rst", result, details)
    json.dump(result, open(f"{out}/result.json", "w"), indent=1)
    print(f"report in {out}/report.rst")
    note = " (placement parasitics)" if parasitics == "placement" else ""
    if misses:
        print(f"CHECK FAIL idle_power: {misses[0]}{note}")
        return 1
    print("CHECK PASS idle_power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
