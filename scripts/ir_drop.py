#!/usr/bin/env python3
"""Lunette-LL static IR drop at scaled power"""

import argparse
import csv
import gzip
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"ir_drop: FAIL  {message}")
    sys.exit(1)


def read_config(path):
    """The bump feed points per rail and the SRAM power, from the sign-off configuration and its includes."""
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    macro_mw = dict(config.get("power", {}).get("macro_mw", {}))
    for included in [config["include"]] if isinstance(config.get("include"), str) else config.get("include", []):
        included_path = ROOT / included
        if not included_path.is_file():
            fail(f"{included_path}, included by {path}, is missing")
        with open(included_path, "rb") as stream:
            macro_mw |= tomllib.load(stream).get("power", {}).get("macro_mw", {})
    sources = config.get("power", {}).get("sources", {})
    if sorted(sources) != ["VDD", "VSS"]:
        fail(f"{path} gives feed points for {sorted(sources) or 'no net'}, not for VDD and VSS")
    for net, points in sources.items():
        if not points or not all(isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                                 and all(isinstance(value, (int, float)) for value in point[1:]) for point in points):
            fail(f"power.sources.{net} in {path} is not a list of [layer, x, y]")
    return sources, macro_mw


def nominal_voltage(libs):
    """The supply of the corner, as the first cell library states it."""
    opener = gzip.open if libs[0].endswith(".gz") else open
    with opener(libs[0], "rt") as stream:
        for line in stream:
            match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    fail(f"{libs[0]} states no nom_voltage")


def read_power(path):
    """{instance: watts} of every instance that draws power."""
    with open(path) as stream:
        return {row["instance"].replace("\\", ""): float(row["power_w"]) for row in csv.DictReader(stream, delimiter="\t")}


def run_openroad(step, env, out, threads):
    """Run one script in its own session, show its progress and return its log."""
    log_path = out / f"{step}.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(ROOT / "scripts" / f"{step}.tcl")]
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line)
            if line.startswith(("IR:", "[ERROR", "Error", "Group", "Sequential", "Combinational", "Clock", "Macro", "Pad", "Total ")) \
                    or "Worstcase IR drop" in line:
                print(f"  {line.rstrip()}")
        status = process.wait()
    if status != 0:
        fail(f"{step} stopped with exit code {status}; see {log_path}")
    return "".join(lines)


def worst_drop(path, supply, powered):
    """The largest distance from the rail's own voltage over every instance pin of the voltage file."""
    if not path.is_file():
        fail(f"the solver wrote no {path}")
    worst = None
    rows = 0
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                drop = abs(float(row["Voltage"]) - supply)
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path} line {rows + 2} cannot be read: {row}")
            rows += 1
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], x, y)
    if worst is None:
        fail(f"{path} holds no instance voltage")
    with open(path) as stream:
        seen = {row["Instance"].replace("\\", "") for row in csv.DictReader(stream)}
    lost = sorted(name for name in powered if name not in seen)
    if lost:
        fail(f"{len(lost)} instances that draw {sum(powered[name] for name in lost):.4g} W are not on the grid in {path}, "
             f"first {', '.join(lost[:3])}")
    return worst, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default="build/orfs/results/asap7/lunette_ll/base/6_final.odb")
    parser.add_argument("--config", default="signoff/lunette_ll.toml")
    parser.add_argument("--sdc", default="flow/constraints/lunette_ll.sdc")
    parser.add_argument("--spef", default="")
    parser.add_argument("--power-table", default="", help="instances.tsv of sign-off's power check, for the workload's power")
    parser.add_argument("--libs", required=True, help="Liberty files of the corner, space separated")
    parser.add_argument("--corner", required=True, help="name of the corner, for the report")
    parser.add_argument("--layer-rc", required=True, help="the platform's set_layer_rc script")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--input-activity", type=float, default=0.5)
    parser.add_argument("--macro-basis", choices=["added", "total"], default="added",
                        help="the SRAM figure added to each macro's Liberty power (as sign-off counts it), "
                             "or each macro's whole power (as the specification states it)")
    parser.add_argument("--out", default="build/ir")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # Gather the inputs
    libs = args.libs.split()
    for path in [args.db, args.sdc, args.layer_rc, *libs, *([args.spef] if args.spef else []), *([args.power_table] if args.power_table else [])]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    sources, macro_mw = read_config(Path(args.config))
    supply = nominal_voltage(libs)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    scales = ["1", f"{args.scale:g}"]
    print(f"ir_drop: {args.db} at the {args.corner} corner, {supply:g} V, scales {' and '.join(scales)}")
    print(f"ir_drop: feed points from {args.config}: {len(sources['VDD'])} on VDD, {len(sources['VSS'])} on VSS")
    print(f"ir_drop: power from {args.power_table or f'the timer with inputs at {args.input_activity:g} transitions per cycle'}")
    print(f"ir_drop: SRAM power {', '.join(f'{name} {mw:g} mW' for name, mw in macro_mw.items()) or 'none'}, "
          + ("each macro's whole power" if args.macro_basis == "total" else "added to each macro's Liberty power"))

    # Compute the power with Liberty, then solve without it
    env = dict(os.environ, IR_DB=args.db, IR_LIBS=" ".join(libs), IR_SDC=args.sdc, IR_SPEF=args.spef,
               IR_POWER_TABLE=args.power_table,
               IR_LAYER_RC=args.layer_rc, IR_INPUT_ACTIVITY=f"{args.input_activity:g}",
               IR_MACRO_MW=" ".join(f"{name} {mw}" for name, mw in macro_mw.items()), IR_MACRO_BASIS=args.macro_basis,
               IR_VOLTAGE=f"{supply:g}", IR_OUT=str(out), IR_NETS="VDD VSS", IR_SCALES=" ".join(scales))
    for net, points in sources.items():
        env[f"IR_SOURCES_{net}"] = " ".join(f"{layer} {x} {y}" for layer, x, y in points)
    run_openroad("ir_power", env, out, args.threads)
    log = run_openroad("ir_solve", env, out, args.threads)
    results = {(net, scale): float(power) for net, scale, power in
               re.findall(r"^IR RESULT net=(\S+) scale=(\S+) power_w=(\S+)", log, re.M)}
    missing = [f"{net} x{scale}" for net in ("VDD", "VSS") for scale in scales if (net, scale) not in results]
    if missing:
        fail(f"no result for {', '.join(missing)}; see {out / 'ir_solve.log'}")
    powered = read_power(out / "instance_power.tsv")

    # Judge each rail at the scaled power
    summary = out / "ir_summary.tsv"
    failures = 0
    with open(summary, "w") as table:
        table.write("net\tscale\tpower_w\tsupply_v\tworst_drop_mv\tworst_drop_pct\tinstance\tx_um\ty_um\tlimit_pct\tverdict\n")
        for net in ("VDD", "VSS"):
            rail = supply if net == "VDD" else 0.0
            drops = {}
            for scale in scales:
                (drop, instance, x, y), rows = worst_drop(out / f"{net}_x{scale}.csv", rail, powered)
                drops[scale] = drop
                percent = 100 * drop / supply
                judged = scale != "1"
                verdict = ("PASS" if percent <= args.limit_pct else "FAIL") if judged else "-"
                failures += verdict == "FAIL"
                table.write(f"{net}\t{scale}\t{results[(net, scale)]:.6f}\t{supply:g}\t{1e3 * drop:.3f}\t{percent:.3f}\t"
                            f"{instance}\t{x:.3f}\t{y:.3f}\t{args.limit_pct:g}\t{verdict}\n")
                print(f"ir_drop: {net} x{scale}: power {results[(net, scale)]:.4f} W, worst drop {1e3 * drop:.2f} mV "
                      f"= {percent:.3f}% of {supply:g} V at {instance} ({x:.2f}, {y:.2f}) over {rows} pins"
                      + (f"  {verdict} against {args.limit_pct:g}%" if judged else ""))
            if drops["1"] > 0:
                print(f"ir_drop: {net} drop ratio x{scales[1]} / x1 = {drops[scales[1]] / drops['1']:.4f}")
    print(f"ir_drop: summary in {summary}")

    # Judge only the workload's power
    # A figure from the stand-in activity shows where the grid is weak, but it
    # is not the specification's figure, so it never passes.
    if not args.power_table:
        print(f"ir_drop: FAIL on {args.db}, since the power is the stand-in and not the workload's (no sign-off power table)")
        sys.exit(1)
    print(f"ir_drop: {'FAIL' if failures else 'PASS'} on {args.db}, an estimate since it rests on the SRAM power figure")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
