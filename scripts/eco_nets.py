#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import re
import sys
import zlib

import numpy as np

# CELL FUNCTIONS
# Every output pin with a Liberty function is evaluated. A flop or latch gives its state, and a macro's or clock
# gate's output is a free value of its own.
STATE_GROUP = re.compile(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}")
PIN_GROUP = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "reg"}


class ReadError(Exception):
    pass


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        except OSError as error:
            raise ReadError(f"{path} cannot be read: {error.strerror}")
        starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, re.M)] + [len(text)]
        for begin, end in zip(starts, starts[1:]):
            block = text[begin:end]
            name = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", block).group(1)
            functions = {}
            outputs = set()
            for pin in PIN_GROUP.finditer(block):
                body = block[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                if not direction or direction.group(1) != "output":
                    continue
                outputs.add(pin.group(2))
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", body, re.S)
                if function:
                    functions[pin.group(2)] = function.group(1)
            state = STATE_GROUP.search(block)
            if state:
                next_state = re.search(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", state.group(4))
                state = (state.group(2), state.group(3), next_state.group(2) if next_state else "")
            cells[name] = {"functions": functions, "outputs": outputs, "state": state}
    return cells


def kit_liberty(lib_dir):
    paths = []
    for flavour in ("LVT", "SLVT", "RVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            paths += glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib.gz")
        paths += glob.glob(f"{lib_dir}/asap7sc7p5t_SEQ_{flavour}_SS_nldm_*.lib")
    paths += [f"{lib_dir}/{macro}.lib" for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32",
                                                     "fakeregfile_128x64")]
    return read_liberty(paths)


def python_function(expression):
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", lambda match: "ONES" if match.group(1) == "1" else "ZEROS", expression)


# NETLISTS
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    """Register names without the mapping tag of synthesis."""
    return re.sub(r"\$_\w+$", "", name)


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise ReadError(f"{path} cannot be read: {error.strerror}")
        self.path = path
        self.instances = {}
        self.assigns = {}
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body, re.M):
            self.assigns[unescape(match.group(1))] = unescape(match.group(2))
        for match in INSTANCE.finditer(body):
            if match.group(1) in KEYWORDS:
                continue
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = unescape(net)
            self.instances[unescape(match.group(2))] = (match.group(1), pins)
        if not self.instances:
            raise ReadError(f"{path} holds no cells")

    def nets(self):
        names = set()
        for cell, pins in self.instances.values():
            names.update(pins.values())
        return names

    def registers(self, cells):
        """Register key to the net at its data input."""
        return {register_key(name): pins["D"] for name, (cell, pins) in self.instances.items()
                if cells[cell]["state"] and "D" in pins}


# SIMULATION
# Every register, macro output and input port takes the same random words in each netlist, drawn from its name.
# The cover registers of a context take the centre's row and column but for their two low bits, because on
# fully random states the covered neighbours are never near enough to be seen.
COVER = re.compile(r"(.*\.)cover_(row|column)(\[\d\])\[(\d+)\]$")


class Simulator:
    def __init__(self, netlist, cells, words, seed):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.seed = seed
        self.ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = np.zeros(words, np.uint64)
        self.values = {}
        self.compiled = {}
        self.driver = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                raise ReadError(f"{netlist.path}: no Liberty cell {cell}")
            outputs = cells[cell]["outputs"]
            for pin, net in pins.items():
                if pin in outputs or pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)

    def random(self, key):
        if key[0] == "register":
            cover = COVER.match(key[1])
            if cover and int(cover.group(4)) >= 2:
                key = ("register", f"{cover.group(1)}{cover.group(2)}{cover.group(3)}[{cover.group(4)}]")
        generator = np.random.default_rng(zlib.crc32(repr((self.seed, key)).encode()))
        return generator.integers(0, 2**64, self.words, dtype=np.uint64, endpoint=False)

    def source(self, name, pin):
        cell, pins = self.netlist.instances[name]
        library = self.cells[cell]
        function = library["functions"].get(pin)
        if library["state"] and function:
            variable, inverted, next_state = library["state"]
            state = self.random(("register", register_key(name)))
            # The state variable of the kit's flops follows !D, so it holds the complement of the stored value.
            negative = "!D" in next_state.replace(" ", "")
            if function.strip() == variable:
                return ~state if negative else state
            if function.strip() == inverted:
                return state if negative else ~state
        if function is None:
            return self.random(("output", name, pin))
        return None

    def value(self, net):
        values = self.values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in self.netlist.assigns:
                source = self.netlist.assigns[current]
                if source in values:
                    values[current] = values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.driver:
                values[current] = {"1'b0": self.zeros, "1'b1": self.ones}.get(current) \
                    if current in ("1'b0", "1'b1") else self.random(("port", current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            source = self.source(name, pin)
            if source is not None:
                values[current] = source
                stack.pop()
                continue
            cell, pins = self.netlist.instances[name]
            expression = self.cells[cell]["functions"][pin]
            inputs = set(re.findall(r"[A-Za-z_]\w*", expression))
            missing = [pins[input] for input in inputs if input in pins and pins[input] not in values]
            if missing:
                stack.extend(missing)
                continue
            code = self.compiled.get((cell, pin))
            if code is None:
                code = self.compiled[(cell, pin)] = compile(python_function(expression), expression, "eval")
            scope = {input: values[pins[input]] if input in pins else self.zeros for input in inputs}
            scope["ONES"] = self.ones
            scope["ZEROS"] = self.zeros
            values[current] = eval(code, {}, scope)
            stack.pop()
        return values[net]


# WANTED SIGNALS
# Wires that eco/keep.patch keeps in the copy of the base RTL, by the name that synthesis gives them.
WANTED = re.compile(r"^u_linking\.(u_link_g\[(\d+)\]\.u_linker\.)?(u_choose\.)?"
                    r"(straight_open|left_open|right_open|"
                    r"found|next_direction\[\d\]|others|kept_first|kept_direction\[\d\]|kept_open\[\d\]|kept_covered\[\d\]|neighbours\[\d\]|"
                    r"successor_early|kept_taken\[\d\]|chosen|fire|go_on|load_choose|step_(down|up|east|west)|"
                    r"want_branch|park_pixel|push_branch|push_park|kept_step_\d|kept_task_load_\d|kept_park_load|"
                    r"use_park|park_reread|kept_task_turn\[\d\])$|^u_ring\.(kept_ident|kept_read_value\[4\])$")


def signature_table(simulator, nets):
    table = {}
    for net in sorted(nets):
        table.setdefault(simulator.value(net).tobytes(), []).append(net)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="netlist of the routed base")
    parser.add_argument("kept", help="synthesized copy of the base RTL with the wires of eco/keep.patch kept")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("kept_changed", help="synthesized copy of the changed RTL with the same wires kept")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--words", type=int, default=128, help="random states, in 64-bit words")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        cells = kit_liberty(args.lib_dir)
        base = Netlist(args.base)
        kept = Netlist(args.kept)
        changed = Netlist(args.changed)
        kept_changed = Netlist(args.kept_changed)
        base_simulator = Simulator(base, cells, args.words, args.seed)
        kept_simulator = Simulator(kept, cells, args.words, args.seed)
        changed_simulator = Simulator(changed, cells, args.words, args.seed)
        kept_changed_simulator = Simulator(kept_changed, cells, args.words, args.seed)
        table = signature_table(base_simulator, base.nets())
    except ReadError as error:
        print(f"FAIL eco_nets: {error}")
        return 1
    states = 64 * args.words
    print(f"eco_nets: {len(base.instances)} cells of {args.base} on {states} random states")

    # NETS OF THE BASE BY FUNCTION
    # Each wanted wire is looked up among the base's nets by its values, as it is or inverted. A wire that is
    # constant on every state is not looked up.
    found = collections.defaultdict(dict)
    for net in sorted(net for net in kept.nets() if WANTED.match(net)):
        values = kept_simulator.value(net)
        match = WANTED.match(net)
        engine = match.group(2) if match.group(2) is not None else "-"
        signal = net.split(".")[-1]
        if not values.any() or not (~values).any():
            found[signal][engine] = "constant"
            continue
        same = table.get(values.tobytes(), [])
        inverted = table.get((~values).tobytes(), [])
        found[signal][engine] = same[0] if same else (f"!{inverted[0]}" if inverted else "none")
    print("\nwanted signal, engine, base net (! inverted)")
    for signal in sorted(found):
        for engine, net in sorted(found[signal].items()):
            print(f"  {signal:24s} {engine:2s} {net}")
    print("\nwanted signals without a net in the base, by engine")
    for signal in sorted(found):
        missing = sorted(engine for engine, net in found[signal].items() if net == "none")
        if missing:
            print(f"  {signal:24s} {' '.join(missing)}")

    # REGISTERS THAT THE CHANGE REACHES
    # Next states of the changed netlist against the base's, for the registers that both hold. Random states
    # reach only part of the change, so the counts are lower bounds.
    base_registers = base.registers(cells)
    changed_registers = changed.registers(cells)
    common = sorted(set(base_registers) & set(changed_registers))

    def differing(simulator):
        keys = [key for key in common
                if (simulator.value(base_registers[key]) != changed_simulator.value(changed_registers[key])).any()]
        return keys, collections.Counter(re.sub(r"\[\d+\]", "[]", key) for key in keys)

    differ, groups = differing(base_simulator)
    print(f"\nregisters with another next state: {len(differ)} of {len(base_registers)}, "
          f"new registers: {len(set(changed_registers) - set(base_registers))}")
    for group, count in sorted(groups.items()):
        print(f"  {count:4d} {group}")

    # INSERTION AT NEXT_DIRECTION
    # Every base net that carries an engine's next_direction, buffered or inverted, takes the changed value, as
    # an insertion that moves their loads would give. Wires of the change whose base nets then still differ
    # from the changed copy's are computed in the base beside next_direction, not from it.
    inserted = {}
    for engine in range(6):
        prefix = f"u_linking.u_link_g[{engine}].u_linker."
        for bit in range(3):
            net = f"{prefix}next_direction[{bit}]"
            if net not in kept_simulator.driver or net not in kept_changed_simulator.driver:
                print(f"FAIL eco_nets: no kept next_direction[{bit}] in engine {engine}")
                return 1
            values = kept_simulator.value(net)
            changed_values = kept_changed_simulator.value(net)
            for copy in table.get(values.tobytes(), []):
                inserted[copy] = changed_values
            for copy in table.get((~values).tobytes(), []):
                inserted[copy] = ~changed_values
    patched = Simulator(base, cells, args.words, args.seed)
    patched.values.update(inserted)
    print(f"\nwires of the change whose base nets do not follow next_direction ({len(inserted)} nets replaced)")
    for net in sorted(net for net in kept.nets() if WANTED.match(net)):
        if net not in kept_changed.nets():
            continue
        values = kept_simulator.value(net)
        changed_values = kept_changed_simulator.value(net)
        if (values == changed_values).all():
            continue
        copies = [(copy, False) for copy in table.get(values.tobytes(), [])] \
            + [(copy, True) for copy in table.get((~values).tobytes(), [])]
        wrong = [copy for copy, inverted in copies
                 if ((~patched.value(copy) if inverted else patched.value(copy)) != changed_values).any()]
        if wrong:
            print(f"  {net}: {len(wrong)} of {len(copies)} nets, such as {wrong[0]}")
    differ, groups = differing(patched)
    print(f"\nregisters with another next state after the insertion: {len(differ)}")
    for group, count in sorted(groups.items()):
        print(f"  {count:4d} {group}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
