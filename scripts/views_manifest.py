#!/usr/bin/env python3
"""Records the hand-off views of one level, and gathers the records into the manifest."""

import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
COLUMNS = ("revision", "level", "view", "corner_or_mode", "file", "source", "source_sha256",
           "git_commit", "git_dirty", "sha256")

NOTES = """\
Hand-off views
==============

Each folder REVISION/LEVEL holds the views of one level of the inbound write
accelerator, written by the views target from the level's final routed
database (stage 6_final).
The base revision comes from the base flow, the ECO revision from the ECO
stage on the same databases, and the metal revision's top from the metal
stage on the ECO revision's top.
The commit unit has no ECO, so eco/iwa_commit and metal/iwa_commit hold the
base views, and metal/iwa_slice holds the ECO slice's. Their rows in the
manifest name the databases that the views were written from.

Views
-----

========  =========================  ==========================================
View      File                       Content
========  =========================  ==========================================
gds       LEVEL.gds                  final GDS, at the top with the
                                     partitions merged in
lef       LEVEL.lef                  abstract for placement as a block
liberty   LEVEL_CORNER.lib           timing model at slow, typical and fast
spef      LEVEL_CORNER.spef          extracted parasitics of the routed level
netlist   LEVEL.v                    final netlist
sdc       LEVEL_MODE.sdc             constraints of the func and shift modes
========  =========================  ==========================================

The LEF keeps the exact pin and obstruction shapes within 1 um of the edge and
closes the rest of each layer that the level uses.
Via cuts near the edge are written as obstructions, and metal that touches a
pin is part of that pin.

Each Liberty model is written in a session with its own corner alone loaded,
because with several corners loaded the fast model would take the slow
clock-to-output.
The models are timed on the extracted parasitics, with propagated clocks and
the flow's final constraints less the driving cells, which would otherwise be
counted into every arc.
In those constraints scan_en is not held, so the models carry the functional
clock period with the scan paths timed as well.

The kit's extraction rules hold one corner, so the three SPEF files of a
level rest on the same rules.
Each is the extraction made in its corner's session, which that corner's
Liberty model was timed with.
They agree on the total capacitance of every net.
The extractor depends slightly on what the session has done before, so files
of different corners can differ in node numbering and in the last digits of a
few resistances.
They are named by corner because integration reads one file a corner.

Each SDC is the level's own constraints file read with IWA_MODE set to the
mode, on the routed database with its parasitics at the slow and fast corners,
and written back out.
scan_en is held at 0 in func and timed as an input in shift, and the driving
cells are kept.
Each port budget is written against the register whose clock arrival is
nearest the mean, as a reference pin, so the file needs no helper script.
Times are in ps and loads in fF.

The top
-------

The top's Liberty models time the partitions through the abstracts that its
flow read: the base top through the base partitions, and the ECO top through
the ECO slice and the base commit unit.
Paths inside a partition count only as far as its model shows them, and the
top's SPEF holds the top's own wires alone.
The top's models leave out the path exceptions that name an end point (the
bounds between clk and apb_clk), so they can be tighter than the top's own
timing.

The SRAMs sit in the partitions (fakeram_256x128 in the slice,
fakeregfile_64x64 in the commit unit) and have typical Liberty only.
The slow and fast models of the partitions, and through them those of the
top, time the SRAMs with the typical tables, widened by the SRAM cell derates
of the constraints (0.90 early, 1.10 late).

Manifest
--------

manifest.csv has one row for each file.

==============  ===============================================================
Column          Content
==============  ===============================================================
revision        base, eco or metal
level           iwa_slice, iwa_commit or iwa
view            gds, lef, liberty, spef, netlist or sdc
corner_or_mode  corner of a Liberty or SPEF file, mode of an SDC file
file            path below this folder
source          database, netlist or GDS that the view was made from
source_sha256   checksum of the source, taken before the views were written
                and found unchanged after
git_commit      commit of the project when the views were started
git_dirty       yes if the work tree then had changes against that commit
sha256          checksum of the view
==============  ===============================================================
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected(level):
    yield "gds", "", f"{level}.gds", "gds"
    yield "lef", "", f"{level}.lef", "database"
    for corner in CORNERS:
        yield "liberty", corner, f"{level}_{corner}.lib", "database"
    for corner in CORNERS:
        yield "spef", corner, f"{level}_{corner}.spef", "database"
    yield "netlist", "", f"{level}.v", "netlist"
    for mode in MODES:
        yield "sdc", mode, f"{level}_{mode}.sdc", "database"


def empty_or_missing(path):
    return not os.path.isfile(path) or os.path.getsize(path) == 0


def tree_state(root):
    # no optional locks, since others may commit in the same tree
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    commit = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True,
                            env=environment, check=True).stdout.strip()
    status = subprocess.run(["git", "-C", root, "status", "--porcelain"], capture_output=True, text=True,
                            env=environment, check=True).stdout
    return commit, "yes" if status.strip() else "no"


def snapshot(args):
    missing = [path for path in args.inputs if empty_or_missing(path)]
    for path in missing:
        print(f"views: input {path} is missing or empty", file=sys.stderr)
    if missing:
        return 1
    commit, dirty = tree_state(os.path.abspath(args.root))
    state = {"git_commit": commit, "git_dirty": dirty,
             "inputs": {os.path.abspath(path): sha256(path) for path in args.inputs}}
    with open(args.output, "w") as stream:
        json.dump(state, stream, indent=1)
    return 0


def record_level(args):
    root = os.path.abspath(args.root)
    with open(args.snapshot) as stream:
        state = json.load(stream)
    sources = {"database": args.database, "netlist": args.netlist, "gds": args.gds}
    problems = [f"source {path} is not among the inputs taken before the views were written"
                for path in sources.values() if os.path.abspath(path) not in state["inputs"]]

    # A layout rebuilt while its views were written leaves them from a mix of
    # two databases, so every input is read again.
    for path, checksum in state["inputs"].items():
        if empty_or_missing(path) or sha256(path) != checksum:
            problems.append(f"input {path} changed while the views were written")

    rows = []
    for view, setting, name, source in expected(args.level):
        path = os.path.join(os.path.abspath(args.folder), name)
        if empty_or_missing(path):
            problems.append(f"{view} view {path} is missing or empty")
        rows.append([args.revision, args.level, view, setting, path, os.path.abspath(sources[source])])
    if problems:
        for problem in problems:
            print(f"views-{args.revision}-{args.level}: {problem}", file=sys.stderr)
        return 1

    with open(args.record + ".tmp", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(COLUMNS)
        for revision, level, view, setting, path, source in rows:
            writer.writerow([revision, level, view, setting, path, os.path.relpath(source, root),
                             state["inputs"][source], state["git_commit"], state["git_dirty"], sha256(path)])
    os.replace(args.record + ".tmp", args.record)
    print(f"views-{args.revision}-{args.level}: {len(rows)} views at {state['git_commit'][:12]}"
          f"{' with local changes' if state['git_dirty'] == 'yes' else ''}")
    return 0


def gather(args):
    problems = []
    rows = []
    for record in args.records:
        if empty_or_missing(record):
            problems.append(f"record {record} is missing or empty")
            continue
        with open(record, newline="") as stream:
            for row in csv.DictReader(stream):
                path = row["file"]
                if empty_or_missing(path):
                    problems.append(f"{path} is missing or empty")
                elif sha256(path) != row["sha256"]:
                    problems.append(f"{path} changed after it was written")
                row["file"] = os.path.relpath(path, os.path.dirname(os.path.abspath(args.output)))
                rows.append(row)
    if problems:
        for problem in problems:
            print(f"views: {problem}", file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".tmp", "w", newline="") as stream:
        writer = csv.DictWriter(stream, COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    os.replace(args.output + ".tmp", args.output)
    with open(args.notes, "w") as stream:
        stream.write(NOTES)
    print(f"views: {len(rows)} files in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("snapshot", help="check a level's inputs and take their checksums")
    inputs.add_argument("--root", required=True, help="the project's root, a git work tree")
    inputs.add_argument("--output", required=True, help="JSON file to write")
    inputs.add_argument("inputs", nargs="+")
    inputs.set_defaults(run=snapshot)

    level = commands.add_parser("level", help="check one level's views and record their checksums")
    level.add_argument("--root", required=True, help="the project's root")
    level.add_argument("--revision", required=True)
    level.add_argument("--level", required=True)
    level.add_argument("--folder", required=True, help="folder that holds the level's views")
    level.add_argument("--database", required=True, help="routed database of the LEF, Liberty, SPEF and SDC")
    level.add_argument("--netlist", required=True, help="netlist that the Verilog view copies")
    level.add_argument("--gds", required=True, help="GDS that the GDS view copies")
    level.add_argument("--snapshot", required=True, help="inputs and commit taken before the views were written")
    level.add_argument("--record", required=True, help="CSV file to write")
    level.set_defaults(run=record_level)

    manifest = commands.add_parser("manifest", help="check the recorded views again and write the manifest")
    manifest.add_argument("--output", required=True, help="manifest CSV file to write")
    manifest.add_argument("--notes", required=True, help="notes file to write beside it")
    manifest.add_argument("records", nargs="+")
    manifest.set_defaults(run=gather)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
