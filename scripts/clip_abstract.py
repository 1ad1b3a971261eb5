#!/usr/bin/env python3
"""Clip the obstructions of a LEF abstract to the macro's outline, and give each pin its own drawn metal.

The router writes the blocked layers of an abstract grown by their spacing, so they reach a little past
the outline and cover the approach to every pin at the edge, from outside too.

Near the edge the obstructions are drawn shapes, and the wire that continues a pin inward is one of
them, drawn over the pin. A checker then sees the end of the pin inside a shape of another
instance, and flags the end-of-line keep-out of every wire that the top lands on the pin. Such a
shape, on the pin's track and overlapping it further than the writer's growth of a shape's ends,
is dropped, and the pin reaches as far as the shape without that growth. Shapes that only touch
the pin are left, because the writer's growth can join the shapes of two nets.
"""
import argparse
import re
import sys

RECT = re.compile(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"\s*LAYER\s+(\S+)\s*;")


# the view writer grows each drawn shape by up to 50 nm at its ends, so only a shape that runs
# further than that along the pin's own track is taken for the pin's metal
END_BLOAT = 0.05


def overlaps(pin, shape):
    vertical = (pin[2] - pin[0]) < (pin[3] - pin[1])
    if vertical:
        run = min(pin[3], shape[3]) - max(pin[1], shape[1])
    else:
        run = min(pin[2], shape[2]) - max(pin[0], shape[0])
    return run > END_BLOAT


# a shape without the writer's growth at both ends of its run
def shrunk(pin, shape):
    vertical = (pin[2] - pin[0]) < (pin[3] - pin[1])
    if vertical:
        return [shape[0], shape[1] + END_BLOAT, shape[2], shape[3] - END_BLOAT]
    return [shape[0] + END_BLOAT, shape[1], shape[2] - END_BLOAT, shape[3]]


def same_track(pin, shape):
    vertical = (pin[2] - pin[0]) < (pin[3] - pin[1])
    if vertical:
        return abs(pin[0] - shape[0]) < 1e-6 and abs(pin[2] - shape[2]) < 1e-6
    return abs(pin[1] - shape[1]) < 1e-6 and abs(pin[3] - shape[3]) < 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as stream:
        lines = stream.read().splitlines()

    width = height = None
    section = None
    layer = None
    pins = []
    shapes = []
    for number, line in enumerate(lines):
        size = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if size:
            width, height = float(size.group(1)), float(size.group(2))
        if re.match(r"\s*PIN\b", line):
            section = "pin"
        elif re.match(r"\s*OBS\b", line):
            section = "obs"
        elif section and re.match(r"\s*END\s*$", line) and section == "obs":
            section = None
        elif re.match(r"\s*END\s+\S+", line) and section == "pin":
            section = None
        found = LAYER.match(line)
        if found:
            layer = found.group(1)
        rect = RECT.match(line)
        if rect and section:
            box = [float(value) for value in rect.groups()[1:]]
            (pins if section == "pin" else shapes).append([number, layer, box])

    if width is None:
        sys.exit("clip_abstract: no SIZE in " + args.source)

    clipped = 0
    dropped = set()
    for number, layer, box in shapes:
        clip = [max(box[0], 0.0), max(box[1], 0.0), min(box[2], width), min(box[3], height)]
        if clip != box:
            clipped += 1
        if clip[0] >= clip[2] or clip[1] >= clip[3]:
            dropped.add(number)
        box[:] = clip

    taken = 0
    for number, layer, box in shapes:
        if number in dropped:
            continue
        for pin in pins:
            if pin[1] == layer and same_track(pin[2], box) and overlaps(pin[2], box):
                grown = shrunk(pin[2], box)
                pin[2][:] = [min(pin[2][0], grown[0]), min(pin[2][1], grown[1]), max(pin[2][2], grown[2]), max(pin[2][3], grown[3])]
                dropped.add(number)
                taken += 1
                break

    rewritten = {number: box for number, layer, box in pins + shapes}
    kept = []
    for number, line in enumerate(lines):
        if number in dropped:
            continue
        if number in rewritten:
            indent = RECT.match(line).group(1)
            line = "{}RECT  {:g} {:g} {:g} {:g} ;".format(indent, *rewritten[number])
        kept.append(line)

    with open(args.output, "w") as stream:
        stream.write("\n".join(kept) + "\n")
    print(f"{args.output}: {clipped} obstructions clipped to {width:g} x {height:g}, {taken} taken into pins")


if __name__ == "__main__":
    main()
