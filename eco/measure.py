import argparse
import json
import math
import os
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
LEAKAGE_CORNERS = ("SS", "TT")
POWER_FIELDS = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
DELAY_FIELDS = ("placed", "placed_area_um2", "needed_0ps", "needed_0ps_area_um2", "needed_10ps", "needed_10ps_area_um2",
                "worst_slack_ps")
FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
SESSION_FIELDS = ("registers", "registers_unclocked", "setup_slack_ps", "hold_slack_ps", "hold_margin_ps",
                  "hold_endpoints_below")
INVENTORY_KEYS = ("macro", "standard", "R", "L", "SL", "R_clock", "L_clock", "SL_clock", "clock_gate",
                  "clock_gate_off_clock")


class Unmeasured(Exception):
    pass


def load_json(path, label):
    try:
        with open(path) as stream:
            return json.load(stream)
    except OSError as error:
        raise Unmeasured(f"cannot read the {label} {path}: {error.strerror}")
    except ValueError as error:
        raise Unmeasured(f"the {label} {path} is not JSON: {error}")


def number(table, key, label, nullable=False):
    if not isinstance(table, dict) or key not in table:
        raise Unmeasured(f"{label} has no {key}")
    value = table[key]
    if value is None and nullable:
        return None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Unmeasured(f"{label} gives {key} as {value!r}, not a number")
    return value


# INPUT REPORTS
def signoff_power(path):
    report = load_json(path, "sign-off report")
    label = f"the figures of {path}"
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Unmeasured(f"the sign-off report {path} has no figures object")
    return {field: number(figures, field, label) for field in POWER_FIELDS}


def idle_share(path):
    result = load_json(path, "idle power result")
    for field in ("share_pct", "ratio_pct"):
        if isinstance(result, dict) and field in result:
            return number(result, field, path)
    raise Unmeasured(f"the idle power result {path} has neither share_pct nor ratio_pct")


def delay_cells(path):
    result = load_json(path, "hold buffer result")
    if not isinstance(result, dict) or not isinstance(result.get("needed"), list):
        raise Unmeasured(f"the hold buffer result {path} has no needed list")
    if result.get("unclocked"):
        raise Unmeasured(f"the hold buffer result {path} has registers without a rising clock edge")
    rows = {}
    for entry in result["needed"]:
        if not isinstance(entry, dict) or "mode" not in entry or "corner" not in entry:
            raise Unmeasured(f"the needed list of {path} has an entry without mode and corner")
        key = (entry["mode"], entry["corner"])
        if key in rows:
            raise Unmeasured(f"the needed list of {path} gives {key[0]} {key[1]} twice")
        label = f"{path} for {key[0]} {key[1]}"
        rows[key] = {field: number(entry, field, label, nullable=field == "worst_slack_ps") for field in DELAY_FIELDS}
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in rows]
    if missing:
        raise Unmeasured(f"the needed list of {path} lacks {', '.join(missing)}")
    return [{"mode": mode, "corner": corner, **rows[mode, corner]} for mode in MODES for corner in CORNERS]


# SESSION FIGURES
def read_session(out, mode, corner):
    path = f"{out}/{mode}.{corner}.txt"
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Unmeasured(f"cannot read {path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise Unmeasured(f"{path} is incomplete")
    values = {}
    for line_number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if len(words) != 2 or words[0] in values:
            raise Unmeasured(f"{path} line {line_number}: cannot parse '{line}'")
        key, text = words
        if key in ("mode", "corner"):
            values[key] = text
            continue
        try:
            value = float(text)
        except ValueError:
            raise Unmeasured(f"{path} line {line_number}: {key} is '{text}', not a number")
        if not math.isfinite(value):
            raise Unmeasured(f"{path} line {line_number}: {key} is {text}")
        values[key] = value
    if values.get("mode") != mode or values.get("corner") != corner:
        raise Unmeasured(f"{path} was written for {values.get('mode')} {values.get('corner')}")
    return path, values


def field(session, key):
    path, values = session
    if key not in values:
        raise Unmeasured(f"{path} has no {key}")
    return values[key]


def leakage_mw(out, corner, session):
    path = f"{out}/func.{corner}.power.json"
    report = load_json(path, "power report")
    total = number(report.get("Total") if isinstance(report, dict) else None, "leakage", f"the Total group of {path}")
    cells = total - field(session, "macro_leakage_w")
    if cells <= 0.0:
        raise Unmeasured(f"{path}: standard-cell leakage {cells:g} W is not positive")
    return 1e3 * cells


def collect(out):
    sessions = {(mode, corner): read_session(out, mode, corner) for mode in MODES for corner in CORNERS}

    unclocked = [f"{mode} {corner}: {field(session, 'registers_unclocked'):.0f} of {field(session, 'registers'):.0f}"
                 for (mode, corner), session in sessions.items() if field(session, "registers_unclocked") != 0]
    if unclocked:
        raise Unmeasured(f"registers without a rising clock edge ({'; '.join(unclocked)}), so the timing is incomplete")

    timing = []
    for (mode, corner), session in sessions.items():
        row = {"mode": mode, "corner": corner, "registers": int(field(session, "registers"))}
        row["setup_slack_ps"] = field(session, "setup_slack_ps")
        row["hold_slack_ps"] = field(session, "hold_slack_ps")
        row["hold_margin_ps"] = field(session, "hold_margin_ps")
        row["hold_endpoints_below"] = int(field(session, "hold_endpoints_below"))
        if (mode, corner) == ("func", "SS"):
            row["setup_margin_ps"] = field(session, "setup_margin_ps")
            row["setup_endpoints_below"] = int(field(session, "setup_endpoints_below"))
        timing.append(row)

    leakage = {corner: round(leakage_mw(out, corner, sessions["func", corner]), 6) for corner in LEAKAGE_CORNERS}

    inventory = sessions["func", "TT"]
    counts = {key: (int(field(inventory, f"{key}_cells")), field(inventory, f"{key}_area_um2")) for key in INVENTORY_KEYS}
    flavour_cells = sum(counts[key][0] for key in ("R", "L", "SL", "R_clock", "L_clock", "SL_clock"))
    if flavour_cells != counts["standard"][0]:
        raise Unmeasured(f"{flavour_cells} cells by threshold flavour against {counts['standard'][0]} standard cells")
    cells = {"standard_cells": counts["standard"][0], "standard_area_um2": counts["standard"][1],
             "macros": counts["macro"][0], "macro_area_um2": counts["macro"][1]}
    threshold = {name: {"cells": counts[flavour][0], "area_um2": counts[flavour][1],
                        "clock_cells": counts[f"{flavour}_clock"][0], "clock_area_um2": counts[f"{flavour}_clock"][1]}
                 for flavour, name in FLAVOURS}
    threshold["clock_gates"] = {"cells": counts["clock_gate"][0], "area_um2": counts["clock_gate"][1],
                                "off_clock_cells": counts["clock_gate_off_clock"][0],
                                "off_clock_area_um2": counts["clock_gate_off_clock"][1]}
    return timing, leakage, cells, threshold


# TABLE
def text_table(result):
    lines = [f"database {result['database']}", f"parasitics {result['parasitics']} {result['spef']}".rstrip(), ""]

    lines.append("POWER AT TT, WORKLOAD ACTIVITY (SIGN-OFF)")
    for key in POWER_FIELDS:
        lines.append(f"  {key[:-3].replace('_', ' '):24s}{result['power'][key]:12.3f} mW")
    lines.append("")

    lines.append("STANDARD-CELL LEAKAGE, FUNC MODE, DEFAULT ACTIVITY")
    for corner in LEAKAGE_CORNERS:
        lines.append(f"  {corner:24s}{result['leakage_mw'][corner]:12.4f} mW")
    lines.append("")

    lines.append("IDLE STANDARD-CELL POWER OVER FULL LOAD")
    lines.append(f"  {'idle share':24s}{result['idle_share_pct']:12.2f} %")
    lines.append("")

    cells = result["cells"]
    lines.append("AREA")
    lines.append(f"  {'':24s}{'cells':>8s}{'area um2':>12s}")
    lines.append(f"  {'standard cells':24s}{cells['standard_cells']:8d}{cells['standard_area_um2']:12.3f}")
    lines.append(f"  {'macros':24s}{cells['macros']:8d}{cells['macro_area_um2']:12.3f}")
    lines.append("")

    lines.append("THRESHOLD FLAVOURS")
    lines.append(f"  {'':24s}{'cells':>8s}{'area um2':>12s}{'clock cells':>13s}{'area um2':>12s}")
    for _, name in FLAVOURS:
        row = result["threshold"][name]
        lines.append(f"  {name:24s}{row['cells']:8d}{row['area_um2']:12.3f}{row['clock_cells']:13d}"
                     f"{row['clock_area_um2']:12.3f}")
    gates = result["threshold"]["clock_gates"]
    lines.append(f"  {'clock gates':24s}{'':8s}{'':12s}{gates['cells']:13d}{gates['area_um2']:12.3f}")
    if gates["off_clock_cells"]:
        lines.append(f"  {'clock gates off clock':24s}{gates['off_clock_cells']:8d}{gates['off_clock_area_um2']:12.3f}")
    lines.append("")

    lines.append("DELAY CELLS")
    lines.append(f"  {'mode':8s}{'corner':8s}{'placed':>8s}{'area um2':>10s}{'need 0ps':>10s}{'area um2':>10s}"
                 f"{'need 10ps':>11s}{'area um2':>10s}{'worst ps':>10s}")
    for row in result["delay_cells"]:
        worst = "-" if row["worst_slack_ps"] is None else f"{row['worst_slack_ps']:.2f}"
        lines.append(f"  {row['mode']:8s}{row['corner']:8s}{row['placed']:8d}{row['placed_area_um2']:10.2f}"
                     f"{row['needed_0ps']:10d}{row['needed_0ps_area_um2']:10.2f}{row['needed_10ps']:11d}"
                     f"{row['needed_10ps_area_um2']:10.2f}{worst:>10s}")
    lines.append("")

    hold_heading = f"hold < {result['timing'][0]['hold_margin_ps']:g} ps"
    setup_margin = next(row["setup_margin_ps"] for row in result["timing"] if "setup_margin_ps" in row)
    setup_heading = f"setup < {setup_margin:g} ps"
    lines.append("TIMING")
    lines.append(f"  {'mode':8s}{'corner':8s}{'setup ps':>10s}{'hold ps':>10s}{hold_heading:>15s}{setup_heading:>17s}")
    for row in result["timing"]:
        setup_count = f"{row['setup_endpoints_below']:d}" if "setup_endpoints_below" in row else "-"
        lines.append(f"  {row['mode']:8s}{row['corner']:8s}{row['setup_slack_ps']:10.3f}{row['hold_slack_ps']:10.3f}"
                     f"{row['hold_endpoints_below']:15d}{setup_count:>17s}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--idle-result", required=True)
    parser.add_argument("--hold-result", required=True)
    parser.add_argument("--db", default="")
    parser.add_argument("--parasitics", default="")
    parser.add_argument("--spef", default="")
    parser.add_argument("--inputs-only", action="store_true")
    args = parser.parse_args()

    try:
        power = signoff_power(args.signoff_report)
        idle = idle_share(args.idle_result)
        delay = delay_cells(args.hold_result)
        if args.inputs_only:
            return 0
        timing, leakage, cells, threshold = collect(args.out)
    except Unmeasured as error:
        print(error, file=sys.stderr)
        return 1

    result = {"database": args.db, "parasitics": args.parasitics, "spef": args.spef, "signoff_report": args.signoff_report,
              "idle_result": args.idle_result, "hold_result": args.hold_result,
              "power": power, "leakage_mw": leakage, "idle_share_pct": idle, "cells": cells,
              "threshold": threshold, "delay_cells": delay, "timing": timing}
    text = text_table(result)
    for name, content in (("measure.json", json.dumps(result, indent=1) + "\n"), ("measure.txt", text)):
        with open(f"{args.out}/{name}.{os.getpid()}", "w") as stream:
            stream.write(content)
        os.replace(f"{args.out}/{name}.{os.getpid()}", f"{args.out}/{name}")
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
