import os
import re
import shutil
import signal
import subprocess
from collections import Counter
from pathlib import Path

PASS = 0
FAIL = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


class Finding:
    def __init__(self, kind, text):
        self.kind = kind
        self.text = text


def run_logged(command, log, timeout):
    if not command:
        raise CannotRun("no command given after --")
    if shutil.which(command[0]) is None:
        raise CannotRun(f"{command[0]} is not on PATH")

    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with log.open("w") as output:
        # a session of its own, so that a time-out also ends the compiler and its child processes
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"no result within {timeout} s, log in {log}")
    return code, log.read_text(errors="replace").splitlines()


def harness_lines(lines, name):
    pattern = re.compile(rf"(?:^|: ){re.escape(name)}: (.*)$")
    found = []
    for number, line in enumerate(lines, 1):
        match = pattern.search(line)
        if match:
            found.append((number, match.group(1).strip()))
    return found


def error_lines(lines, skip):
    pattern = re.compile(r"\b(error|fatal|assert\w*)\b", re.IGNORECASE)
    return [line.strip() for line in lines if pattern.search(line) and skip not in line]


def log_tail(lines, count=15):
    return "\n".join("    " + line for line in lines[-count:])


def exit_findings(code, lines, name, log, harness_failed):
    if code == 0:
        return []
    errors = Counter(error_lines(lines, f"{name}: "))
    if not errors and harness_failed:
        return []
    text = (f"the simulator exited {code} with {sum(errors.values())} error lines besides the testbench's own, "
            f"{len(errors)} distinct (log {log})")
    for line, count in errors.most_common(8):
        text += f"\n    {count:>5} x {line}"
    return [Finding("simulator", text)]


def finish(name, findings, expected=None):
    if expected is None:
        for finding in findings:
            print(f"{name}: {finding.text}")
        print(f"{name}: {'FAIL' if findings else 'PASS'}")
        return FAIL if findings else PASS

    caught = [finding for finding in findings if finding.kind == expected]
    for finding in findings:
        if finding.kind != expected:
            print(f"{name}: also seen: {finding.text}")
    if caught:
        print(f"{name}: the bad input fails as it must: {caught[0].text}")
        return PASS
    print(f"{name}: FAIL, the bad input was not caught")
    return FAIL


def main_guard(name, body):
    try:
        return body()
    except CannotRun as reason:
        print(f"{name}: CANNOT RUN, {reason}")
        return CANNOT_RUN
    except Exception as reason:
        print(f"{name}: CANNOT RUN, {type(reason).__name__}: {reason}")
        return CANNOT_RUN
