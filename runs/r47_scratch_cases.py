#!/usr/bin/env python3
"""Scratch cases of run r47: ten climbing bars after reset, tied patches and tied strips.

Writes tests/cases/NAME under the folder given (default: the current one). Each case is one frame of 80 rows
with an empty gauge list, played with +test=debug +case=NAME by the bench executable of sign-off's bench check,
run from that folder.
"""
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import gen_cases as cases  # noqa: E402
import hsce_model as model  # noqa: E402

TIED_CONFIG = (30, 30, 16)


def tied_squares(side, height=80):
    """Two tied patches, planes rising 10 a column and 8 a row, and -9 a column and 7 a row."""
    image = np.full((height, cases.WIDTH), 1500.0)
    y, x = np.mgrid[0:height, 0:cases.WIDTH]
    for x0, y0, a, b in ((400, 8, 10, 8), (1200, 8, -9, 7)):
        patch = (x >= x0) & (x < x0 + side) & (y >= y0) & (y < y0 + side)
        image[patch] = 1500 + a * (x[patch] - x0) + b * (y[patch] - y0)
    return np.rint(image).astype(np.int64)


def tied_strips(width, rows, height=80):
    """Two tied strips; the plane starts again every 100 columns to stay within 12 bits."""
    image = np.full((height, cases.WIDTH), 1500.0)
    y, x = np.mgrid[0:height, 0:cases.WIDTH]
    for x0, y0, a, b in ((100, 8, 10, 8), (1100, 8, -9, 7)):
        strip = (x >= x0) & (x < x0 + width) & (y >= y0) & (y < y0 + rows)
        image[strip] = 1500 + a * ((x[strip] - x0) % 100) + b * (y[strip] - y0)
    return np.rint(image).astype(np.int64)


def densest_block(edge, size=16):
    rows = min(size, edge.shape[0])
    total = np.cumsum(np.cumsum(np.pad(edge.astype(np.int64), ((1, 0), (1, 0))), 0), 1)
    return int((total[rows:, size:] - total[:-rows, size:] - total[rows:, :-size] + total[:-rows, :-size]).max())


def write(name, pixels, config, root):
    case = cases.Case(name)
    case.add_frame(pixels, [], config=config)
    cases.write_case(case, os.path.join(root, "tests", "cases", name))
    edges = model.detect_edges(pixels, *config[:2])
    print(f"{name}: {int(edges.edge.sum())} edge pixels, {densest_block(edges.edge)} in the densest 16 x 16 block, "
          f"{int(model.row_crossings(edges.linked).max(initial=0))} crossings in a row")


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "."
    pixels, _ = cases.climbing_bars(np.random.RandomState(100))
    write("bars", pixels, cases.RESET_CONFIG, root)
    for side in (8, 16, 24, 32, 36, 40, 48, 52, 56, 64):
        write(f"tied{side}", tied_squares(side), TIED_CONFIG, root)
    for width, rows in ((2000, 8), (512, 9), (2000, 9), (512, 10), (2000, 10), (512, 12), (2000, 12), (256, 16),
                        (512, 16)):
        write(f"strip{width}x{rows}", tied_strips(width, rows), TIED_CONFIG, root)


if __name__ == "__main__":
    main()
