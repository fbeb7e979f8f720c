#!/usr/bin/env python3
"""Per-pass figures of a detailed-routing log: violations, minutes and peak memory

Reads the log of OpenROAD's detailed router (the flow's 5_2_route.log, or
an ECO log) and prints one row a pass: the pass number, the violations left
after it, its minutes and the router's peak memory at its end. Fails when
the log holds no pass or a pass without its figures.
"""

import re
import sys


def clock_minutes(text):
    hours, minutes, seconds = (int(part) for part in text.split(":"))
    return hours * 60 + minutes + seconds / 60


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: route_passes.py LOG")
    passes = []
    current = None
    with open(sys.argv[1], errors="replace") as stream:
        for line in stream:
            start = re.search(r"Start (\d+)(?:st|nd|rd|th) (?:optimization )?iteration", line)
            if start:
                current = {"pass": int(start.group(1)), "violations": None, "elapsed": None, "peak": None}
                passes.append(current)
                continue
            if current is None:
                continue
            count = re.search(r"Number of violations = (\d+)", line)
            if count:
                current["violations"] = int(count.group(1))
            figures = re.search(r"elapsed time = ([0-9:]+), memory = [0-9.]+ \(MB\), peak = ([0-9.]+) \(MB\)", line)
            # The first figures after a pass's count are the pass's own;
            # the router's closing line for the whole command comes later.
            if figures and current["violations"] is not None and current["elapsed"] is None:
                current["elapsed"] = clock_minutes(figures.group(1))
                current["peak"] = float(figures.group(2)) / 1024
    if not passes:
        sys.exit(f"route_passes: {sys.argv[1]} holds no detailed-routing pass")
    print("pass\tviolations\tminutes\tpeak_GB")
    unfinished = 0
    for entry in passes:
        if entry["violations"] is None or entry["elapsed"] is None:
            print(f"{entry['pass']}\tunfinished\t\t")
            unfinished += 1
            continue
        # The router prints each pass's own elapsed time at its end
        print(f"{entry['pass']}\t{entry['violations']}\t{entry['elapsed']:.1f}\t{entry['peak']:.1f}")
    if unfinished:
        sys.exit(f"route_passes: {unfinished} pass(es) without their figures (a run still going, or a cut log)")


if __name__ == "__main__":
    main()
