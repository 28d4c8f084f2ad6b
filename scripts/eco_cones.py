import argparse
import copy
import fnmatch
import sys
import time
from pathlib import Path

from eco_netlist import CONSTANTS, Instance, Justifier, Leaves, Netlist, NetlistError, Simulation, read_liberty


SCAN_PINS = ("SI", "SE")


class PatchError(Exception):
    pass


def informative(value, width, floor):
    ones = value.bit_count()
    return floor <= ones <= width - floor


class Design:
    """A netlist with its simulated values and the fan-in and fan-out of its nets."""

    def __init__(self, netlist, leaves, width, forced=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.simulation = Simulation(netlist, leaves, width, forced)
        self.values = self.simulation.values
        self.endpoints = netlist.endpoints()

    def forcing(self, forced):
        trial = Design.__new__(Design)
        trial.netlist = self.netlist
        trial.width = self.width
        trial.mask = self.mask
        trial.simulation = self.simulation.forcing(forced)
        trial.values = trial.simulation.values
        trial.endpoints = self.endpoints
        return trial

    def value(self, net):
        return self.simulation.value(net)

    def inputs_of(self, instance_name):
        instance = self.netlist.instances[instance_name]
        cell = self.netlist.cell(instance)
        return [self.netlist.net(net) for pin, net in instance.pins.items() if cell.direction(pin) == "input"]

    def outputs_of(self, instance_name):
        instance = self.netlist.instances[instance_name]
        cell = self.netlist.cell(instance)
        return [self.netlist.net(net) for pin, net in instance.pins.items() if cell.direction(pin) == "output"]

    def combinational_driver(self, net):
        source = self.netlist.driver.get(self.netlist.net(net))
        if source is None or source[0] == "port":
            return None
        instance = self.netlist.instances[source[0]]
        return source[0] if self.netlist.cell(instance).combinational else None

    def fan_in(self, nets):
        seen = set()
        stack = [self.netlist.net(net) for net in nets]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.combinational_driver(net)
            if driver is not None:
                stack.extend(self.inputs_of(driver))
        return seen

    def fan_out(self, nets):
        seen = set()
        stack = [self.netlist.net(net) for net in nets]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.netlist.loads.get(net, []):
                if load == "port":
                    continue
                instance = self.netlist.instances[load]
                if self.netlist.cell(instance).combinational:
                    stack.extend(self.outputs_of(load))
        return seen


def compare(first, second, ignored):
    """Endpoints that both designs have and that differ, and those that only the second has."""
    differ = []
    for point, net in second.endpoints.items():
        if any(fnmatch.fnmatchcase(point, pattern) for pattern in ignored):
            continue
        if point in first.endpoints and first.value(first.endpoints[point]) != second.value(net):
            differ.append(point)
    new = sorted(set(second.endpoints) - set(first.endpoints))
    return sorted(differ), new


class Patch:
    def __init__(self, layout, eco, arguments):
        self.layout = layout
        self.eco = eco
        self.width = layout.width
        self.mask = layout.mask
        self.floor = arguments.floor
        self.prefix = arguments.prefix
        self.inverter = arguments.inverter
        self.cells = []
        self.flops = []
        self.connections = []
        self.redrives = []
        self.rewires = []
        self.built = {}
        self.instance_copies = {}
        self.forbidden = set()
        self.target_values = {}
        self.new_flops = {}
        self.peers = {}
        self.count = 0
        self.taken = set(layout.netlist.instances)
        self._index()

    def _index(self):
        self.by_value = {}
        for net, value in self.layout.values.items():
            if net in CONSTANTS or not informative(value, self.width, self.floor):
                continue
            self.by_value.setdefault(value, []).append(net)

    def fresh(self, kind):
        while True:
            self.count += 1
            name = f"{self.prefix}_{kind}_{self.count}"
            if name not in self.taken:
                self.taken.add(name)
                return name

    def reference(self, net):
        """How the layout script finds an existing net: the port or the output pin that drives it."""
        netlist = self.layout.netlist
        net = netlist.net(net)
        source = netlist.driver.get(net)
        if source is None:
            raise PatchError(f"layout net {net} has no driver to name it by")
        if source[0] == "port":
            return ["port", source[1]]
        return ["pin", source[0], source[1]]

    def existing(self, value):
        for net in self.by_value.get(value, []):
            if net not in self.forbidden:
                return net
        return None

    def realize(self, net):
        """A reference to a net of the patched layout that carries the ECO netlist's net."""
        netlist = self.eco.netlist
        net = netlist.net(net)
        if net in self.built:
            return self.built[net]
        value = self.eco.value(net)
        leaf = netlist.leaf_name(net)
        if leaf is not None and leaf in CONSTANTS:
            raise PatchError(f"ECO net {net} is a bare constant; synthesis should have given it a tie cell")
        result = None
        if value in self.target_values:
            result = self.reference(self.target_values[value])
        elif leaf is not None and leaf.startswith("port "):
            result = self._port(leaf[5:], value)
        elif leaf is not None:
            result = self._leaf(net, leaf)
        if result is None and informative(value, self.width, self.floor):
            match = self.existing(value)
            if match is not None:
                result = self.reference(match)
            else:
                match = self.existing(value ^ self.mask)
                if match is not None:
                    result = self._invert(self.reference(match))
        if result is None:
            result = self._copy(net)
        self.built[net] = result
        return result

    def _port(self, port, value):
        """An input, through its buffers where the layout has them, so that the
        port keeps its buffer and the hold cells behind it."""
        if self.layout.netlist.ports.get(port) != "input":
            raise PatchError(f"ECO input port {port} is not an input of the layout")
        for net in self.by_value.get(value, []):
            if net not in self.forbidden and self.layout.combinational_driver(net) is not None:
                return self.reference(net)
        return ["port", port]

    def _leaf(self, net, leaf):
        instance_name, pin = leaf.rsplit("/", 1)
        if instance_name in self.layout.netlist.instances:
            layout_instance = self.layout.netlist.instances[instance_name]
            if pin not in layout_instance.pins:
                raise PatchError(f"layout instance {instance_name} has no output {pin}")
            return ["pin", instance_name, pin]
        if instance_name in self.new_flops:
            return self._copy(net)
        raise PatchError(f"ECO state element {instance_name} is neither in the layout nor a new flop")

    def _invert(self, source):
        name = self.fresh("cell")
        output = self.fresh("net")
        self.cells.append(["cell", name, self.inverter])
        self.connections.append(["connect", name, "A", source])
        self.connections.append(["connect", name, "Y", ["new", output]])
        return ["new", output]

    def _copy(self, net):
        netlist = self.eco.netlist
        instance_name, pin = netlist.driver[net]
        instance = netlist.instances[instance_name]
        cell = netlist.cell(instance)
        if instance_name not in self.instance_copies:
            if instance_name in self.new_flops:
                name = instance_name
                self.flops.append(["flop", name, instance.master, self.new_flops[instance_name]])
            elif cell.combinational:
                name = self.fresh("cell")
                self.cells.append(["cell", name, instance.master])
            else:
                raise PatchError(f"ECO cone reaches state element {instance_name} ({instance.master}), which is not new")
            outputs = {}
            for output_pin, output_net in instance.pins.items():
                if cell.direction(output_pin) == "output":
                    outputs[netlist.net(output_net)] = ["new", self.fresh("net")]
                    self.connections.append(["connect", name, output_pin, outputs[netlist.net(output_net)]])
            self.instance_copies[instance_name] = (name, outputs)
            for output_net, reference in outputs.items():
                self.built[output_net] = reference
            for input_pin, input_net in instance.pins.items():
                if cell.direction(input_pin) == "input" and input_pin not in cell.clocks:
                    self.connections.append(["connect", name, input_pin, self.realize(input_net)])
        return self.instance_copies[instance_name][1][net]


def clock_source(design, net):
    """The port or clock gate whose clock reaches a pin, through buffers and inverters."""
    netlist = design.netlist
    for _ in range(64):
        net = netlist.net(net)
        source = netlist.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return f"port {source[1]}"
        instance = netlist.instances[source[0]]
        cell = netlist.cell(instance)
        if not cell.combinational or len(cell.inputs) != 1:
            return f"{source[0]}/{source[1]}"
        net = instance.pins[cell.inputs[0]]
    return None


def flop_peers(layout, eco, name):
    eco_instance = eco.netlist.instances[name]
    cell = eco.netlist.cell(eco_instance)
    clock_pins = sorted(cell.clocks)
    if len(clock_pins) != 1:
        raise PatchError(f"new flop {name} has clock pins {clock_pins}")
    source = clock_source(eco, eco_instance.pins[clock_pins[0]])
    if source is None:
        raise PatchError(f"no clock source found for new flop {name}")
    peers = []
    for instance in layout.netlist.instances.values():
        layout_cell = layout.netlist.cell(instance)
        if layout_cell.combinational or "CLK" not in instance.pins or "SI" not in instance.pins:
            continue
        # spare flops are on no chain and stay free for a metal change
        if instance.name.startswith("spare_"):
            continue
        if clock_source(layout, instance.pins["CLK"]) == source:
            peers.append(instance.name)
    if not peers:
        raise PatchError(f"no scan flop of the layout is clocked from {source}, as new flop {name} is")
    return source, sorted(peers)


def dead_cells(layout, redriven, rewired, reads):
    """Layout cells that drive nothing once the patch is in: the old drivers and their cones."""
    netlist = layout.netlist
    loads = {net: len(points) for net, points in netlist.loads.items()}
    for net, count in reads.items():
        loads[net] = loads.get(net, 0) + count
    for driver in redriven:
        loads[driver] = reads.get(driver, 0)
    for net in rewired:
        loads[net] -= 1
    dead = set()
    stack = [net for net in set(redriven) | set(rewired) if loads[net] == 0]
    while stack:
        net = stack.pop()
        name = layout.combinational_driver(net)
        if name is None or name in dead:
            continue
        if any(loads.get(output, 0) > 0 for output in layout.outputs_of(name)):
            continue
        dead.add(name)
        for input_net in layout.inputs_of(name):
            loads[input_net] -= 1
            if loads[input_net] == 0:
                stack.append(input_net)
    return sorted(dead)


def patched_netlist(layout_netlist, records, removed):
    """The layout netlist with the patch applied, as the layout script applies it."""
    netlist = copy.copy(layout_netlist)
    netlist.instances = {name: Instance(name, instance.master, dict(instance.pins))
                         for name, instance in layout_netlist.instances.items() if name not in removed}
    taken_over = {}

    def net_of(reference):
        if reference[0] == "new":
            return taken_over.get(reference[1], "new " + reference[1])
        if reference[0] == "port":
            return layout_netlist.net(reference[1])
        return netlist.instances[reference[1]].pins[reference[2]]

    for record in records:
        kind = record[0]
        if kind in ("cell", "flop"):
            netlist.instances[record[1]] = Instance(record[1], record[2], {})
        elif kind == "redrive":
            _, (_, name, pin), (_, new) = record
            net = layout_netlist.net(netlist.instances[name].pins[pin])
            netlist.instances[name].pins[pin] = f"new {new}_prior"
            taken_over[new] = net
            for instance in netlist.instances.values():
                for scan_pin in SCAN_PINS:
                    if scan_pin in instance.pins and layout_netlist.net(instance.pins[scan_pin]) == net:
                        instance.pins[scan_pin] = f"new {new}_prior"
        elif kind == "takeover":
            _, source, (_, new) = record
            net = net_of(source)
            for instance in netlist.instances.values():
                cell = netlist.cell(instance)
                for pin, other in instance.pins.items():
                    if layout_netlist.net(other) == net and cell.direction(pin) == "input" and pin not in SCAN_PINS:
                        instance.pins[pin] = "new " + new
        elif kind in ("connect", "rewire"):
            _, name, pin, reference = record
            netlist.instances[name].pins[pin] = net_of(reference)
    netlist._connect()
    return netlist


def substitutable(design, net):
    """A net whose loads the patch can take over: driven by a gate, or by an
    input or a state element that drives no output port."""
    source = design.netlist.driver.get(net)
    if source is None or net in CONSTANTS:
        return False
    if design.combinational_driver(net) is not None:
        return True
    return not any(load == "port" for load, _ in design.netlist.loads.get(net, []))


def search(layout_netlist, layout, eco, leaves, arguments, log):
    """Layout nets that, given the ECO netlist's function of a similar net,
    put right endpoints that differ and break none. Nets whose fan-out holds
    the most such endpoints are tried first, each with the ECO net nearest
    to it, and the first that serves is taken."""
    changed, new_points = compare(layout, eco, arguments.ignore)
    log(f"endpoints that differ: {len(changed)}; new endpoints: {len(new_points)}")
    substitutions = []
    forced = {}
    current = layout
    tried = set()
    attempts = {}
    budget = arguments.tries
    while changed and budget > 0:
        eco_cone = eco.fan_in([eco.endpoints[point] for point in changed])
        present = set(current.values.values())
        candidates = []
        for instance_name in eco.simulation.sequence:
            for output in eco.outputs_of(instance_name):
                value = eco.value(output)
                if output in eco_cone and value not in present and value ^ eco.mask not in present:
                    candidates.append(output)
        coverage = {}
        for point in changed:
            for net in current.fan_in([current.endpoints[point]]):
                if net not in forced and substitutable(current, net):
                    coverage[net] = coverage.get(net, 0) + 1
        targets = sorted(coverage, key=lambda net: (-coverage[net], net))[:arguments.targets]
        # An ECO net built from the target's own function is the likeliest
        # new version of it, the one with the smallest cone first.
        cone_values = {net: {eco.value(other) for other in eco.fan_in([net])} for net in candidates}
        scored = []
        for target in targets:
            old = current.value(target)
            best = None
            for net in candidates:
                value = eco.value(net)
                built_on = old in cone_values[net] or old ^ eco.mask in cone_values[net]
                for inverted in (False, True):
                    distance = (old ^ value ^ (eco.mask if inverted else 0)).bit_count()
                    rank = (not built_on, len(cone_values[net]) if built_on else 0, distance)
                    if (net, target, inverted) not in tried and (best is None or rank < best[0]):
                        best = (rank, net, inverted)
            if best is not None:
                # a port keeps its own buffer, and a flop its output net, where a gate serves
                gate = current.combinational_driver(target) is not None
                scored.append((best[0][0], -coverage[target], not gate, best[0], best[1], target, best[2]))
        scored.sort()
        chosen = None
        for _, _, _, (_, _, distance), net, target, inverted in scored:
            if budget == 0:
                break
            if attempts.get(target, 0) >= 3:
                continue
            budget -= 1
            attempts[target] = attempts.get(target, 0) + 1
            tried.add((net, target, inverted))
            value = eco.value(net) ^ (eco.mask if inverted else 0)
            trial = current.forcing({target: value})
            still, _ = compare(trial, eco, arguments.ignore)
            fixed = set(changed) - set(still)
            broken = set(still) - set(changed)
            log(f"  try {target} := {'~' if inverted else ''}{net} (reaches {coverage[target]}, distance {distance}): "
                f"fixes {len(fixed)}, breaks {len(broken)}")
            if fixed and not broken:
                chosen = (net, target, inverted, trial, fixed)
                break
        if chosen is None:
            break
        net, target, inverted, current, fixed = chosen
        forced[target] = eco.value(net) ^ (eco.mask if inverted else 0)
        substitutions.append((target, net, inverted, sorted(fixed)))
        changed = sorted(set(changed) - fixed)
        log(f"substitute layout net {target} with ECO net {net}{' inverted' if inverted else ''}: "
            f"{len(fixed)} endpoints fixed, {len(changed)} left")
    return substitutions, changed, new_points, current


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from two synthesized netlists and a layout netlist.")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO RTL")
    parser.add_argument("--layout", required=True, help="Verilog of the routed database")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--ignore", action="append", default=[], help="endpoints left out, such as 'port scan_out*'")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--floor", type=int, default=64, help="fewest ones and zeros of a net that may be shared")
    parser.add_argument("--aimed", type=int, default=32, help="aimed patterns for each net that random ones leave still")
    parser.add_argument("--tries", type=int, default=200, help="substitutions simulated, at most")
    parser.add_argument("--targets", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    started = time.time()
    lines = []

    def log(text):
        lines.append(text)
        print(text, flush=True)

    try:
        library = read_liberty(arguments.liberty)
        base_netlist = Netlist(arguments.base, library)
        eco_netlist = Netlist(arguments.eco, library)
        layout_netlist = Netlist(arguments.layout, library)
        # Random patterns first, then patterns aimed at the nets of either
        # netlist that those left at one value nearly always.
        leaves = Leaves(arguments.patterns, arguments.seed)
        directed = []
        for netlist in (eco_netlist, layout_netlist):
            design = Design(netlist, leaves, arguments.patterns)
            justifier = Justifier(netlist, arguments.seed)
            for net, value in design.values.items():
                ones = value.bit_count()
                if net in CONSTANTS or arguments.floor <= ones <= arguments.patterns - arguments.floor:
                    continue
                for _ in range(arguments.aimed):
                    assignment = justifier.justify(net, 1 if ones < arguments.floor else 0)
                    if assignment:
                        directed.append(assignment)
        leaves = Leaves(arguments.patterns, arguments.seed, directed)
        width = leaves.width
        base = Design(base_netlist, leaves, width)
        eco = Design(eco_netlist, leaves, width)
        layout = Design(layout_netlist, leaves, width)
        log(f"netlists: base {len(base_netlist.instances)} cells, ECO {len(eco_netlist.instances)}, "
            f"layout {len(layout_netlist.instances)}; {arguments.patterns} random patterns and {len(directed)} aimed ones")

        mismatch, _ = compare(base, layout, arguments.ignore)
        layout_only = [point for point in base.endpoints if point not in layout.endpoints]
        if mismatch or layout_only:
            raise PatchError(f"the layout is not the base netlist: {len(mismatch)} endpoints differ "
                             f"({', '.join(mismatch[:5])}), {len(layout_only)} missing ({', '.join(layout_only[:5])})")

        removed = sorted(name for name, instance in base_netlist.instances.items()
                         if not base_netlist.cell(instance).combinational and name not in eco_netlist.instances)
        if removed:
            raise PatchError(f"the ECO removes state elements, which this script does not handle: {', '.join(removed[:10])}")
        for name, instance in eco_netlist.instances.items():
            if eco_netlist.cell(instance).combinational or name not in base_netlist.instances:
                continue
            if base_netlist.instances[name].master.split("x")[0] != instance.master.split("x")[0]:
                raise PatchError(f"state element {name} changes kind, {base_netlist.instances[name].master} to {instance.master}")
        base_ports = set(base_netlist.ports.items())
        if set(eco_netlist.ports.items()) != base_ports:
            raise PatchError("the ECO changes the ports, which must stay as they are")

        changed, new_points = compare(base, eco, arguments.ignore)
        log(f"ECO against base: {len(changed)} endpoints changed, {len(new_points)} new")
        for point in changed:
            log(f"  changed {point}")
        for point in new_points:
            log(f"  new {point}")

        new_flops = {}
        for name, instance in eco_netlist.instances.items():
            if eco_netlist.cell(instance).combinational or name in base_netlist.instances:
                continue
            if not instance.master.startswith("DFF"):
                raise PatchError(f"new state element {name} is a {instance.master}; only flops can be added")
            new_flops[name] = None

        substitutions, left, _, _ = search(layout_netlist, layout, eco, leaves, arguments, log)

        patch = Patch(layout, eco, arguments)
        patch.new_flops = new_flops
        for name in new_flops:
            source, peers = flop_peers(layout, eco, name)
            new_flops[name] = source
            patch.peers[name] = peers
            log(f"new flop {name}: {eco_netlist.instances[name].master} on {source}, {len(peers)} scan flops beside it")

        targets = {target for target, _, _, _ in substitutions}
        patch.forbidden = layout.fan_out(targets) - targets
        patch.target_values = {layout.value(target): target for target in targets}

        for target, net, inverted, fixed in substitutions:
            reference = patch.reference(target)
            built = patch.realize(net)
            if inverted:
                built = patch._invert(built)
            if built[0] != "new":
                raise PatchError(f"substitute for {target} is an existing net; the patch would add nothing")
            # A gate's net keeps its loads and gets the new driver; the loads
            # of a port's or a flop's net move to the new net instead.
            kind = "redrive" if layout.combinational_driver(target) is not None else "takeover"
            patch.redrives.append([kind, reference, built])

        for point in left:
            instance_name, pin = point.rsplit("/", 1) if not point.startswith("port ") else (None, point[5:])
            if instance_name is None:
                raise PatchError(f"output {pin} changes, and this script re-drives register pins only")
            patch.forbidden.add(layout_netlist.net(layout_netlist.instances[instance_name].pins[pin]))
            patch.rewires.append(["rewire", instance_name, pin, patch.realize(eco.endpoints[point])])

        for name in new_flops:
            if name not in patch.instance_copies:
                patch.realize(eco_netlist.net(next(net for pin, net in eco_netlist.instances[name].pins.items()
                                                    if eco_netlist.cell(eco_netlist.instances[name]).direction(pin) == "output")))

        reads = {}
        for record in patch.connections:
            if record[3][0] == "pin":
                net = layout_netlist.net(layout_netlist.instances[record[3][1]].pins[record[3][2]])
                reads[net] = reads.get(net, 0) + 1
        redriven = [layout_netlist.net(target) for target, _, _, _ in substitutions]
        rewired = [layout_netlist.net(layout_netlist.instances[instance].pins[pin]) for _, instance, pin, _ in patch.rewires]
        removed_cells = dead_cells(layout, redriven, rewired, reads)

        records = patch.cells + patch.flops + patch.redrives + patch.connections + patch.rewires
        patched = Design(patched_netlist(layout_netlist, records, removed_cells), leaves, width)
        differ, missing = compare(patched, eco, arguments.ignore)
        if differ or missing:
            raise PatchError(f"the patched layout netlist still differs from the ECO netlist at {len(differ) + len(missing)} "
                             f"endpoints: {', '.join((differ + missing)[:5])}")
        for name, instance in layout_netlist.instances.items():
            for pin in SCAN_PINS:
                if pin in instance.pins and name in patched.netlist.instances:
                    was = layout_netlist.driver.get(layout_netlist.net(instance.pins[pin]))
                    now = patched.netlist.driver.get(patched.netlist.net(patched.netlist.instances[name].pins[pin]))
                    if was != now:
                        raise PatchError(f"the patch would move {name}/{pin} from {was} to {now}")
        log(f"the patched layout netlist equals the ECO netlist at every endpoint, over {width} patterns, "
            "and keeps every scan connection")

        with open(arguments.patch, "w") as stream:
            for record in patch.cells + patch.flops:
                stream.write(_tcl(record) + "\n")
            for name, peers in patch.peers.items():
                stream.write(_tcl(["peers", name, peers]) + "\n")
            for record in patch.redrives + patch.connections + patch.rewires:
                stream.write(_tcl(record) + "\n")
            for name in removed_cells:
                stream.write(_tcl(["remove", name]) + "\n")

        log(f"patch: {len(patch.cells)} cells and {len(patch.flops)} flops added, {len(patch.redrives)} nets re-driven, "
            f"{len(patch.rewires)} register pins rewired, {len(removed_cells)} cells removed")
        for target, net, inverted, fixed in substitutions:
            log(f"  net {target} of the layout takes the ECO's {net}{' inverted' if inverted else ''}, for {len(fixed)} endpoints")
        for record in patch.rewires:
            log(f"  {record[1]}/{record[2]} re-driven")
        for name in removed_cells:
            log(f"  removed {name} ({layout_netlist.instances[name].master})")
        log(f"run time {time.time() - started:.0f} s")
    except (PatchError, NetlistError) as error:
        log(f"ERROR: {error}")
        Path(arguments.report).write_text("\n".join(lines) + "\n")
        return 1
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    return 0


def _tcl(record):
    def word(item):
        if isinstance(item, list):
            return "{" + " ".join(word(part) for part in item) + "}"
        text = str(item)
        if any(character in text for character in " {}[]$\\\";"):
            return "{" + text + "}"
        return text
    return " ".join(word(item) for item in record)


if __name__ == "__main__":
    sys.exit(main())
