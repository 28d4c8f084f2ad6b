#!/usr/bin/env python3
"""Spare cells of a layout against the plan: every register within the stated
distance of a cluster, and no spare in use unless a metal change took it.

usage: spares.py TARGETS.toml SETTINGS DEF [--used LIST]
"""

import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from check_floorplan import Failures, read_def, read_lefs, read_settings  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("targets")
    parser.add_argument("settings")
    parser.add_argument("layout")
    parser.add_argument("--used", help="file that names the spares that a metal change connects, one a line")
    arguments = parser.parse_args()

    failures = Failures()
    with open(arguments.targets, "rb") as stream:
        targets = tomllib.load(stream)
    if "spare_radius_um" not in targets:
        print(f"FAIL spares: {arguments.targets} states no spare_radius_um")
        return 1
    settings = read_settings(arguments.settings)
    _, masters = read_lefs([settings["TECH_LEF"]] + settings["SC_LEF"].split()
                           + settings.get("ADDITIONAL_LEFS", "").split())
    design = read_def(arguments.layout)
    components = design["components"]

    def center(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"] + width / 2, component["y"] + height / 2

    def area(name):
        width, height = masters[components[name]["master"]]["size"]
        return width * height

    clusters = defaultdict(list)
    cells = 0
    cell_area = 0.0
    for name, component in components.items():
        if PHYSICAL.match(component["master"]) or masters[component["master"]]["class"] != "CORE":
            continue
        cells += 1
        cell_area += area(name)
        spare = SPARE.match(name)
        if spare:
            if component["status"] not in ("PLACED", "FIXED"):
                failures.add("spares", f"{name} is not placed")
                continue
            clusters[spare.group(1)].append(name)
    if not clusters:
        failures.add("spares", "the layout has no spare cells")
        return 1

    # in use: a spare gate whose output drives a net, or a spare flop whose D
    # is no longer tied low
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    loads = {net: len(connections) for net, connections in design["nets"].items()}
    used = []
    for members in clusters.values():
        for name in members:
            master = components[name]["master"]
            if master.startswith("TIE"):
                continue
            if REGISTER.match(master):
                if not re.match(r"^spare_\d+_low$", net_of.get((name, "D"), "")):
                    used.append(name)
            elif (name, "Y") in net_of and loads[net_of[(name, "Y")]] > 1:
                used.append(name)

    spare_cells = sum(len(members) for members in clusters.values())
    spare_area = sum(area(name) for members in clusters.values() for name in members)
    print(f"spares: {len(clusters)} clusters, {spare_cells} cells ({100.0 * spare_cells / cells:.2f}% of {cells}), "
          f"{spare_area:.1f} um2 ({100.0 * spare_area / cell_area:.2f}% of the cell area), {len(used)} in use")
    expected = set(Path(arguments.used).read_text().split()) if arguments.used else set()
    if set(used) != expected:
        extra = sorted(set(used) - expected)
        missing = sorted(expected - set(used))
        failures.add("spares", f"{len(used)} spares in use, {len(expected)} expected; "
                     f"in use but not listed {extra[:6]}, listed but not in use {missing[:6]}")

    centers = {}
    for cluster, members in clusters.items():
        points = [center(name) for name in members]
        centers[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    worst = 0.0
    worst_register = None
    registers = 0
    for name, component in components.items():
        if not REGISTER.match(component["master"]) or SPARE.match(name):
            continue
        registers += 1
        x, y = center(name)
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centers.values())
        if nearest > worst:
            worst = nearest
            worst_register = name
    limit = targets["spare_radius_um"]
    print(f"spares: {registers} registers, the farthest {worst:.1f} um from a cluster ({worst_register}), limit {limit}")
    if worst > limit:
        failures.add("spares", f"{worst_register} is {worst:.1f} um from the nearest cluster, over {limit}")

    print(f"spares: {'FAIL' if failures.items else 'PASS'}")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
