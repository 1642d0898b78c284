#!/usr/bin/env python3
"""Check the scan chains of a netlist against the chain list and write the scan shift testbench."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_GATE_OUTPUT = "GCLK"
CLOCK_GATE_INPUT = "CLK"
SCAN_PINS = {"Q", "CLK", "SCD", "SCE"}
CLOCK_PORTS = ("clk", "s_axil_aclk")
ERROR_LIMIT = 40


class NetlistError(Exception):
    pass


# Cell models
# Pin directions and the function of one-input cells come from the kit's
# Verilog models, so that no cell name is written into this script.
MODEL_MODULE = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", re.S)
MODEL_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([^;]*);")
MODEL_ANSI_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)")
MODEL_PRIMITIVE = re.compile(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.M)


class CellModel:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.function = None


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/|\(\*\s.*?\*\)", " ", text, flags=re.S)


def read_models(paths):
    models = {}
    for path in paths:
        text = strip_comments(Path(path).read_text(errors="replace"))
        for name, header, body in MODEL_MODULE.findall(text):
            model = CellModel(name)
            for direction, names in MODEL_PORT.findall(body):
                for port in re.findall(r"\w+", names):
                    (model.outputs if direction == "output" else model.inputs).add(port)
            for direction, port in MODEL_ANSI_PORT.findall(header):
                (model.outputs if direction == "output" else model.inputs).add(port)
            if len(model.inputs) == 1 and len(model.outputs) == 1:
                output = next(iter(model.outputs))
                for primitive, target, source in MODEL_PRIMITIVE.findall(body):
                    if target == output and source in model.inputs:
                        model.function = "buffer" if primitive == "buf" else "inverter"
            models[name] = model
    return models


# Netlist
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.assigns = {}


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Parser:
    def __init__(self, text):
        self.tokens = list(tokenize(strip_comments(text)))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"expected '{value}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def net_reference(self):
        kind, value = self.peek()
        if kind == "number":
            self.take()
            return "const:" + value
        if kind != "name":
            raise NetlistError(f"unsupported connection starting with '{value}' at token {self.position}")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()[1]
            if self.peek()[1] == ":":
                raise NetlistError(f"part select of {value} in a connection is not supported")
            self.take("]")
            return f"{value}[{index}]"
        return value

    def concatenation(self):
        self.take("{")
        bits = [self.net_reference()]
        while self.take()[1] == ",":
            bits.append(self.net_reference())
        return bits

    def module(self, top):
        while self.position < len(self.tokens):
            kind, value = self.take()
            if value != "module":
                continue
            name = self.take()[1]
            if name != top:
                while self.take()[1] != "endmodule":
                    pass
                continue
            return self.module_body()
        raise NetlistError(f"module {top} is not in the netlist")

    def module_body(self):
        netlist = Netlist()
        while self.take()[1] != ";":
            pass
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return netlist
            if value in ("input", "output", "inout"):
                self.declaration(netlist, value)
            elif value in ("wire", "supply0", "supply1", "tri"):
                while self.take()[1] != ";":
                    pass
            elif value == "assign":
                target = self.net_reference()
                self.take("=")
                source = self.net_reference()
                self.take(";")
                netlist.assigns[target] = source
            elif kind == "name":
                self.instance(netlist, value)
            else:
                raise NetlistError(f"unexpected '{value}' at token {self.position}")

    def declaration(self, netlist, direction):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()[1]
            if width is None:
                netlist.ports[name] = direction
            else:
                step = 1 if width[1] >= width[0] else -1
                for bit in range(width[0], width[1] + step, step):
                    netlist.ports[f"{name}[{bit}]"] = direction
            if self.take()[1] == ";":
                return

    def instance(self, netlist, master):
        if self.peek()[1] == "#":
            raise NetlistError(f"parameters on an instance of {master} are not supported")
        name = self.take()[1]
        instance = Instance(master, name)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek()[1] == "{":
                bits = self.concatenation()
                for position, net in enumerate(bits):
                    instance.pins[f"{pin}[{len(bits) - 1 - position}]"] = net
            elif self.peek()[1] != ")":
                instance.pins[pin] = self.net_reference()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in netlist.instances:
            raise NetlistError(f"instance {name} appears twice")
        netlist.instances[name] = instance


# Connectivity
class Connectivity:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.drivers = defaultdict(list)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port].append(("port", port))
        for target, source in netlist.assigns.items():
            self.drivers[target].append(("assign", source))
        missing = set()
        for instance in netlist.instances.values():
            model = models.get(instance.master)
            if model is None:
                missing.add(instance.master)
                continue
            for pin, net in instance.pins.items():
                if pin.split("[")[0] in model.outputs:
                    self.drivers[net].append(("pin", instance, pin))
        if missing:
            raise NetlistError("no model for " + ", ".join(sorted(missing)))

    def origin(self, net, through_clock_gates=False):
        """Follow a net back through buffers and inverters to its source.

        Returns the source (a port name or an instance and pin) and the
        number of inversions on the way."""
        inversions = 0
        for _ in range(10000):
            if net.startswith("const:"):
                return ("constant", net[6:]), inversions
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return ("driven", f"{net} has {len(drivers)} drivers"), inversions
            driver = drivers[0]
            if driver[0] == "port":
                return ("port", driver[1]), inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            model = self.models[instance.master]
            if model.function is not None:
                net = instance.pins.get(next(iter(model.inputs)), "const:z")
                inversions += model.function == "inverter"
            elif through_clock_gates and pin == CLOCK_GATE_OUTPUT and CLOCK_GATE_INPUT in instance.pins:
                net = instance.pins[CLOCK_GATE_INPUT]
            else:
                return ("pin", instance.name, pin), inversions
        return ("loop", net), inversions


# Chain list
class Chain:
    def __init__(self, index, scan_in, scan_out, clock, length):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.clock = clock
        self.length = length
        self.flops = []
        self.polarity = []
        self.out_polarity = 0


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 6 or not fields[1].isdigit() or not fields[5].isdigit():
                raise NetlistError(f"{path}:{number}: cannot read chain header '{line}'")
            chains.append(Chain(int(fields[1]), fields[2], fields[3], fields[4], int(fields[5])))
        elif len(fields) == 1 and chains:
            chains[-1].flops.append(fields[0])
        else:
            raise NetlistError(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        raise NetlistError(f"{path}: no chains")
    return chains


def check_chains(chains, connectivity):
    netlist = connectivity.netlist
    errors = []
    owner = {}

    indices = [chain.index for chain in chains]
    if sorted(indices) != list(range(len(chains))):
        errors.append(f"chain indices {indices} are not 0 to {len(chains) - 1}")

    for chain in chains:
        label = f"chain {chain.index}"
        if len(chain.flops) != chain.length:
            errors.append(f"{label}: header gives {chain.length} flops, the list has {len(chain.flops)}")
        if chain.clock not in CLOCK_PORTS:
            errors.append(f"{label}: {chain.clock} is not one of the clocks {', '.join(CLOCK_PORTS)}")
        for port, direction in ((chain.scan_in, "input"), (chain.scan_out, "output"), (chain.clock, "input")):
            if netlist.ports.get(port) != direction:
                errors.append(f"{label}: {port} is not an {direction} of the netlist")

        previous = ("port", chain.scan_in)
        parity = 0
        for position, name in enumerate(chain.flops):
            where = f"{label} position {position} ({name})"
            if name in owner:
                errors.append(f"{where}: already listed in chain {owner[name]}")
            owner[name] = chain.index
            instance = netlist.instances.get(name)
            if instance is None:
                errors.append(f"{where}: no such instance in the netlist")
                previous = None
                chain.polarity.append(parity)
                continue
            model = connectivity.models[instance.master]
            if not SCAN_PINS <= model.inputs | model.outputs:
                errors.append(f"{where}: {instance.master} is not a scan flop")
                previous = None
                chain.polarity.append(parity)
                continue

            source, inversions = connectivity.origin(instance.pins.get("SCD", "const:z"))
            if previous is not None and source != previous:
                errors.append(f"{where}: SCD comes from {describe(source)}, the list says {describe(previous)}")
            parity ^= inversions & 1
            chain.polarity.append(parity)

            clock, clock_inversions = connectivity.origin(instance.pins.get("CLK", "const:z"), through_clock_gates=True)
            if clock != ("port", chain.clock):
                errors.append(f"{where}: clocked from {describe(clock)}, the chain is on {chain.clock}")
            elif clock_inversions % 2:
                errors.append(f"{where}: clocked on the falling edge of {chain.clock}")
            previous = ("pin", name, "Q")

        source, inversions = connectivity.origin(chain.scan_out)
        if previous is not None and source != previous:
            errors.append(f"{label}: {chain.scan_out} comes from {describe(source)}, the list ends on {describe(previous)}")
        chain.out_polarity = parity ^ (inversions & 1)

    for name, instance in sorted(netlist.instances.items()):
        model = connectivity.models[instance.master]
        if "SCD" in model.inputs and name not in owner:
            errors.append(f"scan flop {name} is on no chain")
    return errors


def describe(source):
    kind = source[0]
    if kind == "port":
        return f"port {source[1]}"
    if kind == "pin":
        return f"{source[1]}/{source[2]}"
    if kind == "constant":
        return f"constant {source[1]}"
    if kind == "loop":
        return f"a loop through net {source[1]}"
    return f"net {source[1]}"


# Testbench
def hierarchical(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def bit_literal(bits):
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def write_bench(chains, path, seed, flush_bits, top):
    generator = random.Random(seed)
    chains = sorted(chains, key=lambda chain: chain.index)
    count = len(chains)
    longest = max(chain.length for chain in chains)
    clocks = list(CLOCK_PORTS)

    # Flush: walking one, walking zero, then random bits
    walking = [int(bit == group) for group in range(8) for bit in range(8)]
    flush = []
    for chain in chains:
        pattern = walking + [1 - bit for bit in walking]
        pattern += [generator.randint(0, 1) for _ in range(flush_bits - len(pattern))]
        flush.append(pattern[:flush_bits])
    load = [[generator.randint(0, 1) for _ in range(longest)] for _ in chains]

    lines = []
    emit = lines.append
    emit("// Scan shift testbench, written by scripts/gen_scan_bench.py from the chain list; do not edit")
    emit("`timescale 1ns/1ps")
    emit("")
    emit("module scan_shift_tb;")
    emit("")
    emit(f"    localparam int CHAINS = {count};")
    emit(f"    localparam int LONGEST = {longest};")
    emit(f"    localparam int FLUSH_BITS = {flush_bits};")
    emit(f"    localparam int CLOCKS = {len(clocks)};")
    emit("    localparam int QUARTER_PERIOD = 10;")
    emit(f"    localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain.length) for chain in chains)}}};")
    emit(f"    localparam int CLOCK_OF [CHAINS] = '{{{', '.join(str(clocks.index(chain.clock)) for chain in chains)}}};")
    emit(f"    localparam string CLOCK_NAME [CLOCKS] = '{{{', '.join(chr(34) + clock + chr(34) for clock in clocks)}}};")
    emit(f"    localparam bit OUT_POLARITY [CHAINS] = '{{{', '.join(str(chain.out_polarity) for chain in chains)}}};")
    emit("")
    emit("    // Patterns")
    emit("    logic [FLUSH_BITS-1:0] flush_pattern [CHAINS];")
    emit("    logic [LONGEST-1:0]    load_pattern [CHAINS];")
    emit("    logic [LONGEST-1:0]    flop_polarity [CHAINS];")
    emit("")
    emit("    initial begin")
    for position, chain in enumerate(chains):
        padded_polarity = chain.polarity + [0] * (longest - len(chain.polarity))
        emit(f"        flush_pattern[{position}] = {bit_literal(flush[position])};")
        emit(f"        load_pattern[{position}] = {bit_literal(load[position])};")
        emit(f"        flop_polarity[{position}] = {bit_literal(padded_polarity)};")
    emit("    end")
    emit("")
    emit(PORTS.format(top=top))
    emit("    // Flops of each chain, from scan_in on")
    emit("    logic [LONGEST-1:0] chain_state [CHAINS];")
    emit("")
    emit("    task automatic capture_state();")
    for position, chain in enumerate(chains):
        emit(f"        chain_state[{position}] = '0;")
        for bit, name in enumerate(chain.flops):
            emit(f"        chain_state[{position}][{bit}] = dut.{hierarchical(name)}.Q;")
    emit("    endtask")
    emit("")
    emit(BODY)
    emit("endmodule")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


PORTS = """    // Ports
    logic        clk;
    logic        s_axil_aclk;
    logic        rst_n;
    logic        s_axil_aresetn;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;
    logic        m_axis_tvalid;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        s_axil_awready;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;

    {top} dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_axis_tvalid  (1'b0),
        .s_axis_tdata   (64'd0),
        .s_axis_tuser   (1'b0),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .s_axil_aclk    (s_axil_aclk),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awaddr  (16'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (16'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
"""

BODY = """    // Shift bookkeeping
    // Every bit that goes into a chain is kept, so that scan_out can be
    // compared with the bit that went in exactly LENGTH shifts earlier. A
    // chain whose clock is stopped must hold its scan_out.
    bit    history [CHAINS][$];
    int    shifts [CHAINS];
    int    compared [CHAINS];
    int    mismatches [CHAINS];
    int    state_mismatches [CHAINS];
    int    first_out [CHAINS];
    string first_problem [CHAINS];

    function automatic void note_problem(int chain, string text);
        if (first_problem[chain] == "") begin
            first_problem[chain] = text;
        end
    endfunction

    // One 40 ns shift cycle: checks and new scan inputs 10 ns before the
    // rising edge, then a rising edge on the enabled clocks
    task automatic shift_cycle(input logic [CHAINS-1:0] bits, input bit [1:0] clock_enable);
        #(QUARTER_PERIOD * 1ns);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (shifts[chain] >= LENGTH[chain]) begin
                logic expected;
                expected = history[chain][shifts[chain] - LENGTH[chain]] ^ OUT_POLARITY[chain];
                compared[chain]++;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    note_problem(chain, $sformatf("scan_out %b, expected %b after %0d shifts", scan_out[chain], expected, shifts[chain]));
                end
            end
            if (first_out[chain] < 0 && scan_out[chain] === (flush_pattern[chain][0] ^ OUT_POLARITY[chain])) begin
                first_out[chain] = shifts[chain];
            end
            scan_in[chain] = bits[chain];
        end
        #(QUARTER_PERIOD * 1ns);
        clk = clock_enable[0];
        s_axil_aclk = clock_enable[1];
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (clock_enable[CLOCK_OF[chain]]) begin
                history[chain].push_back(bits[chain]);
                shifts[chain]++;
            end
        end
        #(2 * QUARTER_PERIOD * 1ns);
        clk = 1'b0;
        s_axil_aclk = 1'b0;
    endtask

    // Loaded state against the pattern, flop by flop
    task automatic check_state();
        capture_state();
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int flop = 0; flop < LENGTH[chain]; flop++) begin
                logic expected;
                expected = load_pattern[chain][flop] ^ flop_polarity[chain][flop];
                if (chain_state[chain][flop] !== expected) begin
                    state_mismatches[chain]++;
                    note_problem(chain, $sformatf("flop %0d holds %b after the load, expected %b", flop, chain_state[chain][flop], expected));
                end
            end
        end
    endtask

    // Load the chains of one clock with that clock alone. Shorter chains
    // take padding first. A chain with a flop on the other clock loses its
    // pattern here.
    task automatic load_on_clock(int clock);
        logic [CHAINS-1:0] bits;
        for (int cycle = 0; cycle < LONGEST; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int flop;
                flop = LONGEST - 1 - cycle;
                bits[chain] = flop < LENGTH[chain] ? load_pattern[chain][flop] : 1'b0;
            end
            shift_cycle(bits, 2'(1 << clock));
        end
    endtask

    initial begin
        logic [CHAINS-1:0] bits;
        int passed;
        int failed;

        clk = 1'b0;
        s_axil_aclk = 1'b0;
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        scan_en = 1'b1;
        scan_in = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            shifts[chain] = 0;
            compared[chain] = 0;
            mismatches[chain] = 0;
            state_mismatches[chain] = 0;
            first_out[chain] = -1;
            first_problem[chain] = "";
        end

        // Flush with both clocks
        for (int cycle = 0; cycle < LONGEST + FLUSH_BITS; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                bits[chain] = cycle < FLUSH_BITS ? flush_pattern[chain][cycle] : 1'b0;
            end
            shift_cycle(bits, 2'b11);
        end

        // Load one clock at a time, check every flop, then unload with both
        for (int clock = 0; clock < CLOCKS; clock++) begin
            load_on_clock(clock);
        end
        #(QUARTER_PERIOD * 1ns);
        check_state();
        #(3 * QUARTER_PERIOD * 1ns);
        for (int cycle = 0; cycle < LONGEST; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                bits[chain] = ~load_pattern[chain][cycle];
            end
            shift_cycle(bits, 2'b11);
        end

        // One item per chain
        passed = 0;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int expected_compares;
            expected_compares = FLUSH_BITS + LONGEST - LENGTH[chain] + CLOCKS * LONGEST + LONGEST;
            if (mismatches[chain] == 0 && state_mismatches[chain] == 0 && compared[chain] == expected_compares) begin
                passed++;
                $display("PASS chain %0d on %s: %0d flops, first bit out after %0d shifts, %0d bits checked at scan_out, %0d flops checked after the load",
                         chain, CLOCK_NAME[CLOCK_OF[chain]], LENGTH[chain], first_out[chain], compared[chain], LENGTH[chain]);
            end else begin
                failed++;
                $display("FAIL chain %0d on %s: %0d flops, %0d of %0d bits wrong at scan_out (%0d due), %0d flops wrong after the load, first: %s",
                         chain, CLOCK_NAME[CLOCK_OF[chain]], LENGTH[chain], mismatches[chain], compared[chain], expected_compares,
                         state_mismatches[chain], first_problem[chain] == "" ? "none" : first_problem[chain]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("scan shift check failed");
        end
        $finish;
    end

    initial begin
        #((FLUSH_BITS + (CLOCKS + 2) * LONGEST + 10) * 4 * QUARTER_PERIOD * 1ns);
        $display("0 passed, %0d failed", CHAINS);
        $fatal(1, "watchdog: the scan shift check did not finish");
    end
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitching")
    parser.add_argument("--netlist", required=True, help="netlist with scan")
    parser.add_argument("--top", default="blowhole_dem")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the kit's cells and macros")
    parser.add_argument("--output", required=True, help="testbench to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flush-bits", type=int, default=192)
    args = parser.parse_args()

    try:
        for path in [args.chains, args.netlist, *args.models]:
            if not Path(path).is_file():
                raise NetlistError(f"{path} is missing")
        models = read_models(args.models)
        netlist = Parser(Path(args.netlist).read_text()).module(args.top)
        connectivity = Connectivity(netlist, models)
        chains = read_chains(args.chains)
        errors = check_chains(chains, connectivity)
    except NetlistError as error:
        print(f"scan chains: {error}")
        return 1

    for chain in sorted(chains, key=lambda chain: chain.index):
        inverted = sum(1 for bit, next_bit in zip([0] + chain.polarity, chain.polarity) if bit != next_bit)
        print(f"chain {chain.index}: {chain.scan_in} to {chain.scan_out} on {chain.clock}, {len(chain.flops)} flops, "
              f"{inverted} inversions, scan_out polarity {chain.out_polarity}")
    if errors:
        for error in errors[:ERROR_LIMIT]:
            print("error: " + error)
        if len(errors) > ERROR_LIMIT:
            print(f"error: {len(errors) - ERROR_LIMIT} more")
        print(f"scan chains: {len(errors)} errors in {args.chains} against {args.netlist}")
        return 1

    write_bench(chains, args.output, args.seed, args.flush_bits, args.top)
    print(f"scan chains: {len(chains)} chains, {sum(len(chain.flops) for chain in chains)} flops, "
          f"all chained as listed; testbench {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
