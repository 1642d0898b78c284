#!/usr/bin/env python3
"""Clone record: every register that holds a copy of another register, with its loads."""

import argparse
import csv
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_graph  # noqa: E402

WIDTH = 256
MASK = (1 << WIDTH) - 1


def data_pins(cell):
    return sorted(p for p, d in cell.pins.items()
                  if d == "input" and p not in cell.clock_pins | cell.scan_pins | cell.async_pins)


def compare_pins(cell):
    return data_pins(cell) + sorted(cell.async_pins)


def python_of(tree):
    kind = tree[0]
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "not":
        return f"(~{python_of(tree[1])} & MASK)"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_of(t) for t in tree[1:]) + ")"


def smt_of(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_of(tree[1], names)})"
    return f"({kind} " + " ".join(smt_of(t, names) for t in tree[1:]) + ")"


class Cones:
    """Values of nets as functions of ports, register classes and other state."""

    def __init__(self, netlist, classes):
        self.netlist = netlist
        self.classes = classes
        self.trees = {}
        self.compiled = {}

    def tree(self, instance, pin):
        key = (instance.master, pin)
        if key not in self.trees:
            self.trees[key] = netlist_graph.parse_function(instance.cell.functions.get(pin, ""))
        return self.trees[key]

    def leaf(self, net):
        """('leaf', name, inverted) for a net driven by state or a port, else ('cell', instance, pin)."""
        (name, pin), inversions = self.netlist.source_of(net)
        inverted = inversions % 2 == 1
        if name is None:
            return ("leaf", f"port {pin}", inverted)
        instance = self.netlist.instances[name]
        if instance.cell.kind == "tie":
            value = self.tree(instance, pin)
            return ("const", value[1] ^ inverted if value[0] == "const" else None, False)
        if name in self.classes:
            function = instance.cell.functions.get(pin, "").strip()
            names = instance.cell.state_names
            if function not in names:
                raise netlist_graph.NetlistError(f"{name}/{pin}: output '{function}' is not a state of the flop")
            return ("leaf", f"class {self.classes[name]}", inverted ^ (function != names[0]))
        if instance.cell.kind in ("logic", "buffer", "inverter"):
            return ("cell", instance, pin, inverted)
        return ("leaf", f"state {name}/{pin}", inverted)


class Simulator(Cones):
    def __init__(self, netlist, classes, seed):
        super().__init__(netlist, classes)
        self.seed = seed
        self.memo = {}

    def random_word(self, name):
        return random.Random(f"{self.seed}:{name}").getrandbits(WIDTH)

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        source = self.leaf(net)
        if source[0] == "const":
            if source[1] is None:
                raise netlist_graph.NetlistError(f"tie cell with no constant function on {net}")
            result = MASK if source[1] else 0
        elif source[0] == "leaf":
            result = self.random_word(source[1])
            if source[2]:
                result = ~result & MASK
        else:
            _, instance, pin, inverted = source
            key = (instance.master, pin)
            if key not in self.compiled:
                self.compiled[key] = eval(f"lambda v: {python_of(self.tree(instance, pin))}", {"MASK": MASK})
            inputs = {p: self.value(instance.pins[p]) if p in instance.pins else 0
                      for p, d in instance.cell.pins.items() if d == "input"}
            result = self.compiled[key](inputs)
            if inverted:
                result = ~result & MASK
        self.memo[net] = result
        return result


class Formula(Cones):
    def __init__(self, netlist, classes):
        super().__init__(netlist, classes)
        self.names = {}
        self.lines = []
        self.leaves = {}

    def term(self, net):
        if net in self.names:
            return self.names[net]
        source = self.leaf(net)
        if source[0] == "const":
            text = "true" if source[1] else "false"
        elif source[0] == "leaf":
            if source[1] not in self.leaves:
                self.leaves[source[1]] = f"s{len(self.leaves)}"
                self.lines.append(f"(declare-const {self.leaves[source[1]]} Bool)")
            text = self.leaves[source[1]]
            text = f"(not {text})" if source[2] else text
        else:
            _, instance, pin, inverted = source
            names = {p: self.term(instance.pins[p]) if p in instance.pins else "false"
                     for p, d in instance.cell.pins.items() if d == "input"}
            text = smt_of(self.tree(instance, pin), names)
            text = f"(not {text})" if inverted else text
        name = f"n{len(self.names)}"
        self.lines.append(f"(define-fun {name} () Bool {text})")
        self.names[net] = name
        return name


def refine(netlist, flops, classes, seed):
    """Split classes by simulation until no class splits."""
    while True:
        simulator = Simulator(netlist, classes, seed)
        keys = {}
        for flop in flops:
            pins = compare_pins(flop.cell)
            keys[flop.name] = (classes[flop.name],
                               tuple(simulator.value(flop.pins[p]) if p in flop.pins else None for p in pins))
        numbers = {}
        refined = {name: numbers.setdefault(key, len(numbers)) for name, key in keys.items()}
        if len(numbers) == len(set(classes.values())):
            return refined
        classes = refined


def prove(netlist, groups, classes, solver, timeout):
    """For each group, the members after the first that the solver proves equal to it."""
    formula = Formula(netlist, classes)
    checks = []
    for group in groups:
        first = group[0]
        for member in group[1:]:
            differences = []
            for pin in compare_pins(first.cell):
                if pin in first.pins and pin in member.pins:
                    a = formula.term(first.pins[pin])
                    b = formula.term(member.pins[pin])
                    differences.append(f"(not (= {a} {b}))")
                elif (pin in first.pins) != (pin in member.pins):
                    differences.append("true")
            checks.append((member.name, "(or false " + " ".join(differences) + ")"))
    text = formula.lines[:]
    for _, difference in checks:
        text += ["(push)", f"(assert {difference})", "(check-sat)", "(pop)"]
    try:
        result = subprocess.run([solver, "-in", "-smt2", f"-T:{timeout}"], input="\n".join(text) + "\n",
                                capture_output=True, text=True, timeout=timeout + 30)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise netlist_graph.NetlistError(f"solver {solver} did not run: {error}")
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if len(answers) != len(checks) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        raise netlist_graph.NetlistError(f"solver gave {len(answers)} answers for {len(checks)} checks: "
                                         f"{(result.stdout + result.stderr)[:200]}")
    return {name for (name, _), answer in zip(checks, answers) if answer == "unsat"}


# Flops start in one class per clock source and are split by random
# simulation, in which all members of a class show the same value, until no
# class splits. The solver then has to prove each member's inputs equal to
# the first member's for all values of the ports and classes. A member it
# does not prove is split off and the search starts again. Members of the
# classes that remain keep equal values once a reset or a load has made them
# equal.
def copy_classes(netlist, solver, timeout, seed=1):
    flops = sorted(netlist.registers(), key=lambda i: i.name)
    constant = set()
    for flop in flops:
        missing = [p for p in data_pins(flop.cell) + sorted(flop.cell.clock_pins) if p not in flop.pins]
        if missing:
            raise netlist_graph.NetlistError(f"{flop.name} has unconnected pins {missing}")
        sources = [netlist.source_of(flop.pins[p])[0][0] for p in data_pins(flop.cell)]
        if all(s is not None and netlist.instances[s].cell.kind == "tie" for s in sources):
            constant.add(flop.name)

    numbers = {}
    classes = {
        flop.name: numbers.setdefault(
            (tuple(netlist.source_of(flop.pins[p])[0] for p in sorted(flop.cell.clock_pins)),
             tuple(sorted(p for p, d in flop.cell.pins.items() if d == "output")),
             flop.name in constant), len(numbers))
        for flop in flops}
    rounds = 0
    while True:
        rounds += 1
        classes = refine(netlist, flops, classes, seed + rounds)
        members = {}
        for flop in flops:
            if flop.name not in constant:
                members.setdefault(classes[flop.name], []).append(flop)
        groups = [sorted(g, key=lambda i: i.name) for g in members.values() if len(g) > 1]
        proved = prove(netlist, groups, classes, solver, timeout) if groups else set()
        unproved = [m.name for g in groups for m in g[1:] if m.name not in proved]
        if not unproved:
            return sorted(groups, key=lambda g: g[0].name), len(constant), rounds
        next_number = max(classes.values()) + 1
        for name in unproved:
            classes[name] = next_number
            next_number += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="placed DEF or structural Verilog")
    parser.add_argument("--top", default=None)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--synthesized", help="synthesized netlist, to tell registers added in layout")
    parser.add_argument("--expect", nargs="*", default=[], help="register patterns that must be in the record")
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--timeout", type=int, default=600, help="solver time limit, seconds")
    parser.add_argument("--output", required=True, help="clone record, CSV")
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    try:
        library = netlist_graph.Library(arguments.liberty, arguments.lef)
        netlist = netlist_graph.read_netlist(arguments.netlist, library, arguments.top)
        synthesized = None
        if arguments.synthesized:
            synthesized = set(netlist_graph.read_netlist(arguments.synthesized, library, arguments.top).instances)
        copies, constant, rounds = copy_classes(netlist, arguments.solver, arguments.timeout)
    except (OSError, netlist_graph.NetlistError) as error:
        print(f"clone record: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    placed = arguments.netlist.endswith(".def")
    print(f"clone record from the {'placed' if placed else 'synthesized'} netlist {arguments.netlist}")
    print(f"note: {constant} flops with tied data inputs are not compared; classes settled in {rounds} rounds")

    passed = 0
    failed = 0
    rows = []
    for number, members in enumerate(copies, 1):
        dead = []
        for flop in members:
            loads = []
            for pin, direction in flop.cell.pins.items():
                if direction == "output" and pin in flop.pins:
                    loads.extend(netlist.through_buffers(flop.pins[pin]))
            if synthesized is not None and flop.name not in synthesized:
                origin = "layout"
            elif re.search(r"_copy\d+", flop.name):
                origin = "synthesis"
            else:
                origin = "RTL"
            x, y = flop.location if flop.location else (None, None)
            rows.append([number, flop.name, flop.master, origin, len(loads),
                         "" if x is None else f"{x:.1f}", "" if y is None else f"{y:.1f}"])
            if not loads:
                dead.append(flop.name)
        ok = not dead
        label = f"group {number}: {len(members)} copies of {netlist_graph.register_bit(members[0].name, '')}"
        print(f"{'PASS' if ok else 'FAIL'}  {label}" + (f", no loads on {', '.join(dead)}" if dead else ""))
        if ok:
            passed += 1
        else:
            failed += 1

    recorded = [row[1] for row in rows]
    for pattern in arguments.expect:
        hits = [name for name in recorded if netlist_graph.glob(pattern).match(name)]
        ok = bool(hits)
        print(f"{'PASS' if ok else 'FAIL'}  expected copy {pattern}: "
              + (f"{len(hits)} registers in the record" if ok else "not in the record"))
        if ok:
            passed += 1
        else:
            failed += 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w", newline="") as handle:
        handle.write(f"# Clone record of blowhole_dem generated by scripts/write_clone_record.py "
                     f"from {os.path.basename(arguments.netlist)}. Do not edit.\n")
        writer = csv.writer(handle)
        writer.writerow(["group", "register", "cell", "origin", "loads", "x_um", "y_um"])
        writer.writerows(rows)

    print()
    print(f"{'Group':>5}  {'Register':<60} {'Origin':<10} {'Loads':>5}")
    for number, name, master, origin, loads, x, y in rows:
        print(f"{number:>5}  {name:<60} {origin:<10} {loads:>5}")
    print()
    print(f"record: {arguments.output}, {len(rows)} registers in {len(copies)} groups")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
