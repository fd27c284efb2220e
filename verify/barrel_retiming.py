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
    parser.add_argument("--timeout", type=int, default=3600)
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
    log = scratch / "sby.log"
    started = time.time()
    with open(log, "w") as handle:
        try:
            subprocess.run(["sby", "-f", JOB.name], cwd=scratch, stdout=handle, stderr=subprocess.STDOUT,
                           timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Miss(f"sby timed out after {args.timeout} s, log {log}")
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if "summary:" in line and ("returned" in line or "failed assertion" in line or "proof" in line):
            print(line.split("summary:", 1)[1].strip())
    done = STATUS.findall(text)
    if not done:
        raise Miss(f"no closing status from sby, log {log}")
    status, code = done[-1]
    passed = status == "PASS" and code == "0"
    print(f"barrel_retiming: {args.rtl} against {args.frozen}: {'PASS' if passed else 'FAIL'} ({status}),"
          f" {time.time() - started:.0f} s, log {log}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(gates.exit_on_miss(main)())
