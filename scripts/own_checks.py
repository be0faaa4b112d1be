#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

# The requirements estimate about 48,000 placed cells. Every legal P
# synthesizes above that, and the plan is corrected to the measured size at
# P = 4: 125,000 to 130,000 placed cells (specification, Sizing).
PLANNED_CELLS = 127500
CELL_BAND_PCT = 10.0
STARTING_UTILIZATION_PCT = 46.0
SLVT_MAX_PCT = 28.0
RVT_MIN_PCT = 35.0
WRITE_CYCLES_MAX = 24
CLOCK_PERIOD_PS = {"clk": 889.0, "ring_clk": 5000.0}
CLOCK_SKEW_SHARE = 0.10
BENCH_LOGS = "build/signoff/*/bench/run.test=workload.log"


class Missing(Exception):
    pass


def read_figures(path):
    if not path:
        raise Missing("no figures file given")
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON: {error}")


def figure(figures, key, path):
    value = figures.get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Missing(f"{key} is missing from {path}")
    return value


def bench_log(path):
    if path:
        return path
    found = sorted(glob.glob(BENCH_LOGS), key=os.path.getmtime)
    if not found:
        raise Missing(f"no bench log matches {BENCH_LOGS}")
    return found[-1]


def write_cycles(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")
    values = re.findall(r"^FIGURE write_cycles_per_8_lines\s+(\S+)\s*$", text, re.M)
    if not values:
        raise Missing(f"no FIGURE write_cycles_per_8_lines in {path}")
    try:
        return float(values[-1])
    except ValueError:
        raise Missing(f"unreadable write_cycles_per_8_lines '{values[-1]}' in {path}")


# ITEMS
# Each returns (passed, text) or raises Missing, which counts as a failure.
def placed_cells(args):
    figures = read_figures(args.final)
    cells = figure(figures, "placed_std_cells", args.final)
    deviation = 100.0 * (cells - PLANNED_CELLS) / PLANNED_CELLS
    text = (f"{cells:,.0f} placed standard cells, {deviation:+.1f}% from the corrected plan of "
            f"{PLANNED_CELLS:,} (band +-{CELL_BAND_PCT:.0f}%)")
    return abs(deviation) <= CELL_BAND_PCT, text


# Reported, not judged: scan flops swapped in at the floorplan already lift
# it above the starting figure that sized the outline.
def floorplan_utilization(args):
    figures = read_figures(args.floorplan)
    utilization = figure(figures, "utilization_pct", args.floorplan)
    core = figure(figures, "core_area_um2", args.floorplan)
    return True, (f"{utilization:.1f}% of the L-shaped core ({core:,.0f} um2) at the floorplan, "
                  f"{utilization - STARTING_UTILIZATION_PCT:+.1f} points from the starting "
                  f"{STARTING_UTILIZATION_PCT:.0f}% (reported)")


def slvt_share(args):
    share = figure(read_figures(args.final), "slvt_pct", args.final)
    return share <= SLVT_MAX_PCT, f"SLVT {share:.1f}% of standard cells (at most {SLVT_MAX_PCT:.0f}%)"


def rvt_share(args):
    share = figure(read_figures(args.final), "rvt_pct", args.final)
    return share >= RVT_MIN_PCT, f"RVT {share:.1f}% of standard cells (at least {RVT_MIN_PCT:.0f}%)"


def write_throughput(args):
    path = bench_log(args.bench_log)
    cycles = write_cycles(path)
    return cycles <= WRITE_CYCLES_MAX, (f"{cycles:g} cycles per 8 written lines "
                                        f"(at most {WRITE_CYCLES_MAX}) in {path}")


# Skew is the spread of clock arrival over every register and macro clock
# pin of one tree at SS. Insertion delay is reported with it, not judged.
def clock_tree(clock):
    def judge(args):
        figures = read_figures(args.clock)
        sinks = figure(figures, f"{clock}_sinks", args.clock)
        skew = figure(figures, f"{clock}_skew_ps", args.clock)
        latency = figure(figures, f"{clock}_latency_max_ps", args.clock)
        mean = figure(figures, f"{clock}_latency_mean_ps", args.clock)
        limit = CLOCK_SKEW_SHARE * CLOCK_PERIOD_PS[clock]
        return skew <= limit, (f"skew {skew:.0f} ps over {sinks:,.0f} sinks (at most {limit:.0f} ps), "
                               f"insertion delay {mean:.0f} ps mean, {latency:.0f} ps max")
    return judge


ITEMS = [
    ("placed_cells", placed_cells),
    ("floorplan_utilization", floorplan_utilization),
    ("slvt_share", slvt_share),
    ("rvt_share", rvt_share),
    ("write_cycles_per_8_lines", write_throughput),
    ("clock_tree_clk", clock_tree("clk")),
    ("clock_tree_ring_clk", clock_tree("ring_clk")),
]


def main():
    parser = argparse.ArgumentParser(description="Judge the block's own figures against its targets")
    parser.add_argument("--floorplan", help="figures of the floorplan database")
    parser.add_argument("--final", help="figures of the final database")
    parser.add_argument("--clock", help="clock tree figures of the final database")
    parser.add_argument("--bench-log", help="log of the workload run (default: the newest sign-off bench log)")
    parser.add_argument("--only", nargs="+", choices=[name for name, _ in ITEMS], help="judge only these items")
    args = parser.parse_args()

    passed = failed = 0
    for name, judge in ITEMS:
        if args.only and name not in args.only:
            continue
        try:
            ok, text = judge(args)
        except Missing as error:
            ok, text = False, f"cannot judge: {error}"
        print(f"{'PASS' if ok else 'FAIL'}  {name:<26} {text}")
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
