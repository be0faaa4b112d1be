#!/usr/bin/env python3
import argparse
import collections
import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))


def unit_of(pin):
    name = pin.lstrip("\\")
    if "/" not in name:
        return "ports"
    instance = name.rsplit("/", 1)[0]
    if "." not in instance:
        return "unnamed"
    return instance.split(".", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Group the failing setup endpoints of a database by unit")
    parser.add_argument("odb")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--spef", help="extracted parasitics; placement estimates without")
    parser.add_argument("--propagated", action="store_true", help="propagated clocks (after the tree)")
    parser.add_argument("--out", required=True, help="prefix of the .tsv, .paths and .log files")
    args = parser.parse_args()

    env = dict(os.environ, TRIAGE_DB=args.odb, TRIAGE_SDC=args.sdc, TRIAGE_OUT=args.out, FLOW_ROOT=ROOT)
    if args.spef:
        env["TRIAGE_SPEF"] = args.spef
    if args.propagated:
        env["TRIAGE_PROPAGATED"] = "1"
    with open(args.out + ".log", "w") as log:
        status = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit",
                                  os.path.join(ROOT, "scripts", "timing_triage.tcl")],
                                 env=env, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        print(f"timing_triage: openroad failed, see {args.out}.log", file=sys.stderr)
        return 1

    # GROUP BY ENDING UNIT AND BY UNIT PAIR
    ends = collections.defaultdict(list)
    pairs = collections.defaultdict(list)
    with open(args.out + ".tsv") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                print(f"timing_triage: unparsed line: {line.rstrip()}", file=sys.stderr)
                return 1
            slack = float(fields[0])
            ends[unit_of(fields[2])].append(slack)
            pairs[(unit_of(fields[1]), unit_of(fields[2]))].append(slack)

    print(f"{'ending unit':<16} {'failing':>8} {'worst ps':>9} {'TNS ns':>9}")
    for unit, slacks in sorted(ends.items(), key=lambda item: min(item[1])):
        print(f"{unit:<16} {len(slacks):>8} {min(slacks):>9.1f} {sum(slacks) / 1000:>9.2f}")
    print()
    print(f"{'start unit':<16} {'ending unit':<16} {'failing':>8} {'worst ps':>9}")
    for (start, end), slacks in sorted(pairs.items(), key=lambda item: min(item[1]))[:20]:
        print(f"{start:<16} {end:<16} {len(slacks):>8} {min(slacks):>9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
