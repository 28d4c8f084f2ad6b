import gzip
import random
import re
from dataclasses import dataclass, field

CONSTANTS = {"1'b0": 0, "1'b1": 1}


class NetlistError(Exception):
    pass


@dataclass
class Cell:
    name: str
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)
    clocks: set = field(default_factory=set)
    buses: dict = field(default_factory=dict)
    bus_bits: dict = field(default_factory=dict)
    state: bool = False

    @property
    def combinational(self):
        return bool(not self.state and self.outputs and all(self.outputs.values()))

    def direction(self, pin):
        if pin in self.outputs:
            return "output"
        if pin in self.inputs:
            return "input"
        base = pin.split("[")[0]
        return self.buses.get(base)


def _open(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        types = {}
        with _open(path) as stream:
            stack = []
            cell = pin = bus = bus_type = None
            for line in stream:
                if "{" in line:
                    opened = group.match(line)
                    kind = opened.group(1) if opened else "other"
                    name = opened.group(2).strip().strip('"') if opened else ""
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, Cell(name))
                        pin = bus = None
                    elif kind == "bus" and cell is not None and stack[-2] == "cell":
                        bus = ("bus", name, {})
                    elif kind == "pin" and cell is not None and stack[-2] in ("cell", "bus"):
                        pin = ("pin", name, {})
                    elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                        cell.state = True
                    elif kind == "type":
                        bus_type = (name, {})
                else:
                    found = attribute.match(line)
                    if found and cell is not None:
                        key, value = found.groups()
                        if key == "clock_gating_integrated_cell":
                            cell.state = True
                        elif pin is not None and stack[-1] == "pin":
                            pin[2][key] = value.strip()
                        elif bus is not None and stack[-1] == "bus":
                            bus[2][key] = value.strip()
                    if found and bus_type is not None and stack[-1] == "type":
                        bus_type[1][found.group(1)] = found.group(2).strip()
                for _ in range(line.count("}")):
                    kind = stack.pop() if stack else None
                    if kind == "pin" and pin is not None and cell is not None:
                        _add_pin(cell, pin, types)
                        if bus is not None:
                            bus[2].setdefault("direction", pin[2].get("direction"))
                        pin = None
                    elif kind == "bus" and bus is not None and cell is not None:
                        _add_pin(cell, bus, types)
                        bus = None
                    elif kind == "type" and bus_type is not None:
                        types[bus_type[0]] = (int(bus_type[1]["bit_from"]), int(bus_type[1]["bit_to"]))
                        bus_type = None
                    elif kind == "cell" and len(stack) == 1:
                        cell = None
    return cells


def _add_pin(cell, pin, types):
    kind, name, attributes = pin
    direction = attributes.get("direction")
    if kind == "bus":
        cell.buses[name] = direction
        if attributes.get("bus_type") not in types:
            raise NetlistError(f"bus {name} of {cell.name} has no known bus_type")
        first, last = types[attributes["bus_type"]]
        step = -1 if first >= last else 1
        cell.bus_bits[name] = list(range(first, last + step, step))
        return
    if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
        cell.clocks.add(name)
    if direction == "output":
        cell.outputs[name] = attributes.get("function")
    elif direction == "input" and name not in cell.inputs:
        cell.inputs.append(name)


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if expression.strip() == "1":
        expression = "-1"
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    unknown = names - set(pins)
    if unknown:
        raise NetlistError(f"function {text!r} names {sorted(unknown)}, not pins")
    arguments = sorted(names)
    return arguments, eval(f"lambda {', '.join(arguments)}: {expression}")


_token = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in _token.finditer(text + " "):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


@dataclass
class Instance:
    name: str
    master: str
    pins: dict


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self._parse(path)
        self._connect()

    def _parse(self, path):
        with _open(path) as stream:
            tokens = list(_tokens(stream.read()))
        position = 0

        def peek():
            return tokens[position] if position < len(tokens) else ("end", "")

        def take(expected=None):
            nonlocal position
            token = peek()
            if expected is not None and token[1] != expected:
                raise NetlistError(f"{path}: expected {expected!r}, found {token[1]!r}")
            position += 1
            return token

        def bit_range():
            take("[")
            high = int(take()[1])
            low = high
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
            take("]")
            return high, low

        def reference():
            token = take()
            if token[0] == "const":
                return self._constant_bits(token[1])
            if token[1] == "{":
                bits = []
                while True:
                    bits.extend(reference())
                    if take()[1] == "}":
                        return bits
            name = token[1]
            if peek()[1] == "[":
                high, low = bit_range()
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            if "[" not in name and name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            return [name]

        modules = 0
        while peek()[0] != "end":
            token = take()
            if token[1] == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{path}: more than one module")
                self.top = take()[1]
                while take()[1] != ";":
                    pass
            elif token[1] in ("input", "output", "inout", "wire"):
                span = bit_range() if peek()[1] == "[" else None
                while True:
                    name = take()[1]
                    if span:
                        self.ranges[name] = span
                    if token[1] != "wire":
                        high, low = span or (None, None)
                        bits = [name] if span is None else [f"{name}[{i}]" for i in range(high, low + (-1 if high >= low else 1), -1 if high >= low else 1)]
                        for bit in bits:
                            self.ports[bit] = token[1]
                    if take()[1] == ";":
                        break
            elif token[1] == "assign":
                left = reference()
                take("=")
                right = reference()
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            elif token[1] == "endmodule":
                continue
            elif token[0] == "name":
                master = token[1]
                name = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    bits = reference() if peek()[1] != ")" else []
                    take(")")
                    cell = self.library.get(master)
                    if cell is not None and pin in cell.bus_bits:
                        indices = cell.bus_bits[pin]
                        if len(indices) != len(bits):
                            raise NetlistError(f"{path}: {len(bits)} bits on {master} pin {pin} of {len(indices)}")
                        for index, bit in zip(indices, bits):
                            pins[f"{pin}[{index}]"] = bit
                    elif len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        raise NetlistError(f"{path}: {len(bits)} bits on pin {pin} of {master}, which is no bus")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                if name in self.instances:
                    raise NetlistError(f"{path}: instance {name} twice")
                self.instances[name] = Instance(name, master, pins)
            else:
                raise NetlistError(f"{path}: cannot read {token[1]!r}")

    @staticmethod
    def _constant_bits(text):
        width, value = text.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]

    def cell(self, instance):
        cell = self.library.get(instance.master)
        if cell is None:
            raise NetlistError(f"{self.path}: no Liberty view of {instance.master} ({instance.name})")
        return cell

    def _connect(self):
        self.alias = {}
        for left, right in self.assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            elif direction == "output":
                self.loads.setdefault(self.net(port), []).append(("port", port))
        for instance in self.instances.values():
            cell = self.cell(instance)
            for pin, net in instance.pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    raise NetlistError(f"{self.path}: {instance.master} has no pin {pin} ({instance.name})")
                if direction == "output":
                    if net in self.driver:
                        raise NetlistError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(self.net(net), []).append((instance.name, pin))

    def net(self, name):
        seen = 0
        while name in self.alias:
            name = self.alias[name]
            seen += 1
            if seen > 64:
                raise NetlistError(f"{self.path}: assign loop at {name}")
        return name

    def is_state(self, instance):
        return not self.cell(instance).combinational

    def leaf_name(self, net):
        """The name a net goes by in every netlist: a port, a constant or a state element's pin."""
        net = self.net(net)
        if net in CONSTANTS:
            return net
        source = self.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return f"port {source[1]}"
        instance = self.instances[source[0]]
        if self.is_state(instance):
            return f"{instance.name}/{source[1]}"
        return None

    def endpoints(self):
        """Data inputs of state elements and output ports, with the net that feeds each."""
        points = {}
        for port, direction in self.ports.items():
            if direction == "output":
                points[f"port {port}"] = self.net(port)
        for instance in self.instances.values():
            cell = self.cell(instance)
            if cell.combinational:
                continue
            for pin, net in instance.pins.items():
                if cell.direction(pin) == "input" and pin not in cell.clocks:
                    points[f"{instance.name}/{pin}"] = self.net(net)
        return points

    def order(self):
        """Combinational instances, each after the drivers of its inputs."""
        pending = {}
        ready = []
        users = {}
        for instance in self.instances.values():
            cell = self.cell(instance)
            if not cell.combinational:
                continue
            count = 0
            for pin, net in instance.pins.items():
                if cell.direction(pin) != "input":
                    continue
                source = self.driver.get(self.net(net))
                if source and source[0] != "port" and self.cell(self.instances[source[0]]).combinational:
                    count += 1
                    users.setdefault(source[0], []).append(instance.name)
            pending[instance.name] = count
            if count == 0:
                ready.append(instance.name)
        result = []
        while ready:
            name = ready.pop()
            result.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(result) != len(pending):
            raise NetlistError(f"{self.path}: combinational loop through {len(pending) - len(result)} cells")
        return result


class Simulation:
    """Bit-parallel values of every net, from random values at the leaves."""

    def __init__(self, netlist, leaves, width, forced=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.values = {}
        self.functions = {}
        forced = forced or {}
        for net, source in netlist.driver.items():
            leaf = netlist.leaf_name(net)
            if leaf is not None:
                self.values[net] = forced[net] if net in forced else leaves(leaf)
        for name, value in CONSTANTS.items():
            self.values[name] = self.mask if value else 0
        self.sequence = netlist.order()
        for name in self.sequence:
            self._evaluate(name, forced)

    def forcing(self, forced):
        """Values with some nets forced, recomputed only in their fan-out."""
        netlist = self.netlist
        if not hasattr(self, "position"):
            self.position = {name: index for index, name in enumerate(self.sequence)}
        trial = object.__new__(Simulation)
        trial.netlist = netlist
        trial.width = self.width
        trial.mask = self.mask
        trial.functions = self.functions
        trial.sequence = self.sequence
        trial.position = self.position
        trial.values = dict(self.values)
        pending = set()
        for net, value in forced.items():
            net = netlist.net(net)
            trial.values[net] = value
            for load, _ in netlist.loads.get(net, []):
                if load in self.position:
                    pending.add(load)
        queue = sorted(pending, key=self.position.get)
        done = set()
        while queue:
            name = queue.pop(0)
            if name in done:
                continue
            done.add(name)
            before = {net: trial.values.get(net) for net in self._outputs(name)}
            trial._evaluate(name, forced)
            grown = False
            for net, value in before.items():
                if trial.values.get(net) != value:
                    for load, _ in netlist.loads.get(net, []):
                        if load in self.position and load not in done:
                            queue.append(load)
                            grown = True
            if grown:
                queue.sort(key=self.position.get)
        return trial

    def _outputs(self, name):
        instance = self.netlist.instances[name]
        cell = self.netlist.cell(instance)
        return [self.netlist.net(net) for pin, net in instance.pins.items() if cell.direction(pin) == "output"]

    def function(self, master):
        if master not in self.functions:
            cell = self.netlist.library[master]
            self.functions[master] = {pin: compile_function(text, cell.inputs) for pin, text in cell.outputs.items()}
        return self.functions[master]

    def _evaluate(self, name, forced):
        instance = self.netlist.instances[name]
        for pin, (arguments, function) in self.function(instance.master).items():
            net = instance.pins.get(pin)
            if net is None:
                continue
            if net in forced:
                self.values[net] = forced[net]
                continue
            inputs = []
            for argument in arguments:
                source = instance.pins.get(argument)
                if source is None:
                    raise NetlistError(f"{self.netlist.path}: {name}/{argument} is not connected")
                inputs.append(self.value(source))
            self.values[net] = function(*inputs) & self.mask

    def value(self, net):
        net = self.netlist.net(net)
        if net not in self.values:
            raise NetlistError(f"{self.netlist.path}: net {net} has no driver")
        return self.values[net]


class Leaves:
    """Random leaf values in blocks of 4096 patterns. Wide ANDs and compares
    never switch under even odds, so most blocks tilt every leaf one way or
    each leaf its own way."""

    BLOCK = 4096
    TILTS = (1, 3, 6, 9)

    def __init__(self, width, seed, directed=()):
        if width % self.BLOCK:
            raise NetlistError(f"patterns must be a multiple of {self.BLOCK}")
        self.random_width = width
        self.directed = list(directed)
        self.width = width + -(-len(self.directed) // self.BLOCK) * self.BLOCK
        self.random = random.Random(seed)
        self.values = {}
        self.directed_bits = {}
        for index, assignment in enumerate(self.directed):
            for leaf, bit in assignment.items():
                ones, known = self.directed_bits.get(leaf, (0, 0))
                self.directed_bits[leaf] = (ones | (bit << index), known | (1 << index))
        blocks = self.random_width // self.BLOCK
        self.plan = []
        for block in range(blocks):
            if block % 4 == 0:
                self.plan.append(None)
            elif block % 4 == 1:
                self.plan.append("each")
            else:
                self.plan.append((self.random.choice(self.TILTS), self.random.random() < 0.5))

    def _bits(self, tilt, high):
        value = self.random.getrandbits(self.BLOCK)
        for _ in range(tilt - 1):
            value &= self.random.getrandbits(self.BLOCK)
        return value ^ ((1 << self.BLOCK) - 1) if high else value

    def __call__(self, name):
        if name not in self.values:
            value = 0
            for index, plan in enumerate(self.plan):
                if plan is None:
                    bits = self._bits(1, False)
                elif plan == "each":
                    bits = self._bits(self.random.choice(self.TILTS), self.random.random() < 0.5)
                else:
                    bits = self._bits(*plan)
                value |= bits << (index * self.BLOCK)
            extra = self.width - self.random_width
            if extra:
                ones, known = self.directed_bits.get(name, (0, 0))
                bits = (self.random.getrandbits(extra) & ~known) | ones
                value |= bits << self.random_width
            self.values[name] = value
        return self.values[name]


class Justifier:
    """Leaf values that set a net to a given value, found by walking back
    through prime cubes of each gate at random. Compares and decoders that
    random patterns never switch get patterns of their own this way."""

    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.random = random.Random(seed)
        self.cubes = {}

    def _cubes(self, master, pin, value):
        key = (master, pin, value)
        if key not in self.cubes:
            cell = self.netlist.library[master]
            arguments, function = compile_function(cell.outputs[pin], cell.inputs)
            count = len(arguments)
            truth = {}
            for bits in range(1 << count):
                inputs = [(bits >> index) & 1 for index in range(count)]
                truth[bits] = function(*[-1 if bit else 0 for bit in inputs]) & 1
            valid = []
            for code in range(3 ** count):
                cube = []
                rest = code
                for _ in range(count):
                    cube.append(rest % 3)
                    rest //= 3
                free = [index for index, literal in enumerate(cube) if literal == 2]
                fixed = sum(1 << index for index, literal in enumerate(cube) if literal == 1)
                if all(truth[fixed | sum(1 << free[i] for i in range(len(free)) if (choice >> i) & 1)] == value
                       for choice in range(1 << len(free))):
                    valid.append(tuple(cube))
            valid_set = set(valid)
            primes = [cube for cube in valid
                      if not any(literal != 2 and cube[:index] + (2,) + cube[index + 1:] in valid_set
                                 for index, literal in enumerate(cube))]
            self.cubes[key] = (arguments, primes)
        return self.cubes[key]

    def justify(self, net, value, limit=5000):
        """A partial assignment of leaves, or None where this try ran into a conflict."""
        netlist = self.netlist
        assigned = {}
        leaves = {}
        stack = [(netlist.net(net), value)]
        steps = 0
        while stack:
            steps += 1
            if steps > limit:
                return None
            net, value = stack.pop()
            if net in assigned:
                if assigned[net] != value:
                    return None
                continue
            assigned[net] = value
            if net in CONSTANTS:
                if CONSTANTS[net] != value:
                    return None
                continue
            leaf = netlist.leaf_name(net)
            if leaf is not None:
                leaves[leaf] = value
                continue
            source = netlist.driver.get(net)
            if source is None:
                return None
            instance = netlist.instances[source[0]]
            arguments, primes = self._cubes(instance.master, source[1], value)
            if not primes:
                return None
            cube = self.random.choice(primes)
            for argument, literal in zip(arguments, cube):
                if literal != 2:
                    stack.append((netlist.net(instance.pins[argument]), literal))
        return leaves
