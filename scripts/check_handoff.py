#!/usr/bin/env python3
"""Hand-off timing check"""

import argparse
import os
import re
import sys

import sta_session

TOLERANCE_PS = 1.0
SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff.tcl")


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            found = re.fullmatch(r"(\w+) (-?[\d.]+)", line.strip())
            if found:
                figures[found.group(1)] = float(found.group(2))
    return figures


def check_session(arguments, session, summary, rows):
    """Run one session and return its failures; a comparison adds a row."""
    mode, corner = session[:2]
    name = f"{mode} at {corner}"
    if corner not in arguments.libs:
        return [f"{name}: no Liberty given for {corner}"]
    log_path = os.path.join(arguments.logs, f"{mode}_{corner}.log")
    print(f"== {name}, log {log_path}")
    sdc = os.path.join(arguments.handoff, f"{arguments.top}_{mode}.sdc")
    log, problem = sta_session.run(arguments, SESSION_SCRIPT, corner, {"HANDOFF_SDC": sdc}, log_path)
    failures = [f"{name}: {problem}"] if problem else []
    if log is None:
        return failures
    failures += [f"{name}: {failure}" for failure in sta_session.judge_log(log, arguments.physical_only)]

    # Take the worst slacks that the session printed
    figures = {}
    for check in ("setup", "hold"):
        found = re.search(rf"^FIGURE {check}_wns_ps (-?\d+\.\d+)$", log, re.MULTILINE)
        if not found or abs(float(found.group(1))) > 1e6:
            failures.append(f"{name}: no {check} slack in the log")
            continue
        figures[check] = float(found.group(1))
        print(f"  worst {check} slack {figures[check]:.2f} ps")

    # Compare one of them with the summary
    if len(session) == 3:
        check, _, key = session[2].partition(":")
        if check not in ("setup", "hold") or not key:
            failures.append(f"{name}: a comparison is setup:KEY or hold:KEY, not {session[2]}")
        elif key not in summary:
            failures.append(f"{name}: the summary has no figure {key}")
        elif check in figures:
            difference = figures[check] - summary[key]
            rows.append((name, check, summary[key], figures[check], difference))
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{name}: worst {check} slack {figures[check]:.2f} ps against {key} "
                                f"{summary[key]:.2f} ps, {difference:+.2f} ps apart")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="Time the hand-off netlist, parasitics and constraints in fresh one-corner "
                    "sessions, and compare the worst slacks with the final database's summary")
    sta_session.add_arguments(parser)
    parser.add_argument("--summary", required=True, help="summary of the final database")
    parser.add_argument("--session", nargs="+", action="append", required=True,
                        metavar="MODE CORNER [CHECK:FIGURE]",
                        help="one session; with setup:KEY or hold:KEY its worst slack is compared "
                             "with KEY of the summary")
    parser.add_argument("--logs", required=True, help="folder for the session logs")
    arguments = parser.parse_args()
    arguments.libs = {entry[0]: entry[1:] for entry in arguments.liberty}
    for session in arguments.session:
        if len(session) not in (2, 3):
            parser.error(f"--session takes MODE CORNER [CHECK:FIGURE], not {' '.join(session)}")

    # Every input must be there before any session starts
    needed = [arguments.summary] + [path for files in arguments.libs.values() for path in files]
    needed += [os.path.join(arguments.handoff, f"{arguments.top}.{kind}") for kind in ("v", "spef")]
    needed += [os.path.join(arguments.handoff, f"{arguments.top}_{session[0]}.sdc") for session in arguments.session]
    failures = sta_session.find_inputs(needed)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    summary = read_summary(arguments.summary)
    os.makedirs(arguments.logs, exist_ok=True)
    rows = []
    failed = 0
    for session in arguments.session:
        found = check_session(arguments, session, summary, rows)
        failures += found
        failed += 1 if found else 0

    if rows:
        print()
        print(f"{'session':<14}{'slack':<8}{'summary':>10}{'hand-off':>10}{'difference':>12}")
        for name, check, reference, measured, difference in rows:
            print(f"{name:<14}{check:<8}{reference:>10.2f}{measured:>10.2f}{difference:>+12.2f}")
        print(f"(ps; at most {TOLERANCE_PS:.0f} ps apart)")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"handoff check: {len(arguments.session) - failed} sessions passed, {failed} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
