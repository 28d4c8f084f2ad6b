import argparse
import re
import sys

import checklib
from checklib import CannotRun, Finding

NAME = "xprop"

LINE_FORMS = {
    "ready": re.compile(r"ready (\d+) cycles after reset"),
    "unknown": re.compile(r"unknown (\S+) = (\S+) at (clk|apb_clk) edge (\d+)"),
    "sampled": re.compile(r"sampled (\d+) clk edges and (\d+) apb_clk edges, (\d+) unknown"),
    "traffic": re.compile(r"writes (\d+) notices (\d+) reads (\d+) lines (\d+) (\d+)"),
    "problem": re.compile(r"problem (.+)"),
    "verdict": re.compile(r"(PASS|FAIL)"),
}


def parse(lines):
    parsed = {form: [] for form in LINE_FORMS}
    for number, text in checklib.harness_lines(lines, NAME):
        for form, pattern in LINE_FORMS.items():
            match = pattern.fullmatch(text)
            if match:
                parsed[form].append(match.groups())
                break
        else:
            raise CannotRun(f"unparsed testbench line {number}: {text}")
    return parsed


def judge(code, lines, log):
    parsed = parse(lines)
    if len(parsed["verdict"]) != 1 or len(parsed["sampled"]) != 1 or len(parsed["traffic"]) != 1:
        raise CannotRun(f"the testbench did not finish (exit {code}), last lines of {log}:\n{checklib.log_tail(lines)}")

    core_edges, apb_edges, unknown_count = (int(value) for value in parsed["sampled"][0])
    writes, notices, reads, lines_0, lines_1 = (int(value) for value in parsed["traffic"][0])
    if core_edges == 0 or apb_edges == 0:
        raise CannotRun("no edges were sampled after reset")
    print(f"{NAME}: {core_edges} clk and {apb_edges} apb_clk edges sampled after reset, "
          f"{writes} writes, {notices} notice, {reads} APB reads, egress lines {lines_0} and {lines_1}")

    findings = []
    if unknown_count:
        text = f"{unknown_count} unknown samples after reset, the first {len(parsed['unknown'])}:"
        for signal, value, domain, edge in parsed["unknown"]:
            text += f"\n    {signal} = {value[:40]} at {domain} edge {edge}"
        findings.append(Finding("unknown", text))
    elif parsed["unknown"]:
        raise CannotRun("unknown samples listed but counted as none")

    for (problem,) in parsed["problem"]:
        findings.append(Finding("stimulus", problem))
    if parsed["verdict"][0][0] == "FAIL" and not findings:
        raise CannotRun("the testbench failed without giving a reason")

    findings += checklib.exit_findings(code, lines, NAME, log, parsed["verdict"][0][0] == "FAIL")
    return findings


def main():
    parser = argparse.ArgumentParser(description="four-state simulation: no unknown control output after reset")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--expect-violation", action="store_true",
                        help="pass only if unknown outputs are found, for a bad input")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command

    def body():
        code, lines = checklib.run_logged(command, arguments.log, arguments.timeout)
        findings = judge(code, lines, arguments.log)
        return checklib.finish(NAME, findings, "unknown" if arguments.expect_violation else None)

    return checklib.main_guard(NAME, body)


if __name__ == "__main__":
    sys.exit(main())
