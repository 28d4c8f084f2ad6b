import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

import checklib
from checklib import CannotRun, Finding

NAME = "ir sum"

RAILS = ("VDD", "VSS")
TOP_SHARE_PCT = 2.0
PARTITION_SHARE_PCT = 1.0
SUM_LIMIT_PCT = 3.0

# sign-off gives the worst rail as a figure, and each rail only in its item's text
RAIL_ITEM = re.compile(r"drop/(\S+)")
RAIL_DROP = re.compile(r"(\d+(?:\.\d+)?) %")
FIGURE_TOLERANCE_PCT = 0.001


def pairs(values, option):
    found = {}
    for text in values:
        level, separator, path = text.partition("=")
        if not separator or not level or not path:
            raise CannotRun(f"{option} {text}: give LEVEL=PATH")
        found[level] = Path(path)
    return found


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_level(level, path, layout):
    """Drops per rail of one level, the run's description, and the faults found."""
    if not path.is_file():
        return {}, "no report", [Finding("missing", f"{level}: no sign-off report at {path}")]
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")

    findings = []
    description = f"{report.get('verdict', 'no verdict')}"
    if report.get("top") not in (None, level):
        raise CannotRun(f"{path} is the report of {report.get('top')}, not of {level}")

    if layout is not None:
        if not layout.is_file():
            findings.append(Finding("missing", f"{level}: no layout at {layout} to compare the report with"))
        elif digest(layout) not in report.get("inputs", {}).values():
            findings.append(Finding("stale", f"{level}: {path} was made on another layout than {layout}"))
        else:
            description += ", on this layout"

    ir = report.get("checks", {}).get("ir")
    if ir is None:
        findings.append(Finding("missing", f"{level}: {path} has no IR drop check"))
        return {}, description, findings
    description += f", IR check {ir.get('status')}"

    drops = {}
    for item in ir.get("items", []):
        rail = RAIL_ITEM.fullmatch(item.get("name", ""))
        if not rail:
            continue
        value = RAIL_DROP.match(item.get("text", ""))
        if not value:
            raise CannotRun(f"{path}: item {item.get('name')} has no drop in '{item.get('text')}'")
        drops[rail.group(1)] = float(value.group(1))

    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        findings.append(Finding("missing", f"{level}: {path} has no figure ir_drop_pct"))
    elif drops and abs(max(drops.values()) - figure) > FIGURE_TOLERANCE_PCT:
        raise CannotRun(f"{path}: the worst rail {max(drops.values())} % is not the figure {figure} %")
    for rail in RAILS:
        if rail not in drops:
            findings.append(Finding("missing", f"{level}: {path} gives no drop on {rail}"))
    return drops, description, findings


def judge(top, reports, layouts):
    if top not in reports:
        raise CannotRun(f"no report given for the top {top}")
    if len(reports) < 2:
        raise CannotRun("no partition report given")

    findings = []
    drops = {}
    print(f"{'level':<14} {'rail':<5} {'drop %':>8} {'share %':>8}   report")
    for level, path in reports.items():
        share = TOP_SHARE_PCT if level == top else PARTITION_SHARE_PCT
        level_drops, description, level_findings = read_level(level, path, layouts.get(level))
        findings += level_findings
        drops[level] = level_drops
        for rail in RAILS:
            if rail not in level_drops:
                continue
            drop = level_drops[rail]
            print(f"{level:<14} {rail:<5} {drop:>8.3f} {share:>8.1f}   {path} ({description})")
            if drop > share:
                findings.append(Finding("share", f"{level}: {rail} drop {drop:.3f} %, over its share of {share:.1f} %"))

    partitions = [level for level in reports if level != top]
    for rail in RAILS:
        known = [level for level in partitions if rail in drops[level]]
        if rail not in drops[top] or len(known) < len(partitions):
            print(f"rail {rail}: no sum, a figure is missing")
            continue
        worst = max(known, key=lambda level: drops[level][rail])
        total = drops[top][rail] + drops[worst][rail]
        print(f"rail {rail}: top {drops[top][rail]:.3f} + {worst} {drops[worst][rail]:.3f} = {total:.3f} %, "
              f"limit {SUM_LIMIT_PCT:.1f} %")
        if total > SUM_LIMIT_PCT:
            findings.append(Finding("sum", f"{rail}: {total:.3f} % from the top and {worst}, over {SUM_LIMIT_PCT:.1f} %"))
    return findings


def main():
    parser = argparse.ArgumentParser(description="static IR drop per rail, the worst partition added to the top")
    parser.add_argument("--top", required=True, help="the level that holds the partitions")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json of its sign-off run")
    parser.add_argument("--layout", action="append", default=[],
                        help="LEVEL=DEF that the report must have been made on")
    parser.add_argument("--expect", help="pass only if this kind of fault is found, for a bad input")
    arguments = parser.parse_args()

    def body():
        findings = judge(arguments.top, pairs(arguments.report, "--report"), pairs(arguments.layout, "--layout"))
        return checklib.finish(NAME, findings, arguments.expect)

    return checklib.main_guard(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
