// AXI4-Lite port: configuration registers and the request path into the core.
// One transaction is handled at a time, a read first when both are offered.
// Status, FIFO peak, symbol count, pilot offset writes and table accesses go
// to the core as a request that is held until the core acknowledges it.
// Either reset clears the request, and a core reset that cuts one off ends it
// with SLVERR.
module dem_axil #(
    parameter int INTERP_TAPS = 2
) (
    input  logic                        s_axil_aclk,
    input  logic                        s_axil_aresetn,
    input  logic [15:0]                 s_axil_awaddr,
    input  logic                        s_axil_awvalid,
    output logic                        s_axil_awready,
    input  logic [31:0]                 s_axil_wdata,
    input  logic [3:0]                  s_axil_wstrb,
    input  logic                        s_axil_wvalid,
    output logic                        s_axil_wready,
    output logic [1:0]                  s_axil_bresp,
    output logic                        s_axil_bvalid,
    input  logic                        s_axil_bready,
    input  logic [15:0]                 s_axil_araddr,
    input  logic                        s_axil_arvalid,
    output logic                        s_axil_arready,
    output logic [31:0]                 s_axil_rdata,
    output logic [1:0]                  s_axil_rresp,
    output logic                        s_axil_rvalid,
    input  logic                        s_axil_rready,

    input  logic                        core_reset,
    input  logic                        scan_en,
    input  logic                        mbist_busy,
    output logic                        axil_reset,

    output logic                        config_enable,
    output logic [3:0]                  config_log2n,
    output logic [21:0]                 config_scale,
    output logic [1:0]                  config_segments,
    output logic [8:0]                  config_seg_carriers,
    output logic [10:0]                 config_carrier_offset,
    output logic [4:0]                  config_csi_shift,
    output logic [3*INTERP_TAPS*12-1:0] config_coef,

    output logic                        core_request,
    output logic                        core_request_write,
    output logic [2:0]                  core_request_target,
    output logic [8:0]                  core_request_index,
    output logic [27:0]                 core_request_data,
    input  logic                        core_acknowledge,
    input  logic [31:0]                 core_response_data,
    input  logic                        core_response_error
);

    localparam logic [31:0] BLOCK_ID = 32'h44454d01;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam logic [2:0] TARGET_STATUS = 3'd0;
    localparam logic [2:0] TARGET_FIFO_PEAK = 3'd1;
    localparam logic [2:0] TARGET_SYMBOLS = 3'd2;
    localparam logic [2:0] TARGET_PILOT_OFFSET = 3'd3;
    localparam logic [2:0] TARGET_TWIDDLE = 3'd4;
    localparam logic [2:0] TARGET_MAP = 3'd5;
    localparam logic [2:0] TARGET_MBIST_CONTROL = 3'd6;
    localparam logic [2:0] TARGET_MBIST_RESULT = 3'd7;

    // Linear interpolation between the two taps around the carrier
    function automatic logic [3*INTERP_TAPS*12-1:0] coefficient_reset();
        logic [3*INTERP_TAPS*12-1:0] value;
        int centre;
        value = '0;
        centre = (INTERP_TAPS - 1) / 2;
        value[centre*12 +: 12] = 12'd1024;
        value[(INTERP_TAPS + centre)*12 +: 12] = 12'd683;
        value[(INTERP_TAPS + centre + 1)*12 +: 12] = 12'd341;
        value[(2*INTERP_TAPS + centre)*12 +: 12] = 12'd341;
        value[(2*INTERP_TAPS + centre + 1)*12 +: 12] = 12'd683;
        return value;
    endfunction

    // wstrb is ignored: every write writes the whole word
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] ignored_strobe;
    /* verilator lint_on UNUSEDSIGNAL */
    assign ignored_strobe = s_axil_wstrb;

    typedef enum logic [2:0] {
        IDLE,
        ACCEPT,
        EXECUTE,
        CORE,
        RESPOND
    } state_t;

    state_t      state;
    logic        is_read;
    logic        cut;
    logic [15:0] address_q;
    logic [27:0] data_q;
    logic [1:0]  pilot_offset_value;

    // Address decode
    logic        decode_error;
    logic        decode_core;
    logic [2:0]  decode_target;
    logic        coefficient_hit;
    logic [3:0]  coefficient_slot;
    logic [31:0] local_read_data;
    logic        value_illegal;

    always_comb begin
        decode_error = 1'b0;
        decode_core = 1'b0;
        decode_target = TARGET_STATUS;
        local_read_data = 32'd0;
        coefficient_slot = {address_q[5:4], address_q[3:2]};
        coefficient_hit = (address_q[15:6] == 10'h001) && (address_q[5:4] != 2'd3) && (int'(address_q[3:2]) < INTERP_TAPS);

        if (address_q[1:0] != 2'd0) begin
            decode_error = 1'b1;
        end else if (address_q[15:11] == 5'b00010) begin
            decode_core = 1'b1;
            decode_target = TARGET_TWIDDLE;
        end else if (address_q[15:11] == 5'b00100) begin
            decode_core = 1'b1;
            decode_target = TARGET_MAP;
        end else if (coefficient_hit) begin
            for (int r = 0; r < 3; r++) begin
                for (int j = 0; j < INTERP_TAPS; j++) begin
                    if (coefficient_slot == 4'(4 * r + j)) begin
                        local_read_data = {20'd0, config_coef[(r*INTERP_TAPS + j)*12 +: 12]};
                    end
                end
            end
        end else begin
            case (address_q)
                16'h0000: local_read_data = BLOCK_ID;
                16'h0004: local_read_data = {31'd0, config_enable};
                16'h0008: begin
                    decode_core = 1'b1;
                    decode_target = TARGET_STATUS;
                end
                16'h000c: begin
                    decode_core = 1'b1;
                    decode_target = TARGET_FIFO_PEAK;
                end
                16'h0010: local_read_data = {28'd0, config_log2n};
                16'h0014: local_read_data = {10'd0, config_scale};
                16'h0018: local_read_data = {7'd0, config_seg_carriers, 14'd0, config_segments};
                16'h001c: local_read_data = {21'd0, config_carrier_offset};
                16'h0020: begin
                    local_read_data = {30'd0, pilot_offset_value};
                    decode_core = ~is_read;
                    decode_target = TARGET_PILOT_OFFSET;
                end
                16'h0024: local_read_data = {27'd0, config_csi_shift};
                16'h0028: begin
                    decode_core = is_read;
                    decode_target = TARGET_SYMBOLS;
                end
                16'h0100: begin
                    decode_core = 1'b1;
                    decode_target = TARGET_MBIST_CONTROL;
                end
                16'h0104: begin
                    decode_core = is_read;
                    decode_target = TARGET_MBIST_RESULT;
                end
                default: decode_error = 1'b1;
            endcase
        end
    end

    // Illegal values of FFT_SIZE and SEGMENTS are refused, and so is
    // setting ENABLE while a memory test owns the SRAMs
    always_comb begin
        value_illegal = 1'b0;
        if (is_read) begin
            value_illegal = 1'b0;
        end else if (address_q == 16'h0004) begin
            value_illegal = data_q[0] & mbist_busy;
        end else if (address_q == 16'h0010) begin
            value_illegal = (data_q[3:0] < 4'd7) || (data_q[3:0] > 4'd11);
        end else if (address_q == 16'h0018) begin
            value_illegal = (data_q[1:0] == 2'd0) || (data_q[24:16] == 9'd0) || (data_q[24:16] > 9'd432);
        end
    end

    // Transaction events
    logic take_read;
    logic take_write;
    logic accepted;
    logic refused;
    logic forward;
    logic answer_local;
    logic answer_core;
    logic answer;
    logic answer_ok;
    logic released;

    assign take_read = (state == IDLE) & ~core_reset & s_axil_arvalid;
    assign take_write = (state == IDLE) & ~core_reset & ~s_axil_arvalid & s_axil_awvalid & s_axil_wvalid;
    assign accepted = (state == ACCEPT) & (is_read ? s_axil_arvalid : (s_axil_awvalid & s_axil_wvalid));
    assign refused = (state == EXECUTE) & (cut | decode_error | value_illegal | (decode_core & core_reset));
    assign forward = (state == EXECUTE) & ~refused & decode_core & ~core_acknowledge;
    assign answer_local = (state == EXECUTE) & ~refused & ~decode_core;
    assign answer_core = (state == CORE) & (core_acknowledge | core_reset);
    assign answer = refused | answer_local | answer_core;
    assign answer_ok = answer_local | (answer_core & core_acknowledge & ~core_response_error);
    assign released = (state == RESPOND) & (is_read ? s_axil_rready : s_axil_bready);

    // Next state
    state_t state_next;

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (take_read || take_write) begin
                    state_next = ACCEPT;
                end
            end
            ACCEPT: begin
                if (accepted) begin
                    state_next = EXECUTE;
                end
            end
            // A core access waits here while the core still acknowledges
            // the previous one
            EXECUTE: begin
                if (forward) begin
                    state_next = CORE;
                end else if (answer) begin
                    state_next = RESPOND;
                end
            end
            CORE: begin
                if (answer) begin
                    state_next = RESPOND;
                end
            end
            default: begin
                if (released) begin
                    state_next = IDLE;
                end
            end
        endcase
    end

    // Transaction
    always_ff @(posedge s_axil_aclk) begin
        if (!s_axil_aresetn) begin
            state <= IDLE;
            is_read <= 1'b0;
            cut <= 1'b0;
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
            s_axil_arready <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
            core_request <= 1'b0;
            core_request_write <= 1'b0;
            core_request_target <= TARGET_STATUS;
        end else begin
            state <= state_next;
            s_axil_arready <= take_read | (s_axil_arready & ~accepted);
            s_axil_awready <= take_write | (s_axil_awready & ~accepted);
            s_axil_wready <= take_write | (s_axil_wready & ~accepted);
            s_axil_rvalid <= answer ? is_read : (s_axil_rvalid & ~released);
            s_axil_bvalid <= answer ? ~is_read : (s_axil_bvalid & ~released);
            core_request <= forward | (core_request & ~answer_core);
            if (take_read || take_write) begin
                is_read <= take_read;
            end
            if (accepted) begin
                cut <= core_reset;
            end
            if (forward) begin
                core_request_write <= ~is_read;
                core_request_target <= decode_target;
            end
        end
    end

    // Response registers
    // They load only while a transfer executes or waits for the core. They
    // hold an end of a response, so their gate is also open during either
    // reset.
    logic response_clk;

    dem_clock_gate u_gate_response (
        .clk         (s_axil_aclk),
        .enable      ((state == EXECUTE) | (state == CORE) | ~s_axil_aresetn | core_reset),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (!s_axil_aresetn) begin
            s_axil_bresp <= OKAY;
            s_axil_rresp <= OKAY;
            s_axil_rdata <= 32'd0;
        end else if (answer) begin
            s_axil_rresp <= answer_ok ? OKAY : SLVERR;
            s_axil_bresp <= answer_ok ? OKAY : SLVERR;
            s_axil_rdata <= (is_read && answer_ok) ? (answer_local ? local_read_data : core_response_data) : 32'd0;
        end
    end

    // Address and data of the transaction, taken while ready is raised.
    // No register or table holds bits 31:28 of a write.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] ignored_data;
    /* verilator lint_on UNUSEDSIGNAL */
    assign ignored_data = s_axil_wdata[31:28];

    always_ff @(posedge s_axil_aclk) begin
        if (state == IDLE) begin
            address_q <= s_axil_arvalid ? s_axil_araddr : s_axil_awaddr;
            data_q <= s_axil_wdata[27:0];
        end
    end

    assign core_request_index = address_q[10:2];
    assign core_request_data = data_q;

    // Configuration registers
    // The registers below the coefficients and the coefficients have a gate
    // each, open in the cycle that executes a write to their address range.
    logic local_write;
    logic config_write;
    logic coefficient_write;
    logic config_clk;
    logic coefficient_clk;

    assign local_write = (state == EXECUTE) && !is_read && !cut && !decode_error && !value_illegal && !decode_core;
    assign config_write = (state == EXECUTE) & ~is_read & (address_q[15:6] == 10'h000);
    assign coefficient_write = (state == EXECUTE) & ~is_read & (address_q[15:6] == 10'h001);

    dem_clock_gate u_gate_config (
        .clk         (s_axil_aclk),
        .enable      (config_write | ~s_axil_aresetn),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    dem_clock_gate u_gate_coefficients (
        .clk         (s_axil_aclk),
        .enable      (coefficient_write | ~s_axil_aresetn),
        .test_enable (scan_en),
        .gated_clk   (coefficient_clk)
    );

    always_ff @(posedge config_clk) begin
        if (!s_axil_aresetn) begin
            config_enable <= 1'b0;
            config_log2n <= 4'd11;
            config_scale <= 22'h155555;
            config_segments <= 2'd3;
            config_seg_carriers <= 9'd432;
            config_carrier_offset <= 11'd0;
            config_csi_shift <= 5'd20;
        end else if (local_write) begin
            case (address_q)
                16'h0004: config_enable <= data_q[0];
                16'h0010: config_log2n <= data_q[3:0];
                16'h0014: config_scale <= data_q[21:0];
                16'h0018: begin
                    config_segments <= data_q[1:0];
                    config_seg_carriers <= data_q[24:16];
                end
                16'h001c: config_carrier_offset <= data_q[10:0];
                16'h0024: config_csi_shift <= data_q[4:0];
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge coefficient_clk) begin
        if (!s_axil_aresetn) begin
            config_coef <= coefficient_reset();
        end else if (local_write && coefficient_hit) begin
            for (int r = 0; r < 3; r++) begin
                for (int j = 0; j < INTERP_TAPS; j++) begin
                    if (coefficient_slot == 4'(4 * r + j)) begin
                        config_coef[(r*INTERP_TAPS + j)*12 +: 12] <= data_q[11:0];
                    end
                end
            end
        end
    end

    // The memory test runs on the core clock and sees this port's reset
    // through a register, since the reset port's budget leaves no time for
    // a core path
    always_ff @(posedge s_axil_aclk) begin
        axil_reset <= ~s_axil_aresetn;
    end

    always_ff @(posedge s_axil_aclk) begin
        if (!s_axil_aresetn) begin
            pilot_offset_value <= 2'd0;
        end else if ((state == CORE) && core_acknowledge && !core_response_error && (core_request_target == TARGET_PILOT_OFFSET)) begin
            pilot_offset_value <= data_q[1:0];
        end
    end

endmodule
