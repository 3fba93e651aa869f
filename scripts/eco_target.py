#!/usr/bin/env python3
import argparse
import re
import sys

# Output pins of the kit's cells. A net is driven by the one pin of these that it reaches.
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
PASS_CELLS = re.compile(r"^(CK)?(BUF|HB|INV)")
INVERTERS = re.compile(r"^(CK)?INV")
REGISTER_CELLS = re.compile(r"^(DFF|SDF)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def register_key(name):
    """Register names without the mapping tag of synthesis, which may differ between two runs."""
    return re.sub(r"\$_\w+$", "", name)


def read_instances(text):
    body = text[text.index(");") + 2:]
    for match in INSTANCE.finditer(body):
        if match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        yield match.group(1), unescape(match.group(2)), pins


def chain_sources(base_text):
    """For each scan flop of the base, the register or port that its scan input comes from."""
    registers = {}
    driver = {}
    for cell, name, pins in read_instances(base_text):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, name, pin, pins)
        if REGISTER_CELLS.match(cell):
            registers[register_key(name)] = (cell, name, pins)

    def trace(net):
        inverted = False
        while net in driver:
            cell, name, pin, pins = driver[net]
            if not PASS_CELLS.match(cell):
                if not REGISTER_CELLS.match(cell) or pin != "QN" or inverted:
                    sys.exit(f"eco_target: scan path into {net} starts at {cell} {name}/{pin}")
                return ("register", register_key(name))
            inverted ^= bool(INVERTERS.match(cell))
            net = pins["A"]
        if inverted:
            sys.exit(f"eco_target: scan path from port {net} is inverted")
        return ("port", net)

    sources = {key: trace(pins["SI"]) for key, (cell, name, pins) in registers.items() if "SI" in pins}
    outputs = {}
    for port in sorted(set(re.findall(r"\bscan_out\[\d+\]", base_text))):
        outputs[port] = trace(port)
    return registers, sources, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="netlist of the routed base, with its scan chains")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("output")
    args = parser.parse_args()

    base_text = open(args.base).read()
    text = open(args.changed).read()
    registers, sources, outputs = chain_sources(base_text)

    # The synthesized netlist has plain flops and no chains, and taken as it is it would undo the scan of the
    # base. Every register that the base holds gets the base's cell and its scan input, traced through the
    # hold buffers, so that only the changed logic differs. New registers stay plain and join a chain later.
    inverted_output = {}
    for cell, name, pins in read_instances(text):
        if REGISTER_CELLS.match(cell) and "QN" in pins:
            inverted_output[register_key(name)] = pins["QN"]

    def source_net(source):
        kind, name = source
        return escape(inverted_output[name]) if kind == "register" else name

    counts = {"kept": 0, "renamed": 0, "new": 0}

    def rewrite(match):
        cell, raw, body = match.group(1), match.group(2), match.group(3)
        name = unescape(raw)
        if not REGISTER_CELLS.match(cell):
            return match.group(0)
        key = register_key(name)
        if key not in registers:
            counts["new"] += 1
            return match.group(0)
        base_cell, base_name, _ = registers[key]
        counts["kept"] += 1
        if base_name != name:
            counts["renamed"] += 1
        scan = ""
        if key in sources:
            scan = f",\n    .SI({source_net(sources[key]).rstrip()} ),\n    .SE(scan_en)"
        return f"  {base_cell} {escape(base_name).rstrip()} ({body.rstrip()}{scan}\n  );"

    text = re.sub(r"^  (\w+) (\\\S+|\w+)\s*\((.*?)\n  \);", rewrite, text, flags=re.M | re.S)

    # The RTL ties the scan outputs low. Their tie cells go, and the chain ends drive them.
    def drop_tie(match):
        return "" if re.search(r"\.\w+\(\s*scan_out\[\d+\]\s*\)", match.group(0)) else match.group(0)

    text = re.sub(r"^  TIE\w+ (\\\S+|\w+)\s*\(.*?\);\n", drop_tie, text, flags=re.M | re.S)
    ends = "".join(f"  assign {port} = {source_net(source).rstrip()} ;\n" for port, source in outputs.items())
    text = text.replace("\nendmodule", "\n" + ends + "endmodule", 1)

    missing = [key for key in registers if key not in inverted_output]
    if missing:
        sys.exit(f"eco_target: {len(missing)} registers of the base are not in {args.changed}, such as {missing[0]}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"eco_target: {counts['kept']} registers of the base ({counts['renamed']} renamed to the base's names), "
          f"{counts['new']} new, {len(sources)} scan inputs and {len(outputs)} scan outputs joined")


if __name__ == "__main__":
    main()
