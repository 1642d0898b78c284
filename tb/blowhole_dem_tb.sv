// The testbench drives blowhole_dem only at its ports. Each run reads a case image that
// tests/gen_cases.py writes with the reference model: commands (register accesses and polls, sample sends,
// resets and waits), the sample beats and the expected carrier words. A monitor compares every carrier with its
// expected word under a mask and checks the framing of each symbol, and the AXI4-Lite master checks
// every response and its latency.
`timescale 1ns/1ps

module blowhole_dem_tb;

    localparam int IMAGE_WORDS = 16384;
    localparam int TABLE_ENTRIES = 1025;
    localparam logic [31:0] IMAGE_MAGIC = 32'h424C4854;
    localparam logic [31:0] TABLE_MAGIC = 32'h5441424C;
    localparam int MAX_SYMBOLS = 256;
    localparam int AXI_TIMEOUT = 64;
    localparam int ERROR_LIMIT = 20;
    localparam int QUIET_CYCLES = 300;

    // commands of a case image
    localparam logic [7:0] OP_END = 8'd0;
    localparam logic [7:0] OP_WRITE = 8'd1;
    localparam logic [7:0] OP_READ = 8'd2;
    localparam logic [7:0] OP_WAIT_AXI = 8'd3;
    localparam logic [7:0] OP_WAIT_ACCEPT = 8'd4;
    localparam logic [7:0] OP_TABLE_WRITE = 8'd5;
    localparam logic [7:0] OP_TABLE_READ = 8'd6;
    localparam logic [7:0] OP_SEND = 8'd7;
    localparam logic [7:0] OP_WAIT_SENT = 8'd8;
    localparam logic [7:0] OP_WAIT_CYCLES = 8'd9;
    localparam logic [7:0] OP_WAIT_SYMBOLS = 8'd10;
    localparam logic [7:0] OP_WAIT_CARRIERS = 8'd11;
    localparam logic [7:0] OP_WAIT_IDLE = 8'd12;
    localparam logic [7:0] OP_RESET_CORE = 8'd13;
    localparam logic [7:0] OP_RESET_AXIL = 8'd14;
    localparam logic [7:0] OP_FIGURE = 8'd15;
    localparam logic [7:0] OP_POLL = 8'd16;
    localparam logic [7:0] OP_MEMORY_TEST_START = 8'd17;
    localparam logic [7:0] OP_MEMORY_TEST_WAIT = 8'd18;

    localparam int FLAG_BACKGROUND = 4;
    localparam int FLAG_ALIGN = 5;
    localparam int FLAG_JUNK = 6;
    localparam int FLAG_MAY_DROP = 7;
    localparam int FLAG_UNTIL_SENT = 8;

    localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
    localparam logic [1:0] OKAY = 2'b00;

    // ports
    logic        clk;
    logic        rst_n;
    logic        s_axis_tvalid;
    logic [63:0] s_axis_tdata;
    logic        s_axis_tuser;
    logic        m_axis_tvalid;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tuser;
    logic        m_axis_tlast;
    logic        s_axil_aclk;
    logic        s_axil_aresetn;
    logic [15:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [15:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    blowhole_dem dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .s_axil_aclk    (s_axil_aclk),
        .s_axil_aresetn (s_axil_aresetn),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // case image and tables
    logic [127:0] image [0:IMAGE_WORDS-1];
    logic [31:0]  tables [0:TABLE_ENTRIES-1];
    string        test_name;
    int           program_base;
    int           program_count;
    int           beat_base;
    int           beat_count;
    int           expect_base;
    int           expect_count;
    int           symbol_base;
    int           symbol_count;
    int           watchdog_cycles;
    int           symbol_first [0:MAX_SYMBOLS-1];
    int           pc;

    // bench state shared by the processes
    int           errors;
    int           cycle;
    int           beat_next;
    bit           sending;
    int           axi_background;
    bit           axi_accepted;
    bit           write_outstanding;
    bit           read_outstanding;
    int           expected_symbol;
    int           word_in_symbol;
    int           discard_request;
    int           carriers_checked;
    int           measured_symbols;
    int           symbol_cycles_max;
    int           last_sample_cycles [$];
    bit           armed;
    bit           axil_armed;
    bit           core_reset_acted;
    bit           axil_reset_acted;
    bit           gap_reported;
    logic [1:0]   core_reset_history;
    int           memory_test_called;
    int           memory_test_answered;

    task automatic finish_run();
        $display("run %s: %0d of %0d symbols, %0d carriers checked, %0d cycles, %0d errors",
                 test_name, expected_symbol, symbol_count, carriers_checked, cycle, errors);
        if (errors == 0) begin
            if (measured_symbols > 0)
                $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    task automatic fail(input string message);
        errors++;
        $error("cycle %0d, command %0d: %s", cycle, pc - program_base, message);
        if (errors >= ERROR_LIMIT)
            finish_run();
    endtask

    // clocks with aligned rising edges, the AXI4-Lite clock at half the core rate
    real period_ns;

    initial begin
        clk = 1'b0;
        s_axil_aclk = 1'b0;
        period_ns = 10.0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 10.0;
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            s_axil_aclk = ~s_axil_aclk;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    // output monitor, on the core clock
    always @(posedge clk) begin
        logic [127:0] entry;
        logic [127:0] symbol_entry;
        int carriers;

        cycle = cycle + 1;
        if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: %0d cycles passed, waiting in command %0d", cycle, pc - program_base));
            finish_run();
        end

        if (armed) begin
            if ($isunknown(m_axis_tvalid))
                fail("m_axis_tvalid is unknown");
            if (core_reset_acted) begin
                if (m_axis_tvalid)
                    fail("m_axis_tvalid is high after the core reset acted");
                if (discard_request > 0) begin
                    expected_symbol = expected_symbol + discard_request;
                    word_in_symbol = 0;
                    discard_request = 0;
                    gap_reported = 0;
                end
            end else if (m_axis_tvalid) begin
                if (expected_symbol >= symbol_count) begin
                    fail($sformatf("carrier %h with no symbol expected", m_axis_tdata));
                end else begin
                    symbol_entry = image[symbol_base + expected_symbol];
                    carriers = int'(symbol_entry[127:112]);
                    entry = image[expect_base + symbol_first[expected_symbol] + word_in_symbol];
                    carriers_checked++;
                    if (((m_axis_tdata ^ entry[63:0]) & entry[127:64]) !== 64'd0)
                        fail($sformatf("symbol %0d carrier %0d: got %h, expected %h under mask %h",
                                       expected_symbol, word_in_symbol, m_axis_tdata, entry[63:0], entry[127:64]));
                    if (m_axis_tuser !== (word_in_symbol == 0))
                        fail($sformatf("symbol %0d carrier %0d: m_axis_tuser is %b",
                                       expected_symbol, word_in_symbol, m_axis_tuser));
                    if (m_axis_tlast !== (word_in_symbol == carriers - 1))
                        fail($sformatf("symbol %0d carrier %0d: m_axis_tlast is %b",
                                       expected_symbol, word_in_symbol, m_axis_tlast));
                    word_in_symbol++;
                    if (word_in_symbol == carriers) begin
                        if (symbol_entry[80])
                            measure_symbol(int'(symbol_entry[111:96]));
                        expected_symbol++;
                        word_in_symbol = 0;
                        gap_reported = 0;
                    end
                end
            end else if (word_in_symbol != 0 && !gap_reported) begin
                gap_reported = 1;
                fail($sformatf("gap after carrier %0d of symbol %0d", word_in_symbol - 1, expected_symbol));
            end
        end

        core_reset_acted = !rst_n;
        core_reset_history <= {core_reset_history[0], !rst_n};
        if (!rst_n)
            armed = 1;
    end

    task automatic measure_symbol(input int limit);
        int cycles;

        if (last_sample_cycles.size() == 0) begin
            fail($sformatf("symbol %0d ended with no measured window sample before it", expected_symbol));
        end else begin
            cycles = cycle - last_sample_cycles.pop_front();
            measured_symbols++;
            if (cycles > symbol_cycles_max)
                symbol_cycles_max = cycles;
            $display("symbol %0d: %0d cycles from the last window sample to the last carrier",
                     expected_symbol, cycles);
            if (limit > 0 && cycles > limit)
                fail($sformatf("symbol %0d took %0d cycles, over the bound of %0d", expected_symbol, cycles, limit));
        end
    endtask

    // AXI4-Lite port monitor
    always @(posedge s_axil_aclk) begin
        if (axil_armed) begin
            if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
                fail("an AXI4-Lite ready or valid is unknown");
            if (axil_reset_acted) begin
                if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)
                    fail("an AXI4-Lite output is high during the AXI4-Lite reset");
            end else begin
                if (!rst_n && core_reset_history == 2'b11 && (s_axil_awready || s_axil_wready || s_axil_arready))
                    fail("an AXI4-Lite ready is high during the core reset");
                if (s_axil_bvalid && !write_outstanding)
                    fail("bvalid with no write outstanding");
                if (s_axil_rvalid && !read_outstanding)
                    fail("rvalid with no read outstanding");
            end
        end
        axil_reset_acted = !s_axil_aresetn;
        if (!s_axil_aresetn)
            axil_armed = 1;
    end

    // AXI4-Lite master

    // Requests are driven on the falling core edge that follows an AXI4-Lite rising edge.
    task automatic wait_axil_point();
        if (!s_axil_aclk)
            @(negedge clk);
    endtask

    task automatic check_latency(input string what, input logic [15:0] address, input int latency,
                                 input int latency_class);
        if (latency_class == 0 && latency != 2)
            fail($sformatf("%s %h answered %0d cycles after it was taken, not 2", what, address, latency));
        if (latency_class == 1 && (latency < 1 || latency > 8))
            fail($sformatf("%s %h answered %0d cycles after it was taken, over 8", what, address, latency));
        if (latency_class == 2 && (latency < 1 || latency > 16))
            fail($sformatf("%s %h answered %0d cycles after it was taken", what, address, latency));
    endtask

    // An AXI4-Lite reset drops a transaction in flight. That is an error unless the command allows it.
    task automatic abandon(input string what, input logic [15:0] address, input logic [31:0] flags);
        if (!flags[FLAG_MAY_DROP])
            fail($sformatf("%s %h was cut off by the AXI4-Lite reset", what, address));
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [31:0] flags);
        int edges;
        int first;
        int ready_delay;
        int write_delay;
        bit address_done;
        bit data_done;
        bit dropped;

        ready_delay = int'(flags[19:12]);
        write_delay = int'(flags[23:20]);
        wait_axil_point();
        write_outstanding = 1;
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = flags[11:8] ^ 4'hF;
        s_axil_wvalid = (write_delay == 0);
        s_axil_bready = 1'b0;

        edges = 0;
        address_done = 0;
        data_done = 0;
        dropped = 0;
        while (!(address_done && data_done) && !dropped) begin
            @(posedge s_axil_aclk);
            edges++;
            if (!s_axil_aresetn) begin
                dropped = 1;
            end else begin
                if (s_axil_awvalid && s_axil_awready)
                    address_done = 1;
                if (s_axil_wvalid && s_axil_wready)
                    data_done = 1;
                if (address_done && data_done)
                    axi_accepted = 1;
                if (edges > AXI_TIMEOUT) begin
                    fail($sformatf("write %h not taken", address));
                    dropped = 1;
                end
            end
            @(negedge clk);
            if (address_done || dropped)
                s_axil_awvalid = 1'b0;
            if (data_done || dropped)
                s_axil_wvalid = 1'b0;
            else if (edges >= write_delay)
                s_axil_wvalid = 1'b1;
        end

        s_axil_bready = (ready_delay == 0) && !dropped;
        edges = 0;
        first = 0;
        while (!dropped) begin
            @(posedge s_axil_aclk);
            edges++;
            if (!s_axil_aresetn) begin
                dropped = 1;
                break;
            end
            if (first > 0 && !s_axil_bvalid)
                fail($sformatf("bvalid of write %h fell before bready", address));
            if (s_axil_bvalid && first == 0)
                first = edges;
            if (s_axil_bvalid && s_axil_bready)
                break;
            if (edges > AXI_TIMEOUT) begin
                fail($sformatf("no response to write %h", address));
                break;
            end
            @(negedge clk);
            if (first > 0 && edges - first + 1 >= ready_delay)
                s_axil_bready = 1'b1;
        end
        if (dropped) begin
            abandon("write", address, flags);
        end else begin
            if (s_axil_bresp !== flags[1:0])
                fail($sformatf("write %h of %h: bresp %0d, expected %0d", address, data, s_axil_bresp, flags[1:0]));
            check_latency("write", address, first, int'(flags[3:2]));
        end
        @(negedge clk);
        s_axil_bready = 1'b0;
        write_outstanding = 0;
    endtask

    task automatic axi_read(input logic [15:0] address, input logic [31:0] flags, output logic [31:0] data,
                            output logic [1:0] resp, output bit dropped);
        int edges;
        int first;
        int ready_delay;
        bit address_done;
        logic [31:0] held;

        ready_delay = int'(flags[19:12]);
        wait_axil_point();
        read_outstanding = 1;
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b0;

        edges = 0;
        address_done = 0;
        dropped = 0;
        while (!address_done && !dropped) begin
            @(posedge s_axil_aclk);
            edges++;
            if (!s_axil_aresetn) begin
                dropped = 1;
            end else begin
                if (s_axil_arvalid && s_axil_arready) begin
                    address_done = 1;
                    axi_accepted = 1;
                end
                if (edges > AXI_TIMEOUT) begin
                    fail($sformatf("read %h not taken", address));
                    dropped = 1;
                end
            end
            @(negedge clk);
            if (address_done || dropped)
                s_axil_arvalid = 1'b0;
        end

        s_axil_rready = (ready_delay == 0) && !dropped;
        edges = 0;
        first = 0;
        held = '0;
        while (!dropped) begin
            @(posedge s_axil_aclk);
            edges++;
            if (!s_axil_aresetn) begin
                dropped = 1;
                break;
            end
            if (first > 0 && (!s_axil_rvalid || s_axil_rdata !== held))
                fail($sformatf("read %h: rvalid or rdata changed before rready", address));
            if (s_axil_rvalid && first == 0) begin
                first = edges;
                held = s_axil_rdata;
            end
            if (s_axil_rvalid && s_axil_rready)
                break;
            if (edges > AXI_TIMEOUT) begin
                fail($sformatf("no response to read %h", address));
                break;
            end
            @(negedge clk);
            if (first > 0 && edges - first + 1 >= ready_delay)
                s_axil_rready = 1'b1;
        end
        data = s_axil_rdata;
        resp = s_axil_rresp;
        if (dropped)
            abandon("read", address, flags);
        else
            check_latency("read", address, first, int'(flags[3:2]));
        @(negedge clk);
        s_axil_rready = 1'b0;
        read_outstanding = 0;
    endtask

    task automatic axi_read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                  input logic [31:0] flags);
        logic [31:0] data;
        logic [1:0] resp;
        bit dropped;

        axi_read(address, flags, data, resp, dropped);
        if (dropped)
            return;
        if (resp !== flags[1:0])
            fail($sformatf("read %h: rresp %0d, expected %0d", address, resp, flags[1:0]));
        else if (((data ^ expected) & mask) !== 32'd0)
            fail($sformatf("read %h: got %h, expected %h under mask %h", address, data, expected, mask));
    endtask

    task automatic run_axi_command(input logic [127:0] command);
        if (command[127:120] == OP_WRITE)
            axi_write(command[111:96], command[95:64], command[31:0]);
        else
            axi_read_check(command[111:96], command[95:64], command[63:32], command[31:0]);
    endtask

    // sample driver

    task automatic drive_idle(input bit junk);
        s_axis_tvalid = 1'b0;
        s_axis_tuser = junk;
        s_axis_tdata = junk ? {$urandom, $urandom} : 64'd0;
    endtask

    task automatic send_beats(input int count, input bit junk);
        logic [127:0] beat;
        int gap;

        for (int n = 0; n < count; n++) begin
            beat = image[beat_base + beat_next];
            beat_next++;
            gap = int'(beat[127:112]);
            repeat ((n == 0) ? gap - 1 : gap) begin
                @(negedge clk);
                drive_idle(junk);
            end
            s_axis_tvalid = 1'b1;
            s_axis_tdata = beat[63:0];
            s_axis_tuser = beat[96];
            if (beat[97])
                last_sample_cycles.push_back(cycle + 1);
        end
        @(negedge clk);
        drive_idle(0);
        sending = 0;
    endtask

    // command interpreter

    // A poll ends once the send in the background is over, or once the given carrier of a symbol has left.
    function automatic bit poll_done(input int symbol, input int carrier, input bit until_sent);
        if (until_sent)
            return !sending;
        return expected_symbol > symbol || (expected_symbol == symbol && word_in_symbol >= carrier);
    endfunction

    // The test starts at a core edge inside its START write, and BUSY falls after the call of the last
    // poll that reads it set and before the answer of the first that reads it clear. The length is
    // therefore bounded to within the write and one poll.
    task automatic finish_memory_test(input logic [15:0] address, input int cycles, input int margin,
                                      input logic [31:0] flags);
        logic [31:0] data;
        logic [1:0] resp;
        bit dropped;
        int busy_polls;
        int busy_called;
        int shortest;
        int longest;

        while (cycle < memory_test_called + cycles - margin)
            @(negedge clk);
        busy_polls = 0;
        busy_called = 0;
        forever begin
            int called;

            called = cycle;
            axi_read(address, flags, data, resp, dropped);
            if (dropped || resp !== OKAY) begin
                fail("a poll of MBIST_CTRL failed");
                return;
            end
            if (!data[0])
                break;
            busy_polls++;
            busy_called = called;
            if (cycle > memory_test_answered + cycles + margin) begin
                fail($sformatf("MBIST_CTRL.BUSY still 1 %0d cycles after the start", cycle - memory_test_called));
                return;
            end
        end

        if (busy_polls == 0) begin
            fail($sformatf("the memory test ended within %0d cycles of its start, the model takes %0d",
                           cycle - memory_test_called, cycles));
            return;
        end
        shortest = busy_called + 1 - memory_test_answered;
        longest = cycle - memory_test_called - 1;
        $display("memory test: BUSY fell %0d to %0d cycles after the start, %0d polls while busy, model %0d",
                 shortest, longest, busy_polls, cycles);
        if (cycles < shortest || cycles > longest)
            fail($sformatf("the memory test took %0d to %0d cycles, the model %0d", shortest, longest, cycles));
    endtask

    task automatic run_command(input logic [127:0] command);
        logic [7:0] opcode;
        int a;
        logic [31:0] b;
        logic [31:0] c;
        logic [31:0] flags;
        logic [31:0] data;
        logic [1:0] resp;
        bit dropped;
        int waited;
        int accesses;

        opcode = command[127:120];
        a = int'(command[119:96]);
        b = command[95:64];
        c = command[63:32];
        flags = command[31:0];
        case (opcode)
            OP_WRITE, OP_READ: begin
                if (flags[FLAG_BACKGROUND]) begin
                    axi_background++;
                    axi_accepted = 0;
                    fork
                        automatic logic [127:0] background_command = command;
                        begin
                            run_axi_command(background_command);
                            axi_background--;
                        end
                    join_none
                end else begin
                    run_axi_command(command);
                end
            end

            OP_WAIT_AXI: begin
                while (axi_background != 0)
                    @(negedge clk);
            end

            OP_WAIT_ACCEPT: begin
                while (!axi_accepted)
                    @(negedge clk);
            end

            OP_TABLE_WRITE: begin
                for (int i = 0; i < int'(c); i++)
                    axi_write(16'(a + 4 * i), tables[int'(b) + i], 32'd1 << 2);
            end

            OP_TABLE_READ: begin
                for (int i = 0; i < int'(c); i++)
                    axi_read_check(16'(a + 4 * i), tables[int'(b) + i], 32'hFFFF_FFFF, 32'd1 << 2);
            end

            OP_SEND: begin
                if (sending)
                    fail("a send started while another was running");
                sending = 1;
                if (flags[FLAG_BACKGROUND]) begin
                    fork
                        automatic int background_count = a;
                        automatic bit background_junk = flags[FLAG_JUNK];
                        send_beats(background_count, background_junk);
                    join_none
                end else begin
                    send_beats(a, flags[FLAG_JUNK]);
                end
            end

            OP_WAIT_SENT: begin
                while (sending)
                    @(negedge clk);
            end

            OP_WAIT_CYCLES: begin
                repeat (a) @(negedge clk);
            end

            OP_WAIT_SYMBOLS: begin
                while (expected_symbol < a)
                    @(negedge clk);
            end

            OP_WAIT_CARRIERS: begin
                while (expected_symbol < int'(b) || (expected_symbol == int'(b) && word_in_symbol < a))
                    @(negedge clk);
            end

            OP_WAIT_IDLE: begin
                waited = 0;
                forever begin
                    axi_read(STATUS_ADDRESS, 32'd1 << 2, data, resp, dropped);
                    if (resp == OKAY && data[0])
                        break;
                    waited++;
                    if (waited > 2000) begin
                        fail("STATUS.IDLE never came");
                        break;
                    end
                end
            end

            OP_RESET_CORE: begin
                if (flags[FLAG_ALIGN])
                    wait_axil_point();
                discard_request = int'(b);
                rst_n = 1'b0;
                repeat (a) @(negedge clk);
                rst_n = 1'b1;
            end

            OP_RESET_AXIL: begin
                wait_axil_point();
                s_axil_aresetn = 1'b0;
                repeat (2 * a) @(negedge clk);
                s_axil_aresetn = 1'b1;
            end

            // The next a commands are AXI4-Lite accesses, made in turn and checked as usual. The end is
            // tested before each one, and every access is made at least once.
            OP_POLL: begin
                accesses = 0;
                while (accesses < a || !poll_done(int'(b), int'(c), flags[FLAG_UNTIL_SENT])) begin
                    run_axi_command(image[pc + 1 + accesses % a]);
                    accesses++;
                end
                $display("poll at command %0d: %0d accesses", pc - program_base, accesses);
                pc = pc + a;
            end

            OP_FIGURE: begin
                axi_read(16'(a), 32'd1 << 2, data, resp, dropped);
                data = data & c;
                $display("FIGURE fifo_peak %0d", data);
                if (resp != OKAY)
                    fail("FIFO_PEAK read failed");
                else if (data > b)
                    fail($sformatf("FIFO_PEAK is %0d, over the bound of %0d", data, b));
            end

            OP_MEMORY_TEST_START: begin
                memory_test_called = cycle;
                axi_write(command[111:96], b, flags);
                memory_test_answered = cycle;
            end

            OP_MEMORY_TEST_WAIT: begin
                finish_memory_test(command[111:96], int'(b), int'(c), flags);
            end

            default: begin
                fail($sformatf("unknown command %h", command));
            end
        endcase
    endtask

    initial begin
        logic [127:0] header;
        string path;

        rst_n = 1'b0;
        s_axil_aresetn = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 64'd0;
        s_axis_tuser = 1'b0;
        s_axil_awaddr = 16'd0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = 32'd0;
        s_axil_wstrb = 4'd0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = 16'd0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'd0;
        errors = 0;
        cycle = 0;
        beat_next = 0;
        sending = 0;
        axi_background = 0;
        axi_accepted = 0;
        write_outstanding = 0;
        read_outstanding = 0;
        expected_symbol = 0;
        word_in_symbol = 0;
        discard_request = 0;
        carriers_checked = 0;
        measured_symbols = 0;
        symbol_cycles_max = 0;
        armed = 0;
        axil_armed = 0;
        core_reset_acted = 0;
        axil_reset_acted = 0;
        gap_reported = 0;
        core_reset_history = 2'b00;
        memory_test_called = 0;
        memory_test_answered = 0;
        watchdog_cycles = 0;
        symbol_count = 0;
        program_base = 0;
        pc = 0;

        // case image
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "none";
            fail("no +test= given");
            finish_run();
        end
        path = $sformatf("tests/cases/%s.hex", test_name);
        if (test_name == "mbist")
            path = "tests/memtest/mbist.hex";
        $readmemh(path, image);
        $readmemh("tests/cases/tables.hex", tables);
        header = image[0];
        if (header[127:96] !== IMAGE_MAGIC || tables[TABLE_ENTRIES - 1] !== TABLE_MAGIC) begin
            fail($sformatf("%s or tests/cases/tables.hex is missing or not a case file", path));
            finish_run();
        end
        watchdog_cycles = int'(header[63:32]);
        program_base = int'(image[1][127:96]);
        program_count = int'(image[1][95:64]);
        beat_base = int'(image[1][63:32]);
        beat_count = int'(image[1][31:0]);
        expect_base = int'(image[2][127:96]);
        expect_count = int'(image[2][95:64]);
        symbol_base = int'(image[2][63:32]);
        symbol_count = int'(image[2][31:0]);
        if (symbol_count > MAX_SYMBOLS) begin
            fail("too many symbols in the case file");
            finish_run();
        end
        symbol_first[0] = 0;
        for (int s = 1; s < symbol_count; s++)
            symbol_first[s] = symbol_first[s - 1] + int'(image[symbol_base + s - 1][127:112]);
        $display("run %s: %0d commands, %0d beats, %0d symbols, %0d carriers, INTERP_TAPS %0d, period %0.3f ns",
                 test_name, program_count, beat_count, symbol_count, expect_count, header[87:80], period_ns);

        // both resets together at the start, released after an AXI4-Lite edge
        repeat (8) @(negedge clk);
        wait_axil_point();
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        repeat (2) @(negedge clk);

        for (pc = program_base; pc < program_base + program_count; pc++) begin
            if (image[pc][127:120] == OP_END)
                break;
            run_command(image[pc]);
        end

        while (expected_symbol < symbol_count || sending || axi_background != 0)
            @(negedge clk);
        repeat (QUIET_CYCLES) @(negedge clk);
        if (beat_next != beat_count)
            fail($sformatf("%0d of %0d beats sent", beat_next, beat_count));
        if (last_sample_cycles.size() != 0)
            fail("a measured window produced no measured symbol");
        finish_run();
    end

endmodule
