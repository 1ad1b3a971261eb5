#!/usr/bin/env python3
"""Clip the obstructions of a LEF abstract to the macro's outline, and give each pin its own drawn metal.

The router writes the blocked layers of an abstract grown by their spacing, so they reach a little past
the outline and cover the approach to every pin at the edge, from outside too.

Near the edge the obstructions are drawn shapes, and the wire that continues a pin inward is one of
them. A checker then sees the end of the pin abut a shape of another net, and flags the end-of-line
keep-out of every wire that the top lands on the pin. Such a shape, of the pin's width and overlapping
it or closer to its end than any other net may come, is taken into the pin, and so is a shape
that touches the pin's metal, such as a jog to the next track.
"""
import argparse
import re
import sys

RECT = re.compile(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"\s*LAYER\s+(\S+)\s*;")


# closer than the layers' least end-to-end spacing (40 nm on M4 to M7), a shape on the pin's own
# track can only be the pin's metal
END_GAP = 0.04


def overlaps(first, second):
    return (first[0] < second[2] + END_GAP and second[0] < first[2] + END_GAP
            and first[1] < second[3] + END_GAP and second[1] < first[3] + END_GAP)


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# the drawn band along the edges, where the view keeps each shape as it is
BAND = 1.0


def in_band(box, width, height):
    return box[3] <= BAND or box[1] >= height - BAND or box[2] <= BAND or box[0] >= width - BAND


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

    # a drawn shape that overlaps or touches the metal of a pin is that pin's net; shapes on the
    # pin's own track closer than the end-to-end spacing are too. Only shapes within the drawn
    # band along the edges count, so that the closed remainder of a layer never joins a pin.
    taken = 0
    extra = {}
    pin_groups = {}
    for pin in pins:
        pin_groups.setdefault((pin[1], id(pin)), [pin[2]])
    for pin in pins:
        group = pin_groups[(pin[1], id(pin))]
        grown = True
        while grown:
            grown = False
            for number, layer, box in shapes:
                if number in dropped or layer != pin[1] or not in_band(box, width, height):
                    continue
                if any(touches(member, box) for member in group) or same_track(pin[2], box) and overlaps(pin[2], box):
                    if same_track(pin[2], box):
                        pin[2][:] = [min(pin[2][0], box[0]), min(pin[2][1], box[1]), max(pin[2][2], box[2]), max(pin[2][3], box[3])]
                        group[0] = pin[2]
                    else:
                        extra.setdefault(pin[0], []).append(list(box))
                        group.append(box)
                    dropped.add(number)
                    taken += 1
                    grown = True

    rewritten = {number: box for number, layer, box in pins + shapes}
    kept = []
    for number, line in enumerate(lines):
        if number in dropped:
            continue
        if number in rewritten:
            indent = RECT.match(line).group(1)
            line = "{}RECT  {:g} {:g} {:g} {:g} ;".format(indent, *rewritten[number])
            for box in extra.get(number, []):
                kept.append(line)
                line = "{}RECT  {:g} {:g} {:g} {:g} ;".format(indent, *box)
        kept.append(line)

    with open(args.output, "w") as stream:
        stream.write("\n".join(kept) + "\n")
    print(f"{args.output}: {clipped} obstructions clipped to {width:g} x {height:g}, {taken} taken into pins")


if __name__ == "__main__":
    main()
