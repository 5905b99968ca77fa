#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

WINDOW_SBY = "scripts/window.sby"
PROTOCOL_SBY = "scripts/window_protocol.sby"
WALL_S = 300


def task_result(run, name, task):
    folder = f"{run}/{name}_{task}"
    try:
        status = open(f"{folder}/status").read().split()[0]
        log = open(f"{folder}/logfile.txt").read()
    except (OSError, IndexError):
        return "MISSING", [], folder
    failed = re.findall(r"failed assertion \S+?\.u_formal\.\\?(\S+) at \S+(?: step (\d+))?", log)
    trace = f"{folder}/engine_0/trace.vcd"
    return status, [(assertion, int(step)) for assertion, step in failed if step and os.path.exists(trace)], folder


# Results by task, or the reason why the run gave none
def run_sby(run, name, sby_file, tasks, environment):
    command = ["timeout", str(WALL_S), "sby", "-f", "-j", "3", "--prefix", f"{run}/{name}", sby_file] + tasks
    with open(f"{run}/{name}.log", "w") as log:
        proof = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ, **environment))
    if proof.returncode == 124:
        return f"no verdict within {WALL_S} s ({run}/{name}.log)"
    results = {task: task_result(run, name, task) for task in tasks}
    for task, (status, failed, folder) in results.items():
        steps = ", ".join(f"{assertion} at step {step}" for assertion, step in failed[:3])
        print(f"{name} {task}: {status}" + (f", failed {steps}" if steps else ""))
    return results


def make_copy(run, kind, source):
    copy = f"{run}/{kind}_{os.path.basename(source)}"
    made = subprocess.run([sys.executable, "scripts/window_mutant.py", kind, source, copy])
    if made.returncode != 0 or not os.path.exists(copy):
        return None
    return os.path.abspath(copy)


def prepare(out, kind):
    run = f"{out}/window_{kind}"
    shutil.rmtree(run, ignore_errors=True)
    os.makedirs(run)
    return run


def main():
    parser = argparse.ArgumentParser(description="Proof that mutant 105 changes no output of the code window")
    parser.add_argument("--bad", action="store_true",
                        help="run on planted copies of the window and of the bank, which must fail")
    parser.add_argument("--out", default="build/proof")
    args = parser.parse_args()
    name = "WINDOW PROOF BAD" if args.bad else "WINDOW PROOF"
    start = time.time()

    def fail(message):
        print(f"{name} FAIL: {message}")
        return 1

    # PROTOCOL IN THE BANK, THEN THE WINDOW
    if not args.bad:
        run = prepare(args.out, "stale")
        mutant = make_copy(run, "stale", "rtl/tucana_code_window.sv")
        if not mutant:
            return fail("no copy of the code window")

        protocol = run_sby(run, "protocol", PROTOCOL_SBY, ["protocol"],
                           {"WINDOW_BANK": os.path.abspath("rtl/tucana_acq_bank.sv")})
        if isinstance(protocol, str):
            return fail(protocol)
        if protocol["protocol"][0] != "PASS":
            return fail(f"the window protocol was not proved in the bank ({run}/protocol.log)")

        window = run_sby(run, "window", WINDOW_SBY, ["proof", "free", "arbiter"], {"WINDOW_MUTANT": mutant})
        if isinstance(window, str):
            return fail(window)
        if window["proof"][0] != "PASS":
            return fail(f"the copy was not proved equal ({run}/window.log)")

        # Without the protocol, with grant and read data free and then from the arbiter
        for task, source in (("free", "free grant and read data"), ("arbiter", "the arbiter's grant and read data")):
            status, failed, folder = window[task]
            if status not in ("PASS", "FAIL"):
                return fail(f"the run without the protocol ({task}) ended {status} ({run}/window.log)")
            if failed:
                print(f"Without the protocol, with {source}, the outputs differ at step "
                      f"{min(step for _, step in failed)} ({folder}/engine_0/trace.vcd)")
            else:
                print(f"Without the protocol, with {source}, the run found no output that differs")

        print(f"{name} PASS: mutant 105 changes no output of tucana_code_window while the bank starts a window "
              f"only with no fetch in flight, and the bank keeps to that, both proved by k-induction "
              f"in {round(time.time() - start)} s")
        return 0

    # PLANTED COPIES
    run = prepare(args.out, "target")
    mutant = make_copy(run, "target", "rtl/tucana_code_window.sv")
    bank = make_copy(run, "early", "rtl/tucana_acq_bank.sv")
    if not mutant or not bank:
        return fail("no planted copy")

    window = run_sby(run, "window", WINDOW_SBY, ["proof", "reach"], {"WINDOW_MUTANT": mutant})
    if isinstance(window, str):
        return fail(window)
    status, failed, _ = window["proof"]
    if status != "FAIL" or not failed:
        return fail(f"the proof of the target copy ended {status}, not with a counterexample")
    status, failed, folder = window["reach"]
    steps = [step for assertion, step in failed if assertion == "window_outputs_equal"]
    if status != "FAIL" or not steps:
        return fail(f"no counterexample at an output of the target copy (reach {status})")
    window_line = f"an output of the target copy differs at step {min(steps)} ({folder}/engine_0/trace.vcd)"

    protocol = run_sby(run, "protocol", PROTOCOL_SBY, ["protocol"], {"WINDOW_BANK": bank})
    if isinstance(protocol, str):
        return fail(protocol)
    status, failed, folder = protocol["protocol"]
    steps = [step for assertion, step in failed if assertion == "window_init_idle"]
    if status != "FAIL" or not steps:
        return fail(f"the protocol check of the early bank ended {status}, not with a counterexample at the window start")
    protocol_line = (f"the early bank starts a window with a fetch in flight at step {min(steps)} "
                     f"({folder}/engine_0/trace.vcd)")

    print(f"{name} PASS: {window_line}, and {protocol_line}, in {round(time.time() - start)} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
