"""The scanner's threshold compares and the register bank's threshold register, for the threshold rule ECO."""
import argparse
import collections
import os
import re
import sys

COUNTERS = 16
COPIES = 4
BITS = 12
TIE_NETS = {"1'b0", "1'b1"}
KIT_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
OR_CELL = "sg13g2_or2_1"


# structural Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;:\[\]]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def read_module(path, name):
    """Instances of one module as {instance: (cell, {pin: net})}; bus pins are taken bit by bit."""
    items = list(tokens(open(path).read()))
    i = 0
    while i < len(items):
        if items[i] == "module" and items[i + 1] == name:
            break
        i += 1
    else:
        sys.exit(f"no module {name} in {path}")
    while items[i] != ";":
        i += 1
    i += 1
    instances = {}
    while items[i] != "endmodule":
        if items[i] in ("input", "output", "inout", "wire", "assign"):
            if items[i] == "assign":
                sys.exit(f"{path}: assign statements are not read")
            while items[i] != ";":
                i += 1
            i += 1
            continue
        cell, instance = items[i], items[i + 1]
        i += 3
        pins = {}
        while items[i] != ")":
            if items[i] == ",":
                i += 1
                continue
            pin = items[i + 1]
            i += 3
            nets = []
            depth = 0
            while depth or items[i] != ")":
                if items[i] in "({":
                    depth += 1
                elif items[i] in ")}":
                    depth -= 1
                elif items[i] != ",":
                    nets.append(items[i])
                i += 1
            i += 1
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        i += 2
        instances[instance] = (cell, pins)
    return instances


# Liberty functions, evaluated on integers that hold one pattern a bit
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = block(text, match.end())
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = block(body, pin.end())
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        sequential = bool(re.search(r"\n\s*(ff|latch)\s*\(", body))
        cells[match.group(1)] = (pins, sequential)
    return cells


def block(text, start):
    depth = 1
    end = start
    while depth:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    return text[start:end]


def compile_function(expression):
    items = re.findall(r"\w+|[!*+^()]", expression)
    position = [0]

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def either():
        node = exclusive()
        while peek() == "+":
            take()
            node = f"({node} | {exclusive()})"
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = f"({node} ^ {both()})"
        return node

    def both():
        node = single()
        while peek() == "*":
            take()
            node = f"({node} & {single()})"
        return node

    def single():
        item = take()
        if item == "!":
            return f"({single()} ^ ones)"
        if item == "(":
            node = either()
            take()
            return node
        return {"0": "0", "1": "ones"}.get(item, f"v[{item!r}]")

    code = either()
    return eval(f"lambda v, ones: {code}")


class Netlist:
    def __init__(self, instances, library):
        self.instances = instances
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.functions = {}
        for name, (cell, pins) in instances.items():
            view = library.get(cell)
            for pin, net in pins.items():
                if view and view[0].get(pin, (None,))[0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def combinational(self, name):
        view = self.library.get(self.instances[name][0])
        return view is not None and not view[1]

    def inputs(self, name):
        cell, pins = self.instances[name]
        directions = self.library[cell][0]
        return {pin: net for pin, net in pins.items() if directions.get(pin, (None,))[0] == "input"}

    def is_leaf(self, net):
        driver = self.driver.get(net)
        return driver is None or not self.combinational(driver[0])

    def support(self, net, memo, limit=64):
        """Leaf nets that a net depends on, or None past the limit."""
        if net in memo:
            return memo[net]
        if net in TIE_NETS:
            result = frozenset()
        elif self.is_leaf(net):
            result = frozenset([net])
        else:
            memo[net] = None
            result = frozenset()
            for source in self.inputs(self.driver[net][0]).values():
                part = self.support(source, memo, limit)
                if part is None or len(result | part) > limit:
                    result = None
                    break
                result |= part
        memo[net] = result
        return result

    def evaluate(self, nets, values, ones, changed=None):
        """Net values from leaf values; changed maps (instance, pin) to the net an edit puts there,
        and values may hold the edit's new nets as functions of other nets."""
        memo = {"1'b0": 0, "1'b1": ones}
        memo.update({net: value for net, value in values.items() if not callable(value)})
        functions = {net: value for net, value in values.items() if callable(value)}

        def value(net):
            if net in memo:
                return memo[net]
            if net in functions:
                memo[net] = functions[net](value)
                return memo[net]
            if self.is_leaf(net):
                raise KeyError(f"leaf {net} has no value")
            name, pin = self.driver[net]
            cell = self.instances[name][0]
            key = (cell, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(self.library[cell][0][pin][1])
            arguments = {}
            for input_pin, source in self.inputs(name).items():
                if changed and (name, input_pin) in changed:
                    source = changed[(name, input_pin)]
                arguments[input_pin] = value(source)
            memo[net] = self.functions[key](arguments, ones)
            return memo[net]

        return {net: value(net) for net in nets}


# exhaustive patterns of the counter and threshold bits of one compare
def patterns(variables):
    count = 1 << variables
    columns = []
    for index in range(variables):
        if index < 3:
            byte = sum(1 << bit for bit in range(8) if (bit >> index) & 1)
            data = bytes([byte]) * (count // 8)
        else:
            run = 1 << (index - 3)
            data = (b"\x00" * run + b"\xff" * run) * (count // 8 // (2 * run))
        columns.append(int.from_bytes(data, "little"))
    return columns, (1 << count) - 1


def compare_functions(counter, threshold, ones):
    above = 0
    equal = ones
    for bit in reversed(range(BITS)):
        above |= equal & counter[bit] & (threshold[bit] ^ ones)
        equal &= (counter[bit] ^ threshold[bit]) ^ ones
    return above, above | equal


class Cones:
    """The sixteen compare cones, found from the registers around them."""

    def __init__(self, netlist, prefix):
        self.netlist = netlist
        self.prefix = prefix
        registers = {}
        for name, (cell, pins) in netlist.instances.items():
            match = re.fullmatch(re.escape(prefix) + r"(\w+)\[(\d+)\]\$\w+", name)
            if match and "Q" in pins and "D" in pins:
                registers[(match.group(1), int(match.group(2)))] = pins
        self.registers = registers
        missing = [f"{kind}[{index}]" for kind, count in (("threshold", COPIES * BITS), ("group_counters", COUNTERS * BITS))
                   for index in range(count) if (kind, index) not in registers]
        if missing:
            sys.exit(f"registers not found under '{prefix}': {', '.join(missing[:4])} and {len(missing) - 4} more"
                     if len(missing) > 4 else f"registers not found under '{prefix}': {', '.join(missing)}")
        self.memo = {}
        # A counter bit's leaves are those of its group_counters register's next state, less what all
        # of them share (the load enable) and the register itself.
        supports = {}
        for index in range(COUNTERS * BITS):
            pins = registers[("group_counters", index)]
            found = netlist.support(pins["D"], self.memo)
            if found is None:
                sys.exit(f"group_counters[{index}] has a wide next state")
            supports[index] = found - {pins["Q"]}
        shared = frozenset.intersection(*supports.values())
        self.counter_leaves = {index: support - shared for index, support in supports.items()}
        self.threshold_leaves = {index: registers[("threshold", index)]["Q"] for index in range(COPIES * BITS)}

    def leaves(self, counter):
        bits = [self.counter_leaves[counter * BITS + bit] for bit in range(BITS)]
        copy = counter // (COUNTERS // COPIES)
        return bits, [self.threshold_leaves[copy * BITS + bit] for bit in range(BITS)]

    def cone(self, counter):
        """Cells whose output depends only on this counter and its threshold copy, and on both, and the
        nets of them that are read elsewhere."""
        counter_bits, threshold_bits = self.leaves(counter)
        counter_set = frozenset().union(*counter_bits)
        threshold_set = frozenset(threshold_bits)
        allowed = counter_set | threshold_set
        cells = set()
        frontier = list(allowed)
        seen = set()
        while frontier:
            net = frontier.pop()
            for name, pin in self.netlist.loads.get(net, []):
                if name in seen or not self.netlist.combinational(name):
                    continue
                seen.add(name)
                for output, out_net in self.netlist.instances[name][1].items():
                    if self.netlist.driver.get(out_net) != (name, output):
                        continue
                    support = self.netlist.support(out_net, self.memo)
                    if support is not None and support <= allowed:
                        frontier.append(out_net)
                        if support & counter_set and support & threshold_set:
                            cells.add(name)
        outputs = set()
        for name in cells:
            for pin, net in self.netlist.instances[name][1].items():
                if self.netlist.driver.get(net) != (name, pin):
                    continue
                if any(load not in cells for load, _ in self.netlist.loads.get(net, [])):
                    outputs.add(net)
        return cells, sorted(outputs)

    def stimulus(self, counter, columns):
        counter_bits, threshold_bits = self.leaves(counter)
        values = {}
        for bit in range(BITS):
            # Both pages read the same counter, so the page select does not matter.
            for net in counter_bits[bit]:
                values[net] = columns[bit]
            values[threshold_bits[bit]] = columns[BITS + bit]
        return values

    def judge(self, counter, columns, ones, changed=None, extra=None):
        """Each output of a cone as one of c>t, c>=t or their complements, over every input."""
        cells, outputs = self.cone(counter)
        values = self.stimulus(counter, columns)
        for net in set().union(*self.leaves(counter)[0]):
            if net not in values:
                values[net] = 0
        if extra:
            values.update(extra)
        above, at_or_above = compare_functions(columns[:BITS], columns[BITS:], ones)
        names = {above: "above", above ^ ones: "not above", at_or_above: "at or above", at_or_above ^ ones: "below"}
        results = self.netlist.evaluate(outputs, values, ones, changed)
        return {net: names.get(result, "other") for net, result in results.items()}


def bit_zero_pair(cones, counter, cells):
    """The one cell of a cone that reads the counter's and the threshold's bit 0, and its two pins."""
    counter_bits, threshold_bits = cones.leaves(counter)
    low_counter = counter_bits[0]
    readers = collections.defaultdict(dict)
    for name in cells:
        for pin, net in cones.netlist.inputs(name).items():
            support = cones.netlist.support(net, cones.memo)
            if support is None or not support:
                continue
            if support <= low_counter:
                readers[name]["counter"] = (pin, net)
            elif support == {threshold_bits[0]}:
                readers[name]["threshold"] = (pin, net)
    if len(readers) != 1:
        sys.exit(f"counter {counter}: bit 0 is read by {len(readers)} cells: {sorted(readers)}")
    name, pins = next(iter(readers.items()))
    if set(pins) != {"counter", "threshold"}:
        sys.exit(f"counter {counter}: {name} reads only the {list(pins)[0]} side of bit 0")
    return name, pins["counter"], pins["threshold"]


def edits(args, netlist):
    cones = Cones(netlist, args.scanner)
    columns, ones = patterns(2 * BITS)
    rows = []
    for counter in range(COUNTERS):
        cells, outputs = cones.cone(counter)
        before = cones.judge(counter, columns, ones)
        if set(before.values()) - {"above", "not above"}:
            sys.exit(f"counter {counter}: the cone's outputs are {before}, not the release's compare")
        name, (counter_pin, counter_net), (threshold_pin, threshold_net) = bit_zero_pair(cones, counter, cells)
        # The pair's AND of counter bit 0 and the inverted threshold bit 0 becomes their OR, which turns
        # "above" into "at or above" in the whole cone.
        new_net = f"{args.scanner}threshold_eco_{counter}"
        changed = {(name, counter_pin): new_net, (name, threshold_pin): new_net}
        values = {new_net: lambda value, a=counter_net, b=threshold_net: value(a) | value(b)}
        after = cones.judge(counter, columns, ones, changed, values)
        expected = {net: {"above": "at or above", "not above": "below"}[kind] for net, kind in before.items()}
        if after != expected:
            sys.exit(f"counter {counter}: after the change the outputs are {after}, not {expected}")
        rows.append(["or", f"{args.scanner}threshold_eco_{counter}", OR_CELL, counter_net, threshold_net, name,
                     counter_pin, threshold_pin])
        print(f"counter {counter:2d}: {len(cells)} cells, outputs {', '.join(f'{n} ({k})' for n, k in before.items())}; "
              f"bit 0 in {name} ({netlist.instances[name][0]}) {counter_pin}={counter_net} {threshold_pin}={threshold_net}")

    # The register bank's threshold[0] resets to 1: it holds the inverted value, as synthesis maps a
    # register that resets to 1, and the inverter that drove its D moves to its Q.
    register = None
    for name, (cell, pins) in netlist.instances.items():
        if re.fullmatch(re.escape(args.bank) + r"threshold\[0\]\$\w+", name):
            register = name
    if register is None:
        sys.exit(f"no threshold[0] register under '{args.bank}'")
    cell, pins = netlist.instances[register]
    if "SET_B" in pins or "RESET_B" not in pins:
        sys.exit(f"{register} ({cell}) is not a register with a reset to 0")
    driver = netlist.driver.get(pins["D"])
    if driver is None or not re.fullmatch(r"sg13g2_inv_\d+", netlist.instances[driver[0]][0]):
        sys.exit(f"{register}/D is not driven by an inverter")
    if len(netlist.loads[pins["D"]]) != 1:
        sys.exit(f"the inverter {driver[0]} drives more than {register}/D")
    scan_loads = [f"{load}/{pin}" for load, pin in netlist.loads[pins["Q"]] if pin == "SCD"]
    functional = [f"{load}/{pin}" for load, pin in netlist.loads[pins["Q"]] if pin != "SCD"]
    rows.append(["storage", register, driver[0], pins["Q"], " ".join(functional), " ".join(scan_loads)])
    print(f"{register}: D from inverter {driver[0]}, Q read by {len(functional)} pins and the scan chain at "
          f"{', '.join(scan_loads) or 'no pin'}")

    with open(args.out, "w") as out:
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"{len(rows)} changes written to {args.out}")


def check(args, netlist):
    cones = Cones(netlist, args.scanner)
    columns, ones = patterns(2 * BITS)
    failures = 0
    for counter in range(COUNTERS):
        cells, outputs = cones.cone(counter)
        result = cones.judge(counter, columns, ones)
        kinds = set(result.values())
        if args.partial:
            # A fresh synthesis may read part of a compare outside its cone. The cone must still give
            # the whole compare under the new rule, and nothing of it under the old one.
            verdict = "PASS" if kinds & {"at or above", "below"} and not kinds & {"above", "not above"} else "FAIL"
        else:
            verdict = "PASS" if kinds and kinds <= {"at or above", "below"} else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} counter {counter:2d}: {len(cells)} cells, {', '.join(f'{n} {k}' for n, k in result.items())}")
    print(f"{COUNTERS - failures} of {COUNTERS} compares are 'at or above' on all {1 << 2 * BITS} inputs")
    return 1 if failures else 0


def list_cones(args, netlist):
    cones = Cones(netlist, args.scanner)
    total = set()
    for counter in range(COUNTERS):
        cells, outputs = cones.cone(counter)
        total |= cells
        kinds = collections.Counter(netlist.instances[name][0] for name in cells)
        nets = {net for name in cells for net in netlist.instances[name][1].values()}
        print(f"counter {counter:2d}: {len(cells)} cells, {len(nets)} nets, outputs {' '.join(outputs)}")
    kinds = collections.Counter(netlist.instances[name][0] for name in total)
    print(f"all cones: {len(total)} cells: " + ", ".join(f"{count} {cell}" for cell, count in kinds.most_common()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["edits", "check", "cones"],
                        help="edits: the release's compares, each change checked, and the edit list; "
                             "check: every compare is 'at or above' (exit 1 otherwise); cones: cells and nets of each")
    parser.add_argument("netlist")
    parser.add_argument("--module", default="zsr_chip", help="module to read: zsr_chip (flat layout) or scanner")
    parser.add_argument("--scanner", default="u_core/u_scanner/", help="instance prefix of the scanner's cells")
    parser.add_argument("--bank", default="u_core/u_config_bank/", help="instance prefix of the register bank's cells")
    parser.add_argument("--out", help="edit list to write")
    parser.add_argument("--partial", action="store_true",
                        help="check: let a cone's other outputs be parts of its compare, read outside it")
    args = parser.parse_args()
    library = read_liberty(os.path.join(os.environ["PDK_ROOT"], KIT_LIB))
    netlist = Netlist(read_module(args.netlist, args.module), library)
    if args.action == "edits":
        if not args.out:
            parser.error("edits needs --out")
        edits(args, netlist)
    elif args.action == "check":
        sys.exit(check(args, netlist))
    else:
        list_cones(args, netlist)


if __name__ == "__main__":
    main()
