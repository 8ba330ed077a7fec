#!/usr/bin/env python3
"""Ground the coupling to the reserved-track fill of a SPEF at twice its value."""

import argparse
import os
import re
import sys

NAME_MAP_LINE = re.compile(r"^\*(\d+)\s+(\S+)$")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
GROUND_LINE = re.compile(rf"^(\d+)\s+(\S+)\s+({NUMBER})$")
COUPLING_LINE = re.compile(rf"^(\d+)\s+(\S+)\s+(\S+)\s+({NUMBER})$")
RES_LINE = re.compile(rf"^\d+\s+\S+\s+\S+\s+{NUMBER}$")
D_NET_LINE = re.compile(rf"^\*D_NET\s+(\S+)\s+({NUMBER})$")
UNIT_SCALE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}

# A bus on the track may switch opposite to the victim
FACTOR = 2.0


class SpefError(Exception):
    pass


def fail(message):
    print(f"m7_couple: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True, help="SPEF with the fill net extracted")
    parser.add_argument("--out", required=True, help="SPEF to write")
    parser.add_argument("--fill-net", required=True, help="name of the fill net")
    return parser.parse_args()


# Tell whether a node lies on the fill net
def on_fill(node, fill_ids, delimiter):
    for fill in fill_ids:
        if node == fill or node.startswith(fill + delimiter):
            return True
    return False


# Rewrite one signal net's section
# Each coupling to the fill becomes a grounded capacitor on the signal node
# at twice its value, and the net's total rises by the difference.
def rewrite_net(lines, fill_ids, delimiter, line_number):
    header = D_NET_LINE.match(lines[0])
    if not header:
        raise SpefError(f"line {line_number}: cannot parse '{lines[0]}'")
    section = ""
    couplings = 0
    coupled = 0.0
    out = [None]
    for offset, line in enumerate(lines[1:], start=1):
        stripped = line.strip()
        number = line_number + offset
        if stripped.startswith("*"):
            keyword = stripped.split()[0]
            if keyword in ("*CONN", "*CAP", "*RES", "*END"):
                section = keyword
            elif section != "*CONN" or keyword not in ("*I", "*P", "*N"):
                raise SpefError(f"line {number}: cannot parse '{stripped}'")
            out.append(line)
            continue
        if not stripped:
            out.append(line)
            continue
        if section == "*CAP":
            coupling = COUPLING_LINE.match(stripped)
            if coupling:
                index, first, second, value = coupling.groups()
                first_fill = on_fill(first, fill_ids, delimiter)
                second_fill = on_fill(second, fill_ids, delimiter)
                if first_fill and second_fill:
                    raise SpefError(f"line {number}: a coupling from the fill net to itself: '{stripped}'")
                if first_fill or second_fill:
                    victim = second if first_fill else first
                    couplings += 1
                    coupled += float(value)
                    out.append(f"{index} {victim} {FACTOR * float(value):.6g}\n")
                    continue
            elif not GROUND_LINE.match(stripped):
                raise SpefError(f"line {number}: cannot parse '{stripped}'")
        elif section == "*RES":
            if not RES_LINE.match(stripped):
                raise SpefError(f"line {number}: cannot parse '{stripped}'")
        else:
            raise SpefError(f"line {number}: cannot parse '{stripped}'")
        out.append(line)
    if section != "*END":
        raise SpefError(f"line {line_number}: net {header.group(1)} has no *END")
    total = float(header.group(2)) + (FACTOR - 1.0) * coupled
    out[0] = f"*D_NET {header.group(1)} {total:.6g}\n" if couplings else lines[0]
    return out, couplings, coupled


def main():
    args = parse_args()
    if not os.path.isfile(args.source):
        fail(f"no SPEF at {args.source}")
    print(f"m7_couple: reading {args.source}, fill net {args.fill_net}")

    fill_ids = {args.fill_net}
    delimiter = ":"
    unit = None
    in_name_map = False
    fill_sections = 0
    nets = 0
    nets_touched = 0
    couplings = 0
    coupled = 0.0
    temporary = args.out + ".tmp"
    try:
        with open(args.source) as source, open(temporary, "w") as out:
            net_lines = None
            net_start = 0
            skipping = False
            for number, line in enumerate(source, start=1):
                stripped = line.strip()

                # Skip the fill net's own section
                if skipping:
                    if stripped == "*END":
                        skipping = False
                    continue

                # Collect a signal net's section
                if net_lines is not None:
                    net_lines.append(line)
                    if stripped == "*END":
                        rewritten, count, value = rewrite_net(net_lines, fill_ids, delimiter, net_start)
                        out.writelines(rewritten)
                        nets += 1
                        if count:
                            nets_touched += 1
                            couplings += count
                            coupled += value
                        net_lines = None
                    elif stripped.startswith("*D_NET") or stripped.startswith("*R_NET"):
                        raise SpefError(f"line {number}: net section of line {net_start} has no *END")
                    continue

                # Read the header and the name map
                if stripped.startswith("*D_NET"):
                    in_name_map = False
                    header = D_NET_LINE.match(stripped)
                    if not header:
                        raise SpefError(f"line {number}: cannot parse '{stripped}'")
                    if header.group(1) in fill_ids:
                        fill_sections += 1
                        skipping = True
                    else:
                        net_lines = [line]
                        net_start = number
                    continue
                if stripped.startswith("*R_NET") or stripped.startswith("*D_PNET") or stripped.startswith("*R_PNET"):
                    raise SpefError(f"line {number}: reduced or physical nets are not handled: '{stripped}'")
                if in_name_map and stripped.startswith("*") and stripped.split()[0] not in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    entry = NAME_MAP_LINE.match(stripped)
                    if not entry:
                        raise SpefError(f"line {number}: cannot parse '{stripped}'")
                    if entry.group(2) == args.fill_net:
                        fill_ids.add(f"*{entry.group(1)}")
                        continue
                    out.write(line)
                    continue
                if stripped == "*NAME_MAP":
                    in_name_map = True
                elif stripped.startswith("*PORTS") or stripped.startswith("*POWER_NETS") or stripped.startswith("*GROUND_NETS"):
                    in_name_map = False
                elif stripped.startswith("*DELIMITER"):
                    delimiter = stripped.split()[1]
                elif stripped.startswith("*C_UNIT"):
                    fields = stripped.split()
                    if len(fields) != 3 or fields[2].upper() not in UNIT_SCALE:
                        raise SpefError(f"line {number}: cannot parse '{stripped}'")
                    unit = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
                elif stripped and not stripped.startswith("*") and not stripped.startswith("//"):
                    if not in_name_map and not re.match(r"^\S+\s+[IOB]\b", stripped):
                        raise SpefError(f"line {number}: cannot parse '{stripped}'")
                out.write(line)
            if skipping or net_lines is not None:
                raise SpefError("the file ends inside a net section")
    except SpefError as error:
        os.remove(temporary)
        fail(f"{args.source}: {error}")
    except OSError as error:
        if os.path.exists(temporary):
            os.remove(temporary)
        fail(str(error))

    # Refuse a result that changed nothing
    if unit is None:
        os.remove(temporary)
        fail(f"{args.source}: no *C_UNIT line")
    if fill_sections != 1:
        os.remove(temporary)
        fail(f"{args.source}: {fill_sections} sections of the fill net {args.fill_net}, expected 1")
    if couplings == 0:
        os.remove(temporary)
        fail(f"{args.source}: no coupling to the fill net {args.fill_net}")
    os.replace(temporary, args.out)

    femto = unit / 1e-15
    print(f"m7_couple: {nets} signal nets, {nets_touched} coupled to the fill")
    print(f"m7_couple: couplings doubled {couplings}, coupling to the fill {coupled * femto:.1f} fF, "
          f"grounded at {FACTOR * coupled * femto:.1f} fF")
    print(f"m7_couple: capacitance added {(FACTOR - 1.0) * coupled * femto:.1f} fF")
    print(f"m7_couple: wrote {args.out}")


if __name__ == "__main__":
    main()
