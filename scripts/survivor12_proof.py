#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

SBY_FILE = "scripts/survivor12.sby"
PROOF_TASKS = ["control", "data", "outputs"]
OUTPUTS = ("read_data_equal", "write_conflict_equal")
WALL_S = 300


def task_result(run, task):
    folder = f"{run}/survivor12_{task}"
    try:
        status = open(f"{folder}/status").read().split()[0]
        log = open(f"{folder}/logfile.txt").read()
    except (OSError, IndexError):
        return "MISSING", [], folder
    failed = re.findall(r"failed assertion survivor12_miter\.\\?(\S+) at \S+(?: step (\d+))?", log)
    return status, failed, folder


# Results by task, or the reason why the run gave none
def run_proof(out, kind, tasks):
    run = f"{out}/{kind}"
    shutil.rmtree(run, ignore_errors=True)
    os.makedirs(run)

    # MUTANT COPY
    mutant = f"{run}/tucana_regfile_mutant.sv"
    made = subprocess.run([sys.executable, "scripts/survivor12_mutant.py", kind, "rtl/tucana_regfile.sv", mutant])
    if made.returncode != 0 or not os.path.exists(mutant):
        return f"no {kind} copy of the register file"

    # PROOF
    # Three processes at most. Each task also has its own time limit in the
    # .sby file, below this one.
    command = ["timeout", str(WALL_S), "sby", "-f", "-j", "3", "--prefix", f"{run}/survivor12", SBY_FILE] + tasks
    with open(f"{run}/sby.log", "w") as log:
        proof = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                               env=dict(os.environ, SURVIVOR12_MUTANT=mutant))
    if proof.returncode == 124:
        return f"no verdict within {WALL_S} s ({run}/sby.log)"

    results = {task: task_result(run, task) for task in tasks}
    for task, (status, failed, _) in results.items():
        names = sorted({assertion for assertion, _ in failed})
        listed = ", ".join(names[:4]) + (" and more" if len(names) > 4 else "")
        print(f"{kind} {task}: {status}" + (f", failed {listed}" if names else ""))
    return results


def main():
    parser = argparse.ArgumentParser(description="Proof that mutant survivor 12 changes no output of the register file")
    parser.add_argument("--bad", action="store_true",
                        help="run on a copy whose entry gate enables lose their reset as well, which must fail")
    parser.add_argument("--out", default="build/proof")
    args = parser.parse_args()
    name = "SURVIVOR PROOF BAD" if args.bad else "SURVIVOR PROOF"
    start = time.time()

    def fail(message):
        print(f"{name} FAIL: {message}")
        return 1

    # SURVIVOR
    if not args.bad:
        for kind in ("lost", "held"):
            results = run_proof(args.out, kind, PROOF_TASKS)
            if isinstance(results, str):
                return fail(results)
            open_tasks = [task for task in PROOF_TASKS if results[task][0] != "PASS"]
            if open_tasks:
                return fail(f"{', '.join(open_tasks)} not proved for the {kind} copy ({args.out}/{kind}/sby.log)")
        print(f"{name} PASS: survivor 12 changes no output of tucana_regfile, "
              f"proved by k-induction for both copies in {round(time.time() - start)} s")
        return 0

    # PLANTED COPY
    results = run_proof(args.out, "gates", PROOF_TASKS + ["reach"])
    if isinstance(results, str):
        return fail(results)
    undecided = [task for task in PROOF_TASKS if results[task][0] not in ("PASS", "FAIL")]
    if undecided:
        return fail(f"{', '.join(undecided)} ended without a verdict ({args.out}/gates/sby.log)")
    refuted = [task for task in PROOF_TASKS
               if results[task][0] == "FAIL" and os.path.exists(f"{results[task][2]}/engine_0/trace.vcd")]
    if not refuted:
        return fail("the proof passed on the planted copy")
    status, failed, folder = results["reach"]
    steps = [int(step) for assertion, step in failed if step and assertion.split(".")[-1] in OUTPUTS]
    if status != "FAIL" or not steps or not os.path.exists(f"{folder}/engine_0/trace.vcd"):
        return fail(f"no counterexample at an output of the planted copy (reach {status})")
    print(f"{name} PASS: the proof failed with a counterexample in {', '.join(refuted)}, and an output "
          f"differs at step {min(steps)} ({folder}/engine_0/trace.vcd), in {round(time.time() - start)} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
