#!/usr/bin/env python3

import re
import sys


def main():
    source, target, start_ps, top = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    text = open(source).read()
    match = re.search(r"\(DURATION (\d+)\)", text)
    if not match or "(TIMESCALE 1ps)" not in text:
        print(f"window.py: {source} has no DURATION or is not in ps")
        return 1
    end_ps = int(match.group(1))
    if end_ps <= start_ps:
        print(f"window.py: the dump ends at {end_ps} ps, before its start at {start_ps} ps")
        return 1

    # Verilator counts time from 0, so the time before the dump opened is taken
    # out of the duration and out of each bit's time at 0.
    def rebase(found):
        low = int(found.group(1)) - start_ps
        if low < 0:
            raise ValueError(f"T0 {found.group(1)} is shorter than the time before the window")
        return f"(T0 {low})"

    text = text.replace(match.group(0), f"(DURATION {end_ps - start_ps})", 1)
    try:
        text = re.sub(r"\(T0 (\d+)\)", rebase, text)
    except ValueError as error:
        print(f"window.py: {error}")
        return 1
    # Packages form top-level scopes of their own, which read_saif refuses, so
    # only the wrapper's scope is kept.
    kept, keep = [], True
    for line in text.splitlines(keepends=True):
        if line.startswith(" (INSTANCE "):
            keep = line.split()[1] == top
        if keep:
            kept.append(line)
        if line == " )\n":
            keep = True
    open(target, "w").write("".join(kept))
    print(f"window {start_ps / 1000:.1f} to {end_ps / 1000:.1f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
