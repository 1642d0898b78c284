#!/usr/bin/env python3
"""Deliberate test bug: raise one sequencer flop's fanout past the limit in a routed DEF.

Loads of other sequencer flops' nets are moved onto the net of the flop
with the most direct loads until it has more than 24, as if one register
took over from its copies. The fanout check
must then fail on this DEF.
"""

import re
import sys

CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


def main():
    path = sys.argv[1]
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))

    # Net statements of the NETS section, as line ranges
    statements = []
    first = None
    for i in range(start + 1, end):
        if lines[i].lstrip().startswith("- "):
            first = i
        if first is not None and lines[i].rstrip().endswith(";"):
            statements.append((first, i))
            first = None

    def connections(statement):
        text = " ".join(lines[statement[0]:statement[1] + 1])
        head = re.split(r"\s\+\s", text, maxsplit=1)[0]
        return CONNECTION.findall(head)

    driven = []
    for statement in statements:
        pins = connections(statement)
        if any(owner.startswith("u_sequencer.") and pin == "Q" for owner, pin in pins):
            driven.append((len(pins) - 1, statement, pins))
    driven.sort(key=lambda entry: -entry[0])
    if len(driven) < 2:
        print("raise_fanout: fewer than two sequencer flops drive a net")
        return 1
    target = driven[0][1]

    # Loads of the next nets leave them and join the target net, until it
    # has more than the limit's 24 direct loads
    moved = []
    for _, source, source_pins in driven[1:]:
        if len(moved) > 24:
            break
        text = lines[source[0]]
        for owner, pin in source_pins:
            if owner.startswith("u_sequencer.") and pin == "Q":
                continue
            text, count = re.subn(r"\(\s+" + re.escape(owner) + r"\s+" + re.escape(pin) + r"\s+\)\s*", "", text, count=1)
            if count:
                moved.append((owner, pin))
        lines[source[0]] = text
    added = " ".join(f"( {owner} {pin} )" for owner, pin in moved)
    header = lines[target[0]]
    split = header.find(" ( ")
    lines[target[0]] = header[:split] + " " + added + header[split:]
    open(path, "w").write("\n".join(lines))
    print(f"raise_fanout: moved {len(moved)} loads onto {lines[target[0]].split()[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
