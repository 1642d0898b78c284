// Sequencer: loader, symbol context, pass schedule, core status and the core
// end of AXI4-Lite requests. The loader streams words out of the FIFO, and a
// tagged word starts a symbol, pops its context and becomes sample 0 of both
// lanes' banks. The passes then issue one butterfly a cycle to both lanes in
// lockstep, and sweep_start hands the banks to the re-indexer once the last
// result is written.
module dem_sequencer #(
    parameter int INTERP_TAPS = 2
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,

    input  logic                        config_enable,

    // context queue head
    input  logic                        context_valid,
    input  logic [3:0]                  context_log2n,
    input  logic [21:0]                 context_scale,
    input  logic [1:0]                  context_segments,
    input  logic [8:0]                  context_seg_carriers,
    input  logic [10:0]                 context_carrier_offset,
    input  logic [4:0]                  context_csi_shift,
    input  logic [3*INTERP_TAPS*12-1:0] context_coef,
    input  logic                        context_pilot_set,
    input  logic [1:0]                  context_pilot_offset,
    output logic                        context_pop,

    // input unit
    input  logic                        input_idle,
    input  logic                        tag_accepted,
    input  logic                        overflow_event,
    input  logic                        tag_dropped_event,
    input  logic [9:0]                  fifo_peak,
    output logic                        fifo_peak_clear,
    output logic                        pilot_request_valid,
    output logic [1:0]                  pilot_request_offset,

    // FIFO read side
    input  logic                        fifo_empty,
    output logic                        fifo_read,
    output logic                        fifo_read_ahead,
    output logic                        fifo_ahead_keep,
    output logic                        fifo_ahead_return,
    input  logic                        fifo_read_taken,
    input  logic                        fifo_read_valid,
    input  logic                        fifo_read_tag,

    // lanes
    output logic                        lane_clock_enable,
    output logic [3:0]                  pass_valid,
    output logic [9:0]                  pass_word0,
    output logic [9:0]                  pass_word1,
    output logic                        pass_swap,
    output logic [1:0]                  pass_scale,
    output logic                        load_write,
    output logic                        load_bank,
    output logic [9:0]                  load_word,
    input  logic                        lane0_saturated,
    input  logic                        lane1_saturated,

    // twiddle table
    output logic                        twiddle_read,
    output logic [9:0]                  twiddle_index,
    output logic                        twiddle_request,
    output logic                        table_write,
    output logic [8:0]                  table_address,
    output logic [23:0]                 table_write_data,
    input  logic                        twiddle_done,
    input  logic [23:0]                 twiddle_read_data,

    // carrier map
    output logic                        map_request,
    output logic                        map_write,
    output logic [8:0]                  map_address,
    output logic [15:0]                 map_write_data,
    input  logic                        map_done,
    input  logic [15:0]                 map_read_data,

    // back end
    output logic                        sweep_start,
    output logic                        marks_clear,
    output logic [3:0]                  ctx_log2n,
    output logic [1:0]                  ctx_segments,
    output logic [8:0]                  ctx_seg_carriers,
    output logic [10:0]                 ctx_carrier_offset,
    output logic [1:0]                  ctx_pilot_offset,
    output logic [4:0]                  ctx_csi_shift,
    output logic [3*INTERP_TAPS*12-1:0] ctx_coef,
    input  logic                        backend_busy,
    input  logic                        sat_out,

    // AXI4-Lite requests
    input  logic                        core_request,
    input  logic                        core_request_write,
    input  logic [2:0]                  core_request_target,
    input  logic [8:0]                  core_request_index,
    input  logic [27:0]                 core_request_data,
    output logic                        core_acknowledge,
    output logic [31:0]                 core_response_data,
    output logic                        core_response_error,

    // memory test
    output logic                        mbist_start,
    input  logic                        mbist_busy,
    input  logic                        mbist_done,
    input  logic                        mbist_failed,
    input  logic [7:0]                  mbist_fail_flags,
    input  logic [2:0]                  mbist_first_sram,
    input  logic [9:0]                  mbist_first_word
);

    // A butterfly issued in cycle c is read from the banks at the end of c,
    // and its results are written into them at the end of c + LANE_LATENCY.
    localparam int LANE_LATENCY = 3;

    localparam logic [2:0] TARGET_STATUS = 3'd0;
    localparam logic [2:0] TARGET_FIFO_PEAK = 3'd1;
    localparam logic [2:0] TARGET_SYMBOLS = 3'd2;
    localparam logic [2:0] TARGET_PILOT_OFFSET = 3'd3;
    localparam logic [2:0] TARGET_TWIDDLE = 3'd4;
    localparam logic [2:0] TARGET_MAP = 3'd5;
    localparam logic [2:0] TARGET_MBIST_CONTROL = 3'd6;
    localparam logic [2:0] TARGET_MBIST_RESULT = 3'd7;

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        PASSES,
        DRAIN,
        SWEEP
    } state_t;

    state_t state;

    // Loader
    logic [1:0]  ctx_pilot_next;
    logic [21:0] ctx_scale;
    logic [1:0]  in_flight;
    logic [1:0]  in_flight_next;
    logic [10:0] remaining;
    logic [10:0] load_index;
    logic [10:0] load_last_index;
    logic [10:0] head_window_last;
    logic        word_arrives;
    logic        symbol_start;
    logic        sample_continue;
    logic        load_done;
    logic [10:0] write_index;
    logic [1:0]  start_pilot_offset;
    logic        settings_changed;
    logic        load_cut;

    assign in_flight_next = in_flight + {1'b0, fifo_read_taken} - {1'b0, fifo_read_valid};
    assign word_arrives = fifo_read_valid & ((state == IDLE) | (state == LOAD));
    assign symbol_start = word_arrives & fifo_read_tag;
    assign sample_continue = word_arrives & ~fifo_read_tag & (state == LOAD);
    assign load_done = sample_continue & (load_index == load_last_index);
    assign head_window_last = 11'((12'd1 << context_log2n) - 12'd1);
    assign start_pilot_offset = context_pilot_set ? context_pilot_offset : ctx_pilot_next;

    // Estimates stored under another band or scale no longer fit
    assign settings_changed = (context_log2n != ctx_log2n) | (context_segments != ctx_segments) | (context_seg_carriers != ctx_seg_carriers) | (context_carrier_offset != ctx_carrier_offset) | (context_scale != ctx_scale);

    // A window whose capture ended early, by an overflow or a refused tag,
    // never gets its last samples. Once the input unit has stopped and every
    // word it wrote has arrived, the loader drops the window.
    assign load_cut = (state == LOAD) & input_idle & fifo_empty & (in_flight == 2'd0);

    // The loader reads in every cycle of a load, also past the N-1 reads that
    // a whole window needs, since the window may be short and the words after
    // it belong to the next one. A read past that count stays held in the FIFO
    // until its word's window is known: the next tagged word keeps it, and the
    // end of a whole window returns it to be read again after the symbol.
    assign fifo_read = (state == IDLE) | (state == LOAD);
    assign fifo_read_ahead = (state == LOAD) & (remaining == 11'd0) & ~symbol_start;
    assign fifo_ahead_keep = symbol_start;
    assign fifo_ahead_return = load_done;
    assign context_pop = symbol_start;

    assign write_index = symbol_start ? 11'd0 : load_index;
    assign load_write = symbol_start | sample_continue;
    assign load_bank = ^write_index;
    assign load_word = write_index[10:1];

    // Pass counters
    logic [9:0]  butterfly;
    logic [9:0]  butterfly_previous;
    logic [9:0]  butterfly_last;
    logic [10:0] span;
    logic [9:0]  low_mask;
    logic [9:0]  twiddle_step;
    logic [9:0]  twiddle_position;
    logic [9:0]  twiddle_next;
    logic [21:0] scale_queue;
    logic        pass_step;
    logic        pass_last;
    logic        butterfly_end;

    assign pass_step = (state == PASSES);
    assign butterfly_end = (butterfly == butterfly_last);
    assign pass_last = span[0];

    // Drain and symbol context
    logic [2:0]  drain_count;
    logic        issue_last;
    logic        drain_done;
    logic [15:0] symbol_count;
    logic        marks_pending;
    logic        enable_q;
    logic        window_aborted_event;

    assign issue_last = pass_step & butterfly_end & pass_last;
    assign drain_done = (state == DRAIN) & (drain_count == 3'd0);
    assign window_aborted_event = (symbol_start & (state == LOAD)) | load_cut;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            in_flight <= 2'd0;
            remaining <= 11'd0;
            load_index <= 11'd0;
            drain_count <= 3'd0;
            sweep_start <= 1'b0;
            marks_clear <= 1'b0;
            lane_clock_enable <= 1'b0;
        end else begin
            in_flight <= in_flight_next;
            load_index <= symbol_start ? 11'd1 : load_index + {10'd0, sample_continue};
            sweep_start <= drain_done;
            marks_clear <= drain_done & marks_pending;
            lane_clock_enable <= load_done | (lane_clock_enable & ~drain_done);

            if (symbol_start) begin
                remaining <= head_window_last - {9'd0, in_flight_next};
            end else if ((state == LOAD) && (remaining != 11'd0)) begin
                remaining <= remaining - {10'd0, fifo_read_taken};
            end

            if (issue_last || (state == DRAIN)) begin
                drain_count <= issue_last ? 3'(LANE_LATENCY - 1) : drain_count - 3'd1;
            end

            case (state)
                IDLE: begin
                    if (symbol_start) begin
                        state <= LOAD;
                    end
                end
                LOAD: begin
                    if (load_done) begin
                        state <= PASSES;
                    end else if (load_cut) begin
                        state <= IDLE;
                    end
                end
                PASSES: begin
                    if (issue_last) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (drain_done) begin
                        state <= SWEEP;
                    end
                end
                default: begin
                    if (!sweep_start && !backend_busy) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Pass schedule
    // A pass starts after the load and after the last butterfly of a pass.
    logic pass_start;
    logic pass_end;

    assign pass_start = load_done | (pass_step & butterfly_end);
    assign pass_end = pass_step & butterfly_end;

    // The count of the butterfly issued in this cycle is the previous count
    // plus one, formed in the issue cycle so that the increment belongs to
    // the stage that ends at the bank pins. A pass starts the previous count
    // at all ones.
    assign butterfly = butterfly_previous + 10'd1;

    // The pass registers are clocked from the end of the load to the last
    // issue
    logic pass_clk;

    dem_clock_gate u_gate_passes (
        .clk         (clk),
        .enable      (load_done | pass_step | rst),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
        if (load_done) begin
            butterfly_last <= load_last_index[10:1];
        end
        if (load_done || pass_step) begin
            butterfly_previous <= pass_start ? 10'h3ff : butterfly;
        end
        if (pass_start) begin
            span <= pass_end ? span >> 1 : {1'b0, load_last_index[10:1]} + 11'd1;
            low_mask <= pass_end ? low_mask >> 1 : load_last_index[10:1];
            twiddle_step <= pass_end ? twiddle_step << 1 : 10'(12'd2048 >> ctx_log2n);
            scale_queue <= pass_end ? scale_queue >> 2 : ctx_scale;
        end
    end

    // The twiddle table latches its index one cycle before the banks latch
    // the butterfly's addresses, so the index is that of the butterfly issued
    // next. The table's output register and the lanes' twiddle registers then
    // meet the capture registers in stage B.
    assign twiddle_next = pass_start ? 10'd0 : twiddle_position + twiddle_step;
    assign twiddle_read = load_done | (pass_step & ~(butterfly_end & pass_last));
    assign twiddle_index = twiddle_next;

    always_ff @(posedge pass_clk) begin
        if (load_done || pass_step) begin
            twiddle_position <= twiddle_next;
        end
    end

    // Butterfly indices: a zero is inserted at the span bit
    logic [10:0] index_low;
    logic [10:0] index_high;
    logic        index_parity;

    always_comb begin
        index_low[0] = low_mask[0] & butterfly[0];
        for (int n = 1; n < 10; n++) begin
            index_low[n] = low_mask[n] ? butterfly[n] : (~span[n] & butterfly[n-1]);
        end
        index_low[10] = ~span[10] & butterfly[9];
        index_high = index_low | span;
        index_parity = ^index_low;
    end

    // Butterfly issue, latched by both lanes' banks at the end of this cycle.
    // Word 0 addresses bank 0, so the parity steers the two indices.
    assign pass_word0 = index_parity ? index_high[10:1] : index_low[10:1];
    assign pass_word1 = index_parity ? index_low[10:1] : index_high[10:1];
    assign pass_swap = index_parity;
    assign pass_scale = scale_queue[1:0];

    // Pass flags, set when the load ends and cleared after the last issue.
    // Each bank's read pins select between pass and sweep addresses on a
    // copy of their own (lane 0 in bits 1:0, lane 1 in bits 3:2), so the
    // state decode reaches neither the read nor the write pins and no copy
    // drives more than one bank's selects.
    always_ff @(posedge clk) begin
        if (rst) begin
            pass_valid <= 4'b0000;
        end else if (load_done) begin
            pass_valid <= 4'b1111;
        end else if (issue_last) begin
            pass_valid <= 4'b0000;
        end
    end

    // Symbol context, clocked only when a tagged word starts a symbol
    logic context_clk;

    dem_clock_gate u_gate_context (
        .clk         (clk),
        .enable      (symbol_start | rst),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
        if (rst) begin
            ctx_log2n <= 4'd11;
            ctx_segments <= 2'd3;
            ctx_seg_carriers <= 9'd432;
            ctx_carrier_offset <= 11'd0;
            ctx_scale <= 22'h155555;
            ctx_pilot_offset <= 2'd0;
            ctx_pilot_next <= 2'd0;
            symbol_count <= 16'd0;
            load_last_index <= 11'd2047;
        end else if (symbol_start) begin
            ctx_log2n <= context_log2n;
            ctx_segments <= context_segments;
            ctx_seg_carriers <= context_seg_carriers;
            ctx_carrier_offset <= context_carrier_offset;
            ctx_scale <= context_scale;
            ctx_pilot_offset <= start_pilot_offset;
            ctx_pilot_next <= start_pilot_offset + 2'd1;
            symbol_count <= symbol_count + 16'd1;
            load_last_index <= head_window_last;
        end
    end

    always_ff @(posedge context_clk) begin
        if (symbol_start) begin
            ctx_csi_shift <= context_csi_shift;
            ctx_coef <= context_coef;
        end
    end

    // Refresh marks: cleared at the next sweep after an enable, a change of
    // band or scale, or a pilot offset set by software
    always_ff @(posedge clk) begin
        if (rst) begin
            enable_q <= 1'b0;
            marks_pending <= 1'b0;
        end else begin
            enable_q <= config_enable;
            if ((config_enable && !enable_q) || (symbol_start && (settings_changed || context_pilot_set))) begin
                marks_pending <= 1'b1;
            end else if (sweep_start) begin
                marks_pending <= 1'b0;
            end
        end
    end

    // Status
    // A running memory test counts as busy, so the table and start rules
    // refuse accesses while it owns the SRAMs.
    logic function_idle;
    logic idle;
    logic sat_fft_sticky;
    logic sat_out_sticky;
    logic overflow_sticky;
    logic aborted_sticky;
    logic tag_dropped_sticky;
    logic [27:0] status_word;

    assign function_idle = input_idle & fifo_empty & (state == IDLE) & (in_flight == 2'd0);
    assign idle = function_idle & ~mbist_busy;
    assign status_word = {15'd0, tag_dropped_sticky, aborted_sticky, overflow_sticky, sat_out_sticky, sat_fft_sticky, 7'd0, idle};

    // AXI4-Lite requests, each acted on once
    typedef enum logic [1:0] {
        REQUEST_IDLE,
        REQUEST_TABLE,
        REQUEST_DONE
    } request_state_t;

    request_state_t request_state;
    logic [27:0]    response_data;
    logic           request_take;
    logic           request_table;
    logic           table_allowed;
    logic           status_clear;
    logic [4:0]     status_clear_bits;
    logic           pilot_write;
    logic           start_request;
    logic           start_allowed;

    assign request_take = core_request & (request_state == REQUEST_IDLE);
    assign request_table = (core_request_target == TARGET_TWIDDLE) | (core_request_target == TARGET_MAP);
    assign table_allowed = ~config_enable & idle;
    assign status_clear = request_take & core_request_write & (core_request_target == TARGET_STATUS);
    assign status_clear_bits = status_clear ? core_request_data[12:8] : 5'd0;
    assign pilot_write = request_take & core_request_write & (core_request_target == TARGET_PILOT_OFFSET);
    assign start_request = core_request_write & (core_request_target == TARGET_MBIST_CONTROL) & core_request_data[0];
    assign start_allowed = ~config_enable & idle;

    always_ff @(posedge clk) begin
        if (rst) begin
            request_state <= REQUEST_IDLE;
            core_acknowledge <= 1'b0;
            core_response_error <= 1'b0;
            twiddle_request <= 1'b0;
            map_request <= 1'b0;
            fifo_peak_clear <= 1'b0;
            mbist_start <= 1'b0;
        end else begin
            twiddle_request <= 1'b0;
            map_request <= 1'b0;
            fifo_peak_clear <= 1'b0;
            mbist_start <= 1'b0;
            case (request_state)
                REQUEST_IDLE: begin
                    if (core_request) begin
                        core_response_error <= 1'b0;
                        if (request_table && table_allowed) begin
                            request_state <= REQUEST_TABLE;
                            twiddle_request <= (core_request_target == TARGET_TWIDDLE);
                            map_request <= (core_request_target == TARGET_MAP);
                        end else begin
                            request_state <= REQUEST_DONE;
                            core_acknowledge <= 1'b1;
                            core_response_error <= request_table | (start_request & ~start_allowed);
                            fifo_peak_clear <= core_request_write & (core_request_target == TARGET_FIFO_PEAK);
                            mbist_start <= start_request & start_allowed;
                        end
                    end
                end
                REQUEST_TABLE: begin
                    // A request dropped by an AXI4-Lite reset is not answered
                    if ((twiddle_done || map_done) && !core_request) begin
                        request_state <= REQUEST_IDLE;
                    end else if (twiddle_done || map_done) begin
                        request_state <= REQUEST_DONE;
                        core_acknowledge <= 1'b1;
                    end
                end
                default: begin
                    if (!core_request) begin
                        request_state <= REQUEST_IDLE;
                        core_acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Read data of the request being answered
    logic        response_load;
    logic [27:0] register_value;
    logic [27:0] table_value;

    always_comb begin
        case (core_request_target)
            TARGET_STATUS: register_value = status_word;
            TARGET_FIFO_PEAK: register_value = {18'd0, fifo_peak};
            TARGET_SYMBOLS: register_value = {10'd0, ctx_pilot_offset, symbol_count};
            TARGET_MBIST_CONTROL: register_value = {25'd0, mbist_failed, mbist_done, mbist_busy};
            TARGET_MBIST_RESULT: register_value = {2'd0, mbist_first_word, 5'd0, mbist_first_sram, mbist_fail_flags};
            default: register_value = 28'd0;
        endcase
    end

    assign table_value = twiddle_done ? {twiddle_read_data[23:12], 4'd0, twiddle_read_data[11:0]} : {12'd0, map_read_data};
    assign response_load = request_take | ((request_state == REQUEST_TABLE) & (twiddle_done | map_done) & core_request);

    // The response data load only when a request is taken or a table
    // access ends. The handshake registers above stay on the free clock, so
    // an AXI4-Lite reset reaches them through core_request in any cycle.
    logic response_clk;

    dem_clock_gate u_gate_response (
        .clk         (clk),
        .enable      (response_load | rst),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (rst) begin
            response_data <= 28'd0;
        end else if (response_load) begin
            response_data <= core_request_write ? 28'd0 : ((request_state == REQUEST_TABLE) ? table_value : register_value);
        end
    end

    assign core_response_data = {4'd0, response_data};

    assign table_write = core_request_write;
    assign table_address = core_request_index;
    assign table_write_data = {core_request_data[27:16], core_request_data[11:0]};
    assign map_write = core_request_write;
    assign map_address = core_request_index;
    assign map_write_data = core_request_data[15:0];

    // Sticky status bits: an event in the cycle of a clear wins
    always_ff @(posedge clk) begin
        if (rst) begin
            sat_fft_sticky <= 1'b0;
            sat_out_sticky <= 1'b0;
            overflow_sticky <= 1'b0;
            aborted_sticky <= 1'b0;
            tag_dropped_sticky <= 1'b0;
        end else begin
            sat_fft_sticky <= lane0_saturated | lane1_saturated | (sat_fft_sticky & ~status_clear_bits[0]);
            sat_out_sticky <= sat_out | (sat_out_sticky & ~status_clear_bits[1]);
            overflow_sticky <= overflow_event | (overflow_sticky & ~status_clear_bits[2]);
            aborted_sticky <= window_aborted_event | (aborted_sticky & ~status_clear_bits[3]);
            tag_dropped_sticky <= tag_dropped_event | (tag_dropped_sticky & ~status_clear_bits[4]);
        end
    end

    // Pilot offset request: a write in the cycle of an accepted tag applies
    // to the next tag
    always_ff @(posedge clk) begin
        if (rst) begin
            pilot_request_valid <= 1'b0;
            pilot_request_offset <= 2'd0;
        end else if (pilot_write) begin
            pilot_request_valid <= 1'b1;
            pilot_request_offset <= core_request_data[1:0];
        end else if (tag_accepted) begin
            pilot_request_valid <= 1'b0;
        end
    end

    // Assertions
    assert property (@(posedge clk) disable iff (rst) (state == PASSES) |-> (index_parity != (^index_high)))
        else $error("butterfly operands in one bank");

    // Words read ahead of a whole window's end arrive in the first cycles of
    // its passes, and are returned to the FIFO
    assert property (@(posedge clk) disable iff (rst)
        fifo_read_valid |-> ((state == IDLE) || (state == LOAD) || ((state == PASSES) && ($past(load_done, 1) || $past(load_done, 2) || $past(load_done, 3)))))
        else $error("FIFO word arrived outside a load");

    assert property (@(posedge clk) disable iff (rst) ((state == IDLE) || (state == LOAD)) && !fifo_empty |-> fifo_read)
        else $error("loader not reading a word in the FIFO");

    assert property (@(posedge clk) disable iff (rst) symbol_start |-> context_valid)
        else $error("tagged word without a context");

    assert property (@(posedge clk) disable iff (rst) pass_step |-> (pass_valid == 4'b1111))
        else $error("pass flag clear during the passes");

    assert property (@(posedge clk) disable iff (rst) !pass_step |-> (pass_valid == 4'b0000))
        else $error("pass flag set outside the passes");

    // The read of a butterfly and the write of the one issued LANE_LATENCY
    // cycles before it are latched on the same edge, so that distance counts
    // as pending too.
    for (genvar k = 1; k <= LANE_LATENCY; k++) begin : g_pending_write
        assert property (@(posedge clk) disable iff (rst)
            (pass_step && $past(pass_step, k)) |-> ((pass_word0 != $past(pass_word0, k)) && (pass_word1 != $past(pass_word1, k))))
            else $error("bank read meets a pending write");
    end

endmodule
