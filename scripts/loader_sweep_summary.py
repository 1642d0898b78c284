#!/usr/bin/env python3
"""Judge the loader sweep's runs: one line for each image that did not pass, then a summary."""

import argparse
import os
import re
import sys

LIST = os.path.join("tests", "cases", "loader_sweep.txt")
FIRST_FAILURE = re.compile(r"error|fail|watchdog|missing", re.IGNORECASE)
EXIT = re.compile(r"^logs/(\S+)\.log: failed \(exit (\d+)\)$")
TIME_OUT = 124


def exit_statuses(build):
    """Exit status of each failed run, from the run's make log."""
    statuses = {}
    path = os.path.join(build, "run.log")
    if os.path.exists(path):
        with open(path, errors="replace") as handle:
            for line in handle:
                match = EXIT.match(line.strip())
                if match:
                    statuses[match.group(1)] = int(match.group(2))
    return statuses


def first_failure(log, status):
    if status == TIME_OUT:
        return "time-out"
    if not os.path.exists(log):
        return "no log"
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    reason = next((line.strip() for line in lines if FIRST_FAILURE.search(line)), None)
    if reason is None:
        reason = lines[-1].strip() if lines else "empty log"
    return reason if status is None else f"exit {status}: {reason}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("builds", nargs="+", help="working folders of the builds")
    arguments = parser.parse_args()

    images = 0
    passed = 0
    items = 0
    items_passed = 0
    for build in arguments.builds:
        listing = os.path.join(build, LIST)
        if not os.path.exists(listing):
            print(f"{build}: no list of images")
            images += 1
            continue
        with open(listing) as handle:
            entries = [line.split() for line in handle if line.strip()]
        if not entries:
            print(f"{build}: the list of images is empty")
            images += 1
            continue
        statuses = exit_statuses(build)
        for name, count in entries:
            images += 1
            items += int(count)
            log = os.path.join(build, "logs", f"{name}.log")
            if not os.path.exists(os.path.join(build, "tests", "cases", f"{name}.hex")):
                print(f"{build} {name}: image missing")
            elif not os.path.exists(os.path.join(build, "logs", f"{name}.passed")):
                print(f"{build} {name}: {first_failure(log, statuses.get(name))}")
            else:
                passed += 1
                items_passed += int(count)

    print(f"loader sweep: {passed} of {images} images passed, {items_passed} of {items} items "
          f"(register reads and symbols)")
    return 0 if passed == images else 1


if __name__ == "__main__":
    sys.exit(main())
