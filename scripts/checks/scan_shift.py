import argparse
import re
import sys
import time
from pathlib import Path

import checklib
from checklib import CannotRun, Finding

NAME = "scan_shift"
PERIOD_NS = 10.0
# pattern bits compared beyond the longest chain
MARGIN_CYCLES = 256

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

NET_TYPES = {"wire", "tri", "wand", "wor", "reg", "logic", "supply0", "supply1"}
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CannotRun(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    tokens.append(("end", ""))
    return tokens


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), "b")
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += (digit if digit != "?" else "z") * width
            else:
                bits += format(int(digit, BASES[base]), "b").zfill(width)
    size = int(size) if size else max(len(bits), 1)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = bits[-size:].rjust(size, fill)
    return ["'" + bit for bit in bits]


def bus_bits(name, bounds):
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.direction = {}
        self.bounds = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, port):
        return bus_bits(port, self.bounds.get(port))


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        return self.tokens[self.position + offset]

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise CannotRun(f"{self.path}: expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def skip_balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            kind, value = self.peek()
            if kind == "end":
                raise CannotRun(f"{self.path}: unbalanced {opening}")
            self.position += 1
            depth += (value == opening) - (value == closing)

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            if self.take() == "module":
                found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.take(), ansi=True)
                    continue
                value = self.take()
                if value != ",":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if kind == "end":
                raise CannotRun(f"{self.path}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.take()
                self.declaration(module, value)
            elif value in NET_TYPES:
                self.take()
                self.declaration(module, None)
            elif value == "assign":
                self.take()
                self.assignments(module)
            elif kind == "name":
                self.instances(module)
            else:
                raise CannotRun(f"{self.path}: unexpected {value!r} in module {module.name}")

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, direction, ansi=False):
        bounds = None
        while self.peek()[1] in NET_TYPES or self.peek()[1] == "signed":
            self.take()
        if self.peek()[1] == "[":
            bounds = self.range()
        while True:
            name = self.take()
            if bounds is not None:
                module.bounds[name] = bounds
            if direction is not None:
                module.direction[name] = direction
                if ansi:
                    module.port_order.append(name)
            if self.peek()[1] != ",":
                break
            self.take()
            if ansi and self.peek()[1] in ("input", "output", "inout"):
                return
        if not ansi:
            self.take(";")

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value) if "'" in value else constant_bits(f"32'd{value}")
        if kind != "name":
            raise CannotRun(f"{self.path}: unexpected {value!r} in an expression of {module.name}")
        name = self.take()
        if self.peek()[1] != "[":
            return bus_bits(name, module.bounds.get(name))
        self.take()
        first = int(self.take())
        if self.peek()[1] == ":":
            self.take()
            last = int(self.take())
            self.take("]")
            return bus_bits(name, (first, last))
        self.take("]")
        return [f"{name}[{first}]"]

    def assignments(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns += list(zip(reversed(left), reversed(right)))
            if self.take() == ";":
                return

    def instances(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        while True:
            name = self.take()
            if self.peek()[1] == "[":
                raise CannotRun(f"{self.path}: instance array {name} in {module.name}")
            self.take("(")
            connections = {}
            while self.peek()[1] != ")":
                if self.take() != ".":
                    raise CannotRun(f"{self.path}: {name} in {module.name} connects by position")
                pin = self.take()
                self.take("(")
                connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
            module.instances[name] = (cell, connections)
            if self.take() == ";":
                return


def read_cell_pins(paths):
    pins = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\S+)\s*\(.*?\)\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", match.group(2), re.M):
                for pin in declaration.group(2).split(","):
                    directions[pin.strip()] = declaration.group(1)
            pins[match.group(1)] = directions
    if not pins:
        raise CannotRun("no cell models were read")
    return pins


class Walk:
    def __init__(self):
        self.flops = 0
        self.inversions = 0
        self.complete = False
        self.stop = None
        self.through = []
        self.inner_breaks = []


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.indexed = {}
        self.chains = {}

    def role(self, cell):
        if cell in self.modules:
            return "partition"
        pins = self.cells.get(cell)
        if pins is None:
            return "unknown"
        if "SI" in pins and "SE" in pins:
            return "flop"
        if re.match(r"(BUF|HB)", cell) and set(pins) == {"A", "Y"}:
            return "buffer"
        if cell.startswith("INV") and set(pins) == {"A", "Y"}:
            return "inverter"
        return "logic"

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(re.sub(r"\[\d+\]$", "", pin))
        return self.cells.get(cell, {}).get(pin)

    def pin_bits(self, cell, pin, bits):
        if cell in self.modules:
            ports = self.modules[cell].port_bits(pin)
            return list(zip(reversed(ports), reversed(bits)))
        return [(pin, bit) for bit in bits[-1:]]

    def index(self, module):
        if module.name in self.indexed:
            return self.indexed[module.name]
        drivers = {}
        loads = {}
        for left, right in module.assigns:
            drivers[left] = ("assign", right, None)
            loads.setdefault(right, []).append(("assign", left, None))
        for name, (cell, connections) in module.instances.items():
            for pin, bits in connections.items():
                for pin_bit, net in self.pin_bits(cell, pin, bits):
                    direction = self.pin_direction(cell, pin_bit)
                    if direction == "output":
                        drivers[net] = ("instance", name, pin_bit)
                    elif direction == "input":
                        loads.setdefault(net, []).append(("instance", name, pin_bit))
        self.indexed[module.name] = (drivers, loads)
        return drivers, loads

    def net_on(self, module, instance, pin_bit):
        cell, connections = module.instances[instance]
        if cell in self.modules:
            port = re.sub(r"\[\d+\]$", "", pin_bit)
            for port_bit, net in self.pin_bits(cell, port, connections.get(port, [])):
                if port_bit == pin_bit:
                    return net
            return None
        bits = connections.get(pin_bit, [])
        return bits[-1] if bits else None

    def inverts(self, cell):
        outputs = [pin for pin, direction in self.cells[cell].items() if direction == "output"]
        return outputs == ["QN"]

    def chain(self, module_name, index):
        key = (module_name, index)
        if key not in self.chains:
            module = self.modules[module_name]
            back = self.walk_back(module, index)
            if back.complete:
                self.chains[key] = back
            else:
                # A cut chain keeps the length it would have whole, so that
                # the simulation is judged on it too.
                front = self.walk_forward(module, index)
                walk = Walk()
                walk.flops = front.flops + back.flops
                walk.inversions = front.inversions + back.inversions
                walk.through = front.through + back.through
                walk.inner_breaks = front.inner_breaks + back.inner_breaks
                walk.stop = f"{back.stop}, and {front.stop} ({front.flops} flops before the cut)"
                self.chains[key] = walk
        return self.chains[key]

    def enter_partition(self, walk, instance, cell, chain_index):
        inner = self.chain(cell, chain_index)
        walk.flops += inner.flops
        walk.inversions += inner.inversions
        walk.through.append(f"{instance} chain {chain_index}")
        if inner.stop:
            walk.inner_breaks.append(f"in {instance} chain {chain_index}, {inner.stop}")
        walk.inner_breaks += [f"in {instance}, {text}" for text in inner.inner_breaks]

    def walk_back(self, module, index):
        drivers, _ = self.index(module)
        start = f"scan_in[{index}]"
        net = f"scan_out[{index}]"
        walk = Walk()
        seen = set()
        where = f"scan_out[{index}]"
        while True:
            if net == start:
                walk.complete = True
                return walk
            if net is None:
                walk.stop = f"{where} is unconnected"
                return walk
            if net.startswith("'"):
                walk.stop = f"{where} is tied to {net[1:]}"
                return walk
            if net in seen:
                walk.stop = f"the chain loops at net {net}"
                return walk
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                what = "input port" if module.direction.get(re.sub(r"\[\d+\]$", "", net)) == "input" else "undriven net"
                walk.stop = f"{where} comes from the {what} {net}"
                return walk
            kind, source, pin = driver
            if kind == "assign":
                net = source
                continue
            cell, _ = module.instances[source]
            role = self.role(cell)
            if role in ("buffer", "inverter"):
                walk.inversions += role == "inverter"
                net = self.net_on(module, source, "A")
            elif role == "flop":
                walk.flops += 1
                walk.inversions += self.inverts(cell)
                where = f"the scan input of {source}"
                net = self.net_on(module, source, "SI")
            elif role == "partition" and re.fullmatch(r"scan_out\[\d+\]", pin):
                chain_index = int(pin[9:-1])
                self.enter_partition(walk, source, cell, chain_index)
                where = f"scan_in[{chain_index}] of {source}"
                net = self.net_on(module, source, f"scan_in[{chain_index}]")
            else:
                walk.stop = f"{where} is driven by {cell} {source}"
                return walk

    def walk_forward(self, module, index):
        _, loads = self.index(module)
        end = f"scan_out[{index}]"
        net = f"scan_in[{index}]"
        walk = Walk()
        where = f"scan_in[{index}]"
        visited = set()
        while True:
            found = []
            inversions = {net: 0}
            pending = [net]
            while pending:
                current = pending.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current == end:
                    found.append(("end", None, None, inversions[current]))
                for kind, target, pin in loads.get(current, []):
                    if kind == "assign":
                        inversions[target] = inversions[current]
                        pending.append(target)
                        continue
                    cell, _ = module.instances[target]
                    role = self.role(cell)
                    if role in ("buffer", "inverter"):
                        output = self.net_on(module, target, "Y")
                        if output is not None:
                            inversions[output] = inversions[current] + (role == "inverter")
                            pending.append(output)
                    elif role == "flop" and pin == "SI":
                        found.append(("flop", target, cell, inversions[current]))
                    elif role == "partition" and re.fullmatch(r"scan_in\[\d+\]", pin):
                        found.append(("partition", target, pin, inversions[current]))
            if len(found) != 1:
                walk.stop = (f"{where} feeds no further scan input" if not found
                             else f"{where} feeds {len(found)} scan inputs")
                return walk
            kind, target, detail, inverted = found[0]
            walk.inversions += inverted
            if kind == "end":
                walk.complete = True
                return walk
            cell, _ = module.instances[target]
            if kind == "flop":
                walk.flops += 1
                walk.inversions += self.inverts(cell)
                where = f"the output of {target}"
                net = self.net_on(module, target, "QN" if self.inverts(cell) else "Q")
            else:
                chain_index = int(detail[8:-1])
                self.enter_partition(walk, target, cell, chain_index)
                where = f"scan_out[{chain_index}] of {target}"
                net = self.net_on(module, target, f"scan_out[{chain_index}]")
            if net is None:
                walk.stop = f"{where} is unconnected"
                return walk


def read_design(netlists, cell_models, top):
    modules = {}
    for path in netlists:
        if not Path(path).is_file():
            raise CannotRun(f"no netlist {path}")
        text = Path(path).read_text(errors="replace")
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise CannotRun(f"module {module.name} is defined twice")
            modules[module.name] = module
    if top not in modules:
        raise CannotRun(f"no module {top} in {', '.join(netlists)}")
    return Design(modules, read_cell_pins(cell_models))


def trace_chains(design, top, expected_chains):
    module = design.modules[top]
    counts = {}
    for port in ("scan_in", "scan_out"):
        if port not in module.direction:
            raise CannotRun(f"{top} has no {port} port")
        counts[port] = len(module.port_bits(port))
    if counts["scan_in"] != counts["scan_out"]:
        raise CannotRun(f"{top} has {counts['scan_in']} scan inputs but {counts['scan_out']} scan outputs")

    findings = []
    if counts["scan_out"] != expected_chains:
        findings.append(Finding("missing", f"{top} has {counts['scan_out']} chains, {expected_chains} expected"))
    chains = []
    for index in range(counts["scan_out"]):
        walk = design.chain(top, index)
        chains.append(walk)
        through = f" through {', '.join(walk.through)}" if walk.through else ""
        polarity = "inverting" if walk.inversions % 2 else "not inverting"
        print(f"{NAME}: chain {index}: {walk.flops} flops{through}, {polarity}")
        if walk.flops == 0:
            findings.append(Finding("missing", f"chain {index}: no scan flop between scan_in[{index}] "
                                               f"and scan_out[{index}] ({walk.stop})"))
        elif walk.stop:
            findings.append(Finding("cut", f"chain {index}: cut in the netlist: {walk.stop}"))
        for text in walk.inner_breaks:
            findings.append(Finding("cut", f"chain {index}: cut in the netlist {text}"))
    return chains, findings


def write_bench(directory, top, module, chains):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    cycles = max(walk.flops for walk in chains) + MARGIN_CYCLES
    lengths = ", ".join(str(walk.flops) for walk in chains)
    inverted = ", ".join(f"1'b{walk.inversions % 2}" for walk in chains)
    (directory / "scan_shift_chains.svh").write_text(
        f"localparam real HALF_PERIOD_NS = {PERIOD_NS / 2};\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CYCLES = {cycles};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")

    # every clock port takes the one shift clock and every reset is held off
    connections = []
    for port in module.port_order:
        direction = module.direction.get(port)
        if port in ("scan_en", "scan_in", "scan_out"):
            signal = port
        elif direction == "output":
            signal = ""
        elif direction != "input":
            raise CannotRun(f"port {port} of {top} is {direction}, which the bench cannot drive")
        elif port.endswith("clk"):
            signal = "shift_clk"
        elif port.endswith("rst_n"):
            signal = "'1"
        else:
            signal = "'0"
        connections.append(f"    .{port}({signal})")
    (directory / "scan_shift_dut.svh").write_text(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\n")
    return cycles


LINE_FORMS = {
    "summary": re.compile(r"chain (\d+) length (\d+) compared (\d+) mismatches (\d+) unknown (\d+)"),
    "mismatch": re.compile(r"chain (\d+) mismatch at cycle (\d+): (\S) where (\S) was due"),
    "unknown": re.compile(r"chain (\d+) unknown at cycle (\d+)"),
    "shifted": re.compile(r"shifted (\d+) cycles"),
    "verdict": re.compile(r"(PASS|FAIL)"),
}


def parse(lines):
    parsed = {form: [] for form in LINE_FORMS}
    for number, text in checklib.harness_lines(lines, NAME):
        for form, pattern in LINE_FORMS.items():
            match = pattern.fullmatch(text)
            if match:
                parsed[form].append(match.groups())
                break
        else:
            raise CannotRun(f"unparsed testbench line {number}: {text}")
    return parsed


def judge(code, lines, log, chains, cycles):
    parsed = parse(lines)
    if len(parsed["verdict"]) != 1 or len(parsed["shifted"]) != 1:
        raise CannotRun(f"the testbench did not finish (exit {code}), last lines of {log}:\n{checklib.log_tail(lines)}")
    if int(parsed["shifted"][0][0]) != cycles:
        raise CannotRun(f"the testbench shifted {parsed['shifted'][0][0]} cycles, {cycles} were set")

    summaries = {int(values[0]): [int(value) for value in values[1:]] for values in parsed["summary"]}
    if sorted(summaries) != list(range(len(chains))) or len(parsed["summary"]) != len(chains):
        raise CannotRun(f"the testbench reported chains {sorted(summaries)}, {len(chains)} were set")
    print(f"{NAME}: shifted {cycles} cycles at {1000 / PERIOD_NS:.0f} MHz into {len(chains)} chains at once")

    findings = []
    for index, walk in enumerate(chains):
        length, compared, mismatches, unknown = summaries[index]
        if length != walk.flops:
            raise CannotRun(f"the testbench ran chain {index} at length {length}, the trace gives {walk.flops}")
        if compared == 0:
            raise CannotRun(f"nothing was compared on chain {index}")
        if unknown:
            first = [int(cycle) for chain, cycle in parsed["unknown"] if int(chain) == index]
            findings.append(Finding("unknown", f"chain {index}: scan_out[{index}] unknown in {unknown} of {compared} "
                                               f"cycles after the chain is filled, first at cycle {first[0]}"))
        if mismatches:
            first = [values for values in parsed["mismatch"] if int(values[0]) == index]
            _, cycle, seen, due = first[0]
            findings.append(Finding("mismatch", f"chain {index}: scan_out[{index}] differs from the pattern in "
                                                f"{mismatches} of {compared} cycles, first at cycle {cycle} "
                                                f"({seen} where {due} was due)"))
    if parsed["verdict"][0][0] == "FAIL" and not findings:
        raise CannotRun("the testbench failed without giving a reason")
    if parsed["verdict"][0][0] == "PASS" and findings:
        raise CannotRun("the testbench passed although chains differ")

    findings += checklib.exit_findings(code, lines, NAME, log, parsed["verdict"][0][0] == "FAIL")
    return findings


def chain_of(finding):
    match = re.match(r"chain (\d+):", finding.text)
    return int(match.group(1)) if match else None


def expected_failure(findings, expectation):
    settings = {}
    for line in Path(expectation).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, value = line.partition(" ")
            settings[key] = value.strip()
    for key in ("cut", "simulation"):
        if key not in settings:
            raise CannotRun(f"{expectation} gives no '{key}' line")

    flop = re.compile(rf"(?<![\w.$\]]){re.escape(settings['cut'])}(?![\w.$\[])")
    cut_chains = {chain_of(finding) for finding in findings if finding.kind == "cut" and flop.search(finding.text)}
    failed_chains = {chain_of(finding) for finding in findings}
    simulated = [finding for finding in findings if finding.kind == settings["simulation"]]
    for finding in findings:
        print(f"{NAME}: {finding.text}")
    if len(cut_chains) != 1 or None in failed_chains:
        print(f"{NAME}: FAIL, no single chain was found cut at {settings['cut']}, "
              f"so the edit may have matched nothing")
        return checklib.FAIL
    chain = cut_chains.pop()
    if failed_chains != {chain} or not any(chain_of(finding) == chain for finding in simulated):
        print(f"{NAME}: FAIL, chain {chain} should fail in simulation ({settings['simulation']}) and no other chain")
        return checklib.FAIL
    print(f"{NAME}: the bad input fails as it must, on chain {chain} alone")
    return checklib.PASS


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="the level's netlist, then those of its partitions")
    parser.add_argument("--cells", action="append", required=True, help="cell models, for pin directions")
    parser.add_argument("--bench-dir", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--expect", help="pass only on the failure this file describes, for a bad input")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    def body():
        design = read_design(arguments.netlist, arguments.cells, arguments.top)
        module = design.modules[arguments.top]
        chains, findings = trace_chains(design, arguments.top, arguments.chains)
        print(f"{NAME}: {arguments.top}, {len(chains)} chains, {sum(walk.flops for walk in chains)} scan flops traced")
        cycles = write_bench(arguments.bench_dir, arguments.top, module, chains)
        start = time.monotonic()
        code, lines = checklib.run_logged(command, arguments.log, arguments.timeout)
        findings += judge(code, lines, arguments.log, chains, cycles)
        print(f"{NAME}: the simulator took {time.monotonic() - start:.1f} s, log in {arguments.log}")
        if arguments.expect:
            return expected_failure(findings, arguments.expect)
        return checklib.finish(NAME, findings)

    return checklib.main_guard(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
