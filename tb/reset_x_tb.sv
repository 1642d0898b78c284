// Four-state reset check: from an unknown start, no control output of blowhole_dem is unknown after reset
`timescale 1ns/1ps

module reset_x_tb;

    localparam int CHECK_CYCLES = 400;
    localparam int AXIL_RESET_CYCLES = 4;
    localparam int CORE_RESET_CYCLES = 8;
    localparam int PULSE_CYCLE = 5;
    localparam int READ_TIMEOUT = 64;
    localparam int WATCHDOG_NS = 20000;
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

    // Clocks from one divider, rising edges aligned
    initial begin
        clk = 1'b0;
        #5;
        forever begin
            clk = 1'b1;
            #5;
            clk = 1'b0;
            #5;
        end
    end

    initial begin
        s_axil_aclk = 1'b0;
        #5;
        forever begin
            s_axil_aclk = 1'b1;
            #10;
            s_axil_aclk = 1'b0;
            #10;
        end
    end

    // Checked outputs
    // Each item counts the sampled cycles in which it was unknown. A data or
    // response field is an item only while its valid is high.
    typedef enum int {
        ITEM_M_TVALID,
        ITEM_M_TUSER,
        ITEM_M_TLAST,
        ITEM_M_TDATA,
        ITEM_AWREADY,
        ITEM_WREADY,
        ITEM_ARREADY,
        ITEM_BVALID,
        ITEM_BRESP,
        ITEM_RVALID,
        ITEM_RRESP,
        ITEM_RDATA,
        ITEM_SCAN_OUT,
        ITEM_STATUS_READ,
        ITEM_UNKNOWN_START,
        ITEM_COUNT
    } item_t;

    string item_names [ITEM_COUNT] = '{
        "m_axis_tvalid known",
        "m_axis_tuser known",
        "m_axis_tlast known",
        "m_axis_tdata known with tvalid",
        "s_axil_awready known",
        "s_axil_wready known",
        "s_axil_arready known",
        "s_axil_bvalid known",
        "s_axil_bresp known with bvalid",
        "s_axil_rvalid known",
        "s_axil_rresp known with rvalid",
        "s_axil_rdata known with rvalid",
        "scan_out known",
        "STATUS read: OKAY, known, IDLE = 1",
        "unknown start: m_axis_tvalid and s_axil_rvalid are X before the first edge"
    };

    int    unknown_count [ITEM_COUNT];
    time   first_unknown [ITEM_COUNT];
    string first_value [ITEM_COUNT];
    bit    checking;
    bit    status_read_done;
    bit    status_read_good;
    string status_read_note;
    string reset_mode;
    logic  start_tvalid;
    logic  start_rvalid;

    function automatic void note_unknown(item_t item, bit unknown, string value);
        if (unknown) begin
            if (unknown_count[item] == 0) begin
                first_unknown[item] = $time;
                first_value[item] = value;
            end
            unknown_count[item]++;
        end
    endfunction

    // Sampled in the middle of every core cycle, which also covers every
    // AXI4-Lite cycle
    always @(negedge clk) begin
        if (checking) begin
            note_unknown(ITEM_M_TVALID, $isunknown(m_axis_tvalid), $sformatf("%b", m_axis_tvalid));
            note_unknown(ITEM_M_TUSER, $isunknown(m_axis_tuser), $sformatf("%b", m_axis_tuser));
            note_unknown(ITEM_M_TLAST, $isunknown(m_axis_tlast), $sformatf("%b", m_axis_tlast));
            note_unknown(ITEM_M_TDATA, m_axis_tvalid !== 1'b0 && $isunknown(m_axis_tdata), $sformatf("%h", m_axis_tdata));
            note_unknown(ITEM_AWREADY, $isunknown(s_axil_awready), $sformatf("%b", s_axil_awready));
            note_unknown(ITEM_WREADY, $isunknown(s_axil_wready), $sformatf("%b", s_axil_wready));
            note_unknown(ITEM_ARREADY, $isunknown(s_axil_arready), $sformatf("%b", s_axil_arready));
            note_unknown(ITEM_BVALID, $isunknown(s_axil_bvalid), $sformatf("%b", s_axil_bvalid));
            note_unknown(ITEM_BRESP, s_axil_bvalid !== 1'b0 && $isunknown(s_axil_bresp), $sformatf("%b", s_axil_bresp));
            note_unknown(ITEM_RVALID, $isunknown(s_axil_rvalid), $sformatf("%b", s_axil_rvalid));
            note_unknown(ITEM_RRESP, s_axil_rvalid !== 1'b0 && $isunknown(s_axil_rresp), $sformatf("%b", s_axil_rresp));
            note_unknown(ITEM_RDATA, s_axil_rvalid !== 1'b0 && $isunknown(s_axil_rdata), $sformatf("%h", s_axil_rdata));
            note_unknown(ITEM_SCAN_OUT, $isunknown(scan_out), $sformatf("%b", scan_out));
        end
    end

    // STATUS read, offered in the first AXI4-Lite cycle after both resets
    task automatic read_status();
        int waited;
        s_axil_araddr <= STATUS_ADDRESS;
        s_axil_arvalid <= 1'b1;
        s_axil_rready <= 1'b1;
        waited = 0;
        do begin
            @(posedge s_axil_aclk);
            waited++;
        end while (s_axil_arready !== 1'b1 && waited < READ_TIMEOUT);
        s_axil_arvalid <= 1'b0;
        if (s_axil_arready !== 1'b1) begin
            status_read_note = $sformatf("no arready within %0d cycles", READ_TIMEOUT);
            return;
        end
        waited = 0;
        do begin
            @(posedge s_axil_aclk);
            waited++;
        end while (s_axil_rvalid !== 1'b1 && waited < READ_TIMEOUT);
        s_axil_rready <= 1'b0;
        if (s_axil_rvalid !== 1'b1) begin
            status_read_note = $sformatf("no rvalid within %0d cycles", READ_TIMEOUT);
            return;
        end
        status_read_done = 1'b1;
        status_read_note = $sformatf("rresp %b, rdata %h", s_axil_rresp, s_axil_rdata);
        status_read_good = s_axil_rresp === OKAY && !$isunknown(s_axil_rdata) && s_axil_rdata[0] === 1'b1;
    endtask

    // Stimulus
    initial begin
        int passed;
        int failed;

        if (!$value$plusargs("reset=%s", reset_mode)) begin
            reset_mode = "hold";
        end
        if (reset_mode != "hold" && reset_mode != "pulse") begin
            $fatal(1, "unknown +reset=%s (hold or pulse)", reset_mode);
        end

        $timeformat(-9, 0, "", 0);
        checking = 1'b0;
        status_read_done = 1'b0;
        status_read_good = 1'b0;
        status_read_note = "not run";
        foreach (unknown_count[i]) begin
            unknown_count[i] = 0;
            first_unknown[i] = 0;
        end

        rst_n = reset_mode == "pulse";
        s_axil_aresetn = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = 1'b0;
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;

        // A start that is already known would make every check pass
        #1;
        start_tvalid = m_axis_tvalid;
        start_rvalid = s_axil_rvalid;
        if (start_tvalid !== 1'bx || start_rvalid !== 1'bx) begin
            unknown_count[ITEM_UNKNOWN_START] = 1;
        end

        // Resets
        // In the pulse run rst_n is low at exactly one core edge, one that
        // falls between two AXI4-Lite edges, so only the core's own
        // stretching carries it to the AXI4-Lite side.
        for (int cycle = 0; cycle < CORE_RESET_CYCLES; cycle++) begin
            @(posedge clk);
            if (reset_mode == "pulse") begin
                rst_n <= cycle != PULSE_CYCLE - 1;
            end
            if (cycle == 2 * AXIL_RESET_CYCLES - 1) begin
                s_axil_aresetn <= 1'b1;
            end
        end
        rst_n <= 1'b1;
        s_axil_aresetn <= 1'b1;
        checking = 1'b1;
        $display("reset %s: released at %0t ns, checking %0d core cycles", reset_mode, $time, CHECK_CYCLES);

        fork
            read_status();
            repeat (CHECK_CYCLES) @(posedge clk);
        join

        // Results
        checking = 1'b0;
        if (!status_read_done || !status_read_good) begin
            unknown_count[ITEM_STATUS_READ] = 1;
        end
        passed = 0;
        failed = 0;
        for (int i = 0; i < ITEM_COUNT; i++) begin
            if (unknown_count[i] == 0) begin
                passed++;
                if (i == ITEM_STATUS_READ) begin
                    $display("PASS %s (%s)", item_names[i], status_read_note);
                end else begin
                    $display("PASS %s", item_names[i]);
                end
            end else begin
                failed++;
                if (i == ITEM_STATUS_READ) begin
                    $display("FAIL %s (%s)", item_names[i], status_read_note);
                end else if (i == ITEM_UNKNOWN_START) begin
                    $display("FAIL %s: m_axis_tvalid %b, s_axil_rvalid %b at 1 ns", item_names[i], start_tvalid, start_rvalid);
                end else begin
                    $display("FAIL %s: unknown in %0d cycles, first at %0t ns as %s", item_names[i], unknown_count[i], first_unknown[i], first_value[i]);
                end
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("reset check failed");
        end
        $finish;
    end

    initial begin
        #(WATCHDOG_NS * 1ns);
        $display("0 passed, %0d failed", ITEM_COUNT);
        $fatal(1, "watchdog: the reset check did not finish in %0d ns", WATCHDOG_NS);
    end

endmodule
