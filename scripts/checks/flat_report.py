import argparse
import re
import sys

import checklib
from checklib import CannotRun, Finding

INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0
LIMITED_CLOCK = "clk"

NUMBER = r"(-?[0-9.]+|INF)"
LINE_FORMS = {
    "session": re.compile(r"session (\S+) (\S+) (\S+) (\S+)"),
    "missing": re.compile(r"missing (.+)"),
    "partition": re.compile(r"partition (\S+) (\S+)"),
    "parasitics": re.compile(r"parasitics (\S+) (\S+)"),
    "eco": re.compile(r"eco (\S+)"),
    "annotation": re.compile(r"annotation (\d+) unannotated drivers with loads"),
    "unannotated": re.compile(r"unannotated (\S+)"),
    "endpoints": re.compile(r"endpoints (\d+) unconstrained (\d+) clock (\d+) held (\d+)"),
    "unconstrained": re.compile(r"unconstrained (\S+)"),
    "slack": re.compile(rf"(setup|hold) wns {NUMBER} tns {NUMBER} violators (\d+)"),
    "path": re.compile(rf"path (setup|hold) {NUMBER} (\S+) (\S+)"),
    "sinks": re.compile(rf"sinks (\d+) macros (\d+) unclocked (\d+) port {NUMBER}"),
    "unclocked": re.compile(r"unclocked (.+)"),
    "clock": re.compile(rf"clock (\S+) sinks (\d+) insertion {NUMBER} {NUMBER} skew {NUMBER}"),
    "level": re.compile(rf"level (\S+) (\S+) sinks (\d+) insertion {NUMBER} {NUMBER}"),
    "earliest": re.compile(rf"earliest (\S+) {NUMBER} (\S+) (\S+)"),
    "latest": re.compile(rf"latest (\S+) {NUMBER} (\S+) (\S+)"),
    "done": re.compile(r"done"),
}


def parse(lines):
    parsed = {form: [] for form in LINE_FORMS}
    for number, line in enumerate(lines, 1):
        if not line.startswith("flat: "):
            continue
        text = line[len("flat: "):].strip()
        for form, pattern in LINE_FORMS.items():
            match = pattern.fullmatch(text)
            if match:
                parsed[form].append(match.groups())
                break
        else:
            raise CannotRun(f"unparsed session line {number}: {text}")
    return parsed


def value(text):
    if text == "INF":
        raise CannotRun("a figure came out infinite, so nothing was timed")
    return float(text)


def common_findings(code, lines, parsed, log):
    if parsed["missing"]:
        return [Finding("missing", "missing input: " + "; ".join(item[0] for item in parsed["missing"]))]
    if len(parsed["done"]) != 1 or len(parsed["session"]) != 1:
        raise CannotRun(f"the session did not finish (exit {code}), last lines of {log}:\n{checklib.log_tail(lines)}")
    if code != 0:
        raise CannotRun(f"the session exited {code} after finishing, log {log}")
    if len(parsed["annotation"]) != 1:
        raise CannotRun("no annotation count in the session")

    top, check, mode, corner = parsed["session"][0]
    print(f"{top} {check}, mode {mode}, corner {corner}")
    for instance, file in parsed["parasitics"]:
        print(f"    parasitics of {instance}: {file}")
    for (eco,) in parsed["eco"]:
        print(f"    changed by {eco}")

    findings = []
    unannotated = int(parsed["annotation"][0][0])
    if unannotated:
        names = ", ".join(item[0] for item in parsed["unannotated"][:5])
        findings.append(Finding("annotation", f"{unannotated} drivers with loads have no parasitics, such as {names}"))
    return findings


def judge_timing(code, lines, log):
    parsed = parse(lines)
    findings = common_findings(code, lines, parsed, log)
    if findings and findings[0].kind == "missing":
        return findings
    if len(parsed["endpoints"]) != 1 or len(parsed["slack"]) != 2:
        raise CannotRun("the session gave no endpoint count or slack")

    endpoints, unconstrained, clock_ends, held_ends = (int(item) for item in parsed["endpoints"][0])
    if endpoints == 0:
        raise CannotRun("no endpoint was timed")
    print(f"    {endpoints} endpoints timed, {unconstrained} unconstrained; left out: {clock_ends} clock pins "
          f"without a check, {held_ends} inputs of gates held by a constant")
    if unconstrained:
        names = ", ".join(item[0] for item in parsed["unconstrained"][:5])
        findings.append(Finding("unconstrained", f"{unconstrained} unconstrained endpoints, such as {names}"))

    for side, worst, total, violators in parsed["slack"]:
        worst = value(worst)
        total = float(total)
        paths = [item for item in parsed["path"] if item[0] == side]
        print(f"    {side:<5} WNS {worst:+.1f} ps, TNS {total:.1f} ps, {violators} failing endpoints")
        for _, slack, start, end in paths:
            print(f"        {float(slack):+8.1f}  {start} -> {end}")
        if worst < 0:
            worst_path = f", worst from {paths[0][2]} to {paths[0][3]}" if paths else ""
            findings.append(Finding(side, f"{side} slack {worst:+.1f} ps, TNS {total:.1f} ps over "
                                          f"{violators} endpoints{worst_path}"))
    return findings


def judge_clocks(code, lines, log):
    parsed = parse(lines)
    findings = common_findings(code, lines, parsed, log)
    if findings and findings[0].kind == "missing":
        return findings
    if len(parsed["sinks"]) != 1:
        raise CannotRun("the session gave no sink count")

    sinks, macros, unclocked, _ = parsed["sinks"][0]
    print(f"    {sinks} sinks, {macros} of them on macros, {unclocked} reached by no clock")
    if int(unclocked):
        names = ", ".join(item[0] for item in parsed["unclocked"][:5])
        findings.append(Finding("unclocked", f"{unclocked} clock pins reached by no clock, such as {names}"))

    clocks = {item[0]: item for item in parsed["clock"]}
    if LIMITED_CLOCK not in clocks:
        raise CannotRun(f"no sink of {LIMITED_CLOCK} was found")
    for clock, count, early, late, skew in parsed["clock"]:
        early, late, skew = value(early), value(late), value(skew)
        limited = clock == LIMITED_CLOCK
        limits = (f" (limits {INSERTION_LIMIT_PS:.0f} and {SKEW_LIMIT_PS:.0f} ps)" if limited
                  else " (its own tree, no limit)")
        print(f"    {clock}: {count} sinks, insertion {early:.1f} to {late:.1f} ps, skew {skew:.1f} ps{limits}")
        print(f"        {'level':<24} {'sinks':>6} {'earliest':>9} {'latest':>9}")
        for level_clock, level, level_count, level_early, level_late in parsed["level"]:
            if level_clock == clock:
                print(f"        {level:<24} {level_count:>6} {value(level_early):>9.1f} {value(level_late):>9.1f}")
        for form in ("earliest", "latest"):
            for item_clock, time, level, pin in parsed[form]:
                if item_clock == clock:
                    print(f"        {form:<8} {value(time):7.1f}  {level}  {pin}")
        if not limited:
            continue
        latest = next((item for item in parsed["latest"] if item[0] == clock), None)
        earliest = next((item for item in parsed["earliest"] if item[0] == clock), None)
        if late > INSERTION_LIMIT_PS:
            findings.append(Finding("insertion", f"{clock} insertion {late:.1f} ps, over {INSERTION_LIMIT_PS:.0f} ps, "
                                                 f"at {latest[3]} in {latest[2]}"))
        if skew > SKEW_LIMIT_PS:
            findings.append(Finding("skew", f"{clock} skew {skew:.1f} ps, over {SKEW_LIMIT_PS:.0f} ps, "
                                            f"from {earliest[3]} in {earliest[2]} at {early:.1f} ps "
                                            f"to {latest[3]} in {latest[2]} at {late:.1f} ps"))
    return findings


def main():
    parser = argparse.ArgumentParser(description="judge a flat timing session over every level",
                                     usage="%(prog)s {timing,clocks} --log LOG [options] -- COMMAND")
    parser.add_argument("check", choices=["timing", "clocks"])
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect", help="pass only if this kind of fault is found, for a bad input")
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    arguments = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    name = f"flat {arguments.check}"

    def body():
        code, lines = checklib.run_logged(command, arguments.log, arguments.timeout)
        judge = judge_timing if arguments.check == "timing" else judge_clocks
        findings = judge(code, lines, arguments.log)
        return checklib.finish(name, findings, arguments.expect)

    return checklib.main_guard(name, body)


if __name__ == "__main__":
    sys.exit(main())
