#!/usr/bin/env python3
import os
import re

PITCH = 40.0
PAD = 16.0
# the M9 straps of flow/bsa/pdn.tcl
STRAP_WIDTH, STRAP_SPACE, STRAP_PITCH, STRAP_OFFSET = 1.6, 1.0, 8.0, 0.5
STRAP_NETS = ["VDDA", "VSS", "VDD"]

with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan.mk")) as stream:
    FLOORPLAN = dict(re.findall(r"export FLOORPLAN_(\w+) = (\S+)", stream.read()))
DIE_WIDTH = float(FLOORPLAN["DIE_WIDTH"])
DIE_HEIGHT = float(FLOORPLAN["DIE_HEIGHT"])
BAND = float(FLOORPLAN["BAND_HEIGHT"])

# one vdd row in the middle of the band, vdda rows below it down to the strip
COUNT = int(DIE_WIDTH // PITCH)
COLUMNS = [round(DIE_WIDTH / 2 + PITCH * (index - (COUNT - 1) / 2), 3) for index in range(COUNT)]
TOP_ROW = round(DIE_HEIGHT - BAND / 2, 3)
ROWS = {TOP_ROW: "VDD"}
y = TOP_ROW - PITCH
while y - PAD / 2 > 0:
    ROWS[round(y, 3)] = "VDDA"
    y -= PITCH


# the M8 straps of flow/bsa/pdn.tcl; pdngen ends each M9 strap at the last M8 strap of its net,
# so a feed point must lie within that span
M8_WIDTH, M8_SPACE, M8_PITCH, M8_OFFSET = 1.6, 1.0, 8.0, 0.5


def m8_span(net):
    place = 1 if net == "VSS" else 0
    first = M8_OFFSET + place * (M8_WIDTH + M8_SPACE)
    last = first + M8_PITCH * int((DIE_HEIGHT - M8_WIDTH / 2 - first) // M8_PITCH)
    return first - M8_WIDTH / 2, last + M8_WIDTH / 2


# pdngen's offset places the centre line of the first strap of the group
def straps(net):
    place = STRAP_NETS.index(net)
    centre = STRAP_OFFSET + place * (STRAP_WIDTH + STRAP_SPACE)
    while centre + STRAP_WIDTH / 2 <= DIE_WIDTH:
        yield centre
        centre += STRAP_PITCH


def main():
    points = {net: [] for net in ("VDD", "VDDA", "VSS")}
    for row, (y, supply) in enumerate(sorted(ROWS.items())):
        for column, x in enumerate(COLUMNS):
            net = supply if (row + column) % 2 == 0 else "VSS"
            for centre in straps(net):
                if abs(centre - x) <= PAD / 2:
                    low, high = m8_span(net)
                    for along in (-6.0, 0.0, 6.0):
                        at = min(max(y + along, low + 0.5), high - 0.5)
                        points[net].append((round(centre, 3), round(at, 3)))
    print("[power]")
    for net, found in points.items():
        items = ", ".join(f'["M9", {x}, {y}]' for x, y in found)
        print(f"sources.{net} = [{items}]")


if __name__ == "__main__":
    main()
