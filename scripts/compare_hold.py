#!/usr/bin/env python3
"""Compare the layout flow's hold slack at each endpoint with the sign-off's."""

import argparse
import csv
import pathlib
import statistics
import sys

CORNERS = {"slow": "slow_*", "fast": "fast_*"}


def signoff_holds(folder, mode, corner):
    matches = sorted((folder / mode).glob(CORNERS[corner]))
    if len(matches) != 1:
        raise SystemExit(f"expected one {corner} corner under {folder / mode}, found {len(matches)}")
    table = matches[0] / "sta.tsv"
    holds = {}
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "min"]:
                continue
            if len(fields) != 7:
                raise SystemExit(f"{table}: cannot read {line.strip()}")
            end = fields[5]
            holds[end] = min(float(fields[4]), holds.get(end, float("inf")))
    if not holds:
        raise SystemExit(f"{table}: no hold slack")
    return holds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, type=pathlib.Path, help="endpoint_hold.csv of report_crossings")
    parser.add_argument("--crossings", required=True, type=pathlib.Path, help="crossings.csv of report_crossings")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the sign-off's timing folder")
    parser.add_argument("--limit", type=float, default=0.3, help="compare endpoints under this sign-off hold, ns")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Endpoints between the clocks are left out: their uncertainty may differ
    # between the two runs' constraints.
    with open(args.crossings) as handle:
        crossing_ends = {(row["mode"], row["end"]) for row in csv.DictReader(handle)}

    flow = {}
    with open(args.flow) as handle:
        for row in csv.DictReader(handle):
            flow[(row["mode"], row["corner"], row["end"])] = float(row["hold_ns"])

    lines = [f"Hold at each endpoint inside one clock, the flow's less the sign-off's, for sign-off hold under {args.limit} ns",
             f"{'mode':6} {'corner':6} {'ends':>5} {'mean':>8} {'least':>8} {'most':>8} {'|most|':>8}"]
    worst_rows = []
    compared = 0
    for mode in ("func", "shift"):
        for corner in CORNERS:
            reference = signoff_holds(args.signoff, mode, corner)
            differences = []
            for end, slack in reference.items():
                if slack >= args.limit or (mode, end) in crossing_ends:
                    continue
                key = (mode, corner, end)
                if key not in flow:
                    raise SystemExit(f"the flow has no hold path to {end} in {mode} at {corner}")
                differences.append((flow[key] - slack, end, flow[key], slack))
            if not differences:
                raise SystemExit(f"no endpoint to compare in {mode} at {corner}")
            values = [item[0] for item in differences]
            lines.append(f"{mode:6} {corner:6} {len(values):5d} {statistics.mean(values):8.4f} {min(values):8.4f} "
                         f"{max(values):8.4f} {max(abs(value) for value in values):8.4f}")
            worst_rows += [(mode, corner, *item) for item in sorted(differences, key=lambda item: -abs(item[0]))[:5]]
            compared += len(values)
    lines.append("")
    lines.append("Largest differences: mode corner difference endpoint flow sign-off")
    for mode, corner, difference, end, flow_slack, reference in worst_rows:
        lines.append(f"{mode:6} {corner:6} {difference:8.4f} {end} {flow_slack:.4f} {reference:.4f}")
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if compared else 1


if __name__ == "__main__":
    sys.exit(main())
