// Blowhole-DEM: two-branch OFDM demodulator for one- and three-segment ISDB-T
module blowhole_dem #(
    parameter int INTERP_TAPS = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        s_axis_tvalid,
    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tuser,

    output logic        m_axis_tvalid,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast,

    input  logic        s_axil_aclk,
    input  logic        s_axil_aresetn,
    input  logic [15:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [15:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int COEF_BITS = 3 * INTERP_TAPS * 12;

    // Core reset. A one-cycle pulse on rst_n is held for a second cycle so
    // that it always covers an AXI4-Lite edge; longer pulses pass unchanged.
    logic [1:0] reset_history;
    logic       rst;

    always_ff @(posedge clk) begin
        reset_history <= {reset_history[0], ~rst_n};
    end

    assign rst = ~rst_n | (reset_history[0] & ~reset_history[1]);

    // Scan chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] scan_chain_in;
    /* verilator lint_on UNUSEDSIGNAL */
    assign scan_chain_in = scan_in;
    assign scan_out = 8'd0;

    // Configuration
    logic                 config_enable;
    logic [3:0]           config_log2n;
    logic [21:0]          config_scale;
    logic [1:0]           config_segments;
    logic [8:0]           config_seg_carriers;
    logic [10:0]          config_carrier_offset;
    logic [4:0]           config_csi_shift;
    logic [COEF_BITS-1:0] config_coef;

    // Memory test status
    logic        mbist_start;
    logic        mbist_busy;
    logic        mbist_done;
    logic        mbist_failed;
    logic [7:0]  mbist_fail_flags;
    logic [2:0]  mbist_first_sram;
    logic [9:0]  mbist_first_word;
    logic        axil_reset;

    // AXI4-Lite requests into the core
    logic        core_request;
    logic        core_request_write;
    logic [2:0]  core_request_target;
    logic [8:0]  core_request_index;
    logic [27:0] core_request_data;
    logic        core_acknowledge;
    logic [31:0] core_response_data;
    logic        core_response_error;

    dem_axil #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_axil (
        .s_axil_aclk           (s_axil_aclk),
        .s_axil_aresetn        (s_axil_aresetn),
        .s_axil_awaddr         (s_axil_awaddr),
        .s_axil_awvalid        (s_axil_awvalid),
        .s_axil_awready        (s_axil_awready),
        .s_axil_wdata          (s_axil_wdata),
        .s_axil_wstrb          (s_axil_wstrb),
        .s_axil_wvalid         (s_axil_wvalid),
        .s_axil_wready         (s_axil_wready),
        .s_axil_bresp          (s_axil_bresp),
        .s_axil_bvalid         (s_axil_bvalid),
        .s_axil_bready         (s_axil_bready),
        .s_axil_araddr         (s_axil_araddr),
        .s_axil_arvalid        (s_axil_arvalid),
        .s_axil_arready        (s_axil_arready),
        .s_axil_rdata          (s_axil_rdata),
        .s_axil_rresp          (s_axil_rresp),
        .s_axil_rvalid         (s_axil_rvalid),
        .s_axil_rready         (s_axil_rready),
        .core_reset            (rst),
        .scan_en               (scan_en),
        .config_enable         (config_enable),
        .config_log2n          (config_log2n),
        .config_scale          (config_scale),
        .config_segments       (config_segments),
        .config_seg_carriers   (config_seg_carriers),
        .config_carrier_offset (config_carrier_offset),
        .config_csi_shift      (config_csi_shift),
        .config_coef           (config_coef),
        .core_request          (core_request),
        .core_request_write    (core_request_write),
        .core_request_target   (core_request_target),
        .core_request_index    (core_request_index),
        .core_request_data     (core_request_data),
        .core_acknowledge      (core_acknowledge),
        .core_response_data    (core_response_data),
        .core_response_error   (core_response_error),
        .mbist_busy            (mbist_busy),
        .axil_reset            (axil_reset)
    );

    // Memory test
    // March C- through the SRAMs' own BIST ports, started and read over
    // AXI4-Lite. The sequencer and the collars share one clock gate, open
    // only while a test runs, at its start and through either reset.
    logic        fifo_bist_select;
    logic        fifo_bist_read;
    logic        fifo_bist_write;
    logic [63:0] fifo_bist_write_data;
    logic [6:0]  fifo_bist_spare_data;
    logic        fifo_test_read;
    logic        fifo_compare_open;
    logic [56:0] fifo_compare_data;
    logic        fifo_bist_enable;
    logic [8:0]  fifo_bist_address;
    logic        twiddle_bist_select;
    logic        twiddle_bist_read;
    logic        twiddle_bist_write;
    logic [31:0] twiddle_bist_write_data;
    logic [7:0]  twiddle_bist_spare_data;
    logic        twiddle_test_read;
    logic        twiddle_compare_open;
    logic [23:0] twiddle_compare_data;
    logic        twiddle_bist_enable;
    logic [8:0]  twiddle_bist_address;
    logic        map_bist_select;
    logic        map_bist_read;
    logic        map_bist_write;
    logic [15:0] map_bist_write_data;
    logic        map_test_read;
    logic        map_compare_open;
    logic [15:0] map_compare_data;
    logic        map_bist_enable;
    logic [8:0]  map_bist_address;
    logic        pilot_bist_select;
    logic        pilot_bist_read;
    logic        pilot_bist_write;
    logic [63:0] pilot_bist_write_data;
    logic        pilot_test_read;
    logic        pilot_compare_open;
    logic [63:0] pilot_compare_data;
    logic        pilot_bist_enable;
    logic [8:0]  pilot_bist_address;
    logic        l0b0_bist_select;
    logic        l0b0_bist_read;
    logic        l0b0_bist_write;
    logic [31:0] l0b0_bist_write_data;
    logic        l0b0_test_read;
    logic        l0b0_compare_open;
    logic [31:0] l0b0_compare_data;
    logic [9:0]  l0b0_bist_read_address;
    logic [9:0]  l0b0_bist_write_address;
    logic        l0b1_bist_select;
    logic        l0b1_bist_read;
    logic        l0b1_bist_write;
    logic [31:0] l0b1_bist_write_data;
    logic        l0b1_test_read;
    logic        l0b1_compare_open;
    logic [31:0] l0b1_compare_data;
    logic [9:0]  l0b1_bist_read_address;
    logic [9:0]  l0b1_bist_write_address;
    logic        l1b0_bist_select;
    logic        l1b0_bist_read;
    logic        l1b0_bist_write;
    logic [31:0] l1b0_bist_write_data;
    logic        l1b0_test_read;
    logic        l1b0_compare_open;
    logic [31:0] l1b0_compare_data;
    logic [9:0]  l1b0_bist_read_address;
    logic [9:0]  l1b0_bist_write_address;
    logic        l1b1_bist_select;
    logic        l1b1_bist_read;
    logic        l1b1_bist_write;
    logic [31:0] l1b1_bist_write_data;
    logic        l1b1_test_read;
    logic        l1b1_compare_open;
    logic [31:0] l1b1_compare_data;
    logic [9:0]  l1b1_bist_read_address;
    logic [9:0]  l1b1_bist_write_address;
    logic        mbist_clk;
    logic        mbist_clock_enable;
    logic        mbist_reset;
    logic        command_select;
    logic        command_clear;
    logic        command_valid;
    logic        command_write;
    logic        command_value;
    logic        command_checkerboard;
    logic        command_down;
    logic        command_last;
    logic        command_read_ahead;
    logic [9:0]  command_address;
    logic [7:0]  mbist_mismatch;
    logic        check_single_port;
    logic        check_two_port;
    logic        expect_even;
    logic        expect_odd;

    assign mbist_reset = rst | axil_reset;

    dem_clock_gate u_gate_mbist (
        .clk         (clk),
        .enable      (mbist_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (mbist_clk)
    );

    dem_mbist u_mbist (
        .clk                  (mbist_clk),
        .reset                (mbist_reset),
        .start                (mbist_start),
        .clock_enable         (mbist_clock_enable),
        .busy                 (mbist_busy),
        .done                 (mbist_done),
        .failed               (mbist_failed),
        .first_sram           (mbist_first_sram),
        .first_word           (mbist_first_word),
        .command_select       (command_select),
        .command_clear        (command_clear),
        .command_valid        (command_valid),
        .command_write        (command_write),
        .command_value        (command_value),
        .command_checkerboard (command_checkerboard),
        .command_down         (command_down),
        .command_last         (command_last),
        .command_read_ahead   (command_read_ahead),
        .command_address      (command_address),
        .check_single_port    (check_single_port),
        .check_two_port       (check_two_port),
        .expect_even          (expect_even),
        .expect_odd           (expect_odd),
        .mismatch             (mbist_mismatch)
    );

    dem_mbist_collar #(
        .DATA_BITS    (64),
        .ADDRESS_BITS (9),
        .TWO_PORT     (1'b0),
        .REGISTERED   ({7'h00, {57{1'b1}}})
    ) u_collar_fifo (
        .clk                  (mbist_clk),
        .reset                (mbist_reset),
        .command_select       (command_select),
        .command_clear        (command_clear),
        .command_valid        (command_valid),
        .command_write        (command_write),
        .command_value        (command_value),
        .command_checkerboard (command_checkerboard),
        .command_down         (command_down),
        .command_last         (command_last),
        .command_read_ahead   (command_read_ahead),
        .command_address      (command_address),
        .check_single_port    (check_single_port),
        .check_two_port       (check_two_port),
        .expect_even          (expect_even),
        .expect_odd           (expect_odd),
        .bist_select          (fifo_bist_select),
        .bist_enable          (fifo_bist_enable),
        .bist_read            (fifo_bist_read),
        .bist_write           (fifo_bist_write),
        .bist_read_address    (fifo_bist_address),
        .bist_write_address   (),
        .bist_write_data      (fifo_bist_write_data),
        .test_read            (fifo_test_read),
        .compare_open         (fifo_compare_open),
        .compare_data         ({7'd0, fifo_compare_data}),
        .read_data            ({fifo_bist_spare_data, 57'd0}),
        .mismatch             (mbist_mismatch[0]),
        .failed               (mbist_fail_flags[0])
    );

    dem_mbist_collar #(
        .DATA_BITS    (32),
        .ADDRESS_BITS (9),
        .TWO_PORT     (1'b0),
        .REGISTERED   (32'h0fff_0fff)
    ) u_collar_twiddle (
        .clk                  (mbist_clk),
        .reset                (mbist_reset),
        .command_select       (command_select),
        .command_clear        (command_clear),
        .command_valid        (command_valid),
        .command_write        (command_write),
        .command_value        (command_value),
        .command_checkerboard (command_checkerboard),
        .command_down         (command_down),
        .command_last         (command_last),
        .command_read_ahead   (command_read_ahead),
        .command_address      (command_address),
        .check_single_port    (check_single_port),
        .check_two_port       (check_two_port),
        .expect_even          (expect_even),
        .expect_odd           (expect_odd),
        .bist_select          (twiddle_bist_select),
        .bist_enable          (twiddle_bist_enable),
        .bist_read            (twiddle_bist_read),
        .bist_write           (twiddle_bist_write),
        .bist_read_address    (twiddle_bist_address),
        .bist_write_address   (),
        .bist_write_data      (twiddle_bist_write_data),
        .test_read            (twiddle_test_read),
        .compare_open         (twiddle_compare_open),
        .compare_data         ({4'd0, twiddle_compare_data[23:12], 4'd0, twiddle_compare_data[11:0]}),
        .read_data            ({twiddle_bist_spare_data[7:4], 12'd0, twiddle_bist_spare_data[3:0], 12'd0}),
        .mismatch             (mbist_mismatch[1]),
        .failed               (mbist_fail_flags[1])
    );

    dem_mbist_collar #(
        .DATA_BITS    (16),
        .ADDRESS_BITS (9),
        .TWO_PORT     (1'b0)
    ) u_collar_map (
        .clk                  (mbist_clk),
        .reset                (mbist_reset),
        .command_select       (command_select),
        .command_clear        (command_clear),
        .command_valid        (command_valid),
        .command_write        (command_write),
        .command_value        (command_value),
        .command_checkerboard (command_checkerboard),
        .command_down         (command_down),
        .command_last         (command_last),
        .command_read_ahead   (command_read_ahead),
        .command_address      (command_address),
        .check_single_port    (check_single_port),
        .check_two_port       (check_two_port),
        .expect_even          (expect_even),
        .expect_odd           (expect_odd),
        .bist_select          (map_bist_select),
        .bist_enable          (map_bist_enable),
        .bist_read            (map_bist_read),
        .bist_write           (map_bist_write),
        .bist_read_address    (map_bist_address),
        .bist_write_address   (),
        .bist_write_data      (map_bist_write_data),
        .test_read            (map_test_read),
        .compare_open         (map_compare_open),
        .compare_data         (map_compare_data),
        .read_data            (16'd0),
        .mismatch             (mbist_mismatch[2]),
        .failed               (mbist_fail_flags[2])
    );

    dem_mbist_collar #(
        .DATA_BITS    (64),
        .ADDRESS_BITS (9),
        .TWO_PORT     (1'b0)
    ) u_collar_pilot (
        .clk                  (mbist_clk),
        .reset                (mbist_reset),
        .command_select       (command_select),
        .command_clear        (command_clear),
        .command_valid        (command_valid),
        .command_write        (command_write),
        .command_value        (command_value),
        .command_checkerboard (command_checkerboard),
        .command_down         (command_down),
        .command_last         (command_last),
        .command_read_ahead   (command_read_ahead),
        .command_address      (command_address),
        .check_single_port    (check_single_port),
        .check_two_port       (check_two_port),
        .expect_even          (expect_even),
        .expect_odd           (expect_odd),
        .bist_select          (pilot_bist_select),
        .bist_enable          (pilot_bist_enable),
        .bist_read            (pilot_bist_read),
        .bist_write           (pilot_bist_write),
        .bist_read_address    (pilot_bist_address),
        .bist_write_address   (),
        .bist_write_data      (pilot_bist_write_data),
        .test_read            (pilot_test_read),
        .compare_open         (pilot_compare_open),
        .compare_data         (pilot_compare_data),
        .read_data            (64'd0),
        .mismatch             (mbist_mismatch[3]),
        .failed               (mbist_fail_flags[3])
    );

    dem_mbist_collar #(
        .DATA_BITS    (32),
        .ADDRESS_BITS (10),
        .TWO_PORT     (1'b1)
    ) u_collar_l0b0 (
        .clk                  (mbist_clk),
        .reset                (mbist_reset),
        .command_select       (command_select),
        .command_clear        (command_clear),
        .command_valid        (command_valid),
        .command_write        (command_write),
        .command_value        (command_value),
        .command_checkerboard (command_checkerboard),
        .command_down         (command_down),
        .command_last         (command_last),
        .command_read_ahead   (command_read_ahead),
        .command_address      (command_address),
        .check_single_port    (check_single_port),
        .check_two_port       (check_two_port),
        .expect_even          (expect_even),
        .expect_odd           (expect_odd),
        .bist_select          (l0b0_bist_select),
        .bist_enable          (),
        .bist_read            (l0b0_bist_read),
        .bist_write           (l0b0_bist_write),
        .bist_read_address    (l0b0_bist_read_address),
        .bist_write_address   (l0b0_bist_write_address),
        .bist_write_data      (l0b0_bist_write_data),
        .test_read            (l0b0_test_read),
        .compare_open         (l0b0_compare_open),
        .compare_data         (l0b0_compare_data),
        .read_data            (32'd0),
        .mismatch             (mbist_mismatch[4]),
        .failed               (mbist_fail_flags[4])
    );

    dem_mbist_collar #(
        .DATA_BITS    (32),
        .ADDRESS_BITS (10),
        .TWO_PORT     (1'b1)
    ) u_collar_l0b1 (
        .clk                  (mbist_clk),
        .reset                (mbist_reset),
        .command_select       (command_select),
        .command_clear        (command_clear),
        .command_valid        (command_valid),
        .command_write        (command_write),
        .command_value        (command_value),
        .command_checkerboard (command_checkerboard),
        .command_down         (command_down),
        .command_last         (command_last),
        .command_read_ahead   (command_read_ahead),
        .command_address      (command_address),
        .check_single_port    (check_single_port),
        .check_two_port       (check_two_port),
        .expect_even          (expect_even),
        .expect_odd           (expect_odd),
        .bist_select          (l0b1_bist_select),
        .bist_enable          (),
        .bist_read            (l0b1_bist_read),
        .bist_write           (l0b1_bist_write),
        .bist_read_address    (l0b1_bist_read_address),
        .bist_write_address   (l0b1_bist_write_address),
        .bist_write_data      (l0b1_bist_write_data),
        .test_read            (l0b1_test_read),
        .compare_open         (l0b1_compare_open),
        .compare_data         (l0b1_compare_data),
        .read_data            (32'd0),
        .mismatch             (mbist_mismatch[5]),
        .failed               (mbist_fail_flags[5])
    );

    dem_mbist_collar #(
        .DATA_BITS    (32),
        .ADDRESS_BITS (10),
        .TWO_PORT     (1'b1)
    ) u_collar_l1b0 (
        .clk                  (mbist_clk),
        .reset                (mbist_reset),
        .command_select       (command_select),
        .command_clear        (command_clear),
        .command_valid        (command_valid),
        .command_write        (command_write),
        .command_value        (command_value),
        .command_checkerboard (command_checkerboard),
        .command_down         (command_down),
        .command_last         (command_last),
        .command_read_ahead   (command_read_ahead),
        .command_address      (command_address),
        .check_single_port    (check_single_port),
        .check_two_port       (check_two_port),
        .expect_even          (expect_even),
        .expect_odd           (expect_odd),
        .bist_select          (l1b0_bist_select),
        .bist_enable          (),
        .bist_read            (l1b0_bist_read),
        .bist_write           (l1b0_bist_write),
        .bist_read_address    (l1b0_bist_read_address),
        .bist_write_address   (l1b0_bist_write_address),
        .bist_write_data      (l1b0_bist_write_data),
        .test_read            (l1b0_test_read),
        .compare_open         (l1b0_compare_open),
        .compare_data         (l1b0_compare_data),
        .read_data            (32'd0),
        .mismatch             (mbist_mismatch[6]),
        .failed               (mbist_fail_flags[6])
    );

    dem_mbist_collar #(
        .DATA_BITS    (32),
        .ADDRESS_BITS (10),
        .TWO_PORT     (1'b1)
    ) u_collar_l1b1 (
        .clk                  (mbist_clk),
        .reset                (mbist_reset),
        .command_select       (command_select),
        .command_clear        (command_clear),
        .command_valid        (command_valid),
        .command_write        (command_write),
        .command_value        (command_value),
        .command_checkerboard (command_checkerboard),
        .command_down         (command_down),
        .command_last         (command_last),
        .command_read_ahead   (command_read_ahead),
        .command_address      (command_address),
        .check_single_port    (check_single_port),
        .check_two_port       (check_two_port),
        .expect_even          (expect_even),
        .expect_odd           (expect_odd),
        .bist_select          (l1b1_bist_select),
        .bist_enable          (),
        .bist_read            (l1b1_bist_read),
        .bist_write           (l1b1_bist_write),
        .bist_read_address    (l1b1_bist_read_address),
        .bist_write_address   (l1b1_bist_write_address),
        .bist_write_data      (l1b1_bist_write_data),
        .test_read            (l1b1_test_read),
        .compare_open         (l1b1_compare_open),
        .compare_data         (l1b1_compare_data),
        .read_data            (32'd0),
        .mismatch             (mbist_mismatch[7]),
        .failed               (mbist_fail_flags[7])
    );

    // Sample input and FIFO
    logic                 tag_accepted;
    logic                 pilot_request_valid;
    logic [1:0]           pilot_request_offset;
    logic                 push;
    logic [56:0]          push_data;
    logic                 fifo_empty;
    logic                 fifo_full;
    logic [9:0]           fifo_count;
    logic                 fifo_read;
    logic                 fifo_read_ahead;
    logic                 fifo_ahead_keep;
    logic                 fifo_ahead_return;
    logic                 fifo_read_taken;
    logic                 fifo_read_valid;
    logic [56:0]          fifo_read_data;
    logic                 context_valid;
    logic [3:0]           context_log2n;
    logic [21:0]          context_scale;
    logic [1:0]           context_segments;
    logic [8:0]           context_seg_carriers;
    logic [10:0]          context_carrier_offset;
    logic [4:0]           context_csi_shift;
    logic [COEF_BITS-1:0] context_coef;
    logic                 context_pilot_set;
    logic [1:0]           context_pilot_offset;
    logic                 context_pop;
    logic                 input_idle;
    logic                 overflow_event;
    logic                 tag_dropped_event;
    logic [9:0]           fifo_peak;
    logic                 fifo_peak_clear;

    dem_input #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_input (
        .clk                    (clk),
        .rst                    (rst),
        .scan_en                (scan_en),
        .s_axis_tvalid          (s_axis_tvalid),
        .s_axis_tdata           (s_axis_tdata),
        .s_axis_tuser           (s_axis_tuser),
        .config_enable          (config_enable),
        .config_log2n           (config_log2n),
        .config_scale           (config_scale),
        .config_segments        (config_segments),
        .config_seg_carriers    (config_seg_carriers),
        .config_carrier_offset  (config_carrier_offset),
        .config_csi_shift       (config_csi_shift),
        .config_coef            (config_coef),
        .pilot_request_valid    (pilot_request_valid),
        .pilot_request_offset   (pilot_request_offset),
        .tag_accepted           (tag_accepted),
        .push                   (push),
        .push_data              (push_data),
        .fifo_full              (fifo_full),
        .fifo_count             (fifo_count),
        .context_valid          (context_valid),
        .context_log2n          (context_log2n),
        .context_scale          (context_scale),
        .context_segments       (context_segments),
        .context_seg_carriers   (context_seg_carriers),
        .context_carrier_offset (context_carrier_offset),
        .context_csi_shift      (context_csi_shift),
        .context_coef           (context_coef),
        .context_pilot_set      (context_pilot_set),
        .context_pilot_offset   (context_pilot_offset),
        .context_pop            (context_pop),
        .input_idle             (input_idle),
        .overflow_event         (overflow_event),
        .tag_dropped_event      (tag_dropped_event),
        .fifo_peak              (fifo_peak),
        .fifo_peak_clear        (fifo_peak_clear)
    );

    dem_fifo u_fifo (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .push         (push),
        .push_data    (push_data),
        .read         (fifo_read),
        .read_ahead   (fifo_read_ahead),
        .ahead_keep   (fifo_ahead_keep),
        .ahead_return (fifo_ahead_return),
        .read_taken   (fifo_read_taken),
        .read_valid   (fifo_read_valid),
        .read_data    (fifo_read_data),
        .empty        (fifo_empty),
        .full         (fifo_full),
        .count        (fifo_count),
        .bist_select      (fifo_bist_select),
        .bist_enable      (fifo_bist_enable),
        .bist_read        (fifo_bist_read),
        .bist_write       (fifo_bist_write),
        .bist_address     (fifo_bist_address),
        .bist_write_data  (fifo_bist_write_data),
        .bist_spare_data  (fifo_bist_spare_data),
        .test_read        (fifo_test_read),
        .compare_open     (fifo_compare_open),
        .compare_data     (fifo_compare_data)
    );

    // Sequencer
    logic                 lane_clock_enable;
    logic [3:0]           pass_valid;
    logic [9:0]           pass_word0;
    logic [9:0]           pass_word1;
    logic                 pass_swap;
    logic [1:0]           pass_scale;
    logic                 load_write;
    logic                 load_bank;
    logic [9:0]           load_word;
    logic                 lane0_saturated;
    logic                 lane1_saturated;
    logic                 twiddle_read;
    logic [9:0]           twiddle_index;
    logic                 twiddle_request;
    logic                 table_write;
    logic [8:0]           table_address;
    logic [23:0]          table_write_data;
    logic                 twiddle_done;
    logic [23:0]          twiddle_read_data;
    logic                 map_request;
    logic                 map_write;
    logic [8:0]           map_address;
    logic [15:0]          map_write_data;
    logic                 map_done;
    logic [15:0]          map_read_data;
    logic                 sweep_start;
    logic                 marks_clear;
    logic [3:0]           ctx_log2n;
    logic [1:0]           ctx_segments;
    logic [8:0]           ctx_seg_carriers;
    logic [10:0]          ctx_carrier_offset;
    logic [1:0]           ctx_pilot_offset;
    logic [4:0]           ctx_csi_shift;
    logic [COEF_BITS-1:0] ctx_coef;
    logic                 backend_busy;
    logic                 sat_out;

    dem_sequencer #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_sequencer (
        .clk                    (clk),
        .rst                    (rst),
        .scan_en                (scan_en),
        .config_enable          (config_enable),
        .context_valid          (context_valid),
        .context_log2n          (context_log2n),
        .context_scale          (context_scale),
        .context_segments       (context_segments),
        .context_seg_carriers   (context_seg_carriers),
        .context_carrier_offset (context_carrier_offset),
        .context_csi_shift      (context_csi_shift),
        .context_coef           (context_coef),
        .context_pilot_set      (context_pilot_set),
        .context_pilot_offset   (context_pilot_offset),
        .context_pop            (context_pop),
        .input_idle             (input_idle),
        .tag_accepted           (tag_accepted),
        .overflow_event         (overflow_event),
        .tag_dropped_event      (tag_dropped_event),
        .fifo_peak              (fifo_peak),
        .fifo_peak_clear        (fifo_peak_clear),
        .pilot_request_valid    (pilot_request_valid),
        .pilot_request_offset   (pilot_request_offset),
        .fifo_empty             (fifo_empty),
        .fifo_read              (fifo_read),
        .fifo_read_ahead        (fifo_read_ahead),
        .fifo_ahead_keep        (fifo_ahead_keep),
        .fifo_ahead_return      (fifo_ahead_return),
        .fifo_read_taken        (fifo_read_taken),
        .fifo_read_valid        (fifo_read_valid),
        .fifo_read_tag          (fifo_read_data[56]),
        .lane_clock_enable      (lane_clock_enable),
        .pass_valid             (pass_valid),
        .pass_word0             (pass_word0),
        .pass_word1             (pass_word1),
        .pass_swap              (pass_swap),
        .pass_scale             (pass_scale),
        .load_write             (load_write),
        .load_bank              (load_bank),
        .load_word              (load_word),
        .lane0_saturated        (lane0_saturated),
        .lane1_saturated        (lane1_saturated),
        .twiddle_read           (twiddle_read),
        .twiddle_index          (twiddle_index),
        .twiddle_request        (twiddle_request),
        .table_write            (table_write),
        .table_address          (table_address),
        .table_write_data       (table_write_data),
        .twiddle_done           (twiddle_done),
        .twiddle_read_data      (twiddle_read_data),
        .map_request            (map_request),
        .map_write              (map_write),
        .map_address            (map_address),
        .map_write_data         (map_write_data),
        .map_done               (map_done),
        .map_read_data          (map_read_data),
        .sweep_start            (sweep_start),
        .marks_clear            (marks_clear),
        .ctx_log2n              (ctx_log2n),
        .ctx_segments           (ctx_segments),
        .ctx_seg_carriers       (ctx_seg_carriers),
        .ctx_carrier_offset     (ctx_carrier_offset),
        .ctx_pilot_offset       (ctx_pilot_offset),
        .ctx_csi_shift          (ctx_csi_shift),
        .ctx_coef               (ctx_coef),
        .backend_busy           (backend_busy),
        .sat_out                (sat_out),
        .core_request           (core_request),
        .core_request_write     (core_request_write),
        .core_request_target    (core_request_target),
        .core_request_index     (core_request_index),
        .core_request_data      (core_request_data),
        .core_acknowledge       (core_acknowledge),
        .core_response_data     (core_response_data),
        .core_response_error    (core_response_error),
        .mbist_start            (mbist_start),
        .mbist_busy             (mbist_busy),
        .mbist_done             (mbist_done),
        .mbist_failed           (mbist_failed),
        .mbist_fail_flags       (mbist_fail_flags),
        .mbist_first_sram       (mbist_first_sram),
        .mbist_first_word       (mbist_first_word)
    );

    // Twiddle table
    logic        twiddle_quadrant;
    logic [11:0] twiddle_cosine;
    logic [11:0] twiddle_sine;

    dem_twiddle u_twiddle (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .twiddle_read     (twiddle_read),
        .twiddle_index    (twiddle_index),
        .twiddle_quadrant (twiddle_quadrant),
        .twiddle_cosine   (twiddle_cosine),
        .twiddle_sine     (twiddle_sine),
        .table_request    (twiddle_request),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_done       (twiddle_done),
        .table_read_data  (twiddle_read_data),
        .bist_select      (twiddle_bist_select),
        .bist_enable      (twiddle_bist_enable),
        .bist_read        (twiddle_bist_read),
        .bist_write       (twiddle_bist_write),
        .bist_address     (twiddle_bist_address),
        .bist_write_data  (twiddle_bist_write_data),
        .bist_spare_data  (twiddle_bist_spare_data),
        .test_read        (twiddle_test_read),
        .compare_open     (twiddle_compare_open),
        .compare_data     (twiddle_compare_data)
    );

    // Butterfly lanes, lane 0 on branch 0 and lane 1 on branch 1
    logic        sweep_read;
    logic [9:0]  sweep_word0;
    logic        sweep_bank0;
    logic [9:0]  sweep_word1;
    logic        sweep_bank1;
    logic [31:0] lane0_sweep_data;
    logic [31:0] lane1_sweep_data;

    dem_lane u_lane0 (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .clock_enable     (lane_clock_enable),
        .pass_valid       (pass_valid[1:0]),
        .pass_word0       (pass_word0),
        .pass_word1       (pass_word1),
        .pass_swap        (pass_swap),
        .pass_scale       (pass_scale),
        .twiddle_quadrant (twiddle_quadrant),
        .twiddle_cosine   (twiddle_cosine),
        .twiddle_sine     (twiddle_sine),
        .load_write       (load_write),
        .load_bank        (load_bank),
        .load_word        (load_word),
        .load_real        (fifo_read_data[13:0]),
        .load_imag        (fifo_read_data[27:14]),
        .sweep_read       (sweep_read),
        .sweep_word       (sweep_word0),
        .sweep_bank       (sweep_bank0),
        .sweep_data       (lane0_sweep_data),
        .saturated        (lane0_saturated),
        .bank0_bist_select        (l0b0_bist_select),
        .bank0_bist_read          (l0b0_bist_read),
        .bank0_bist_read_address  (l0b0_bist_read_address),
        .bank0_bist_write         (l0b0_bist_write),
        .bank0_bist_write_address (l0b0_bist_write_address),
        .bank0_bist_write_data    (l0b0_bist_write_data),
        .bank0_test_read          (l0b0_test_read),
        .bank0_compare_open       (l0b0_compare_open),
        .bank0_compare_data       (l0b0_compare_data),
        .bank1_bist_select        (l0b1_bist_select),
        .bank1_bist_read          (l0b1_bist_read),
        .bank1_bist_read_address  (l0b1_bist_read_address),
        .bank1_bist_write         (l0b1_bist_write),
        .bank1_bist_write_address (l0b1_bist_write_address),
        .bank1_bist_write_data    (l0b1_bist_write_data),
        .bank1_test_read          (l0b1_test_read),
        .bank1_compare_open       (l0b1_compare_open),
        .bank1_compare_data       (l0b1_compare_data)
    );

    dem_lane u_lane1 (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .clock_enable     (lane_clock_enable),
        .pass_valid       (pass_valid[3:2]),
        .pass_word0       (pass_word0),
        .pass_word1       (pass_word1),
        .pass_swap        (pass_swap),
        .pass_scale       (pass_scale),
        .twiddle_quadrant (twiddle_quadrant),
        .twiddle_cosine   (twiddle_cosine),
        .twiddle_sine     (twiddle_sine),
        .load_write       (load_write),
        .load_bank        (load_bank),
        .load_word        (load_word),
        .load_real        (fifo_read_data[41:28]),
        .load_imag        (fifo_read_data[55:42]),
        .sweep_read       (sweep_read),
        .sweep_word       (sweep_word1),
        .sweep_bank       (sweep_bank1),
        .sweep_data       (lane1_sweep_data),
        .saturated        (lane1_saturated),
        .bank0_bist_select        (l1b0_bist_select),
        .bank0_bist_read          (l1b0_bist_read),
        .bank0_bist_read_address  (l1b0_bist_read_address),
        .bank0_bist_write         (l1b0_bist_write),
        .bank0_bist_write_address (l1b0_bist_write_address),
        .bank0_bist_write_data    (l1b0_bist_write_data),
        .bank0_test_read          (l1b0_test_read),
        .bank0_compare_open       (l1b0_compare_open),
        .bank0_compare_data       (l1b0_compare_data),
        .bank1_bist_select        (l1b1_bist_select),
        .bank1_bist_read          (l1b1_bist_read),
        .bank1_bist_read_address  (l1b1_bist_read_address),
        .bank1_bist_write         (l1b1_bist_write),
        .bank1_bist_write_address (l1b1_bist_write_address),
        .bank1_bist_write_data    (l1b1_bist_write_data),
        .bank1_test_read          (l1b1_test_read),
        .bank1_compare_open       (l1b1_compare_open),
        .bank1_compare_data       (l1b1_compare_data)
    );

    // Back end: re-indexer, pilot store, estimators and combiner
    logic        store_enable;
    logic        store_write;
    logic [8:0]  store_address;
    logic        refresh_set;
    logic [63:0] store_read_data;
    logic        window_shift;
    logic [1:0]  carrier_phase;
    logic        pilot_sign;
    logic        carrier_valid;
    logic [10:0] carrier_index;
    logic [2:0]  carrier_class;
    logic        carrier_pilot;
    logic        carrier_mark;
    logic        carrier_first;
    logic        carrier_last;
    logic [31:0] pilot_estimate0;
    logic [31:0] pilot_estimate1;
    logic [31:0] sample0;
    logic [31:0] sample1;
    logic [31:0] estimate0;
    logic [31:0] estimate1;

    dem_reindex #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_reindex (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .sweep_start        (sweep_start),
        .ctx_log2n          (ctx_log2n),
        .ctx_segments       (ctx_segments),
        .ctx_seg_carriers   (ctx_seg_carriers),
        .ctx_carrier_offset (ctx_carrier_offset),
        .ctx_pilot_offset   (ctx_pilot_offset),
        .sweep_read         (sweep_read),
        .sweep_word0        (sweep_word0),
        .sweep_bank0        (sweep_bank0),
        .sweep_word1        (sweep_word1),
        .sweep_bank1        (sweep_bank1),
        .backend_busy       (backend_busy),
        .output_last        (m_axis_tlast),
        .map_request        (map_request),
        .map_write          (map_write),
        .map_address        (map_address),
        .map_write_data     (map_write_data),
        .map_read_data      (map_read_data),
        .map_done           (map_done),
        .store_enable       (store_enable),
        .store_write        (store_write),
        .store_address      (store_address),
        .refresh_set        (refresh_set),
        .carrier_phase      (carrier_phase),
        .pilot_sign         (pilot_sign),
        .carrier_valid      (carrier_valid),
        .carrier_index      (carrier_index),
        .carrier_class      (carrier_class),
        .carrier_pilot      (carrier_pilot),
        .carrier_first      (carrier_first),
        .carrier_last       (carrier_last),
        .map_bist_select      (map_bist_select),
        .map_bist_enable      (map_bist_enable),
        .map_bist_read        (map_bist_read),
        .map_bist_write       (map_bist_write),
        .map_bist_address     (map_bist_address),
        .map_bist_write_data  (map_bist_write_data),
        .map_test_read        (map_test_read),
        .map_compare_open     (map_compare_open),
        .map_compare_data     (map_compare_data)
    );

    dem_pilot_store #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_pilot_store (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .store_enable     (store_enable),
        .store_write      (store_write),
        .store_address    (store_address),
        .write_data0      (pilot_estimate0),
        .write_data1      (pilot_estimate1),
        .read_data        (store_read_data),
        .window_shift     (window_shift),
        .marks_clear      (marks_clear),
        .refresh_set      (refresh_set),
        .ctx_pilot_offset (ctx_pilot_offset),
        .carrier_mark     (carrier_mark),
        .bist_select      (pilot_bist_select),
        .bist_enable      (pilot_bist_enable),
        .bist_read        (pilot_bist_read),
        .bist_write       (pilot_bist_write),
        .bist_address     (pilot_bist_address),
        .bist_write_data  (pilot_bist_write_data),
        .test_read        (pilot_test_read),
        .compare_open     (pilot_compare_open),
        .compare_data     (pilot_compare_data)
    );

    dem_estimator #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_estimator0 (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .active          (backend_busy),
        .lane_sweep_data (lane0_sweep_data),
        .pilot_sign      (pilot_sign),
        .carrier_phase   (carrier_phase),
        .window_shift    (window_shift),
        .store_read_data (store_read_data[31:0]),
        .ctx_coef        (ctx_coef),
        .pilot_estimate  (pilot_estimate0),
        .sample          (sample0),
        .estimate        (estimate0)
    );

    dem_estimator #(
        .INTERP_TAPS (INTERP_TAPS)
    ) u_estimator1 (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .active          (backend_busy),
        .lane_sweep_data (lane1_sweep_data),
        .pilot_sign      (pilot_sign),
        .carrier_phase   (carrier_phase),
        .window_shift    (window_shift),
        .store_read_data (store_read_data[63:32]),
        .ctx_coef        (ctx_coef),
        .pilot_estimate  (pilot_estimate1),
        .sample          (sample1),
        .estimate        (estimate1)
    );

    dem_combiner u_combiner (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .active        (backend_busy),
        .sample0       (sample0),
        .estimate0     (estimate0),
        .sample1       (sample1),
        .estimate1     (estimate1),
        .carrier_valid (carrier_valid),
        .carrier_index (carrier_index),
        .carrier_class (carrier_class),
        .carrier_pilot (carrier_pilot),
        .carrier_mark  (carrier_mark),
        .carrier_first (carrier_first),
        .carrier_last  (carrier_last),
        .ctx_csi_shift (ctx_csi_shift),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast),
        .sat_out       (sat_out)
    );

endmodule
