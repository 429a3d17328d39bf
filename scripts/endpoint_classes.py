#!/usr/bin/env python3
"""Groups the timed endpoints of a sign-off timing run into classes by start and end register.

    python3 scripts/endpoint_classes.py TSV [--below NS] [--check setup]

TSV is the per-endpoint table that the sign-off timing run leaves beside its reports
(timing/MODE/CORNER/sta.tsv). A class is the startpoint and endpoint with bit indices, lane indices
and synthesis suffixes taken off, so that one row stands for every bit and every lane of a path.
Rows list the worst slack, the number of endpoints and the class, worst first, for every endpoint
whose slack lies below the bound (default 0). Output ports count as endpoints of their check. A
table without slack rows of the check, or with a short slack row, fails.
"""
import argparse
import re
import sys
from collections import OrderedDict


def strip(name):
    name = re.sub(r"/[A-Z_0-9]+$", "", name)              # the endpoint's pin
    name = re.sub(r"\$_[A-Z0-9_]+_?$", "", name)          # the register's cell suffix
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"_\d+$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("--below", type=float, default=0.0)
    parser.add_argument("--check", default="setup")
    args = parser.parse_args()
    side = {"setup": "max", "recovery": "max", "hold": "min", "removal": "min"}[args.check]
    rows = []
    with open(args.tsv) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side or fields[2] not in (args.check, "output " + args.check):
                continue
            if len(fields) < 7:
                sys.exit(f"endpoint_classes: unparsed line: {line.strip()}")
            rows.append((float(fields[4]), fields[6], fields[5]))
    if not rows:
        sys.exit(f"endpoint_classes: no {args.check} slack rows in {args.tsv}")
    classes = OrderedDict()
    for slack, start, end in sorted(rows):
        if slack >= args.below:
            break
        key = f"{strip(start)} -> {strip(end)}"
        worst, count = classes.get(key, (slack, 0))
        classes[key] = (worst, count + 1)
    print(f"{len(rows)} {args.check} endpoints, {sum(c for _, c in classes.values())} below {args.below:+.3f} ns, "
          f"worst {min(rows)[0]:+.3f} ns")
    for key, (worst, count) in classes.items():
        print(f"{worst:+8.3f} {count:5d}  {key}")


if __name__ == "__main__":
    main()
