#!/usr/bin/env python3
# Flow stage stamps by content

import argparse
import hashlib
import os
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Inputs of each stage, cumulative, and the results that the stage writes
STAGES = [
    ("synth", ["rtl/*.sv", "flow/config.mk", "flow/synth.tcl", "flow/constraints/*.sdc"],
     ["clock_period.txt", "1_*"]),
    ("floorplan", ["flow/lunette_ll/setup.tcl", "flow/lunette_ll/floorplan.tcl", "flow/lunette_ll/pins.tcl",
                   "flow/lunette_ll/macros.tcl", "flow/lunette_ll/keepouts.tcl", "flow/lunette_ll/pdn.tcl",
                   "flow/lunette_ll/pdn_check.tcl", "flow/lunette_ll/scan_swap.tcl"],
     ["2_*"]),
    ("place", ["flow/lunette_ll/scan_stitch.tcl", "flow/lunette_ll/place_*.tcl"],
     ["3_*"]),
    ("cts", ["flow/lunette_ll/clock_*.tcl"],
     ["4_*"]),
    ("route", ["flow/route.mk", "flow/lunette_ll/route_*.tcl"],
     ["5_1_*", "route.guide"]),
    ("detail", ["flow/lunette_ll/detail_*.tcl"],
     ["5_2_*", "5_3_*", "5_route*"]),
]


def digest(patterns):
    hasher = hashlib.sha256()
    for pattern in patterns:
        files = sorted(ROOT.glob(pattern))
        if not files:
            sys.exit(f"stage_stamps: no file matches {pattern}")
        for path in files:
            hasher.update(str(path.relative_to(ROOT)).encode())
            hasher.update(path.read_bytes())
    return hasher.hexdigest()


def stage_digests(settings):
    patterns = []
    digests = []
    for name, inputs, _ in STAGES:
        patterns += inputs
        hasher = hashlib.sha256(digest(patterns).encode())
        hasher.update(settings.encode())
        digests.append((name, hasher.hexdigest()))
    return digests


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["record", "restore"])
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--stage", help="stage to record")
    parser.add_argument("--settings", required=True,
                        help="the variables that the Makefile passes to every stage")
    args = parser.parse_args()
    stamps = args.results / "stamps"

    # Record the inputs of a finished stage
    if args.action == "record":
        names = [name for name, _, _ in STAGES]
        if args.stage not in names:
            sys.exit(f"stage_stamps: unknown stage {args.stage}")
        stamps.mkdir(parents=True, exist_ok=True)
        value = dict(stage_digests(args.settings))[args.stage]
        (stamps / f"{args.stage}.sha256").write_text(value + "\n")
        print(f"stage_stamps: recorded {args.stage}")
        return

    # Date the results of unchanged stages after the sources
    # A new checkout dates every source after the results that the build
    # folder kept, and make would then run the whole flow again.
    if not args.results.is_dir():
        print("stage_stamps: no results yet")
        return
    now = time.time()
    step = 0
    stages = list(zip(stage_digests(args.settings), STAGES))
    for index, ((name, value), (_, _, outputs)) in enumerate(stages):
        stamp = stamps / f"{name}.sha256"
        if not stamp.is_file():
            print(f"stage_stamps: {name} and later stages follow their dates")
            return
        # A stage whose inputs changed is run again: the flow's make does
        # not follow the hook scripts, so its results and those of later
        # stages are dated before every source.
        if stamp.read_text().strip() != value:
            stale = [path for _, (_, _, later) in stages[index:]
                     for pattern in later for path in args.results.glob(pattern)]
            for path in stale:
                os.utime(path, (1, 1))
            print(f"stage_stamps: {name} changed, {len(stale)} results of it and later stages dated stale")
            return
        # In step order, which the names give (3_1, 3_2, ..., 3_place), so
        # that a result written again by a stopped run does not date a
        # later step's result as stale. The flow derives clock_period.txt
        # from the constraints and synthesis reads it, so it comes first; a
        # new checkout dates the constraints after it, and without it the
        # flow ran synthesis and every later stage again.
        files = [path for pattern in outputs for path in sorted(args.results.glob(pattern))]
        for path in files:
            step += 1
            os.utime(path, (now + step * 0.01, now + step * 0.01))
        print(f"stage_stamps: {name} unchanged, {len(files)} results kept")


if __name__ == "__main__":
    main()
