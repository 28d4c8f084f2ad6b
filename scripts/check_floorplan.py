#!/usr/bin/env python3
"""usage: check_floorplan.py TARGETS.toml SETTINGS DEF"""

import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

SCAN_MASTER = re.compile(r"^SDF[HL]x\d_")
FLOP_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, message):
        self.items.append((check, message))
        print(f"FAIL {check}: {message}")


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            name, sep, value = line.partition(":")
            if sep:
                settings[name.strip()] = os.path.expandvars(value.strip())
    for name in ("TECH_LEF", "SC_LEF", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if not settings.get(name):
            raise SystemExit(f"error: {path} has no {name}")
    return settings


def read_lefs(paths):
    """Routing layer order, and size, class and pins of each master."""
    layers = []
    masters = {}
    for path in paths:
        layer = master = pin = site = None
        properties = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if master is None:
                    if key == "SITE" and len(words) == 2:
                        site = {"size": (0.0, 0.0), "class": "SITE", "pins": {}}
                        masters[words[1]] = site
                    elif key == "SIZE" and site is not None:
                        site["size"] = (float(words[1]), float(words[3]))
                        site = None
                    elif key == "LAYER" and len(words) == 2:
                        layer = words[1]
                    elif key == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                        layers.append(layer)
                    elif key == "MACRO":
                        master = {"size": (0.0, 0.0), "class": "CORE", "pins": {}}
                        masters[words[1]] = master
                    continue
                if key == "END" and len(words) == 2 and words[1] in masters and masters[words[1]] is master:
                    master = pin = None
                elif key == "CLASS" and pin is None:
                    master["class"] = words[1].rstrip(";")
                elif key == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL", "boxes": []}
                    master["pins"][words[1]] = pin
                elif key == "OBS":
                    pin = None
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif pin is not None and key == "RECT":
                    pin["boxes"].append(tuple(float(v) for v in words[1:5]))
    return layers, masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as stream:
        text = re.sub(r"#.*", "", stream.read())
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = [(site, float(x) / units, float(y) / units, int(count) * float(step) / units)
            for site, x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = {"master": master, "status": status,
                                          "x": float(x) / units, "y": float(y) / units, "orient": orient}
        elif item.strip().startswith("-"):
            name, master = item.split()[1:3]
            components[unescape(name)] = {"master": master, "status": "UNPLACED"}

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for item in section.group(1).split(";"):
        if not item.strip().startswith("-"):
            continue
        name = unescape(item.split()[1])
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layers = set(re.findall(r"\+\s+LAYER\s+(\S+)", item))
        pin = pins.setdefault(name, {"use": use.group(1) if use else "SIGNAL", "layers": set(), "places": [],
                                     "direction": direction.group(1) if direction else "INPUT"})
        pin["layers"] |= layers
        if place:
            pin["places"].append((float(place.group(2)) / units, float(place.group(3)) / units))

    nets = {}
    wire_layers = defaultdict(set)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for item in section.group(1).split(";"):
        if not item.strip().startswith("-"):
            continue
        name = unescape(item.split()[1])
        head, _, routing = item.partition("+ ROUTED")
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", "+ ROUTED" + routing if routing else ""):
            wire_layers[name].add(layer)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers}


def matches(name, patterns):
    """Globs in which brackets are literal, and bus ranges such as data[0:255]."""
    for pattern in patterns:
        bus = re.match(r"^(.*)\[(\d+):(\d+)\]$", pattern)
        if bus:
            bit = re.match(r"^(.*)\[(\d+)\]$", name)
            if bit and bit.group(1) == bus.group(1) and int(bus.group(2)) <= int(bit.group(2)) <= int(bus.group(3)):
                return True
        elif fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")):
            return True
    return False


def box_of(component, master):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, master):
    """Edge of the placed macro that holds its signal pins."""
    width, _ = master["size"]
    centres = [(box[0] + box[2]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL"
               for box in pin["boxes"]]
    if not centres:
        return None
    west_in_master = sum(centres) / len(centres) < width / 2
    mirrored = component["orient"] in ("FN", "S")
    return "west" if west_in_master != mirrored else "east"


def nearest_edge(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_utilization(design, masters, targets, failures):
    if "placed_utilization_pct" not in targets:
        return
    rows = design["rows"]
    if not rows:
        failures.add("utilization", "the DEF has no rows")
        return
    heights = {site: masters[site]["size"][1] for site, *_ in rows if site in masters}
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] for r in rows), max(r[2] + heights.get(r[0], 0.0) for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    spare = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            failures.add("utilization", f"no LEF for {component['master']}")
            return
        if master["class"] in ("CORE", "BLOCK") and not component["master"].startswith(("FILLER", "DECAP")):
            used += master["size"][0] * master["size"][1]
            if name.startswith("spare_"):
                spare += master["size"][0] * master["size"][1]
    percent = 100.0 * used / core_area
    routed = any(design["wire_layers"].values())
    low, high = targets["routed_utilization_pct"] if routed else targets["placed_utilization_pct"]
    stage = "routed" if routed else "placed"
    print(f"utilization {percent:.1f}% of a {core_area:.0f} um2 core ({stage}, target {low} to {high}), "
          f"{100.0 * (used - spare) / core_area:.1f}% without the spare cells")
    if not low <= percent <= high:
        failures.add("utilization", f"{percent:.1f}% is outside {low} to {high} for a {stage} design")


def check_macros(design, masters, targets, settings, failures):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    keepout_x, keepout_y = targets["keepout_um"]
    if halo_x < keepout_x or halo_y < keepout_y:
        failures.add("keep-out", f"the flow's halo {halo_x} x {halo_y} um is under the target {keepout_x} x {keepout_y}")

    blocks = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    for rule in targets.get("macro", []):
        found = {name: c for name, c in blocks.items() if c["master"] == rule["master"]}
        if len(found) != rule["count"]:
            failures.add("macros", f"{len(found)} of {rule['master']}, expected {rule['count']}")
        for name, component in found.items():
            if component["status"] != "FIXED":
                failures.add("macros", f"{name} is {component['status']}, not FIXED")
            if component.get("orient") not in rule["orient"]:
                failures.add("orientation", f"{name} is {component.get('orient')}, expected one of {rule['orient']}")
            side = pin_side(component, masters[component["master"]])
            for face in rule.get("pins_face", []):
                if face == "logic":
                    check_pins_face_logic(name, component, side, blocks, masters, design["die"], failures)
                elif side != face:
                    failures.add("orientation", f"pins of {name} face {side}, not {face}")

    # keep-outs: no standard cell within the halo of any macro
    cells = [(name, c) for name, c in design["components"].items()
             if masters.get(c["master"], {}).get("class") == "CORE" and "x" in c]
    for name, component in blocks.items():
        if "x" not in component:
            failures.add("macros", f"{name} is not placed")
            continue
        box = box_of(component, masters[component["master"]])
        zone = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        inside = []
        for cell_name, cell in cells:
            cell_box = box_of(cell, masters[cell["master"]])
            if cell_box[0] < zone[2] - 1e-6 and cell_box[2] > zone[0] + 1e-6 and \
                    cell_box[1] < zone[3] - 1e-6 and cell_box[3] > zone[1] + 1e-6:
                inside.append(cell_name)
        if inside:
            failures.add("keep-out", f"{len(inside)} cells inside the keep-out of {name}, such as {inside[:3]}")


def check_pins_face_logic(name, component, side, blocks, masters, die, failures):
    """The pin edge must face rows, not the die edge or another macro."""
    box = box_of(component, masters[component["master"]])
    reach = 2.0
    if side == "east":
        strip = (box[2], box[1], box[2] + reach, box[3])
    else:
        strip = (box[0] - reach, box[1], box[0], box[3])
    if strip[0] < die[0] - 1e-6 or strip[2] > die[2] + 1e-6:
        failures.add("orientation", f"pins of {name} face the die edge")
        return
    for other_name, other in blocks.items():
        if other_name == name:
            continue
        other_box = box_of(other, masters[other["master"]])
        if strip[0] < other_box[2] and other_box[0] < strip[2] and strip[1] < other_box[3] and other_box[1] < strip[3]:
            failures.add("orientation", f"pins of {name} face {other_name}")
            return


def check_channels(design, masters, targets, failures):
    limit = targets.get("channel_um")
    if limit is None:
        return
    die = design["die"]
    boxes = sorted(box_of(c, masters[c["master"]]) for c in design["components"].values()
                   if masters.get(c["master"], {}).get("class") == "BLOCK")
    gaps = [boxes[0][0] - die[0], die[2] - boxes[-1][2]]
    gaps += [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    gaps += [min(b[1] for b in boxes) - die[1], die[3] - max(b[3] for b in boxes)]
    print(f"channels {min(gaps):.2f} to {max(gaps):.2f} um")
    if max(gaps) > limit + 1e-6 or min(gaps) <= 0:
        failures.add("channels", f"channel widths {min(gaps):.2f} to {max(gaps):.2f} um, limit {limit}")
    width, height = die[2] - die[0], die[3] - die[1]
    low, high = targets.get("aspect_ratio", [0, 1e9])
    if not low <= width / height <= high:
        failures.add("outline", f"die {width:.2f} x {height:.2f} um is not within aspect {low} to {high}")
    order = targets.get("partition_order", [])
    placed = sorted((box_of(c, masters[c["master"]])[0], name) for name, c in design["components"].items()
                    if masters.get(c["master"], {}).get("class") == "BLOCK")
    names = [name for _, name in placed]
    for pattern, name in zip(order, names):
        if not matches(name, [pattern]):
            failures.add("outline", f"partitions from the west are {names}, expected {order}")
            break


def check_pins(design, targets, failures):
    die = design["die"]
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    taken = set()
    for rule in targets.get("pins", []):
        names = [n for n in signal_pins if n not in taken and matches(n, rule["ports"])]
        if not names:
            failures.add("pin sides", f"no port matches {rule['ports']}")
        for name in names:
            taken.add(name)
            places = signal_pins[name]["places"]
            if not places:
                failures.add("pin sides", f"{name} is not placed")
                continue
            edge = nearest_edge(places[0], die)
            if edge != rule["edge"]:
                failures.add("pin sides", f"{name} is on the {edge} edge, not the {rule['edge']}")
        if "corner" in rule:
            corner = {"southwest": (die[0], die[1]), "southeast": (die[2], die[1]),
                      "northwest": (die[0], die[3]), "northeast": (die[2], die[3])}[rule["corner"]]
            far = [n for n in names if signal_pins[n]["places"] and
                   abs(signal_pins[n]["places"][0][0] - corner[0]) + abs(signal_pins[n]["places"][0][1] - corner[1])
                   > rule["within_um"]]
            if far:
                failures.add("pin sides", f"{len(far)} pins further than {rule['within_um']} um from the "
                                          f"{rule['corner']} corner, such as {far[:3]}")
        if "order" in rule:
            along = 0 if rule["edge"] in ("north", "south") else 1
            sign = 1 if rule["edge"] in ("north", "south") else -1
            spans = []
            for group in rule["order"]:
                positions = [sign * signal_pins[n]["places"][0][along] for n in names
                             if matches(n, group) and signal_pins[n]["places"]]
                spans.append((min(positions), max(positions)) if positions else None)
            for (first, second), (a, b) in zip(zip(rule["order"], rule["order"][1:]), zip(spans, spans[1:])):
                if a is None or b is None or a[1] >= b[0]:
                    failures.add("pin sides", f"{first} do not all come before {second} along the {rule['edge']} edge")
    rest = sorted(set(signal_pins) - taken)
    if rest:
        failures.add("pin sides", f"{len(rest)} ports have no edge in the targets, such as {rest[:3]}")


def check_layers(design, layers, targets, settings, failures):
    top = settings["MAX_ROUTING_LAYER"]
    if top != targets["max_routing_layer"]:
        failures.add("layers", f"the flow routes to {top}, the target is {targets['max_routing_layer']}")
    limit = layers.index(targets["max_routing_layer"])
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            wanted = targets.get("supply_pin_layer")
            if wanted and (wanted not in pin["layers"] or
                           max(layers.index(layer) for layer in pin["layers"]) > layers.index(wanted)):
                failures.add("layers", f"supply pin {name} is on {sorted(pin['layers'])}, not {wanted}")
        elif any(layers.index(layer) > limit for layer in pin["layers"]):
            failures.add("layers", f"pin {name} is on {sorted(pin['layers'])}, above {targets['max_routing_layer']}")
    high = [n for n, used in design["wire_layers"].items() if any(layers.index(l) > limit for l in used if l in layers)]
    if high:
        failures.add("layers", f"{len(high)} nets are routed above {targets['max_routing_layer']}, such as {high[:3]}")


def check_chains(design, masters, targets, failures):
    components = design["components"]
    flops = {n for n, c in components.items() if FLOP_MASTER.match(c["master"])}
    scan = {n for n in flops if SCAN_MASTER.match(components[n]["master"])}
    allowed = targets.get("non_scan_flops", [])
    plain = sorted(n for n in flops - scan if not matches(n, allowed))
    if plain:
        failures.add("chains", f"{len(plain)} flops are not scan flops, such as {plain[:3]}")

    loads = defaultdict(list)
    net_of = {}
    port_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
            else:
                net_of[(inst, pin)] = net
                loads[net].append((inst, pin))

    ports_on = defaultdict(list)
    for port, net in port_net.items():
        ports_on[net].append(port)

    def output_pin(inst):
        master = masters[components[inst]["master"]]
        return next(p for p, d in master["pins"].items() if d["direction"] == "OUTPUT")

    def next_links(net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found, ports, seen, todo = [], [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            ports += [p for p in ports_on.get(current, []) if p.startswith("scan_out")]
            for inst, pin in loads[current]:
                master = components[inst]["master"]
                through = re.match(r"^scan_in\[(\d+)\]$", pin)
                if pin == "SI" and inst in scan:
                    found.append(inst)
                elif PASS_THROUGH.match(master) and pin == "A":
                    out = net_of.get((inst, output_pin(inst)))
                    if out:
                        todo.append(out)
                elif through and masters[master]["class"] == "BLOCK":
                    # a partition's chain k runs from its scan_in[k] to its
                    # scan_out[k], and its own check traces it inside
                    out = net_of.get((inst, f"scan_out[{through.group(1)}]"))
                    if out:
                        todo.append(out)
        return found, ports

    def clock_of(inst):
        """The input port behind a flop's clock pin, through buffers, inverters and gates."""
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            for port in ports_on.get(net, []):
                if design["pins"][port]["direction"] == "INPUT":
                    return port
            drivers = [(i, p) for i, p in loads[net]
                       if masters[components[i]["master"]]["pins"].get(p, {}).get("direction") == "OUTPUT"]
            if len(drivers) != 1:
                return None
            driver = drivers[0][0]
            inputs = masters[components[driver]["master"]]["pins"]
            net = net_of.get((driver, "CLK" if "CLK" in inputs else "A"))
        return None

    chains = 0
    on_chain = set()
    for port in sorted((p for p in design["pins"] if p.startswith("scan_in[")), key=lambda p: int(p[8:-1])):
        index = port[8:-1]
        net = port_net.get(port)
        first, _ = next_links(net) if net else ([], [])
        if not first:
            continue
        chains += 1
        length, current, end, clocks = 0, first, None, set()
        while current:
            if len(current) > 1:
                failures.add("chains", f"chain {index} forks into {current[:3]}")
                break
            inst = current[0]
            if inst in on_chain:
                failures.add("chains", f"chain {index} meets {inst} a second time")
                break
            on_chain.add(inst)
            clocks.add(clock_of(inst))
            length += 1
            current, ports = next_links(net_of.get((inst, "QN")))
            if ports:
                end = ports
                last = inst
        if end != [f"scan_out[{index}]"]:
            failures.add("chains", f"chain {index} ends at {end}, not scan_out[{index}]")
        elif matches(last, targets.get("never_last", [])):
            failures.add("chains", f"chain {index} ends on {last}")
        if len(clocks) != 1 or None in clocks:
            failures.add("chains", f"chain {index} has flops on clocks {sorted(map(str, clocks))}")
        print(f"chain {index}: {length} flops on {', '.join(sorted(map(str, clocks)))}")
    if chains != targets["scan_chains"]:
        failures.add("chains", f"{chains} chains stitched, expected {targets['scan_chains']}")
    missing = sorted(n for n in scan - on_chain if not matches(n, targets.get("off_chain", [])))
    if missing:
        failures.add("chains", f"{len(missing)} scan flops are on no chain, such as {missing[:3]}")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    targets_path, settings_path, def_path = sys.argv[1:]
    with open(targets_path, "rb") as stream:
        targets = tomllib.load(stream)
    settings = read_settings(settings_path)
    lefs = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings.get("ADDITIONAL_LEFS", "").split()
    layers, masters = read_lefs(lefs)
    design = read_def(def_path)
    failures = Failures()

    check_utilization(design, masters, targets, failures)
    check_macros(design, masters, targets, settings, failures)
    check_channels(design, masters, targets, failures)
    check_pins(design, targets, failures)
    check_layers(design, layers, targets, settings, failures)
    check_chains(design, masters, targets, failures)

    if failures.items:
        print(f"check_floorplan: {len(failures.items)} failures in {def_path}")
        sys.exit(1)
    print(f"check_floorplan: {def_path} meets {targets_path}")


if __name__ == "__main__":
    main()
