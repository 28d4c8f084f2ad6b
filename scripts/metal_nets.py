#!/usr/bin/env python3
"""Resolve a metal-only change, written as gates on named signals, to the
nets of a routed netlist.

Synthesis names most nets by number, so a signal of the change is found by
its function: every net is simulated from random register and port values,
and a net whose values equal the signal's, or their complement, carries it.
A signal that only exists in the other polarity costs an inverter. The
output is a Tcl file for the metal stage, which picks the spare cells.
"""

import argparse
import re
import sys

from eco_netlist import Leaves, Netlist, NetlistError, Simulation, read_liberty

KINDS = {
    "nand2": ["A", "B"],
    "nor2": ["A", "B"],
    "nand3": ["A", "B", "C"],
    "nor3": ["A", "B", "C"],
    "inv": ["A"],
    "buf": ["A"],
    "aoi21": ["A1", "A2", "B"],
    "oai21": ["A1", "A2", "B"],
    "xor2": ["A", "B"],
    "ao22": ["A1", "A2", "B1", "B2"],
}


class ChangeError(Exception):
    pass


def parse_change(path):
    """Lines of the change file: signal, gate, flop and drive statements."""
    statements = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            kind = words[0]
            if kind == "gate":
                if len(words) < 4 or words[2] not in KINDS or len(words) - 3 != len(KINDS[words[2]]):
                    raise ChangeError(f"{path}:{number}: gate NAME KIND INPUTS, with the kind's inputs: {line}")
            elif kind == "flop":
                if len(words) != 3:
                    raise ChangeError(f"{path}:{number}: flop NAME D: {line}")
            elif kind == "drive":
                if len(words) != 3:
                    raise ChangeError(f"{path}:{number}: drive SIGNAL NEW: {line}")
            elif kind in ("signal", "signal?", "define"):
                if len(words) < 3:
                    raise ChangeError(f"{path}:{number}: {kind} NAME FUNCTION: {line}")
            else:
                raise ChangeError(f"{path}:{number}: unknown statement {kind}")
            statements.append((number, words))
    return statements


class Registers:
    """Register values (Q, taken from QN) of the layout netlist."""

    def __init__(self, netlist, simulation):
        self.netlist = netlist
        self.simulation = simulation
        self.by_name = {}
        for name, instance in netlist.instances.items():
            base = name.split("$", 1)[0]
            self.by_name.setdefault(base, []).append(instance)

    def instance(self, name):
        found = self.by_name.get(name, [])
        if len(found) != 1:
            raise ChangeError(f"{len(found)} registers named {name} in {self.netlist.path}")
        return found[0]

    def qn_net(self, name):
        instance = self.instance(name)
        net = instance.pins.get("QN")
        if net is None:
            raise ChangeError(f"register {instance.name} has no QN net")
        return self.netlist.net(net)

    def q(self, name):
        return self.simulation.mask ^ self.simulation.value(self.qn_net(name))


def evaluate(expression, registers, known, mask):
    """Value of a signal's function: names of registers (Q), known signals,
    ~, &, | and parentheses, and the constants 0 and 1."""
    tokens = re.findall(r"[A-Za-z_][\w.\[\]]*|[~&|()01]", expression)
    position = 0

    def atom():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "~":
            return mask ^ atom()
        if token == "(":
            value = either()
            if tokens[position] != ")":
                raise ChangeError(f"missing ) in {expression}")
            position += 1
            return value
        if token == "0":
            return 0
        if token == "1":
            return mask
        if token in known:
            return known[token]
        return registers.q(token)

    def both():
        nonlocal position
        value = atom()
        while position < len(tokens) and tokens[position] == "&":
            position += 1
            value &= atom()
        return value

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] == "|":
            position += 1
            value |= both()
        return value

    value = either()
    if position != len(tokens):
        raise ChangeError(f"cannot read {expression} at {tokens[position]}")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--layout", required=True, help="the routed netlist that the change starts from")
    parser.add_argument("--change", required=True, help="the change as gates on named signals")
    parser.add_argument("--tcl", required=True, help="gates, flops and drives for the metal stage")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        statements = parse_change(arguments.change)
        library = read_liberty(arguments.liberty)
        netlist = Netlist(arguments.layout, library)
        simulation = Simulation(netlist, Leaves(arguments.patterns, arguments.seed), arguments.patterns)
        registers = Registers(netlist, simulation)
        mask = simulation.mask

        by_value = {}
        for net, value in simulation.values.items():
            if net in ("1'b0", "1'b1"):
                continue
            by_value.setdefault(value, []).append(net)

        # signals found in the layout, each as (net, inverted)
        known = {}
        found = {}
        for number, words in statements:
            if words[0] not in ("signal", "signal?", "define"):
                continue
            name = words[1]
            value = evaluate(" ".join(words[2:]), registers, known, mask)
            if words[0] == "define":
                known[name] = value
                continue
            if value in (0, mask):
                raise ChangeError(f"{arguments.change}:{number}: {name} is constant under simulation")
            known[name] = value
            plain = sorted(by_value.get(value, []))
            inverted = sorted(by_value.get(mask ^ value, []))
            if not plain and not inverted and words[0] == "signal?":
                print(f"signal {name}: no net")
                continue
            if not plain and not inverted:
                raise ChangeError(f"{arguments.change}:{number}: no net carries {name} in either polarity")
            # candidates that no other candidate drives through a buffer or
            # an inverter
            candidates = [(net, False) for net in plain] + [(net, True) for net in inverted]
            driven = set()
            for net, _ in candidates:
                for load, pin in netlist.loads.get(net, []):
                    if load == "port":
                        continue
                    instance = netlist.instances[load]
                    if instance.master.startswith(("BUF", "INV")):
                        for out_pin, out_net in instance.pins.items():
                            if netlist.cell(instance).direction(out_pin) == "output":
                                driven.add(netlist.net(out_net))
            last = [c for c in candidates if c[0] not in driven] or candidates
            found[name] = last
            print(f"signal {name}: " + ", ".join(f"{net}{' inverted' if inv else ''}" for net, inv in last[:4])
                  + f" ({len(candidates)} candidates)")

        # gates, with inverters where a signal exists only in the other polarity
        gates = []
        flops = []
        drives = []
        new_signals = set()
        inverters = {}

        def literal(text):
            negative = text.startswith("!")
            name = text[1:] if negative else text
            if name in new_signals:
                net = f"metal_{name}"
                if not negative:
                    return net
                if name not in inverters:
                    inverters[name] = f"metal_{name}_n"
                    gates.append((f"{name}_n", "inv", {"A": net}, inverters[name]))
                return inverters[name]
            if name in flop_names:
                return f"@{name}_qn" if negative else literal_flop(name)
            if name not in found:
                raise ChangeError(f"{arguments.change}: signal {name} is neither found nor made")
            for net, inverted in found[name]:
                if negative == inverted:
                    return net
            net = found[name][0][0]
            key = (name, "flip")
            if key not in inverters:
                inverters[key] = f"metal_{name}_{'n' if negative else 'p'}"
                gates.append((f"{name}_flip", "inv", {"A": net}, inverters[key]))
            return inverters[key]

        def literal_flop(name):
            key = (name, "q")
            if key not in inverters:
                inverters[key] = f"metal_{name}"
                gates.append((f"{name}_q", "inv", {"A": f"@{name}_qn"}, inverters[key]))
            return inverters[key]

        flop_names = {words[1] for _, words in statements if words[0] == "flop"}
        for number, words in statements:
            if words[0] == "gate":
                new_signals.add(words[1])
            elif words[0] == "flop":
                new_signals.discard(words[1])
        made = set()
        for number, words in statements:
            if words[0] == "gate":
                name, kind, inputs = words[1], words[2], words[3:]
                pins = {pin: literal(text) for pin, text in zip(KINDS[kind], inputs)}
                gates.append((name, kind, pins, f"metal_{name}"))
                made.add(name)
            elif words[0] == "flop":
                flops.append((words[1], literal(words[2])))
            elif words[0] == "drive":
                signal, new = words[1], words[2]
                if signal not in found:
                    raise ChangeError(f"{arguments.change}:{number}: {signal} is not a found signal")
                if len(found[signal]) != 1:
                    raise ChangeError(f"{arguments.change}:{number}: {len(found[signal])} nets carry {signal}, "
                                      "so none can be driven anew alone")
                net, inverted = found[signal][0]
                drives.append((net, literal(f"!{new}" if inverted else new)))

        with open(arguments.tcl, "w") as stream:
            stream.write(f"# written by scripts/metal_nets.py from {arguments.change} and {arguments.layout}\n")
            stream.write("set metal_gates {\n")
            for name, kind, pins, output in gates:
                pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
                stream.write(f"  {{{name} {kind} {{{pin_list}}} {{{output}}}}}\n")
            stream.write("}\nset metal_flops {\n")
            for name, d in flops:
                stream.write(f"  {{{name} {{{d}}}}}\n")
            stream.write("}\nset metal_drives {\n")
            for old, new in drives:
                stream.write(f"  {{{{{old}}} {{{new}}}}}\n")
            stream.write("}\n")
        counts = {}
        for _, kind, _, _ in gates:
            counts[kind] = counts.get(kind, 0) + 1
        print(f"{len(gates)} gates ({', '.join(f'{n} {k}' for k, n in sorted(counts.items()))}), "
              f"{len(flops)} flops, {len(drives)} nets driven anew")
    except (ChangeError, NetlistError, OSError) as error:
        print(f"metal_nets: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
