"""ECO layout check against the frozen layout"""

import argparse
import re
import sys

FILL = re.compile(r"^sg13g2_(fill|decap)_")


def read_components(path):
    components = {}
    section = False
    text = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if section:
                text += " " + line.strip()
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    for entry in text.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: cannot read component '{entry.strip()[:80]}'")
        name, master = words[1].replace("\\", ""), words[2]
        place = None
        for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                place = (words[at + 2], words[at + 3], words[at + 5])
        if place is None:
            raise ValueError(f"{path}: component {name} is not placed")
        components[name] = (master, place)
    return components


def read_outline_and_pins(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    pins = re.search(r"^PINS \d+ ;$.*?^END PINS$", text, re.M | re.S)
    if not die or not pins:
        raise ValueError(f"{path} has no DIEAREA or PINS section")
    return die.group(0), pins.group(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--macro-prefix", default="RM_IHPSG13_")
    parser.add_argument("--limit-pct", type=float, default=5.0)
    args = parser.parse_args()

    print(f"check_eco: reading {args.start} and {args.final}")
    start = {k: v for k, v in read_components(args.start).items() if not FILL.match(v[0])}
    final = {k: v for k, v in read_components(args.final).items() if not FILL.match(v[0])}
    failures = 0

    # Compare the macros
    macros = sorted(k for k, v in start.items() if v[0].startswith(args.macro_prefix))
    if not macros:
        print(f"check_eco: FAIL, the start has no macro named {args.macro_prefix}*")
        failures += 1
    for name in macros:
        if name not in final:
            print(f"check_eco: FAIL, macro {name} is gone")
            failures += 1
        elif final[name] != start[name]:
            print(f"check_eco: FAIL, macro {name} was {start[name]}, is {final[name]}")
            failures += 1
    added_macros = [k for k, v in final.items() if v[0].startswith(args.macro_prefix) and k not in start]
    for name in added_macros:
        print(f"check_eco: FAIL, macro {name} is new")
        failures += 1
    print(f"check_eco: {len(macros)} macros compared")

    # Compare the die and the pins
    start_die, start_pins = read_outline_and_pins(args.start)
    final_die, final_pins = read_outline_and_pins(args.final)
    if final_die != start_die:
        print(f"check_eco: FAIL, the die was '{start_die}', is '{final_die}'")
        failures += 1
    if final_pins != start_pins:
        print("check_eco: FAIL, the PINS section differs from the frozen one")
        failures += 1
    pin_count = len(re.findall(r"^\s*- ", start_pins, re.M))
    print(f"check_eco: die and {pin_count} pins compared")

    # Count the instances added, removed, resized or moved
    added = [k for k in final if k not in start]
    removed = [k for k in start if k not in final]
    resized = [k for k in start if k in final and final[k][0] != start[k][0]]
    moved = [k for k in start if k in final and final[k][0] == start[k][0] and final[k][1] != start[k][1]]
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(start)
    print(f"check_eco: {len(start)} instances at the start, fill aside, {len(final)} after")
    print(f"check_eco: added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    print(f"check_eco: {changed} instances changed, {share:.2f}% of the start, limit {args.limit_pct:.1f}%")
    if share > args.limit_pct:
        print("check_eco: FAIL, the ECO changed more instances than the limit")
        failures += 1

    print("check_eco: PASS" if failures == 0 else f"check_eco: FAIL, {failures} failures")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"check_eco: FAIL, {error}")
        sys.exit(1)
