"""Sessions of the open timer on the hand-off views"""

import os
import re
import subprocess


def add_arguments(parser):
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--top", required=True, help="design name")
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar="CORNER FILE",
                        help="a corner and its Liberty files, the kit's first")
    parser.add_argument("--physical-only", nargs="*", default=[],
                        help="cells without timing that the netlist may hold, such as taps")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)


def find_inputs(paths):
    """Print each input, and return a failure for each one that is missing."""
    failures = []
    for path in dict.fromkeys(paths):
        if os.path.isfile(path):
            print(f"input {path}")
        else:
            failures.append(f"missing file {path}")
    return failures


def run(arguments, script, corner, variables, log_path):
    """Run one session at a corner; return its log and a problem, either of them None."""
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_LIBS": " ".join(arguments.libs[corner]),
        "HANDOFF_NETLIST": os.path.join(arguments.handoff, f"{arguments.top}.v"),
        "HANDOFF_SPEF": os.path.join(arguments.handoff, f"{arguments.top}.spef"),
        "HANDOFF_TOP": arguments.top,
    })
    environment.update(variables)
    command = [arguments.sta, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", script]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {arguments.timeout} s"
    except OSError as error:
        return None, f"cannot run {arguments.sta}: {error}"
    log = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(log)
    if result.returncode != 0:
        return log, f"{arguments.sta} ended with exit code {result.returncode}"
    return log, None


def judge_log(log, physical_cells):
    """Return the failures that a session log shows, step by step under its '== ' headings."""
    failures = []
    heading = "start"
    liberty_warnings = 0
    for line in log.splitlines():
        if line.startswith("== "):
            heading = line[3:]
        elif re.match(r"Error\b", line):
            failures.append(f"{heading}: {line}")
        elif re.match(r"Warning\b", line):
            black_box = re.search(r"module (\S+) not found\. Creating black box", line)
            if heading == "Liberty":
                liberty_warnings += 1
            elif heading == "netlist" and black_box and black_box.group(1) in physical_cells:
                print(f"  physical-only cell without timing: {black_box.group(1)}")
            else:
                failures.append(f"{heading}: {line}")
        elif line.startswith("OPEN "):
            failures.append(f"{heading}: {line[5:]}")
        elif line.startswith("bounded "):
            print(f"  {line}")
    if liberty_warnings:
        print(f"  {liberty_warnings} warnings while reading the kit's Liberty, not judged")
    if heading != "end":
        failures.append(f"the session stopped in the step '{heading}'")
    return failures
