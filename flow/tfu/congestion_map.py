#!/usr/bin/env python3
"""Picture of the global route's congestion, one pixel a gcell, from the route stage's map."""

import sys

import numpy

from unit_map import write_png

# colour by use over capacity of the fullest layer
STEPS = [
    (0.0, (20, 20, 60)),
    (0.5, (0, 110, 200)),
    (0.8, (0, 200, 90)),
    (0.9, (240, 220, 0)),
    (1.0, (255, 120, 0)),
]
OVER = (255, 0, 255)
OUTLINE = (255, 255, 255)


def colour_of(ratio):
    if ratio > 1.0:
        return OVER
    colour = STEPS[0][1]
    for start, step_colour in STEPS:
        if ratio >= start:
            colour = step_colour
    return colour


def main(map_path, png_path, scale=2):
    partitions = []
    rows = []
    for line in open(map_path):
        words = line.split()
        if line.startswith("# gcells"):
            die = [int(value) for value in words[5:9]]
        elif line.startswith("# partition"):
            partitions.append([int(value) for value in words[2:6]])
        else:
            rows.append([float(value) for value in words])
    ratios = numpy.array(rows)
    height, width = ratios.shape

    palette = numpy.array([colour_of(ratio) for ratio in numpy.linspace(0.0, 1.0, 101)] + [OVER], dtype=numpy.uint8)
    index = numpy.where(ratios > 1.0, 101, numpy.clip((ratios * 100).astype(int), 0, 100))
    image = palette[index][::-1]
    image = numpy.repeat(numpy.repeat(image, scale, axis=0), scale, axis=1)

    # partition outlines
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    for x0, y0, x1, y1 in partitions:
        left = int((x0 - die[0]) / die_width * width * scale)
        right = int((x1 - die[0]) / die_width * width * scale) - 1
        bottom = height * scale - 1 - int((y0 - die[1]) / die_height * height * scale)
        top = height * scale - int((y1 - die[1]) / die_height * height * scale)
        image[top:bottom + 1, [left, right]] = OUTLINE
        image[[top, bottom], left:right + 1] = OUTLINE

    write_png(png_path, numpy.ascontiguousarray(image))
    print(f"congestion: {width} x {height} gcells, {int((ratios > 1.0).sum())} over capacity, "
          f"{int((ratios > 0.9).sum())} over 90%, fullest {ratios.max():.2f}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
