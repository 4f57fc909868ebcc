#!/usr/bin/env python3
import re
import sys
from collections import OrderedDict


def read_lef(path):
    text = open(path).read()
    width, height = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    pins = []
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\S+) ;", body).group(1).lower()
        layer = re.search(r"^      LAYER (\S+) ;", body, re.M).group(1)
        x1, y1, x2, y2 = map(float, re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body).groups())
        if y2 >= height - 1e-3:
            side, position = "north", (x1 + x2) / 2
        elif y1 <= 1e-3:
            side, position = "south", (x1 + x2) / 2
        elif x2 >= width - 1e-3:
            side, position = "east", (y1 + y2) / 2
        elif x1 <= 1e-3:
            side, position = "west", (y1 + y2) / 2
        else:
            sys.exit(f"pin_table: {name} is not on the block's edge")
        pins.append((name, direction, side, layer, position))
    return width, height, pins


# BUSES
# Bits of one bus share a row when they share side, layer and direction.
def rows(pins):
    groups = OrderedDict()
    for name, direction, side, layer, position in pins:
        match = re.fullmatch(r"(\S+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault((base, direction, side, layer), []).append((index, position))
    for (base, direction, side, layer), bits in groups.items():
        bits.sort(key=lambda bit: -1 if bit[0] is None else bit[0])
        axis = "x" if side in ("north", "south") else "y"
        if bits[0][0] is None:
            yield base, direction, side, layer, f"{axis} {bits[0][1]:.2f}"
            continue
        indexes = [index for index, _ in bits]
        label = f"{base}[{indexes[-1]}:{indexes[0]}]" if len(bits) > 1 else f"{base}[{indexes[0]}]"
        positions = [position for _, position in bits]
        steps = {round(b - a, 2) for a, b in zip(positions, positions[1:])}
        if len(bits) > 2 and len(steps) == 1 and indexes == list(range(indexes[0], indexes[-1] + 1)):
            place = f"{axis} {positions[0]:.2f} to {positions[-1]:.2f}, bit {indexes[0]} first, {steps.pop():.2f} apart"
        else:
            place = f"{axis} " + ", ".join(f"{position:.2f}" for position in positions)
        yield label, direction, side, layer, place


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scripts/handoff/pin_table.py LEF")
    width, height, pins = read_lef(sys.argv[1])
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    table = sorted(rows(pins), key=lambda row: (order[row[2]], row[0]))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [("Pin", "Direction", "Side", "Layer", "Position (um)")] + table:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


main()
