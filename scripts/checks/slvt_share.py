import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import checklib
from checklib import CannotRun, Finding

NAME = "slvt"

LIMIT_PCT = 35.0

STANDARD_CELL = re.compile(r"(\w+?)_ASAP7_75t_(R|L|SL)")
VT_NAMES = {"R": "rvt", "L": "lvt", "SL": "slvt"}

# cells without logic, placed by the flow
PHYSICAL_CELL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`\w+[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+(\.\d+)?)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[()\[\]{},;:.#=+\-*/?~&|^!<>@])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor",
                "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "specparam"}
DIRECTIVES = {"`timescale", "`celldefine", "`endcelldefine", "`default_nettype", "`resetall"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "always_latch", "initial", "generate", "begin", "function", "task"}


def tokens(path):
    text = path.read_text(errors="replace")
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "directive" and value.split()[0] not in DIRECTIVES:
            raise CannotRun(f"{path}:{line}: directive {value.split()[0]} in a netlist")
        if kind == "name" and value in BEHAVIOUR:
            raise CannotRun(f"{path}:{line}: {value} in a netlist")
        if kind not in ("space", "comment", "attribute", "directive"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def statements(path):
    statement = []
    for kind, value, line in tokens(path):
        if kind == "name" and value in ("endmodule",) and not statement:
            yield [(kind, value, line)]
            continue
        statement.append((kind, value, line))
        if value == ";":
            yield statement
            statement = []
    if statement:
        raise CannotRun(f"{path}:{statement[0][2]}: statement without an end")


def skip_group(statement, index):
    depth = 0
    while index < len(statement):
        value = statement[index][1]
        if value == "(":
            depth += 1
        elif value == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise CannotRun(f"line {statement[0][2]}: unbalanced parentheses")


def instances_of(statement, path):
    kind, cell, line = statement[0]
    if kind not in ("name", "escaped"):
        raise CannotRun(f"{path}:{line}: not a netlist statement: {cell}")
    index = 1
    if index < len(statement) and statement[index][1] == "#":
        index = skip_group(statement, index + 1)
    count = 0
    while index < len(statement):
        if statement[index][0] not in ("name", "escaped"):
            raise CannotRun(f"{path}:{line}: not a netlist statement after {cell}")
        index += 1
        if statement[index][1] == "[":
            while statement[index][1] != "]":
                index += 1
            index += 1
        if statement[index][1] != "(":
            raise CannotRun(f"{path}:{line}: instance of {cell} without connections")
        index = skip_group(statement, index)
        count += 1
        if statement[index][1] == ",":
            index += 1
        elif statement[index][1] == ";":
            break
        else:
            raise CannotRun(f"{path}:{line}: unexpected {statement[index][1]} after an instance of {cell}")
    return cell, count


def read_netlist(path, modules):
    current = None
    for statement in statements(path):
        first = statement[0][1]
        line = statement[0][2]
        if first == "module":
            if current is not None:
                raise CannotRun(f"{path}:{line}: module inside module {current}")
            current = statement[1][1]
            if current in modules:
                raise CannotRun(f"{path}:{line}: module {current} defined twice")
            modules[current] = Counter()
        elif first == "endmodule":
            if current is None:
                raise CannotRun(f"{path}:{line}: endmodule without module")
            current = None
        elif current is None:
            raise CannotRun(f"{path}:{line}: {first} outside a module")
        elif first in DECLARATIONS:
            continue
        else:
            cell, count = instances_of(statement, path)
            modules[current][cell] += count
    if current is not None:
        raise CannotRun(f"{path}: module {current} has no endmodule")


class Tally:
    def __init__(self):
        self.vt = Counter()
        self.excluded = Counter()
        self.levels = Counter()

    def add(self, other, times=1):
        for key, value in other.vt.items():
            self.vt[key] += value * times
        for key, value in other.excluded.items():
            self.excluded[key] += value * times

    @property
    def cells(self):
        return sum(self.vt.values())

    @property
    def share(self):
        return 100.0 * self.vt["slvt"] / self.cells


def own_tally(cells, modules, macros):
    tally = Tally()
    for cell, count in cells.items():
        standard = STANDARD_CELL.fullmatch(cell)
        if cell in modules:
            tally.levels[cell] += count
        elif standard and PHYSICAL_CELL.fullmatch(standard.group(1)):
            tally.excluded[cell] += count
        elif standard:
            tally.vt[VT_NAMES[standard.group(2)]] += count
        elif cell in macros:
            tally.excluded[cell] += count
        else:
            raise CannotRun(f"cell {cell} is neither a standard cell nor a listed macro")
    return tally


def flat_tally(name, modules, tallies, path=()):
    if name in path:
        raise CannotRun(f"module {name} instantiates itself")
    tally = Tally()
    tally.add(tallies[name])
    for cell, count in modules[name].items():
        if cell in modules:
            tally.add(flat_tally(cell, modules, tallies, path + (name,)), count)
    return tally


def row(label, tally):
    excluded = [f"{count} {cell}" for cell, count in sorted(tally.excluded.items())]
    excluded += [f"{count} {cell} (level)" for cell, count in sorted(tally.levels.items())]
    return (f"{label:<28} {tally.cells:>8} {tally.vt['rvt']:>8} {tally.vt['lvt']:>8} {tally.vt['slvt']:>8} "
            f"{tally.share:>7.1f}   {', '.join(excluded) or 'none'}")


def judge(netlists, macros):
    modules = {}
    for netlist in netlists:
        path = Path(netlist)
        if not path.is_file():
            raise CannotRun(f"netlist {netlist} is missing")
        read_netlist(path, modules)
    if not modules:
        raise CannotRun("no module in the netlists")

    tallies = {name: own_tally(cells, modules, macros) for name, cells in modules.items()}
    used = {cell for cells in modules.values() for cell in cells if cell in modules}
    roots = [name for name in modules if name not in used]

    rows = [(name, tallies[name]) for name in modules]
    for root in roots:
        if any(cell in modules for cell in modules[root]):
            rows.append((f"{root} with its levels", flat_tally(root, modules, tallies)))

    print(f"{'level':<28} {'cells':>8} {'rvt':>8} {'lvt':>8} {'slvt':>8} {'slvt %':>7}   excluded")
    findings = []
    for label, tally in rows:
        if tally.cells == 0:
            raise CannotRun(f"{label} holds no standard cell")
        print(row(label, tally))
        if tally.share > LIMIT_PCT:
            findings.append(Finding("share", f"{label}: SLVT share {tally.share:.1f}%, over the limit of {LIMIT_PCT:.0f}%"))
    return findings


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells among the standard cells of each level")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--macro", action="append", default=[], help="cell type left out of the count")
    parser.add_argument("--expect-violation", action="store_true",
                        help="pass only if a level exceeds the limit, for a bad input")
    arguments = parser.parse_args()

    def body():
        findings = judge(arguments.netlists, set(arguments.macro))
        return checklib.finish(NAME, findings, "share" if arguments.expect_violation else None)

    return checklib.main_guard(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
