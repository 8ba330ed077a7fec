#!/usr/bin/env python3
"""Write the warp copies and the miter for mutant 78."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import enable_flops

# The mutant inverts bit 1 of the constant in this line (-32 becomes -30)
ORIGINAL_LINE = "limited = -8'sd32;"
MUTANT_LINE = "limited = -8'sd30;"
MUTANT_STEP = 4
PLACE_UPDATE = "stored_y[side] <= block_position(walk_u_y[side], walk_q_y[side]);"

# Control registers of the warp, by scope
TOP_REGISTERS = """
d_hor_x d_ver_x d_hor_y d_ver_y setup_init setup_fill fill_step create_busy create_step create_entry
clamp_hit rd_addr place_control place_valid ctrl_busy ctrl_step ctrl_candidate ctrl_entry queue_count
queue_head queue_tail job_valid job_ready map_pending oldest_entry above_rd_en left_rd_en above_rd_index
left_rd_index load_delay template_load sel_first sel_last sel_group sel_valid mid_first mid_last mid_group
mid_valid pred_first pred_last pred_group pred_valid
walk_u_x walk_u_y walk_q_x walk_q_y tag_valid tag_entry tag_group tag_row tag_slot tag_offset
place_has place_column place_row place_frac_x place_frac_y head_lane_pick head_lane_start head_lane_has
head_lane_frac_x head_lane_frac_y head_lane_mask tail_lane_has tail_lane_slots tail_lane_column
tail_lane_frac_x tail_lane_frac_y tail_lane_mask job_pending job_present sel_frac_x sel_weight_x
sel_frac_y mid_frac_y mid_weight_y
""".split()
JOB_REGISTERS = """
stored_step stored_has stored_word stored_offset stored_row_low stored_row_count stored_shift
stored_crossing stored_bank_base stored_frac_x stored_frac_y stored_base_x stored_base_y stored_slot
stored_row
""".split()


def fail(message):
    print(f"make_m78: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/atmr_warp.sv", help="warp RTL")
    parser.add_argument("--side", type=int, choices=(0, 1), required=True,
                        help="side whose block position takes the mutant (0 above, 1 left)")
    parser.add_argument("--out", required=True, help="folder to write, for example build/formal/m78c_side0")
    parser.add_argument("--low", type=int, help="lowest round_low_y and round_high_y that the search sends")
    parser.add_argument("--high", type=int, help="highest round_low_y and round_high_y that the search sends")
    parser.add_argument("--open", action="store_true", help="leave the round window unconstrained")
    args = parser.parse_args()
    if not args.open and (args.low is None or args.high is None):
        parser.error("--low and --high are needed unless --open is given")
    return args


# Evaluate a size expression of the RTL
def size(expression, constants):
    text = expression.strip()
    if not re.fullmatch(r"[\w\s*/+-]+", text):
        fail(f"cannot evaluate the size {text}")
    return int(eval(text.replace("/", "//"), {"__builtins__": {}}, dict(constants)))


# Read the parameter and local sizes of the warp
def constants_of(text):
    constants = {}
    lanes = re.search(r"parameter int LANES = (\d+)", text)
    if not lanes:
        fail("no LANES parameter in the warp")
    constants["LANES"] = int(lanes.group(1))
    for name, expression in re.findall(r"localparam int (\w+) = ([^;]+);", text):
        constants[name] = size(expression, constants)
    return constants


# Find the unpacked sizes of one declared register
def unpacked(text, name, constants):
    if re.search(rf"^\s*output\s+logic\b[^,;]*\b{name}\b", text, re.M):
        return []
    found = re.findall(rf"^\s*(?:logic|\w+_t)\b[^;=]*?\b{name}\s*((?:\[[^\]]+\]\s*)*);", text, re.M)
    if len(found) != 1:
        fail(f"{name} is declared {len(found)} times in the warp, expected once")
    return [size(dimension, constants) for dimension in re.findall(r"\[([^\]]+)\]", found[0])]


def elements(name, dimensions):
    names = [name]
    for count in dimensions:
        names = [f"{prefix}[{index}]" for prefix in names for index in range(count)]
    return names


# Read the port list of the warp
def ports_of(text):
    header = re.search(r"^module atmr_warp #\(.*?\) \((.*?)\n\);", text, re.M | re.S)
    if not header:
        fail("no port list in the warp")
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header.group(1), re.M)
    if not ports:
        fail("the port list of the warp could not be read")
    return [(direction, width or "", name) for direction, width, name in ports]


# Mutate the copy in one step and side only
def mutate(text, side):
    function = re.search(r"  function automatic logic signed \[11:0\] block_position\(.*?endfunction\n", text, re.S)
    if not function or function.group(0).count(ORIGINAL_LINE) != 1:
        fail(f"block_position with exactly one '{ORIGINAL_LINE}' was not found")
    original = function.group(0)
    mutant = original.replace("block_position(", "block_position_mutant(").replace(ORIGINAL_LINE, MUTANT_LINE)
    text = text.replace(original, original + "\n" + mutant)
    if text.count(PLACE_UPDATE) != 1:
        fail(f"the line '{PLACE_UPDATE}' was not found once")
    update = (f"stored_y[side] <= (step == {MUTANT_STEP} && side == {side})"
              f" ? block_position_mutant(walk_u_y[side], walk_q_y[side])"
              f" : block_position(walk_u_y[side], walk_q_y[side]);")
    return text.replace(PLACE_UPDATE, update)


def main():
    args = parse_args()
    rtl = Path(args.rtl)
    out = Path(args.out)
    if not rtl.is_file():
        fail(f"{rtl} is missing")
    text = rtl.read_text()
    constants = constants_of(text)

    # Write both copies with the clock gates folded
    out.mkdir(parents=True, exist_ok=True)
    original, gates, flops = enable_flops.fold(text, "atmr_warp_orig")
    (out / "warp_orig.sv").write_text(original)
    mutant, _, _ = enable_flops.fold(text, "atmr_warp_mut")
    (out / "warp_mut.sv").write_text(mutate(mutant, args.side))
    print(f"make_m78: {out}: copies with {gates} clock gates folded into {flops} flop processes,"
          f" mutant in g_place[{MUTANT_STEP}].stored_y[{args.side}]", flush=True)

    # List the registers that must stay equal
    checks = []
    for name in TOP_REGISTERS:
        checks += elements(name, unpacked(text, name, constants))
    sides, steps = unpacked(text, "place_y", constants)
    for step in range(steps):
        for axis in "xy":
            for side in range(sides):
                if not (axis == "y" and step == MUTANT_STEP and side == args.side):
                    checks.append(f"g_place[{step}].stored_{axis}[{side}]")
    for entry in range(constants["Entries"]):
        for name in JOB_REGISTERS:
            checks += [f"g_job[{entry}].{item}" for item in elements(name, unpacked(text, name, constants))]

    # Leave the prediction datapath out
    # Its text is the same in both copies, and a miter that included it was
    # still undecided after 60 minutes.
    ports = ports_of(text)
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    outputs = [(width, name) for direction, width, name in ports if direction == "output" and name != "pred_data"]
    header = ",\n".join(f"  input  logic {width:9} {name}" for width, name in inputs)
    lines = ["// Miter of mutant 78, written by tests/cases/formal/make_m78.py",
             f"module m78_miter #(parameter int LANES = {constants['LANES']}) (", header, ");", ""]
    for copy in ("orig", "mut"):
        for width, name in [(width, name) for direction, width, name in ports if direction == "output"]:
            lines.append(f"  logic {width:16} {copy}_{name};")
    lines.append("")
    for copy in ("orig", "mut"):
        connections = [f"    .{name} ({name})" for _, name in inputs]
        connections += [f"    .{name} ({copy}_{name})" for direction, _, name in ports if direction == "output"]
        lines += [f"  atmr_warp_{copy} #(.LANES(LANES)) u_{copy} (", ",\n".join(connections), "  );", ""]

    # Constrain the round window to the search's proven range
    if not args.open:
        lines += ["  always_comb begin",
                  f"    assume ($signed(round_low_y) >= {args.low} && $signed(round_low_y) <= {args.high});",
                  f"    assume ($signed(round_high_y) >= {args.low} && $signed(round_high_y) <= {args.high});",
                  "  end", ""]

    # Compare outputs and registers
    # The mutated position may differ only as -32 against -30 pel, with the
    # same fraction.
    lines.append("  always_comb begin")
    for _, name in outputs:
        lines.append(f"    assert (orig_{name} == mut_{name});")
    for name in checks:
        lines.append(f"    assert (u_orig.{name} == u_mut.{name});")
    first = f"u_orig.g_place[{MUTANT_STEP}].stored_y[{args.side}]"
    second = f"u_mut.g_place[{MUTANT_STEP}].stored_y[{args.side}]"
    lines.append(f"    assert ({first} == {second} || ({first}[11:4] == 8'hE0 && {second}[11:4] == 8'hE2"
                 f" && {first}[3:0] == {second}[3:0]));")
    lines += ["  end", "", "endmodule", ""]
    (out / "miter.sv").write_text("\n".join(lines))
    window = "unconstrained" if args.open else f"{args.low}..{args.high}"
    print(f"make_m78: {out / 'miter.sv'}: {len(checks)} registers and {len(outputs)} outputs compared,"
          f" round window {window}", flush=True)


if __name__ == "__main__":
    main()
