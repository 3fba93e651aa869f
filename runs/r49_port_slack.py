#!/usr/bin/env python3
"""Worst slack of each interface's ports from a sign-off's per-endpoint timing tables.

usage: r49_port_slack.py SIGNOFF_TIMING_FOLDER

Reads MODE/CORNER/sta.tsv, whose slack rows give each endpoint's worst path with its start point. An output
port is an endpoint, so its figure is exact. An input counts where it starts an endpoint's worst path, so its
figure is the worst of those paths and can miss a worse path that another start point hides.
"""
import csv
import sys
from pathlib import Path

GROUPS = {
    "s_pix_": ("s_pix_",),
    "s_gauge_": ("s_gauge_",),
    "m_rec_": ("m_rec_",),
    "ring_in_, ring_out_": ("ring_in_", "ring_out_"),
    "scan_in, scan_out": ("scan_in", "scan_out"),
}
CHECKS = [("func", "SS", "max"), ("func", "FF", "min"), ("shift", "SS", "max"), ("shift", "FF", "min")]


def is_port(name):
    return "/" not in name and "$" not in name


def bare(name):
    return name.split("[")[0]


def read(path, wanted):
    worst = {}
    rows = 0
    with open(path, newline="") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) < 7:
                sys.exit(f"{path}: slack row with {len(row)} fields: {row}")
            side, slack, end, start = row[1], float(row[4]), row[5], row[6]
            if side != wanted or row[2] not in ("setup", "hold", "output setup", "output hold"):
                continue
            rows += 1
            for group, prefixes in GROUPS.items():
                for direction, pin in (("out", end), ("in", start)):
                    if is_port(pin) and bare(pin).startswith(prefixes):
                        key = (group, direction)
                        worst[key] = min(worst.get(key, slack), slack)
    if rows == 0:
        sys.exit(f"{path}: no {wanted} slack rows")
    return worst


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    tables = {}
    for mode, corner, side in CHECKS:
        path = folder / mode / corner / "sta.tsv"
        if not path.is_file():
            sys.exit(f"missing {path}")
        tables[(mode, corner)] = read(path, side)
    print("interface; func setup SS in/out; func hold FF in/out; shift setup SS in/out; shift hold FF in/out (ps)")
    for group in GROUPS:
        cells = []
        for mode, corner, side in CHECKS:
            values = []
            for direction in ("in", "out"):
                slack = tables[(mode, corner)].get((group, direction))
                values.append("-" if slack is None else f"{slack * 1000:+.1f}")
            cells.append(" / ".join(values))
        print(f"{group}; " + "; ".join(cells))


if __name__ == "__main__":
    main()
