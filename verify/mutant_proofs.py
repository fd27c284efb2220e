#!/usr/bin/env python3
import argparse
import os
import re
import signal
import shutil
import subprocess
import sys
import time

import gate_netlist as gates
from gate_netlist import Miss, ROOT

JOBS = ROOT / "verify" / "mutants"
STATUS = re.compile(r"DONE \((\w+), rc=(\d+)\)")
CHANGE = re.compile(r"^#\s*(?:(\w+):\s*)?(rtl/\S+\.sv) (\d+): (.+?) => (.+)$")
CONTROL = "control"
VERDICTS = {"PASS": "PROVED", "FAIL": "FAILED", "UNKNOWN": "UNDECIDED"}


def tasks_of(text):
    tasks = []
    inside = False
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("["):
            inside = line == "[tasks]"
            continue
        if inside and line and not line.startswith("#"):
            tasks.append(line.split()[0])
    return tasks


# A job names its mutant in comment lines, one for every task or one for a single task:
#   # rtl/FILE.sv LINE: OLD => NEW
#   # control: rtl/FILE.sv LINE: OLD => NEW
def changes_of(text):
    changes = {}
    for line in text.splitlines():
        found = CHANGE.match(line.strip())
        if found:
            task, path, number, old, new = found.groups()
            if task in changes:
                raise Miss(f"two mutants for task {task or 'default'}")
            changes[task] = (path, int(number), old, new)
    return changes


def mutant_copy(change, scratch):
    path, number, old, new = change
    source = gates.need(ROOT / path, "RTL of the mutant")
    lines = source.read_text().splitlines(keepends=True)
    if not 1 <= number <= len(lines) or lines[number - 1].count(old) != 1:
        raise Miss(f"{path}:{number} does not hold '{old}' exactly once")
    lines[number - 1] = lines[number - 1].replace(old, new)

    # The copy's module gets its own name so that both copies elaborate together.
    module = source.stem
    renamed = 0
    for index, line in enumerate(lines):
        if re.match(rf"^module {module}\b", line):
            lines[index] = line.replace(f"module {module}", f"module {module}_mutant", 1)
            renamed += 1
    if renamed != 1:
        raise Miss(f"expected one module {module} in {path}, found {renamed}")
    (scratch / f"{module}_mutant.sv").write_text("".join(lines))


def run_task(job, task, scratch, timeout):
    name = f"{job.stem}_{task}" if task else job.stem
    log = scratch / f"{name}.log"
    command = ["sby", "-f", job.name] + ([task] if task else [])
    started = time.time()
    # sby runs in a session of its own, so that a time-out also stops its solvers.
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=scratch, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return "UNDECIDED", f"time-out after {timeout} s", log
    text = log.read_text(errors="replace")
    done = STATUS.findall(text)
    seconds = time.time() - started
    if not done:
        return "ERROR", f"no closing status, {seconds:.0f} s", log
    status, code = done[-1]
    detail = f"{status}, {seconds:.0f} s"
    for line in text.splitlines():
        if "summary:" in line and "failed assertion" in line:
            detail += ", " + line.split("summary:", 1)[1].strip()
            break
    return VERDICTS.get(status, "ERROR"), detail, log


# The scratch folder mirrors the checkout, so that a job may name its files either
# plainly (copies beside it) or by their path from verify/mutants.
def prepare(job, scratch):
    if scratch.exists():
        shutil.rmtree(scratch)
    folder = scratch / "verify" / "mutants"
    folder.mkdir(parents=True)
    for tree in ("rtl", "sim", "tb"):
        if (ROOT / tree).is_dir():
            shutil.copytree(ROOT / tree, scratch / tree)
    sources = set(JOBS.glob("*.sv")) | set(job.parent.glob("*.sv")) | set((ROOT / "rtl").glob("*.sv"))
    for source in sorted(sources):
        shutil.copy(source, folder / source.name)
    shutil.copy(job, folder / job.name)
    return folder


def main():
    parser = argparse.ArgumentParser(description="Run the mutant proofs under verify/mutants.")
    parser.add_argument("jobs", nargs="*", help="job names (default: every verify/mutants/*.sby)")
    parser.add_argument("--control", action="store_true",
                        help="run each job's negative control, which must fail, in place of its proof")
    parser.add_argument("--folder", default=str(JOBS.relative_to(ROOT)),
                        help="folder of the jobs (verify/mutants/open holds survivors that are not proofs)")
    parser.add_argument("--scratch", default="build/verify/mutants")
    parser.add_argument("--timeout", type=int, default=3600, help="per task, in seconds")
    args = parser.parse_args()

    for tool in ("sby", "yosys", "yosys-abc"):
        gates.need_tool(tool)
    folder = (ROOT / args.folder).resolve()
    jobs = sorted(folder.glob("*.sby"))
    if args.jobs:
        jobs = [job for job in jobs if job.stem in args.jobs]
        missing = set(args.jobs) - {job.stem for job in jobs}
        if missing:
            raise Miss(f"no job {', '.join(sorted(missing))} under {folder}")
    if not jobs:
        raise Miss(f"no SBY job under {folder}")

    missed = 0
    for job in jobs:
        label = f"{job.stem}{' control' if args.control else ''}"
        try:
            text = job.read_text()
            tasks = tasks_of(text)
            changes = changes_of(text)
            if args.control and CONTROL not in tasks:
                raise Miss("no control task")
        except (Miss, OSError, UnicodeDecodeError) as problem:
            print(f"{label}: ERROR: {problem}")
            missed += 1
            continue
        if args.control:
            chosen = [CONTROL]
        else:
            chosen = [task for task in tasks if task != CONTROL] or [None]

        folder = prepare(job, (ROOT / args.scratch / job.stem).resolve())
        results = []
        for task in chosen:
            change = changes.get(task, changes.get(None))
            try:
                if change:
                    mutant_copy(change, folder)
                results.append((task,) + run_task(job, task, folder, args.timeout))
            except Miss as problem:
                results.append((task, "ERROR", str(problem), folder))

        # PROVED needs every task proved. A control must end in a counterexample.
        verdicts = [verdict for _, verdict, _, _ in results]
        if args.control:
            verdict = "FAILED" if verdicts == ["FAILED"] else verdicts[0]
            passed = verdict == "FAILED"
        else:
            order = ["ERROR", "FAILED", "UNDECIDED", "PROVED"]
            verdict = min(verdicts, key=order.index)
            passed = verdict == "PROVED"
        missed += not passed
        steps = "; ".join(f"{task or 'default'} {detail}, log {log}" for task, _, detail, log in results)
        expected = " (expected)" if args.control and passed else ""
        print(f"{label}: {verdict}{expected}: {steps}")

    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(gates.exit_on_miss(main)())
