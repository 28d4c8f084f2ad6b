#!/usr/bin/env python3
"""Run one part of the sign-off within a memory budget, and measure it.

A part reserves the memory that it is known to need in a ledger shared by
all parts of the run, and starts only when the reservations fit the budget.
While it runs, the resident memory of the command and all its descendants
is summed every few seconds. The peak and the duration are written to the report
file, and the exit code is the command's.
"""

import argparse
import fcntl
import json
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

PAGE = os.sysconf("SC_PAGE_SIZE")


def tree_rss(root):
    """Resident bytes of a process and all its descendants."""
    parent = {}
    rss = {}
    for entry in os.scandir("/proc"):
        if not entry.name.isdigit():
            continue
        try:
            with open(f"/proc/{entry.name}/stat") as stream:
                fields = stream.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        pid = int(entry.name)
        parent[pid] = int(fields[1])
        rss[pid] = int(fields[21]) * PAGE
    children = {}
    for pid, ppid in parent.items():
        children.setdefault(ppid, []).append(pid)
    total = 0
    todo = [root]
    while todo:
        pid = todo.pop()
        total += rss.get(pid, 0)
        todo.extend(children.get(pid, []))
    return total


class Ledger:
    """Reservations of the running parts, in a JSON file under a lock."""

    def __init__(self, path, budget):
        self.path = Path(path)
        self.lock_path = self.path.with_suffix(".lock")
        self.budget = budget

    def _update(self, change):
        self.path.parent.mkdir(parents=True, exist_ok=True)
        with open(self.lock_path, "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            entries = json.loads(self.path.read_text()) if self.path.exists() else {}
            # reservations of parts that died without releasing them
            entries = {k: v for k, v in entries.items() if Path(f"/proc/{v['pid']}").exists()}
            result = change(entries)
            self.path.write_text(json.dumps(entries, indent=1))
            return result

    def reserve(self, name, need):
        def change(entries):
            used = sum(v["gb"] for v in entries.values())
            if entries and used + need > self.budget:
                return False
            entries[name] = {"gb": need, "pid": os.getpid()}
            return True
        return self._update(change)

    def release(self, name):
        self._update(lambda entries: entries.pop(name, None))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--need", type=float, required=True, help="GB that the part reserves")
    parser.add_argument("--budget", type=float, required=True, help="GB that all parts may reserve together")
    parser.add_argument("--ledger", required=True)
    parser.add_argument("--report", required=True, help="file for the peak and the duration")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command")

    # A part stopped by hand still reports its peak so far. A shell starts
    # background jobs with SIGINT ignored, so both signals are taken here.
    def stop(signum, frame):
        raise KeyboardInterrupt
    signal.signal(signal.SIGINT, stop)
    signal.signal(signal.SIGTERM, stop)

    ledger = Ledger(arguments.ledger, arguments.budget)
    waited = time.time()
    while not ledger.reserve(arguments.name, arguments.need):
        time.sleep(15)
    waited = time.time() - waited

    start = time.time()
    process = subprocess.Popen(command, start_new_session=True)
    peak = 0
    stopped = False
    try:
        while process.poll() is None:
            peak = max(peak, tree_rss(process.pid))
            time.sleep(3)
    except KeyboardInterrupt:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        stopped = True
    finally:
        ledger.release(arguments.name)
    minutes = (time.time() - start) / 60
    Path(arguments.report).write_text(
        f"{arguments.name} peak {peak / 2**30:.1f} GB, reserved {arguments.need:g} GB, "
        f"{minutes:.0f} min, waited {waited / 60:.1f} min for memory, exit {process.returncode}"
        f"{', stopped by hand' if stopped else ''}\n")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
