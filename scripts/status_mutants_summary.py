#!/usr/bin/env python3
"""Judge the status clear mutants: the design must pass every run and each mutant must fail one.

A run passes when its folder holds logs/RUN.passed (written only after the bench printed BENCH
PASS); a run fails when its log holds BENCH FAIL and did not time out (logs/RUN.make holds the
run's exit status). A run with neither (no log, a crash before the bench's verdict, a time-out) is undecided, and an undecided
run makes the check fail whatever the other runs show.
"""

import argparse
import os
import re
import sys

FAILED = re.compile(r"^(?:\S+/)?logs/(\S+)\.log: failed \(exit (\d+)\)$")
TIME_OUT = 124


def make_status(base, run):
    """Exit status of a failed run, from the make output beside its log, or None."""
    path = os.path.join(base, f"{run}.make")
    if not os.path.exists(path):
        return None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = FAILED.match(line.strip())
            if match and match.group(1) == run:
                return int(match.group(2))
    return None


def outcome(folder, name, run):
    """'pass', 'fail' with the first error line, or 'undecided' with the reason."""
    base = os.path.join(folder, name, "logs")
    log = os.path.join(base, f"{run}.log")
    if os.path.exists(os.path.join(base, f"{run}.passed")):
        return "pass", ""
    if not os.path.exists(log):
        return "undecided", "no log"
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    status = make_status(base, run)
    if status == TIME_OUT:
        return "undecided", "time-out"
    if "BENCH FAIL" in lines:
        first = next((line.strip() for line in lines if line.startswith("ERROR")), "BENCH FAIL")
        return "fail", first
    return "undecided", f"no verdict (exit {status})" if status is not None else "no verdict"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="parent folder of the design's and mutants' folders")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("folders", nargs="+", help="'none' (the design) first, then the mutants")
    arguments = parser.parse_args()

    if not os.path.exists(os.path.join(arguments.folder, "run.log")):
        print(f"{arguments.folder}/run.log is missing")
        return 1
    good = True
    caught = 0
    mutants = [name for name in arguments.folders if name != "none"]
    for name in arguments.folders:
        results = {run: outcome(arguments.folder, name, run) for run in arguments.runs}
        undecided = [f"{run} ({why})" for run, (verdict, why) in results.items() if verdict == "undecided"]
        failed = [run for run, (verdict, _) in results.items() if verdict == "fail"]
        if undecided:
            good = False
            print(f"{name}: undecided: {', '.join(undecided)}")
        if name == "none":
            if failed:
                good = False
                for run in failed:
                    print(f"design: {run} failed: {results[run][1]}")
            else:
                print(f"design: {len(arguments.runs) - len(undecided)} of {len(arguments.runs)} runs passed")
            continue
        if failed:
            caught += 1
            print(f"{name}: caught by {', '.join(failed)} (first: {failed[0]}: {results[failed[0]][1]})")
        elif not undecided:
            good = False
            print(f"{name}: survived every run")
    if "none" not in arguments.folders:
        print("the unchanged design was not run")
        good = False
    print(f"status mutants: {caught} of {len(mutants)} caught")
    return 0 if good and caught == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
