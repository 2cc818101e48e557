#!/usr/bin/env python3
import argparse
import collections
import itertools
import re
import sys

PORT_CHAINS = 36
PARTITION_CHAINS = 8
PARTITIONS = 8
COLLARS = ("u_dly0", "u_dly1", "u_dly2", "u_dly3", "u_coef")

# cells a scan path may pass between two flops: data pin, output pin, and whether it inverts
PASS_CELLS = [
    (re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_\w+$"), "A", "Y", False),
    (re.compile(r"INV\w*_ASAP7_75t_\w+$"), "A", "Y", True),
]
# cells that gate the path with tst_mode at the top: the other input must come from the tst_mode port
GATE_CELLS = [
    (re.compile(r"AND2\w*_ASAP7_75t_\w+$"), ("A", "B"), "Y", False),
]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


# ---------------------------------------------------------------------------------------------- netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}            # name: (direction, width or None)
        self.instances = {}        # name: (cell, {pin: [net, ...] msb first})
        self.assigns = []          # (left net, right net)
        self.order = []            # instance names in file order


def _tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            yield ("id", "\\" + escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


def read_netlist(path):
    """{module name: Module} of a structural Verilog netlist as OpenROAD writes it."""
    with open(path) as handle:
        tokens = list(_tokens(handle.read()))
    modules = {}
    position = 0

    def expect(symbol):
        nonlocal position
        if tokens[position][1] != symbol:
            raise ValueError(f"{path}: expected '{symbol}' at token {position}, found {tokens[position]}")
        position += 1

    def net():
        """one net reference: name, name[i], a constant, or a concatenation; returns a list of bits"""
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while tokens[position][1] != "}":
                bits += net()
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return bits
        position += 1
        if kind == "num":
            return [value]
        if tokens[position][1] == "[":
            index = tokens[position + 1][1]
            if tokens[position + 2][1] == ":":
                high, low = int(index), int(tokens[position + 3][1])
                position += 5
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            position += 3
            return [f"{value}[{index}]"]
        return [value]

    while position < len(tokens):
        if tokens[position][1] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1][1])
        modules[module.name] = module
        position += 2
        while tokens[position][1] != ";":
            position += 1
        position += 1
        while tokens[position][1] != "endmodule":
            word = tokens[position][1]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position][1] == "[":
                    width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    position += 5
                names = []
                while tokens[position][1] != ";":
                    if tokens[position][1] != ",":
                        names.append(tokens[position][1])
                    position += 1
                position += 1
                if word != "wire":
                    for name in names:
                        module.ports[name] = (word, width)
            elif word == "assign":
                position += 1
                left = net()
                expect("=")
                right = net()
                expect(";")
                module.assigns += list(zip(left, right))
            else:
                cell, name = word, tokens[position + 1][1]
                position += 2
                if tokens[position][1] == "#":
                    raise ValueError(f"{path}: parameters on instance {name} are not read")
                expect("(")
                pins = {}
                while tokens[position][1] != ")":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position][1]
                    position += 1
                    expect("(")
                    pins[pin] = net() if tokens[position][1] != ")" else []
                    expect(")")
                expect(")")
                expect(";")
                module.instances[name] = (cell, pins)
                module.order.append(name)
        position += 1
    return modules


def port_bits(module, name):
    direction, width = module.ports[name]
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Drivers:
    """Who drives each net of a module: (instance, pin) or ('port', name)."""

    def __init__(self, module, outputs_of):
        self.module = module
        self.driver = {}
        for name, (direction, _) in module.ports.items():
            if direction == "input":
                for bit in port_bits(module, name):
                    self.driver[bit] = ("port", bit)
        for instance in module.order:
            cell, pins = module.instances[instance]
            for pin, bits in pins.items():
                if pin in outputs_of(cell):
                    for bit in bits:
                        self.driver[bit] = (instance, pin)
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right

    def source(self, bit):
        seen = set()
        while bit in self.alias and bit not in self.driver:
            if bit in seen:
                break
            seen.add(bit)
            bit = self.alias[bit]
        return self.driver.get(bit), bit


def is_scan_flop(cell):
    return cell.startswith("SDFH")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# ---------------------------------------------------------------------------------------------- tracing

class Tracer:
    """Follows a net back to the flop or port that drives it through the cells of PASS_CELLS and GATE_CELLS."""

    def __init__(self, module, drivers, mode_bits=()):
        self.module, self.drivers, self.mode_bits = module, drivers, set(mode_bits)
        self.cells = collections.Counter()

    def back(self, bit):
        """(('flop', instance) or ('port', bit) or ('pin', instance, pin, bit), inversions along the way)"""
        inversions = 0
        for _ in range(1000):
            found, bit = self.drivers.source(bit)
            if found is None:
                raise ValueError(f"net {bit} has no driver")
            if found[0] == "port":
                return ("port", found[1]), inversions
            instance, pin = found
            cell, pins = self.module.instances[instance]
            if is_scan_flop(cell):
                if pin != "QN":
                    raise ValueError(f"scan path leaves {instance} by {pin}")
                return ("flop", instance), inversions
            for pattern, data, output, inverts in PASS_CELLS:
                if pattern.match(cell) and pin == output:
                    self.cells[cell] += 1
                    inversions += inverts
                    bit = pins[data][0]
                    break
            else:
                for pattern, inputs, output, inverts in GATE_CELLS:
                    if pattern.match(cell) and pin == output:
                        data = [name for name in inputs if not self._from_mode(pins[name][0])]
                        if len(data) != 1:
                            raise ValueError(f"{cell} {instance} on a scan path: cannot tell its data input from tst_mode")
                        self.cells[cell + " (with tst_mode)"] += 1
                        inversions += inverts
                        bit = pins[data[0]][0]
                        break
                else:
                    return ("pin", instance, pin, bit), inversions
        raise ValueError(f"no end found behind {bit}")

    def _from_mode(self, bit):
        """whether a net is tst_mode, through buffers"""
        for _ in range(100):
            if bit in self.mode_bits:
                return True
            found, bit = self.drivers.source(bit)
            if found is None or found[0] == "port":
                return found is not None and found[1] in self.mode_bits
            cell, pins = self.module.instances[found[0]]
            if not re.match(r"BUF\w*_ASAP7", cell):
                return False
            bit = pins["A"][0]
        return False


def partition_chains(module):
    """[(flops from scan-in to scan-out, [(flop, inversions from scan-in to its stored value)], inversions to the port), ...]
    for chains 0 to 7: each flop's stored value is the scan-in bit XOR its inversions."""
    drivers = Drivers(module, lambda cell: OUTPUT_PINS)
    tracer = Tracer(module, drivers)
    chains = []
    for chain in range(PARTITION_CHAINS):
        # from the scan-out port back to the scan-in port
        order = []          # flop, inversions between its QN pin and the next element (flop's stored value or port)
        found, inversions = tracer.back(f"tst_scan_out[{chain}]")
        while found[0] == "flop":
            flop = found[1]
            order.append((flop, inversions))
            cell, pins = module.instances[flop]
            found, inversions = tracer.back(pins["SI"][0])
            if len(order) > 10000:
                raise ValueError(f"partition chain {chain} loops")
        if found != ("port", f"tst_scan_in[{chain}]"):
            raise ValueError(f"partition chain {chain} starts at {found}, not at tst_scan_in[{chain}]")
        order.reverse()
        # stored value of flop i = scan-in bit ^ (inversions before it): each earlier flop adds its QN
        flops, parity = [], inversions
        for index, (flop, after) in enumerate(order):
            flops.append((flop, parity & 1))
            parity += 1 + after
        chains.append((flops, parity & 1))
    return chains, tracer.cells


def top_chains(top, partition_chain_list):
    """The 36 port chains as lists of (name, inversions from the scan-in port), and each chain's total inversions.
    Names of partition flops are u_partN/flop."""
    drivers = Drivers(top, lambda cell: OUTPUT_PINS if cell != "cwd_partition" else {"tst_scan_out", "psum_data", "psum_valid",
                                                                                            "psum_reply", "tst_bist_done", "tst_bist_fail"})
    mode_bits = {"tst_mode"}
    tracer = Tracer(top, drivers, mode_bits)
    chains = []
    for chain in range(PORT_CHAINS):
        pieces = []         # from scan-out back to scan-in: (kind, name or (partition, chain), inversions after it)
        found, inversions = tracer.back(f"tst_scan_out[{chain}]")
        while True:
            if found[0] == "flop":
                pieces.append(("flop", found[1], inversions))
                cell, pins = top.instances[found[1]]
                found, inversions = tracer.back(pins["SI"][0])
            elif found[0] == "pin":
                instance, pin, bit = found[1], found[2], found[3]
                cell, pins = top.instances[instance]
                if cell != "cwd_partition" or pin != "tst_scan_out":
                    raise ValueError(f"top chain {chain} meets {cell} {instance} pin {pin}")
                index = len(pins[pin]) - 1 - pins[pin].index(bit)
                pieces.append(("part", (unescape(instance), index), inversions))
                found, inversions = tracer.back(pins["tst_scan_in"][len(pins["tst_scan_in"]) - 1 - index])
            elif found == ("port", f"tst_scan_in[{chain}]"):
                break
            else:
                raise ValueError(f"top chain {chain} reaches {found}")
            if len(pieces) > 10000:
                raise ValueError(f"top chain {chain} loops")
        pieces.reverse()
        flops, parity = [], inversions
        for kind, what, after in pieces:
            if kind == "flop":
                flops.append((unescape(what), parity & 1))
                parity += 1 + after
            else:
                part, index = what
                inner, through = partition_chain_list[index]
                for flop, inner_parity in inner:
                    flops.append((f"{part}/{unescape(flop)}", (parity + inner_parity) & 1))
                parity += through + after
        chains.append((flops, parity & 1))
    return chains, tracer.cells


# ---------------------------------------------------------------------------------------------- reports

def read_partition_report(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].isdigit():
                rows[int(fields[0])] = (int(fields[1]), fields[3], fields[5])
    return rows


def read_top_report(path):
    rows = {}
    columns = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["chain"]:
                columns = fields
                continue
            if not fields or not fields[0].isdigit() or len(fields) < 2 or fields[1] == "chains":
                continue
            row = dict(zip(columns, fields))
            flops = int(row["flops"])
            south, north, trim = row["south"], row["north"], int(row["trim"])
            length = (int(south) if south != "-" else 0) + (int(north) if north != "-" else 0) + trim
            rows[int(row["chain"])] = (length, fields[-3], fields[-1], flops)
    return rows


def flop_name(reported):
    """a stitch report's flop name, as the netlist spells it without the backslash"""
    return reported.replace("\\[", "[").replace("\\]", "]")


# ---------------------------------------------------------------------------------------------- the table

# a flop the bench loads or reads: kind, partition, collar (or -1), bit
KINDS = {"bypass": 0, "first_word": 1, "second_word": 2, "coefficient_word": 3, "control": 4}
CONTROLS = {"local_rst_n": 0, "sample_stage[2]": 1, "sample_stage[4]": 2, "sample_stage[5]": 3, "reply_stage[2]": 4,
            "channel_p4[0]": 5, "channel_p4[1]": 6, "channel_p5[0]": 7, "channel_p5[1]": 8, "sample_stage[3]": 9}


def classify(name):
    """(kind, collar, bit) of a partition flop the bench cares about, or None"""
    base = re.sub(r"\$_\w+$", "", name)
    found = re.fullmatch(r"(u_dly[0-3]|u_coef)\.bypass\[(\d+)\]", base)
    if found:
        return "bypass", COLLARS.index(found[1]), int(found[2])
    # packed [position][bit] arrays are flattened to one index, 14 x position + bit
    found = re.fullmatch(r"u_window\.(first_word|second_word)\[(\d+)\]", base)
    if found:
        return found[1], -1, int(found[2])
    found = re.fullmatch(r"coefficient_word\[(\d+)\]", base)
    if found:
        return "coefficient_word", -1, int(found[1])
    if base in CONTROLS:
        return "control", -1, CONTROLS[base]
    return None


def write_table(chains, path):
    """one line a flop: kind partition collar bit chain distance_from_out parity_in parity_out; lengths first"""
    lines = []
    counts = collections.Counter()
    for chain, (flops, through) in enumerate(chains):
        length = len(flops)
        for index, (name, parity_in) in enumerate(flops):
            if "/" not in name:
                continue
            part, flop = name.split("/", 1)
            found = classify(flop)
            if not found:
                continue
            kind, collar, bit = found
            partition = int(re.fullmatch(r"u_part(\d)", part)[1])
            parity_out = (through - parity_in) & 1
            lines.append(f"{KINDS[kind]} {partition} {collar} {bit} {chain} {length - 1 - index} {parity_in} {parity_out}")
            counts[kind] += 1
    with open(path, "w") as handle:
        handle.write(" ".join(str(len(flops)) for flops, _ in chains) + "\n")
        handle.write(" ".join(str(through) for _, through in chains) + "\n")
        handle.write(f"{len(lines)}\n")
        handle.write("\n".join(lines) + "\n")
    return counts


def check_reports(chains, partition, part_rows, top_rows):
    problems = []
    for index, (flops, _) in enumerate(partition):
        length, first, last = part_rows[index]
        names = [unescape(name) for name, _ in flops]
        if len(names) != length or names[0] != flop_name(first) or names[-1] != flop_name(last):
            problems.append(f"partition chain {index}: {len(names)} flops {names[0]} .. {names[-1]}, "
                            f"the report gives {length} {flop_name(first)} .. {flop_name(last)}")
    for index, (flops, _) in enumerate(chains):
        length, first, last, _ = top_rows[index]
        # the report names the first and last of the top's own flops in the chain, after the partition segments
        own = [name for name, _ in flops if "/" not in name]
        if len(flops) != length:
            problems.append(f"port chain {index}: {len(flops)} flops, the report gives {length}")
        elif not own or own[0] != flop_name(first) or own[-1] != flop_name(last):
            problems.append(f"port chain {index}: the top's own flops run {own[:1]} .. {own[-1:]}, "
                            f"the report gives {flop_name(first)} .. {flop_name(last)}")
        segments = [part for part, _ in itertools.groupby(name.split("/")[0] for name, _ in flops if "/" in name)]
        expected = [f"u_part{index // 8}", f"u_part{index // 8 + 4}"] if index < 32 else []
        if segments != expected:
            problems.append(f"port chain {index}: passes through {segments or 'no partition'}, expected {expected or 'none'}")
    return problems


# ---------------------------------------------------------------------------------------------- broken copies

def break_netlists(partition_path, top_path, fault, slot, collar, bit, partition_out, top_out):
    """Copies of the netlists in which slot u_partSLOT holds cwd_partition_broken: the routed partition with one fault.

    stuck:  the D pin of COLLAR.bypass[BIT] tied to 1, so the flop captures 1 whatever the SRAM inputs are;
            it still shifts, so the chains stay whole (a stuck QN would also cut the chain, which the flush finds)
    enable: an inverter in front of the ENA pin of COLLAR.u_capture_gate.u_icg; in tst_mode, out of reset, ENA is
            ~tst_scan_en, so the gate then opens in shift cycles alone, as with the RTL mutant that inverts
            tst_scan_en in the capture gate's enable
    """
    with open(partition_path) as handle:
        text = handle.read()
    text, renamed = re.subn(r"^module cwd_partition \(", "module cwd_partition_broken (", text, count=1, flags=re.M)
    if not renamed:
        sys.exit(f"{partition_path}: no module cwd_partition")
    if fault == "stuck":
        name = re.escape(f"\\{collar}.bypass[{bit}]$_DFF_P_ ")
        pattern = re.compile(r"(^ SDFH\w+ " + name + r"\s*\(.*?\.D\()([^)]*)(\))", re.M | re.S)
        text, count = pattern.subn(lambda match: match[1] + "1'b1" + match[3], text, count=1)
        if not count:
            sys.exit(f"{partition_path}: no flop {collar}.bypass[{bit}] with a D pin")
        what = f"{collar}.bypass[{bit}] D pin tied to 1"
    elif fault == "enable":
        name = re.escape(f"\\{collar}.u_capture_gate.u_icg ")
        pattern = re.compile(r"(^ ICGx\w+ " + name + r"\s*\(\.ENA\()([^)]*)(\))", re.M)
        found = pattern.search(text)
        if not found:
            sys.exit(f"{partition_path}: no clock gate {collar}.u_capture_gate.u_icg with ENA first")
        text = text[:found.start()] + found[1] + "capture_break_enable_n" + found[3] + text[found.end():]
        first_wire = re.search(r"^ wire ", text, re.M)
        text = (text[:first_wire.start()] + " wire capture_break_enable_n;\n" + text[first_wire.start():])
        end = text.index("endmodule")
        text = text[:end] + f" INVx1_ASAP7_75t_R capture_break_inverter (.A({found[2]}),\n    .Y(capture_break_enable_n));\n" + text[end:]
        what = f"{collar}.u_capture_gate.u_icg ENA inverted"
    else:
        sys.exit(f"unknown fault {fault}")
    with open(partition_out, "w") as handle:
        handle.write(text)
    with open(top_path) as handle:
        top = handle.read()
    top, count = re.subn(rf"^ cwd_partition u_part{slot} \(", f" cwd_partition_broken u_part{slot} (", top, count=1, flags=re.M)
    if not count:
        sys.exit(f"{top_path}: no instance u_part{slot} of cwd_partition")
    with open(top_out, "w") as handle:
        handle.write(top)
    print(f"u_part{slot}: {what}; copies in {partition_out} and {top_out}")


def main():
    parser = argparse.ArgumentParser(description="scan chain order from the netlists, and copies with a broken collar")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="the chain table for the bench")
    table.add_argument("--top", required=True)
    table.add_argument("--partition", required=True)
    table.add_argument("--top-chains", required=True)
    table.add_argument("--partition-chains", required=True)
    table.add_argument("--out", required=True, help="the table for the bench")
    broken = commands.add_parser("break", help="copies of the netlists with one collar broken in one slot")
    broken.add_argument("--top", required=True)
    broken.add_argument("--partition", required=True)
    broken.add_argument("--fault", required=True, choices=["stuck", "enable"])
    broken.add_argument("--slot", type=int, default=3)
    broken.add_argument("--collar", default="u_dly2", choices=COLLARS)
    broken.add_argument("--bit", type=int, default=0)
    broken.add_argument("--partition-out", required=True)
    broken.add_argument("--top-out", required=True)
    args = parser.parse_args()

    if args.command == "break":
        return break_netlists(args.partition, args.top, args.fault, args.slot, args.collar, args.bit, args.partition_out, args.top_out)

    part_module = read_netlist(args.partition)["cwd_partition"]
    partition, part_cells = partition_chains(part_module)
    top_module = read_netlist(args.top)["cwd_top"]
    chains, top_cells = top_chains(top_module, partition)
    problems = check_reports(chains, partition, read_partition_report(args.partition_chains), read_top_report(args.top_chains))
    if problems:
        sys.exit("\n".join(problems))
    counts = write_table(chains, args.out)
    lengths = [len(flops) for flops, _ in chains]
    print(f"partition: 8 chains of {min(len(f) for f, _ in partition)} to {max(len(f) for f, _ in partition)} flops, "
          f"through {', '.join(f'{n} {c}' for c, n in part_cells.most_common())}")
    print(f"top: 36 port chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(through for _, through in chains)} of them inverting, through {', '.join(f'{n} {c}' for c, n in top_cells.most_common())}")
    print(f"{sum(counts.values())} flops in the table ({', '.join(f'{n} {k}' for k, n in counts.items())}), written to {args.out}")


if __name__ == "__main__":
    main()
