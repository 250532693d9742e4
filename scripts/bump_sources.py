#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : supply feed points under the bump array
# ============================================================================
"""Prints [power] sources for the sign-off configuration: one VDD and one VSS
point in each 50 um cell of the bump array, each on the nearest M9 strap of
its net. VSS bumps sit 25 um east of the VDD bumps, and the array is centred
on the die, so that no edge lies more than half a pitch from a bump row."""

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


def centred(low, high, pitch):
    """First place and count of an array of the pitch centred on a span."""
    count = int((high - low) // pitch) + 1
    return low + ((high - low) - (count - 1) * pitch) / 2, count


def main():
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("SPECIALNETS"):]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    low_x, low_y, high_x, high_y = (int(value) / units for value in die.groups())

    first_x, columns = centred(low_x, high_x, PITCH / 2)
    first_y, rows = centred(low_y, high_y, PITCH)
    for net, column in (("VDD", 0), ("VSS", 1)):
        lines = straps(special, net, units)
        points = []
        for row in range(rows):
            y = first_y + row * PITCH
            for index in range(column, columns, 2):
                x = first_x + index * PITCH / 2
                nearest = min(lines, key=lambda strap: abs(strap - x))
                points.append(f'["M9", {nearest:.3f}, {y:.3f}]')
        print(f"sources.{net} = [")
        for point in points:
            print(f"  {point},")
        print("]")


if __name__ == "__main__":
    main()
