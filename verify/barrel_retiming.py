#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time

import gate_netlist as gates
from gate_netlist import Miss, ROOT

FROZEN_COMMIT = "7cf79ff"
MITER = ROOT / "verify" / "barrel_retiming.sv"
JOB = ROOT / "verify" / "barrel_retiming.sby"
STATUS = re.compile(r"DONE \((\w+), rc=(\d+)\)")

# The base case of the depth-4 induction compares the return data only at return
# slot 0, so a return barrel bug in another slot shows there as an undecided step.
# A BMC of depth 12 compares every return slot after a reset and gives a trace.
TASKS = ("prove", "bmc12")


def frozen_barrel(commit, target):
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{commit}:rtl/lb_barrel.sv"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Miss(f"no rtl/lb_barrel.sv at {commit}: {result.stderr.strip()}")
    text, count = re.subn(r"^module lb_barrel\b", "module lb_barrel_frozen", result.stdout, flags=re.M)
    if count != 1:
        raise Miss(f"expected one module lb_barrel at {commit}, found {count}")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Prove the retimed barrel equal to the frozen one at its ports.")
    parser.add_argument("--rtl", default="rtl/lb_barrel.sv", help="barrel under proof")
    parser.add_argument("--frozen", default=FROZEN_COMMIT, help="commit of the frozen barrel")
    parser.add_argument("--scratch", default="build/verify/barrel_retiming")
    parser.add_argument("--task", choices=TASKS, action="append",
                        help="SBY task to run, repeatable (default: all, in order)")
    parser.add_argument("--timeout", type=int, default=3600, help="per task, in seconds")
    args = parser.parse_args()

    for tool in ("git", "sby", "yosys"):
        gates.need_tool(tool)
    scratch = (ROOT / args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)

    # JOB FILES
    frozen_barrel(args.frozen, scratch / "lb_barrel_frozen.sv")
    shutil.copy(gates.need(ROOT / args.rtl, "barrel RTL"), scratch / "lb_barrel.sv")
    shutil.copy(gates.need(MITER, "miter"), scratch / MITER.name)
    shutil.copy(gates.need(JOB, "SBY job"), scratch / JOB.name)

    # PROOF
    # SBY exits non-zero on a failed or undecided proof, so its summary line decides.
    failed = []
    for task in args.task or TASKS:
        log = scratch / f"sby_{task}.log"
        started = time.time()
        with open(log, "w") as handle:
            try:
                subprocess.run(["sby", "-f", JOB.name, task], cwd=scratch, stdout=handle,
                               stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise Miss(f"sby task {task} timed out after {args.timeout} s, log {log}")
        text = log.read_text(errors="replace")
        for line in text.splitlines():
            if "summary:" in line and ("returned" in line or "failed assertion" in line or "proof" in line):
                print(line.split("summary:", 1)[1].strip())
        done = STATUS.findall(text)
        if not done:
            raise Miss(f"no closing status from sby task {task}, log {log}")
        status, code = done[-1]
        passed = status == "PASS" and code == "0"
        if not passed:
            failed.append(task)
        print(f"barrel_retiming {task}: {args.rtl} against {args.frozen}: {'PASS' if passed else 'FAIL'}"
              f" ({status}), {time.time() - started:.0f} s, log {log}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(gates.exit_on_miss(main)())
