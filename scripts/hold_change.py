#!/usr/bin/env python3
import argparse
import statistics
import sys


def read(path):
    slacks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    sys.exit(f"hold_change: {path} line {number} is not 'endpoint<TAB>slack'")
                slacks[fields[0]] = float(fields[1])
    except OSError as error:
        sys.exit(f"hold_change: cannot read {path}: {error.strerror}")
    if not slacks:
        sys.exit(f"hold_change: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Change of each endpoint's hold slack between two stages")
    parser.add_argument("earlier")
    parser.add_argument("later")
    parser.add_argument("--margin", type=float, default=0.0, help="margin to judge, in ps")
    args = parser.parse_args()
    earlier, later = read(args.earlier), read(args.later)
    common = sorted(set(earlier) & set(later))
    if not common:
        sys.exit("hold_change: the two files share no endpoint")
    changes = sorted(later[name] - earlier[name] for name in common)
    at = lambda share: changes[min(len(changes) - 1, int(share * len(changes)))]
    print(f"hold_change: {len(common)} endpoints in both, mean {statistics.mean(changes):+.1f} ps, "
          f"sd {statistics.pstdev(changes):.1f} ps")
    print(f"hold_change: percentiles 0.1% {at(0.001):+.1f} 1% {at(0.01):+.1f} 5% {at(0.05):+.1f} "
          f"50% {at(0.5):+.1f} 95% {at(0.95):+.1f} ps, worst {changes[0]:+.1f} ps")
    failing = [name for name in common if later[name] < 0]
    print(f"hold_change: {len(failing)} endpoints below 0 in the later file, worst {min(later.values()):+.1f} ps")
    if args.margin:
        below = sum(1 for change in changes if change < -args.margin)
        print(f"hold_change: {below} endpoints lost more than the margin of {args.margin:.0f} ps")


if __name__ == "__main__":
    main()
