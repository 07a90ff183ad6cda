#!/usr/bin/env python3
"""Capture-mode slack by class of path, from a sign-off timing folder."""

import argparse
import re
import sys

CORNERS = {"max": ["SS"], "min": ["SS", "TT", "FF"]}
RESET_PORTS = {"rst_core_n", "rx_rst_a_n", "rx_rst_b_n", "presetn"}
SRAM_PIN = re.compile(r"/(clk|ce_in|we_in|addr_in\[\d+\]|wd_in\[\d+\]|rd_out\[\d+\])$")
CLASSES = ["functional paths between domains", "paths within one domain", "gate enables", "SRAM pins",
           "reset pins", "ports"]


def read_rows(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"capture classes: cannot read {path}: {error}")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] not in ("slack", "sink"):
            continue
        if fields[0] == "slack" and len(fields) != 7:
            sys.exit(f"capture classes: {path}:{number}: unparsed slack line")
        if fields[0] == "sink" and len(fields) != 4:
            sys.exit(f"capture classes: {path}:{number}: unparsed sink line")
        rows.append(fields)
    return rows


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def classify(start, end, domains):
    if start in RESET_PORTS:
        return "reset pins"
    if "/" not in start or "/" not in end:
        return "ports"
    if SRAM_PIN.search(start) or SRAM_PIN.search(end):
        return "SRAM pins"
    if end.endswith("/ENA"):
        return "gate enables"
    launch, capture = domains.get(instance(start)), domains.get(instance(end))
    if launch is None or capture is None:
        sys.exit(f"capture classes: no functional clock for {start if launch is None else end}")
    return "paths within one domain" if launch == capture else "functional paths between domains"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off timing folder with func/SS and capture/CORNER")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Functional clock of each register and macro, from the func sinks
    domains = {}
    for fields in read_rows(f"{arguments.timing}/func/SS/sta.tsv"):
        if fields[0] == "sink":
            domains[instance(fields[2])] = fields[1]
    if not domains:
        sys.exit("capture classes: no clock sinks in func SS")

    table = {}
    for kind, corners in CORNERS.items():
        for corner in corners:
            rows = [fields for fields in read_rows(f"{arguments.timing}/capture/{corner}/sta.tsv")
                    if fields[0] == "slack" and fields[1] == kind]
            if not rows:
                sys.exit(f"capture classes: no {kind} slack in capture {corner}")
            for _, _, check, _, slack, end, start in rows:
                name = classify(start, end, domains)
                entry = table.setdefault((name, kind, corner), {"endpoints": 0, "misses": 0, "worst": None})
                entry["endpoints"] += 1
                value = float(slack) * 1000.0
                entry["misses"] += value < 0
                if entry["worst"] is None or value < entry["worst"][0]:
                    entry["worst"] = (value, end, start, check)

    lines = [f"{'class':34s} {'check':10s} {'endpoints':>9s} {'misses':>6s} {'worst ps':>9s}  worst endpoint (from)"]
    for name in CLASSES:
        for kind, corners in CORNERS.items():
            for corner in corners:
                entry = table.get((name, kind, corner))
                label = f"{'setup' if kind == 'max' else 'hold'} {corner}"
                if entry is None:
                    lines.append(f"{name:34s} {label:10s} {0:9d} {0:6d} {'-':>9s}")
                    continue
                value, end, start, check = entry["worst"]
                lines.append(f"{name:34s} {label:10s} {entry['endpoints']:9d} {entry['misses']:6d} {value:9.3f}  "
                             f"{end} ({start}, {check})")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
