#!/usr/bin/env python3
"""Capacitance corner of a SPEF"""

import argparse
import re
import sys

NUMBER = re.compile(r"^-?\d+(\.\d*)?([eE][-+]?\d+)?$")


def scale(value, factor):
    if not NUMBER.match(value):
        raise ValueError(f"'{value}' is not a number")
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="extracted SPEF")
    parser.add_argument("target", help="SPEF to write")
    parser.add_argument("factor", type=float, help="factor on every capacitance")
    args = parser.parse_args()

    # Scale each net's total and every ground and coupling capacitance, and nothing else
    nets = 0
    capacitors = 0
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["*D_NET"]:
                if len(words) != 3:
                    raise ValueError(f"cannot read '{line.strip()}'")
                line = f"*D_NET {words[1]} {scale(words[2], args.factor)}\n"
                nets += 1
                section = None
            elif words[:1] in (["*CONN"], ["*CAP"], ["*RES"], ["*END"]):
                section = words[0]
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    raise ValueError(f"cannot read capacitor '{line.strip()}'")
                words[-1] = scale(words[-1], args.factor)
                line = " ".join(words) + "\n"
                capacitors += 1
            target.write(line)
    if nets == 0 or capacitors == 0:
        raise ValueError(f"{args.source} holds no net or no capacitor")
    print(f"scale_spef: {nets} nets and {capacitors} capacitors of {args.source} times {args.factor} into {args.target}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"scale_spef: {error}")
        sys.exit(1)
