#!/usr/bin/env python3
"""Lunette-LL SLVT share"""

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    try:
        os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])
    except OSError as error:
        print(f"slvt: FAIL, cannot start openroad ({error})")
        sys.exit(1)

SLVT_LIMIT = 0.25
FINAL_DB = "build/orfs/results/asap7/lunette_ll/eco/6_final.odb"


def physical_only(master):
    return all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms())


def main():
    parser = argparse.ArgumentParser(description="Share of instances that are SLVT cells")
    parser.add_argument("db", nargs="?", default=FINAL_DB, help="database, the final one by default")
    args = parser.parse_args()

    if not os.path.isfile(args.db):
        print(f"slvt: FAIL, {args.db} is missing")
        return 1

    print(f"slvt: reading {args.db}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"slvt: FAIL, {args.db} holds no block")
        return 1

    # Count by flavour
    # Taps, fillers and decaps carry no logic and are left out of the count.
    counts = {}
    physical = 0
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock():
            flavour = "macro"
        elif physical_only(master):
            physical += 1
            continue
        else:
            match = re.search(r"_ASAP7_75t_([A-Z]+)$", master.getName())
            if not match:
                print(f"slvt: FAIL, {inst.getName()} has the unknown master {master.getName()}")
                return 1
            flavour = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}.get(match.group(1), match.group(1))
        counts[flavour] = counts.get(flavour, 0) + 1

    total = sum(counts.values())
    if total == 0:
        print(f"slvt: FAIL, no instances in {args.db}")
        return 1
    for flavour, count in sorted(counts.items()):
        print(f"slvt: {flavour:6} {count:8,} {100.0 * count / total:5.1f}%")
    print(f"slvt: {physical:,} taps, fillers and decaps not counted")

    share = counts.get("SLVT", 0) / total
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"slvt: {verdict}, SLVT {100.0 * share:.1f}% of {total:,} instances (at most {100 * SLVT_LIMIT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
