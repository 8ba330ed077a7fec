#!/usr/bin/env python3
"""Copy a module with every clock gate folded into enabled flops."""

import argparse
import re
import sys
from pathlib import Path

GATE = (r"atmr_clock_gate\s+(?P<gate>\w+)\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((?P<enable>.*?)\),"
        r"\s*\.test_enable\s*\(scan_en\),\s*\.gated_clk\s*\((?P<clock>\w+)\)\s*\);")
FLOP = r"always_ff\s*@\(posedge\s+(?P<flop_clock>\w+)\)"
GATE_OR_FLOP = re.compile(f"{GATE}|{FLOP}", re.S)


def fail(message):
    print(f"enable_flops: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# Rewrite one module's text
# A gated clock's name can be declared again in another generate block, so
# each flop takes the enable of the nearest gate above it of that name.
def fold(text, module):
    pieces = []
    gates = []
    enables = {}
    used = set()
    flops = 0
    position = 0
    for match in GATE_OR_FLOP.finditer(text):
        pieces.append(text[position:match.start()])
        position = match.end()
        if match.group("gate"):
            gates.append(match.group("gate"))
            key = len(gates) - 1
            enables[match.group("clock")] = (" ".join(match.group("enable").split()), key)
            pieces.append(f"// {match.group('gate')} folded into its flops")
            continue
        clock = match.group("flop_clock")
        if clock == "clk":
            pieces.append(match.group(0))
            continue
        if clock not in enables:
            fail(f"flops on {clock}, which no clock gate above them drives")
        enable, key = enables[clock]
        used.add(key)
        flops += 1
        pieces.append(f"always_ff @(posedge clk) if (({enable}) || scan_en)")
    pieces.append(text[position:])
    folded = "".join(pieces)

    # Check that nothing gated is left
    for key, gate in enumerate(gates):
        if key not in used:
            fail(f"clock gate {gate} drives no flop process")
    if "atmr_clock_gate" in folded:
        fail("a clock gate was not in the form clk, enable, scan_en, gated clock")
    for clock in re.findall(r"@\(\s*(?:posedge|negedge)\s+(\w+)", folded):
        if clock != "clk":
            fail(f"a process is still clocked by {clock}")
    if not re.search(r"^module \w+", folded, re.M):
        fail("no module header")
    folded = re.sub(r"^module \w+", f"module {module}", folded, count=1, flags=re.M)
    return folded, len(gates), flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="RTL file, for example rtl/atmr_warp.sv")
    parser.add_argument("target", help="file to write")
    parser.add_argument("--module", help="name of the copy (default: the original name)")
    args = parser.parse_args()

    source = Path(args.source)
    if not source.is_file():
        fail(f"{source} is missing")
    text = source.read_text()
    module = args.module or re.search(r"^module (\w+)", text, re.M).group(1)
    folded, gates, flops = fold(text, module)
    target = Path(args.target)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(folded)
    print(f"enable_flops: {target}: module {module}, {gates} clock gates folded into {flops} flop processes")


if __name__ == "__main__":
    main()
