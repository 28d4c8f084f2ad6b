#!/usr/bin/env python3

import argparse
import pathlib
import re
import subprocess
import sys
import time

FAULTS = [
    # messages
    ("fault", "iwa_messages", "pending allocation ignored",
     [("coherent := alloc_pending(l) | way_holds(l)", "coherent := way_holds(l)")],
     "memory write while the line can be cached"),
    ("fault", "iwa_messages", "allocation revokes nothing",
     [("                ports[p].entry[i].coherent := true;",
       "                ports[p].entry[i].coherent := false;")],
     "memory write while the line can be cached"),
    ("fault", "iwa_messages", "tracker hold ignored",
     [("| ct_holds(l) | mt_holds(l) | mt_full()", "| ct_holds(l) | mt_full()")],
     "memory write passes an older coherent write of its port"),
    ("fault", "iwa_messages", "completion keeps its credit",
     [("    undefine ct[inbox[0].ct].line;\n    credits := credits + 1;",
       "    undefine ct[inbox[0].ct].line;")],
     "admission credits balance"),
    ("fault", "iwa_messages", "notice applied twice",
     [("    end;\n  end;\n  pop_notice();", "    end;\n  end;\n  if overflow = OVF_MAX then pop_notice(); end;")],
     "eviction matches nothing|duplicate allocation"),
    ("fault", "iwa_messages", "admission out of order",
     [("    & (i = 0 | ports[p].entry[i-1].stage != HEADER)\n", ""),
      ('  end "memory write passes an older coherent write of its port";',
       '  end | true "memory write passes an older coherent write of its port";')],
     'liveness property "every write and notice can drain" violated'),
    ("finding", "iwa_messages", "decision order between ports",
     [("CHECK_CROSS_PORT : false;", "CHECK_CROSS_PORT : true;")],
     "passes an earlier decision"),

    # pipeline
    ("fault", "iwa_pipeline", "no fix-up against the last decision",
     [("                  | (dec.valid & dec.line = l)\n", "")],
     "write to a line in flight decided to memory"),
    ("fault", "iwa_pipeline", "lookup reads on the write edge",
     [("    if !rmw_read then\n      if window > 0 & fifo_count > 0 then",
       "    if rmw_read & fifo_count > 0 then\n      grant_lookup := true;\n"
       "    elsif !rmw_read then\n      if window > 0 & fifo_count > 0 then")],
     "decision misses an allocation older than V_D"),
    ("fault", "iwa_pipeline", "compare drops the notice under read-modify-write",
     [("    i < queue_count & queue[i].alloc & queue[i].line = l",
       "    i < queue_count & !(rmw_read & i = 0) & queue[i].alloc & queue[i].line = l")],
     "decision misses an allocation older than V_D"),
    ("fault", "iwa_pipeline", "revoke scan before the notice is queued",
     [("    if scan.valid then\n      next_revoked[scan.line] := next_revoked[scan.line] + mt[scan.line];\n"
       "      next_mt[scan.line] := next_mt[scan.line] - mt[scan.line];",
       "    if router_reg.valid & router_reg.alloc then\n"
       "      next_revoked[router_reg.line] := next_revoked[router_reg.line] + mt[router_reg.line];\n"
       "      next_mt[router_reg.line] := next_mt[router_reg.line] - mt[router_reg.line];")],
     "memory-path write not revoked in time"),
    ("fault", "iwa_pipeline", "no lookup window after a read-modify-write",
     [("LOOKUP_WINDOW : 2;", "LOOKUP_WINDOW : 0;")],
     "lookup waits too long for the port"),
    ("fault", "iwa_pipeline", "update ready ignores the router register",
     [("    if upd_reg.valid then\n      in_flight := in_flight + 1;\n    end;\n", "")],
     "accepted notice finds its queue full"),
    ("fault", "iwa_pipeline", "visibility bound of 2 cycles",
     [("V_D : 4;", "V_D : 2;")],
     "decision misses an allocation older than V_D"),
    ("finding", "iwa_pipeline", "notice starved by lookups",
     [("CT_ENTRIES : 3;", "CT_ENTRIES : 5;"),
      ("CHECK_NOTICE_WAIT : false;", "CHECK_NOTICE_WAIT : true;"),
      ("NOTICE_WAIT_MAX : 8;", "NOTICE_WAIT_MAX : 12;")],
     "notice waits too long for the port"),
]


def run(cmd, log, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", default="formal")
    parser.add_argument("--build", default="build/formal/faults")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--only", default="", help="run the entries whose name contains this text")
    args = parser.parse_args()

    models = pathlib.Path(args.models)
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    missed = 0
    print(f"{'kind':8} {'model':13} {'result':10} {'states':>10} {'time':>6}  name")
    for kind, model, name, edits, expected in FAULTS:
        if args.only not in name:
            continue
        stem = build / re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")
        text = (models / f"{model}.m").read_text()
        for old, new in edits:
            if text.count(old) != 1:
                print(f"{kind:8} {model:13} {'NO EDIT':10} {'':>10} {'':>6}  {name}")
                missed += 1
                break
            text = text.replace(old, new)
        else:
            stem.with_suffix(".m").write_text(text)
            start = time.monotonic()
            result = run(["rumur", "--threads", str(args.threads), "--output",
                          str(stem.with_suffix(".c")), str(stem.with_suffix(".m"))],
                         stem.with_suffix(".gen.log"), args.timeout)
            if result == 0:
                result = run(["cc", "-O2", "-mcx16", "-o", str(stem.with_suffix(".bin")),
                              str(stem.with_suffix(".c")), "-lpthread"],
                             stem.with_suffix(".cc.log"), args.timeout)
            if result == 0:
                result = run([str(stem.with_suffix(".bin"))], stem.with_suffix(".log"), args.timeout)
            seconds = time.monotonic() - start
            log = stem.with_suffix(".log")
            text = log.read_text() if log.exists() else ""
            states = re.search(r"(\d+) states, \d+ rules fired", text)
            if result is None:
                verdict = "TIMEOUT"
            elif result != 0 and re.search(expected, text):
                verdict = "caught"
            else:
                verdict = "MISSED"
            if verdict != "caught":
                missed += 1
            print(f"{kind:8} {model:13} {verdict:10} {states.group(1) if states else '-':>10} "
                  f"{seconds:5.0f}s  {name}", flush=True)

    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
