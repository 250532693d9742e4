#!/usr/bin/env python3
# ============================================================================
# move_pin.py : copy of a DEF with one pin moved to another edge
# ============================================================================
"""Writes a DEF in which one pin sits on the given die edge, so that the
floorplan check can be shown to fail."""

import re
import sys


def main():
    source, pin, edge, target = sys.argv[1:5]
    text = open(source).read()

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    low_x, low_y, high_x, high_y = (int(value) for value in die.groups())
    middle_y = (low_y + high_y) // 2
    middle_x = (low_x + high_x) // 2
    places = {
        "left": (low_x, middle_y),
        "right": (high_x, middle_y),
        "top": (middle_x, high_y),
        "bottom": (middle_x, low_y),
    }
    x, y = places[edge]

    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+)", re.S)
    moved, count = pattern.subn(lambda match: f"{match.group(1)}{x} {y}{match.group(4)}", text, count=1)
    if count != 1:
        sys.exit(f"move_pin: pin {pin} not found placed in {source}")
    open(target, "w").write(moved)
    print(f"move_pin: {pin} moved to the {edge} edge at ({x}, {y}) in {target}")


if __name__ == "__main__":
    main()
