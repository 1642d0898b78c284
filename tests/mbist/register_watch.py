#!/usr/bin/env python3
"""Write a monitor of every register of the design from its elaborated reference."""

import argparse
import fnmatch
import json
import re
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}

COMBINATIONAL = {"$buf", "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and",
                 "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
                 "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
                 "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul",
                 "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$mux", "$pmux", "$bmux", "$demux",
                 "$bwmux", "$tribuf", "$concat", "$slice", "$lut", "$sop", "$alu", "$lcu", "$macc",
                 "$check", "$print", "$scopeinfo"}

INTERNAL_NAME = re.compile(r"_[0-9]+_")
DECLARATION = re.compile(r"\s*wire\s+(?:\[(-?[0-9]+):(-?[0-9]+)\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;")


class NetlistError(Exception):
    pass


def read_ranges(path):
    """Declared range of each net of the Verilog reference: (high, low)."""
    ranges = {}
    with open(path) as verilog:
        for line in verilog:
            match = DECLARATION.match(line)
            if match is None:
                continue
            high, low, name = match.groups()
            name = name[1:] if name.startswith("\\") else name
            ranges[name] = (int(high), int(low)) if high is not None else None
    return ranges


def sv_index(span, position):
    high, low = span
    return low + position if high >= low else low - position


def bit_names(module):
    """Named wire bits, by bit number: (name, position), in the order of the reference."""
    names = {}
    for name, net in module["netnames"].items():
        if INTERNAL_NAME.fullmatch(name):
            continue
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, position))
    return names


def choose(candidates, ports):
    # The reference lists a port of the top first, then the register's own
    # variable ahead of the submodule ports that it drives
    for candidate in candidates:
        if candidate[0] not in ports:
            return candidate
    return candidates[0]


def registers(module, ranges, allowed_cells):
    """Every register: a whole variable, a part of one, or a word of an array."""
    names = bit_names(module)
    ports = set(module.get("ports", {}))
    found = {}

    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in FLOPS:
            for bit in cell["connections"]["Q"]:
                if not isinstance(bit, int) or bit not in names:
                    raise NetlistError(f"{cell_name}: register output bit {bit} has no name")
                path, position = choose(names[bit], ports)
                entry = found.setdefault(path, {"width": len(module["netnames"][path]["bits"]), "indices": set()})
                entry["indices"].add(position)
        elif kind.startswith("$mem"):
            raise NetlistError(f"{cell_name}: memory cell {kind} is not handled")
        elif kind.startswith("$"):
            if kind not in COMBINATIONAL:
                raise NetlistError(f"{cell_name}: cell type {kind} is not known to be combinational")
        elif not any(fnmatch.fnmatchcase(kind, pattern) for pattern in allowed_cells):
            raise NetlistError(f"{cell_name}: kit cell {kind} is not on the list of cells without registers")

    result = []
    for path, entry in sorted(found.items()):
        if path not in ranges:
            raise NetlistError(f"{path}: not declared in the Verilog reference")
        span = ranges[path]
        declared = 1 if span is None else abs(span[0] - span[1]) + 1
        if declared != entry["width"]:
            raise NetlistError(f"{path}: {entry['width']} bits in the JSON, {declared} in the Verilog reference")
        # The reference keeps only the bits of a variable that copy no other
        # signal, under their own indices (a collar's read_word[63:57]), so a
        # net that does not end at bit 0 is named with its range
        if span is None or (len(entry["indices"]) == entry["width"] and min(span) == 0 and span[0] >= span[1]):
            result.append({"path": path, "select": "", "width": entry["width"]})
            continue
        # Part of a variable: one entry for each run of register bits
        indices = sorted(sv_index(span, position) for position in entry["indices"])
        start = indices[0]
        previous = start
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            if start == previous:
                select = f"[{start}]"
            elif span[0] < span[1]:
                select = f"[{start}:{previous}]"
            else:
                select = f"[{previous}:{start}]"
            result.append({"path": path, "select": select, "width": previous - start + 1})
            if index is not None:
                start = index
                previous = index

    return result


def matches(register, patterns):
    name = register["path"] + register["select"]
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(register["path"], pattern)
               for pattern in patterns)


def write_monitor(path, module_name, scope, watched, loaded):
    lines = [
        "// Generated by tests/mbist/register_watch.py from the elaborated RTL: do not edit",
        "`timescale 1ns/1ps",
        "",
        f"module {module_name} (",
        "    input  logic clk,",
        "    input  logic armed,",
        "    output int   changed",
        ");",
        "",
        f"    localparam int WATCHED = {len(watched)};",
        f"    localparam int WATCHED_BITS = {sum(r['width'] for r in watched)};",
        f"    localparam int LOADED = {len(loaded)};",
        "",
    ]

    for group, registers_of_group in (("watched", watched), ("loaded", loaded)):
        bits = sum(r["width"] for r in registers_of_group)
        lines.append(f"    logic [{bits - 1}:0] {group}_now;")
        lines.append(f"    logic [{bits - 1}:0] {group}_before;")
        low = 0
        for register in registers_of_group:
            high = low + register["width"] - 1
            register["low"] = low
            register["high"] = high
            lines.append(f"    assign {group}_now[{high}:{low}] = {scope}.{register['path']}{register['select']};")
            low = high + 1
        lines.append("")

    lines += [
        "    // Each register is reported once, at its first change",
        "    bit reported [WATCHED];",
        "    int loads [LOADED];",
        "",
        "    task automatic report_change(input int register, input string name);",
        "        if (!reported[register]) begin",
        "            reported[register] = 1'b1;",
        "            changed++;",
        "            if (changed <= 20)",
        "                $display(\"%0.1f ns: register %s changed\", $realtime, name);",
        "        end",
        "    endtask",
        "",
        "    always @(negedge clk) begin",
        "        if (!armed) begin",
        "            changed = 0;",
        "            for (int register = 0; register < WATCHED; register++)",
        "                reported[register] = 1'b0;",
        "            for (int register = 0; register < LOADED; register++)",
        "                loads[register] = 0;",
        "        end else begin",
        "            if (watched_now !== watched_before) begin",
    ]
    for number, register in enumerate(watched):
        name = register["path"] + register["select"]
        lines.append(f"                if (watched_now[{register['high']}:{register['low']}] !== "
                     f"watched_before[{register['high']}:{register['low']}])")
        lines.append(f"                    report_change({number}, \"{name}\");")
    lines += [
        "            end",
    ]
    for number, register in enumerate(loaded):
        lines.append(f"            if (loaded_now[{register['high']}:{register['low']}] !== "
                     f"loaded_before[{register['high']}:{register['low']}])")
        lines.append(f"                loads[{number}]++;")
    lines += [
        "        end",
        "        watched_before = watched_now;",
        "        loaded_before = loaded_now;",
        "    end",
        "",
        "    // A read register that never changed points to test reads that the",
        "    // monitor did not see",
        "    function automatic int loads_missing();",
        "        int missing;",
        "",
        "        missing = 0;",
        "        for (int register = 0; register < LOADED; register++)",
        "            if (loads[register] == 0)",
        "                missing++;",
        "        return missing;",
        "    endfunction",
        "",
        "    function automatic string load_summary();",
        "        string summary;",
        "",
        "        summary = \"\";",
        "        for (int register = 0; register < LOADED; register++)",
        "            summary = {summary, $sformatf(\"%s%s %0d\", (register == 0) ? \"\" : \", \", loaded_name(register), loads[register])};",
        "        return summary;",
        "    endfunction",
        "",
        "    function automatic string loaded_name(input int register);",
        "        case (register)",
    ]
    for number, register in enumerate(loaded):
        lines.append(f"            {number}: return \"{register['path']}{register['select']}\";")
    lines += [
        "            default: return \"unknown register\";",
        "        endcase",
        "    endfunction",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as output:
        output.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="elaborated reference of the design, flat, in JSON")
    parser.add_argument("--verilog", required=True, help="the same reference in Verilog, for the ranges of its nets")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name of the design in the bench")
    parser.add_argument("--cells", nargs="*", default=[], help="kit cells that hold no register")
    parser.add_argument("--exempt", nargs="*", default=[], help="registers that a memory test may change")
    parser.add_argument("--read-registers", nargs="+", required=True,
                        help="the function's read registers, which a test read loads")
    parser.add_argument("--module", default="register_watch")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.json) as reference:
            design = json.load(reference)
        module = design["modules"].get(args.top)
        if module is None:
            raise NetlistError(f"{args.json}: no module {args.top}")
        every = registers(module, read_ranges(args.verilog), args.cells)
        if not every:
            raise NetlistError("the design has no register")

        for pattern in args.exempt + args.read_registers:
            if not any(matches(register, [pattern]) for register in every):
                raise NetlistError(f"{pattern} names no register of the design")
        loaded = [register for register in every if matches(register, args.read_registers)]
        exempt = [register for register in every if matches(register, args.exempt)]
        watched = [register for register in every
                   if not matches(register, args.read_registers) and not matches(register, args.exempt)]
        if not watched:
            raise NetlistError("no register is left to watch")
    except (OSError, ValueError, KeyError, NetlistError) as error:
        print(f"FAIL register list: {error}")
        sys.exit(1)

    write_monitor(args.output, args.module, args.scope, watched, loaded)

    def bits(group):
        return sum(register["width"] for register in group)

    print(f"register list: {bits(every)} register bits in {len(every)} registers; "
          f"watched {bits(watched)} bits in {len(watched)}, read registers {bits(loaded)} bits in {len(loaded)}, "
          f"memory test and AXI4-Lite port {bits(exempt)} bits in {len(exempt)}")


if __name__ == "__main__":
    main()
