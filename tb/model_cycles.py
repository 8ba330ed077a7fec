#!/usr/bin/env python3
# Model cycles per worst-case CU

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import bank_schedule

CANDIDATES = 42


def main():
    parser = argparse.ArgumentParser(description="cycles per CU of a case, from the bank schedule model")
    parser.add_argument("--lanes", type=int, choices=(16, 32), default=16)
    parser.add_argument("--case", default="workload")
    arguments = parser.parse_args()
    folder = bank_schedule.CASES / arguments.case

    # Time every CU of the case
    print(f"model cycles: case {arguments.case}, {arguments.lanes} lanes, bank schedule model")
    try:
        periods = bank_schedule.case_cycles(folder, arguments.lanes)
    except (OSError, ValueError) as error:
        print(f"MODEL CYCLES FAIL: {error}")
        return 1
    if not periods:
        print(f"MODEL CYCLES FAIL: case {arguments.case} holds no CU")
        return 1
    print(f"model cycles: cycles per CU: {' '.join(str(period) for _, period in periods)}")

    # Hold the case to full searches of 32x32 CUs
    for result, _ in periods:
        command = result.command
        if (command.width, command.height) != (32, 32) or result.candidate_count != CANDIDATES:
            print(f"MODEL CYCLES FAIL: CU {command.index} is {command.width}x{command.height} with "
                  f"{result.candidate_count} candidates, not a full search of a 32x32 CU")
            return 1

    print(f"FIGURE model_cu_cycles {max(period for _, period in periods)}")
    print("MODEL CYCLES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
