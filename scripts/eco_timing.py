import argparse
import json
import sys
import tomllib


def verdict_line(log_file):
    with open(log_file) as log:
        lines = [line.strip() for line in log if line.strip().startswith("SIGNOFF ")]
    return lines[-1] if lines else None


def main():
    parser = argparse.ArgumentParser(description="One speed grade's timing run of a metal-only ECO")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--macro", required=True, help="the macro whose configuration names the run")
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--checks", required=True, help="the checks that the run must hold, separated by spaces")
    arguments = parser.parse_args()

    # The grade's own period, and the run name that its suffix gives
    grade_file = f"signoff/grade_{arguments.grade}.toml"
    with open(grade_file, "rb") as grade_toml:
        grade = tomllib.load(grade_toml)
    period = float(grade["vars"]["period"])
    name = arguments.macro + grade["vars"]["grade_suffix"]
    label = f"grade {arguments.grade}"

    faults = []
    line = verdict_line(arguments.log)
    if line is None:
        faults.append(f"no verdict line in {arguments.log}")
    elif not line.startswith("SIGNOFF PARTIAL"):
        faults.append(f"verdict '{line.partition('; not run')[0]}'")

    try:
        with open(arguments.report) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        print(f"ECO TIMING FAIL: {label}: no readable report: {error}")
        return 1

    if report.get("verdict") != "PARTIAL":
        faults.append(f"report verdict {report.get('verdict')}")
    if report.get("name") != name:
        faults.append(f"run name {report.get('name')}, not {name}")
    figures = report.get("figures", {})
    if figures.get("period_ns") is None or abs(figures["period_ns"] - period) > 1e-6:
        faults.append(f"period_ns {figures.get('period_ns')}, not {period} of {grade_file}")

    # Every check of the group must have run and passed
    checks = report.get("checks", {})
    for check in arguments.checks.split():
        if check not in checks:
            faults.append(f"{check} did not run")
        elif checks[check].get("status") != "pass":
            failed = [item for item in checks[check].get("items", []) if item.get("status") != "pass"]
            if not failed:
                faults.append(f"{check} {checks[check].get('status')} with no failed item")
            for item in failed:
                faults.append(f"{check} {item.get('name')}: {item.get('status')}, {item.get('text')}")
    extra = sorted(set(checks) - set(arguments.checks.split()))
    if extra:
        faults.append(f"checks outside the timing group ran: {', '.join(extra)}")

    setup = figures.get("setup_slack_ns")
    hold = figures.get("hold_slack_ns")
    if setup is None or hold is None:
        faults.append("no setup_slack_ns or hold_slack_ns figure")
        slack_text = "no slack figures"
    else:
        slack_text = f"setup {setup:.3f} ns, hold {hold:.3f} ns"
    run_text = f"run {report.get('name')} at {figures.get('period_ns')} ns, {slack_text}"

    if faults:
        for fault in faults:
            print(f"ECO TIMING FAIL: {label}: {fault}")
        print(f"ECO TIMING FAIL: {label}: {run_text}")
        return 1
    print(f"ECO TIMING PASS: {label}: {run_text}, checks passed: {arguments.checks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
