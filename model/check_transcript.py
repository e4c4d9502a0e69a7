#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_transcript.py    replay a bench transcript against the model
# ---------------------------------------------------------------------------

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ref_model as model  # noqa: E402

# Open outcomes (fatal error, ECC disable, set-up race) tracked at once.
BRANCH_LIMIT = 256

DIGITS = {"REQ": 64, "CPL": 32, "DMA": 64, "ACK": 32}
ORDER  = {"REQ": 0, "CPL": 1, "DMA": 2, "ACK": 3, "TSRST": 4, "RST": 5}
NAMES  = {"REQ": "requests", "CPL": "completions", "DMA": "DMA commands",
          "ACK": "ACK-stream descriptors"}


class TranscriptError(Exception):
    pass


def parse(lines):
    events = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] != "TX":
            continue
        try:
            cycle = int(words[1])
            kind = words[2]
            if kind in DIGITS:
                if len(words) != 4 or len(words[3]) != DIGITS[kind]:
                    raise ValueError
                value = int(words[3], 16)
            elif kind in ("RST", "TSRST") and len(words) == 3:
                value = None
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise TranscriptError(f"line {number}: cannot parse '{line.rstrip()}'")
        events.append((cycle, ORDER[kind], number, kind, value))
    events.sort()
    return events


def step(branches, action):
    survivors = []
    errors = []
    for branch in branches:
        try:
            survivors.extend(action(branch) or [branch])
        except model.Mismatch as error:
            errors.append(str(error))
    return survivors, errors


def replay(events, banks, open_end):
    branches = [model.RetireModel(banks)]
    counts = Counter()
    quiet_until = None
    last_transfer = {}

    for cycle, _, number, kind, value in events:
        where = f"line {number}, cycle {cycle}"

        # resets
        if kind == "RST":
            branches = [branches[0]]
            branches[0].reset(cycle)
            quiet_until = cycle + model.INIT_CYCLES
            counts[kind] += 1
            continue
        if kind == "TSRST":
            for branch in branches:
                branch.time_reset(cycle)
            counts[kind] += 1
            continue

        # port rules
        if quiet_until is not None and cycle <= quiet_until:
            raise TranscriptError(f"{where}: {kind} transfer within {model.INIT_CYCLES}"
                                  " cycles of reset")
        if last_transfer.get(kind) == cycle:
            raise TranscriptError(f"{where}: two {kind} transfers in one cycle")
        last_transfer[kind] = cycle

        # inputs
        if kind == "REQ":
            qp = None
            if model.field(value, 3, 0) in model.OPERATIONS:
                qp = model.field(value, 40, 32)
            expanded = [alternative for branch in branches
                        for alternative in branch.alternatives(cycle, qp)]
            branches, errors = step(expanded, lambda m: m.request(cycle, value))
        elif kind == "CPL":
            expanded = [alternative for branch in branches
                        for alternative in branch.alternatives(cycle)]
            branches, errors = step(expanded, lambda m: m.completion(cycle, value))

        # outputs
        elif kind == "DMA":
            branches, errors = step(branches, lambda m: m.command(cycle, value))
        else:
            branches, errors = step(branches, lambda m: m.descriptor(cycle, value))

        if not branches:
            raise TranscriptError(f"{where}: {errors[0]}")
        if len(branches) > BRANCH_LIMIT:
            raise TranscriptError(f"{where}: more than {BRANCH_LIMIT} open outcomes")
        counts[kind] += 1

    end = events[-1][0] if events else 0
    _, errors = step(branches, lambda m: m.finish(end, open_end))
    if len(errors) == len(branches):
        raise TranscriptError(f"end of transcript: {errors[0]}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Check a bench transcript against the reference model.")
    parser.add_argument("transcript", nargs="?", help="transcript file, standard input if omitted")
    parser.add_argument("--banks", type=int, default=8, help="ROB banks of the design (BANKS)")
    parser.add_argument("--open-end", action="store_true",
                        help="the transcript may stop with operations in flight")
    arguments = parser.parse_args()

    try:
        if arguments.transcript:
            with open(arguments.transcript) as handle:
                events = parse(handle)
        else:
            events = parse(sys.stdin)
        counts = replay(events, arguments.banks, arguments.open_end)
        checked = sum(counts[kind] for kind in DIGITS)
        if checked == 0:
            raise TranscriptError("no transactions in the transcript")
    except (TranscriptError, OSError) as error:
        print(f"check_transcript: {error}")
        print("FAIL")
        return 1

    detail = ", ".join(f"{counts[kind]} {NAMES[kind]}" for kind in DIGITS)
    resets = counts["RST"] + counts["TSRST"]
    print(f"check_transcript: {checked} transactions checked ({detail}; {resets} resets)")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
