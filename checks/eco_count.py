#!/usr/bin/env python3
import argparse
import re
import sys

# CELL CLASSES
# Fill and decap cells come and go with any change of the rows, and taps are part of the floorplan. Both are
# counted on their own and stay out of the limit.
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKBUF|CKINV)")
COMPONENT = re.compile(r"^- (\S+) (\S+)(.*)$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class ReadError(Exception):
    pass


def statements(lines, first):
    """Statements of a DEF section, each joined into one line without its closing semicolon."""
    current = first
    for line in lines:
        line = line.strip()
        if line.startswith("END "):
            if current.strip():
                raise ReadError(f"statement left open at {line}")
            return
        current += " " + line
        if line.endswith(";"):
            yield current.strip()[:-1].strip()
            current = ""
    raise ReadError("section has no end")


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path} cannot be read: {error.strerror}")
    cells = {}
    nets = {}
    with handle:
        lines = iter(handle)
        for line in lines:
            if line.startswith("COMPONENTS "):
                for statement in statements(lines, ""):
                    match = COMPONENT.match(statement)
                    placed = PLACEMENT.search(statement)
                    if not match or not placed:
                        raise ReadError(f"{path}: unparsed component: {statement[:120]}")
                    cells[match.group(1)] = (match.group(2), int(placed.group(2)), int(placed.group(3)),
                                             placed.group(4))
            elif line.startswith("NETS "):
                for statement in statements(lines, ""):
                    if not statement.startswith("- "):
                        raise ReadError(f"{path}: unparsed net: {statement[:120]}")
                    name = statement[2:].split(" ", 1)[0]
                    head = statement.split(" + ", 1)[0]
                    nets[name] = CONNECTION.findall(head)
    if not cells:
        raise ReadError(f"{path} has no COMPONENTS section")
    if not nets:
        raise ReadError(f"{path} has no NETS section")
    return cells, nets


def chain_lengths(cells, nets):
    """Scan flops in each chain, from its scan_in port through buffers and flops to its scan_out port."""
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net
    lengths = {}
    chains = sorted(int(pin[1][8:-1]) for net in nets.values() for pin in net
                    if pin[0] == "PIN" and re.fullmatch(r"scan_in\[\d+\]", pin[1]))
    for chain in chains:
        net = net_of[("PIN", f"scan_in[{chain}]")]
        length = 0
        while True:
            # The next scan input or the scan output, through the buffers that hold repair put in.
            found = []
            seen = set()
            queue = [net]
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in nets[current]:
                    if inst == "PIN" and pin == f"scan_out[{chain}]":
                        found.append(("end", None))
                    elif pin == "SI":
                        found.append(("flop", inst))
                    elif pin == "A" and inst in cells and PASS_CELLS.match(cells[inst][0]):
                        output = net_of.get((inst, "Y"))
                        if output:
                            queue.append(output)
            if len(found) != 1:
                raise ReadError(f"chain {chain} forks or stops after {length} flops at {net}: {found[:3]}")
            kind, inst = found[0]
            if kind == "end":
                break
            length += 1
            net = net_of.get((inst, "QN"))
            if net is None or length > len(cells):
                raise ReadError(f"chain {chain} breaks at {inst}")
        lengths[chain] = length
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="final DEF of the frozen design")
    parser.add_argument("changed", help="final DEF after the change")
    parser.add_argument("--limit", type=int, default=150, help="most standard cells added or moved")
    parser.add_argument("--list", help="file for the names of the counted cells")
    args = parser.parse_args()

    try:
        base_cells, base_nets = read_def(args.base)
        cells, nets = read_def(args.changed)
        base_chains = chain_lengths(base_cells, base_nets)
        chains = chain_lengths(cells, nets)
    except ReadError as error:
        print(f"FAIL eco_count: {error}")
        return 1

    def kind(master):
        return "fill" if FILL.match(master) else "tap" if TAP.match(master) else "logic"

    counts = {(k, c): 0 for k in ("logic", "fill", "tap") for c in ("added", "removed", "moved", "resized")}
    listed = []
    for name, (master, x, y, orient) in cells.items():
        if name not in base_cells:
            counts[(kind(master), "added")] += 1
            listed.append(f"added {name} {master}")
            continue
        base_master, base_x, base_y, base_orient = base_cells[name]
        if (x, y, orient) != (base_x, base_y, base_orient):
            counts[(kind(master), "moved")] += 1
            listed.append(f"moved {name} {master}")
        if master != base_master:
            counts[(kind(master), "resized")] += 1
            listed.append(f"resized {name} {base_master} {master}")
    for name, (master, *_) in base_cells.items():
        if name not in cells:
            counts[(kind(master), "removed")] += 1
            listed.append(f"removed {name} {master}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(sorted(listed)) + "\n")

    for group in ("logic", "fill", "tap"):
        print(f"{group:6s} " + "  ".join(f"{change} {counts[(group, change)]}"
                                         for change in ("added", "removed", "moved", "resized")))
    print("scan chains, flops before and after: " + ", ".join(
        f"{chain}: {base_chains.get(chain, 0)} {chains.get(chain, 0)}" for chain in sorted(set(base_chains) | set(chains))))
    print(f"scan flops in chains: {sum(base_chains.values())} before, {sum(chains.values())} after")
    changed = counts[("logic", "added")] + counts[("logic", "moved")]
    line = f"{changed} standard cells added or moved, limit {args.limit}"
    if changed > args.limit:
        print(f"FAIL eco_count: {line}")
        return 1
    print(f"PASS eco_count: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
