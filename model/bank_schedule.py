#!/usr/bin/env python3
# ATMR reference store bank schedule

import argparse
import functools
import random
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import atmr_model as model
from atmr_model import CuCommand, Settings

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"

CU_BUDGET = 512
TURNAROUND_LIMIT = 16
FIRST_BEAT_LIMIT = 15
FIRST_ROUND_START = 4
NEXT_CU_AFTER_UPDATE = 3

# Issue spans and round lengths of a 32x32 CU at 32 lanes, from the cycle budget of the Ubatuba-ATMR warp schedule
DOCUMENTED_SPANS = {
    "centre and diamond 1": 72,
    "diamond after an axial move": 47,
    "diamond after a diagonal move": 32,
    "quarter-pel or sixteenth-pel cross": 33,
}
DOCUMENTED_ROUNDS = {
    "centre and diamond 1": 85,
    "diamond after an axial move": 60,
    "diamond after a diagonal move": 44,
    "quarter-pel or sixteenth-pel cross": 45,
}
DOCUMENTED_CU_CYCLES = 489

# Fields as CPMVs of a 32x32 CU, 1/16 sample
FIELDS = {
    "translation": (0, 0, 0, 0, 0, 0),
    "shear vy=-x/4": (0, 0, 0, -128, 0, 0),
    "shear vy=x/4": (0, 0, 0, 128, 0, 0),
    "shear vy=-x/2": (0, 0, 0, -256, 0, 0),
    "shear vx=-y/4": (0, 0, 0, 0, -128, 0),
    "zoom 1/8": (0, 0, 64, 0, 0, 64),
    "rotation 1/4 rad": (0, 0, 0, 128, -128, 0),
    "zoom to a point": (0, 0, -512, 0, 0, -512),
    "cpmv (148,1) (-234,-44) (-96,-10)": (148, 1, -234, -44, -96, -10),
}
CI_FIELDS = ("translation", "shear vy=-x/4", "zoom to a point", "cpmv (148,1) (-234,-44) (-96,-10)")
WORKLOAD_FIELD = "shear vy=-x/4"

# Random fields: CPMV1 - CPMV0 and CPMV2 - CPMV0 drawn from these ranges, 1/16 sample
RANDOM_SEED = 2501
RANDOM_FIELDS = 2000
RANDOM_RANGES = ((-768, 256), (-512, 512), (-512, 512), (-768, 256))


@dataclass
class RoundTiming:
    start: int
    issues: list
    step_ends: list

    @property
    def first_issue(self):
        return self.issues[0]

    @property
    def last_issue(self):
        return self.issues[-1]

    @property
    def span(self):
        return self.last_issue - self.first_issue + 1

    @property
    def best_update(self):
        return self.last_issue + 6

    @property
    def length(self):
        return self.best_update - self.start

    @property
    def next_start(self):
        return self.last_issue + 7

    @property
    def first_beat_delay(self):
        return self.first_issue + 3 - self.start

    @property
    def turnaround(self):
        return self.first_issue + 3 - (self.start - 1)

    @property
    def longest_step(self):
        lengths = [self.step_ends[0] - self.first_issue + 1]
        lengths += [later - earlier for earlier, later in zip(self.step_ends, self.step_ends[1:])]
        return max(lengths)


def bank_of(row, word):
    return (row + word + (row >> 3)) % 4


@functools.lru_cache(maxsize=None)
def plan_job(group, x, y, offsets, bounded):
    # Banks repeat every 16 columns and 32 rows, so an unbounded job is cached by its alignment.
    if not bounded and (x >= 256 or y >= 512 or x < 0 or y < 0):
        return plan_job(group, x % 256, y % 512, offsets, bounded)
    xs = [x + offset[0] for offset in offsets]
    ys = [y + offset[1] for offset in offsets]
    xmin = min(xs) >> 4
    ymin = min(ys) >> 4
    ymax = max(ys) >> 4
    if bounded:
        word = min(max(xmin >> 2, 0), 13)
        rlo = min(max(ymin, 0), 63)
        rhi = min(max(ymax + 4, 0), 63)
    else:
        word = xmin >> 2
        rlo = ymin
        rhi = ymax + 4
    banks = tuple(bank_of(row, word) for row in range(rlo, rhi + 1))
    if max(banks.count(bank) for bank in range(4)) > 3:
        raise AssertionError(f"more than three requests on one bank: rows {rlo}..{rhi} word {word}")

    # Map each candidate's five footprint rows onto requests
    needs = []
    for candidate_y in ys:
        top = candidate_y >> 4
        indices = set()
        for row in range(top, top + 5):
            if bounded:
                row = min(max(row, 0), 63)
            indices.add(row - rlo)
        needs.append(tuple(sorted(indices)))
    return (group, banks, tuple(needs))


def block_steps(positions_above, positions_left, lanes):
    # Pair above block s with left block s, or run them one after the other.
    if lanes == 32:
        count = max(len(positions_above), len(positions_left))
        steps = []
        for step in range(count):
            entries = []
            if step < len(positions_above):
                entries.append((0, positions_above[step]))
            if step < len(positions_left):
                entries.append((1, positions_left[step]))
            steps.append(entries)
        return steps
    return [[(0, position)] for position in positions_above + positions_left]


def plan_round(steps, offsets, bounded):
    offsets = tuple(offsets)
    return tuple(tuple(plan_job(group, x, y, offsets, bounded) for group, (x, y) in entries) for entries in steps)


PLAN_CACHE = {}


def simulate_round(plan, start):
    if plan not in PLAN_CACHE:
        PLAN_CACHE[plan] = simulate_plan(plan)
    issues, step_ends = PLAN_CACHE[plan]
    return RoundTiming(start, [start + cycle for cycle in issues], [start + cycle for cycle in step_ends])


def simulate_plan(plan):
    count = len(plan)
    candidates = len(plan[0][0][2])
    present = [None] * count
    created = [None] * count
    last_issue = [None] * count
    queues = [[] for _ in range(4)]
    issues = []
    next_create = 0
    issue_step = 0
    issue_candidate = 0
    cycle = 0

    while issue_step < count:
        # Create the jobs of the next step
        step = next_create
        if step < count:
            after_previous = step == 0 or created[step - 1] < cycle
            after_reuse = step < 3 or (last_issue[step - 3] is not None and last_issue[step - 3] < cycle)
            if after_previous and after_reuse:
                created[step] = cycle
                present[step] = []
                for group, banks, _ in plan[step]:
                    arrivals = [None] * len(banks)
                    present[step].append(arrivals)
                    for index, bank in enumerate(banks):
                        queues[bank].append((step, index, group, cycle + 2, arrivals))
                next_create += 1

        # Serve one request per bank, oldest step first
        for queue in queues:
            chosen = None
            for entry in queue:
                if entry[3] <= cycle and (chosen is None or entry[:3] < chosen[:3]):
                    chosen = entry
            if chosen is not None:
                queue.remove(chosen)
                chosen[4][chosen[1]] = cycle + 3

        # Issue the next candidate once its rows are present
        if present[issue_step] is not None:
            ready = True
            for (group, banks, needs), arrivals in zip(plan[issue_step], present[issue_step]):
                for index in needs[issue_candidate]:
                    if arrivals[index] is None or arrivals[index] > cycle:
                        ready = False
            if ready:
                issues.append(cycle)
                issue_candidate += 1
                if issue_candidate == candidates:
                    last_issue[issue_step] = cycle
                    issue_step += 1
                    issue_candidate = 0
        cycle += 1

        if cycle > 100000:
            raise AssertionError("round does not finish")

    return issues, last_issue


def block_positions(command, blocks):
    above = []
    left = []
    for block in blocks:
        x = 16 * (command.rx + block.origin[0]) + block.vector[0]
        y = 16 * (command.ry + block.origin[1]) + block.vector[1]
        (above if block.kind == "above" else left).append((x, y))
    return above, left


def cu_timing(command, blocks, rounds, lanes=32, bounded=True):
    above, left = block_positions(command, blocks)
    steps = block_steps(above, left, lanes)
    timings = []
    start = FIRST_ROUND_START
    for offsets in rounds:
        timing = simulate_round(plan_round(steps, offsets, bounded), start)
        timings.append(timing)
        start = timing.next_start
    period = timings[-1].best_update + NEXT_CU_AFTER_UPDATE
    return period, timings


# Round types and search paths

def round_types():
    types = [("centre and diamond 1", [(0, 0)] + list(model.DIAMOND))]
    for move, points in model.NEW_POINTS.items():
        offsets = [model.DIAMOND[index] for index in points]
        dx, dy = model.DIAMOND[move]
        kind = "diamond after an axial move" if dx == 0 or dy == 0 else "diamond after a diagonal move"
        types.append((kind, offsets))
    types.append(("quarter-pel or sixteenth-pel cross", list(model.QUARTER_CROSS)))
    types.append(("quarter-pel or sixteenth-pel cross", list(model.SIXTEENTH_CROSS)))
    types.append(("centre and cross, no diamond round", [(0, 0)] + list(model.QUARTER_CROSS)))
    types.append(("centre and cross, no diamond round", [(0, 0)] + list(model.SIXTEENTH_CROSS)))
    types.append(("centre alone", [(0, 0)]))
    return types


def pan_rounds(direction):
    step = 32 * direction
    rounds = [[(0, 0)] + list(model.DIAMOND)]
    move = model.DIAMOND.index((step, 0))
    for round_index in range(1, 6):
        centre = (step * round_index, 0)
        rounds.append([model.add(centre, model.DIAMOND[index]) for index in model.NEW_POINTS[move]])
    centre = (step * 6 - 16 * direction, 0)
    rounds.append([model.add(centre, point) for point in model.QUARTER_CROSS])
    centre = model.add(centre, (4 * direction, 0))
    rounds.append([model.add(centre, point) for point in model.SIXTEENTH_CROSS])
    return rounds


def aligned_command(field, column, row, phase_x, phase_y):
    vectors = tuple(value + (phase_x if index % 2 == 0 else phase_y) for index, value in enumerate(field))
    return CuCommand(0, 5, 5, column, row, 0, 0, vectors, Settings())


def alignments():
    # Rows repeat the bank pattern every 32, words every 4 (16 columns).
    for row in range(32):
        for column in range(16):
            for phase_x in (0, 8):
                for phase_y in (0, 8):
                    yield column, row, phase_x, phase_y


def sweep_round_types(fields, lanes):
    worst = {}
    for field_name in fields:
        for column, row, phase_x, phase_y in alignments():
            command = aligned_command(FIELDS[field_name], 64 + column, 64 + row, phase_x, phase_y)
            above, left = block_positions(command, model.template_layout(command))
            steps = block_steps(above, left, lanes)
            for kind, offsets in round_types():
                timing = simulate_round(plan_round(steps, offsets, False), 0)
                record = worst.setdefault(kind, {"span": 0, "length": 0, "step": 0, "turnaround": 0, "first": 0,
                                                 "where": ""})
                if timing.length > record["length"]:
                    record["length"] = timing.length
                    record["where"] = f"{field_name}, column {column}, row {row}, phase ({phase_x},{phase_y})"
                record["span"] = max(record["span"], timing.span)
                record["step"] = max(record["step"], timing.longest_step)
                record["turnaround"] = max(record["turnaround"], timing.turnaround)
                record["first"] = max(record["first"], timing.first_beat_delay)
    return worst


def pan_place(command, direction):
    vectors = command.vectors
    cpmv = " ".join(f"({vectors[2 * point]},{vectors[2 * point + 1]})" for point in range(3))
    return (f"pan {'right' if direction > 0 else 'left'}, cpmv {cpmv}, "
            f"rx {command.rx % 16} mod 16, ry {command.ry % 32} mod 32")


def time_pan(worst, command, direction, lanes, label):
    period, timings = cu_timing(command, model.template_layout(command), pan_rounds(direction), lanes, bounded=False)
    worst["turnaround"] = max(worst["turnaround"], max(timing.turnaround for timing in timings))
    if period > worst["cycles"]:
        worst["cycles"] = period
        worst["where"] = f"{label}, {pan_place(command, direction)}"
        worst["lengths"] = [timing.length for timing in timings]
    return period


def sweep_pans(fields, lanes):
    worst = {"cycles": 0, "where": "", "turnaround": 0, "lengths": []}
    by_field = {}
    for field_name in fields:
        for direction in (1, -1):
            for column, row, phase_x, phase_y in alignments():
                command = aligned_command(FIELDS[field_name], 64 + column, 64 + row, phase_x, phase_y)
                period = time_pan(worst, command, direction, lanes, field_name)
                key = (field_name, direction)
                by_field[key] = max(by_field.get(key, 0), period)
    return worst, by_field


def random_pans(count, lanes):
    generator = random.Random(RANDOM_SEED)
    worst = {"cycles": 0, "where": "", "turnaround": 0, "lengths": []}
    for _ in range(count):
        # Draw a field, an alignment and a vector phase
        field = [0, 0]
        for low, high in RANDOM_RANGES:
            field.append(generator.randint(low, high))
        column, row = generator.randrange(16), generator.randrange(32)
        phase_x, phase_y = generator.randrange(16), generator.randrange(16)
        command = aligned_command(field, 64 + column, 64 + row, phase_x, phase_y)

        # Pan it both ways
        for direction in (1, -1):
            time_pan(worst, command, direction, lanes, "random field")
    return worst


def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        values.append(int(line, 16))
    return values


def case_cycles(folder, lanes):
    names = ("cmd.hex", "ref.hex", "tpl.hex")
    missing = [name for name in names if not (folder / name).is_file()]
    if missing:
        raise FileNotFoundError(f"{folder}: missing {', '.join(missing)}")
    commands, references, templates = (read_hex(folder / name) for name in names)
    results = model.run_detailed(commands, references, templates)
    periods = []
    for result in results:
        rounds = [item.offsets for item in result.rounds]
        period, _ = cu_timing(result.command, result.blocks, rounds, lanes, bounded=True)
        periods.append((result, period))
    return periods


def main():
    parser = argparse.ArgumentParser(description="bank schedule of the reference store")
    parser.add_argument("--all-fields", action="store_true",
                        help="sweep every named field, not only those that CI sweeps")
    parser.add_argument("--lanes", type=int, choices=(16, 32), default=32)
    parser.add_argument("--random-fields", type=int, default=RANDOM_FIELDS, metavar="N",
                        help=f"random fields to pan, {RANDOM_FIELDS} by default")
    arguments = parser.parse_args()
    fields = list(FIELDS) if arguments.all_fields else list(CI_FIELDS)
    lanes = arguments.lanes
    failures = []
    began = time.time()

    # Sweep every round type
    print(f"round types of a 32x32 CU, {lanes} lanes, fields: {', '.join(fields)}")
    print("alignments: rows mod 32, columns mod 16, vector phase 0 or 1/2 sample per axis, no window clamping")
    worst = sweep_round_types(fields, lanes)
    print(f"{'round type':38} {'span':>5} {'round':>5} {'step':>5} {'turn':>5}  longest round at")
    for kind, record in worst.items():
        print(f"{kind:38} {record['span']:5} {record['length']:5} {record['step']:5} {record['turnaround']:5}  "
              f"{record['where']}")
        if record["first"] > FIRST_BEAT_LIMIT:
            failures.append(f"{kind}: first cost beat {record['first']} cycles after round start")
        if record["turnaround"] > TURNAROUND_LIMIT:
            failures.append(f"{kind}: turnaround {record['turnaround']} cycles")
        documented = DOCUMENTED_SPANS.get(kind)
        if lanes == 32 and documented is not None and record["span"] > documented:
            failures.append(f"{kind}: span {record['span']} exceeds the documented {documented}")
        documented = DOCUMENTED_ROUNDS.get(kind)
        if lanes == 32 and documented is not None and record["length"] > documented:
            failures.append(f"{kind}: round start to best update {record['length']} exceeds the documented "
                            f"{documented}")
    print(f"swept in {time.time() - began:.1f} s")

    # Run whole pans over the named fields
    pan_worst, by_field = sweep_pans(fields, lanes)
    print("42-candidate 32x32 CU on a horizontal pan, same alignments, cycles from CU start to next CU start:")
    for (field_name, direction), period in by_field.items():
        print(f"  {field_name:34} pan {'right' if direction > 0 else 'left ':5} {period}")
    print(f"swept in {time.time() - began:.1f} s")

    # Run whole pans over random fields
    random_worst = random_pans(arguments.random_fields, lanes)
    print(f"random fields: {arguments.random_fields}, CPMV1 - CPMV0 and CPMV2 - CPMV0 in {RANDOM_RANGES}, "
          f"seed {RANDOM_SEED}, each at one random alignment and phase, both pans: worst {random_worst['cycles']} "
          f"cycles ({random_worst['where']})")
    print(f"swept in {time.time() - began:.1f} s")
    turnaround = max(pan_worst["turnaround"], random_worst["turnaround"])
    if random_worst["cycles"] > pan_worst["cycles"]:
        pan_worst = random_worst
    pan_worst["turnaround"] = turnaround
    lengths = " ".join(str(length) for length in pan_worst["lengths"])
    print(f"worst case: {pan_worst['cycles']} cycles ({pan_worst['where']}; rounds of {lengths} cycles)")
    if lanes == 32:
        if pan_worst["cycles"] > CU_BUDGET:
            failures.append(f"worst case {pan_worst['cycles']} cycles exceeds {CU_BUDGET}")
        if pan_worst["cycles"] > DOCUMENTED_CU_CYCLES:
            failures.append(f"worst case {pan_worst['cycles']} cycles exceeds the documented {DOCUMENTED_CU_CYCLES}")
    if pan_worst["turnaround"] > TURNAROUND_LIMIT:
        failures.append(f"pan turnaround {pan_worst['turnaround']} cycles")

    # Predict the schedule and workload vectors in their own windows
    periods = case_cycles(CASES / "schedule", lanes)
    listing = " ".join(str(period) for _, period in periods)
    print(f"schedule case, cycles per CU: {listing}")
    periods = case_cycles(CASES / "workload", lanes)
    listing = " ".join(str(period) for _, period in periods)
    print(f"workload case, cycles per CU: {listing}")
    for result, period in periods:
        if result.candidate_count != 42:
            failures.append(f"workload CU {result.command.index}: {result.candidate_count} candidates")
        if lanes == 32 and period > CU_BUDGET:
            failures.append(f"workload CU {result.command.index}: {period} cycles exceeds {CU_BUDGET}")
        workload_worst = max(by_field.get((WORKLOAD_FIELD, direction), 0) for direction in (1, -1))
        if period != workload_worst:
            failures.append(f"workload CU {result.command.index}: {period} cycles, not the worst pan of "
                            f"{WORKLOAD_FIELD} ({workload_worst})")

    print(f"finished in {time.time() - began:.1f} s")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        return 1
    print("bank schedule within budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
