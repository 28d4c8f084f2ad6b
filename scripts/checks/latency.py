import argparse
import re
import sys

import checklib
from checklib import CannotRun, Finding

NAME = "latency"

# header-to-decision bound without contention (Interface, Decision rule)
BOUND_CYCLES = 7

MEASURE = re.compile(r"latency_cycles (\d+) port (\d) slice (\d) filter (on|off) (coherent|memory|unknown)")
LINE_FORMS = {
    "ready": re.compile(r"ready (\d+) cycles after reset"),
    "measured": re.compile(r"measured (\d+) of (\d+) writes"),
    "problem": re.compile(r"problem (.+)"),
    "verdict": re.compile(r"(done|FAIL)"),
}


def parse(lines):
    measures = []
    parsed = {form: [] for form in LINE_FORMS}
    for number, line in enumerate(lines, 1):
        if line.startswith("latency_cycles"):
            match = MEASURE.fullmatch(line.strip())
            if not match:
                raise CannotRun(f"unparsed testbench line {number}: {line.strip()}")
            cycles, port, slice_index, filter_state, outcome = match.groups()
            measures.append((int(cycles), int(port), int(slice_index), filter_state, outcome))
    for number, text in checklib.harness_lines(lines, NAME):
        for form, pattern in LINE_FORMS.items():
            match = pattern.fullmatch(text)
            if match:
                parsed[form].append(match.groups())
                break
        else:
            raise CannotRun(f"unparsed testbench line {number}: {text}")
    return measures, parsed


def judge(code, lines, log):
    measures, parsed = parse(lines)
    if len(parsed["verdict"]) != 1 or len(parsed["measured"]) != 1:
        raise CannotRun(f"the testbench did not finish (exit {code}), last lines of {log}:\n{checklib.log_tail(lines)}")

    measured, planned = (int(value) for value in parsed["measured"][0])
    if measured != len(measures):
        raise CannotRun(f"the testbench counts {measured} writes but {len(measures)} were listed")
    if not measures:
        raise CannotRun("no write was measured")

    for outcome in ("coherent", "memory", "unknown"):
        cycles = [measure[0] for measure in measures if measure[4] == outcome]
        if cycles:
            print(f"{NAME}: {len(cycles)} {outcome} decisions, {min(cycles)} to {max(cycles)} cycles")

    findings = []
    worst = max(measures)
    if worst[0] > BOUND_CYCLES:
        over = sum(1 for measure in measures if measure[0] > BOUND_CYCLES)
        findings.append(Finding("bound", f"{over} of {len(measures)} writes over the bound of {BOUND_CYCLES} cycles, "
                                         f"worst {worst[0]} from port {worst[1]} to slice {worst[2]}"))
    if measured != planned:
        findings.append(Finding("stimulus", f"only {measured} of {planned} writes were measured"))
    for (problem,) in parsed["problem"]:
        findings.append(Finding("stimulus", problem))
    if parsed["verdict"][0][0] == "FAIL" and not parsed["problem"]:
        raise CannotRun("the testbench failed without giving a reason")

    findings += checklib.exit_findings(code, lines, NAME, log, parsed["verdict"][0][0] == "FAIL")
    print(f"latency_cycles {worst[0]}")
    return findings


def main():
    parser = argparse.ArgumentParser(description="header-to-decision latency in simulation of the RTL")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--expect-violation", action="store_true",
                        help="pass only if a write exceeds the bound, for a bad input")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    def body():
        code, lines = checklib.run_logged(command, arguments.log, arguments.timeout)
        findings = judge(code, lines, arguments.log)
        return checklib.finish(NAME, findings, "bound" if arguments.expect_violation else None)

    return checklib.main_guard(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
