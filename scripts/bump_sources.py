#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : supply feed points under the bump array
# ============================================================================
"""Prints [power] sources for the sign-off configuration: one VDD and one VSS
point in each 50 um cell of the bump array, each on the nearest M9 strap of
its net. VSS bumps sit 25 um east of the VDD bumps."""

import re
import sys

PITCH = 50.0


def straps(text, net, units):
    """x of every M9 stripe of the net, in microns."""
    block = re.search(r"^\s*- " + net + r" .*?;\s*$", text, re.S | re.M)
    found = set()
    for match in re.finditer(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (?:\d+|\*) (\d+) \)", block.group(0)):
        found.add(int(match.group(1)) / units)
    return sorted(found)


def main():
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("SPECIALNETS"):]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    low_x, low_y, high_x, high_y = (int(value) / units for value in die.groups())

    for net, offset in (("VDD", 0.0), ("VSS", PITCH / 2)):
        lines = straps(special, net, units)
        points = []
        y = low_y + PITCH / 2
        while y < high_y:
            x = low_x + PITCH / 4 + offset
            while x < high_x:
                nearest = min(lines, key=lambda strap: abs(strap - x))
                points.append(f'["M9", {nearest:.3f}, {y:.3f}]')
                x += PITCH
            y += PITCH
        print(f"sources.{net} = [")
        for point in points:
            print(f"  {point},")
        print("]")


if __name__ == "__main__":
    main()
