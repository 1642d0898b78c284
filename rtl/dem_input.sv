// Sample input: window capture from the start tag and the context queue.
// An accepted tag copies every symbol setting into the two-entry context
// queue and writes its sample to the FIFO with the tag bit set; the next N-1
// beats follow it. The queue and the tagged words stay in the same order, so
// the loader always pops the context of the tagged word it takes.
module dem_input #(
    parameter int INTERP_TAPS = 2
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        scan_en,

    input  logic                        s_axis_tvalid,
    input  logic [63:0]                 s_axis_tdata,
    input  logic                        s_axis_tuser,

    input  logic                        config_enable,
    input  logic [3:0]                  config_log2n,
    input  logic [21:0]                 config_scale,
    input  logic [1:0]                  config_segments,
    input  logic [8:0]                  config_seg_carriers,
    input  logic [10:0]                 config_carrier_offset,
    input  logic [4:0]                  config_csi_shift,
    input  logic [3*INTERP_TAPS*12-1:0] config_coef,
    input  logic                        pilot_request_valid,
    input  logic [1:0]                  pilot_request_offset,
    output logic                        tag_accepted,

    output logic                        push,
    output logic [56:0]                 push_data,
    input  logic                        fifo_full,
    input  logic [9:0]                  fifo_count,

    output logic                        context_valid,
    output logic [3:0]                  context_log2n,
    output logic [21:0]                 context_scale,
    output logic [1:0]                  context_segments,
    output logic [8:0]                  context_seg_carriers,
    output logic [10:0]                 context_carrier_offset,
    output logic [4:0]                  context_csi_shift,
    output logic [3*INTERP_TAPS*12-1:0] context_coef,
    output logic                        context_pilot_set,
    output logic [1:0]                  context_pilot_offset,
    input  logic                        context_pop,

    output logic                        input_idle,
    output logic                        overflow_event,
    output logic                        tag_dropped_event,
    output logic [9:0]                  fifo_peak,
    input  logic                        fifo_peak_clear
);

    localparam int COEF_BITS = 3 * INTERP_TAPS * 12;
    localparam int ENTRY_BITS = COEF_BITS + 56;

    // Port registers
    logic        beat_valid_q;
    logic        beat_tag_q;
    logic [55:0] beat_sample_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat_valid_q <= 1'b0;
        end else begin
            beat_valid_q <= s_axis_tvalid;
        end
    end

    always_ff @(posedge clk) begin
        beat_tag_q <= s_axis_tuser;
        beat_sample_q <= {s_axis_tdata[61:48], s_axis_tdata[45:32], s_axis_tdata[29:16], s_axis_tdata[13:0]};
    end

    // Bits outside the four sample fields are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] ignored_bits;
    /* verilator lint_on UNUSEDSIGNAL */
    assign ignored_bits = {s_axis_tdata[63:62], s_axis_tdata[47:46], s_axis_tdata[31:30], s_axis_tdata[15:14]};

    // Tag and window decisions
    logic [1:0]  queue_count;
    logic        capturing;
    logic [10:0] remaining;
    logic        tag_beat;
    logic        tag_enabled;
    logic        accept;
    logic        sample_beat;
    logic        sample_write;

    // The loader pops the head in the cycle that its tagged word leaves the
    // FIFO, and a tag decided in that cycle takes the freed entry, so tags
    // two cycles apart are never refused while the loader keeps up.
    logic queue_room;

    assign tag_beat = beat_valid_q & beat_tag_q;
    assign tag_enabled = tag_beat & config_enable;
    assign queue_room = (queue_count != 2'd2) | context_pop;
    assign accept = tag_enabled & queue_room & ~fifo_full;
    assign sample_beat = beat_valid_q & ~beat_tag_q & capturing;
    assign sample_write = sample_beat & ~fifo_full;

    assign push = accept | sample_write;
    assign tag_accepted = accept;
    assign tag_dropped_event = tag_enabled & ~accept;
    assign overflow_event = (sample_beat | tag_enabled) & fifo_full;

    // FIFO word: the tag above Q1, I1, Q0 and I0
    assign push_data = {beat_tag_q, beat_sample_q};

    // A refused tag or an overflow ends the window being captured
    logic window_end;

    assign window_end = (tag_beat & ~accept) | (sample_beat & fifo_full) | (sample_write & (remaining == 11'd1));

    always_ff @(posedge clk) begin
        if (rst) begin
            capturing <= 1'b0;
            remaining <= 11'd0;
        end else begin
            capturing <= accept | (capturing & ~window_end);
            if (accept || sample_write) begin
                remaining <= accept ? 11'((12'd1 << config_log2n) - 12'd1) : remaining - 11'd1;
            end
        end
    end

    // Context queue, head in entry 0
    logic [ENTRY_BITS-1:0] entry_new;
    logic [ENTRY_BITS-1:0] entry0_q;
    logic [ENTRY_BITS-1:0] entry1_q;

    assign entry_new = {pilot_request_valid, pilot_request_offset, config_coef, config_csi_shift, config_carrier_offset, config_seg_carriers, config_segments, config_scale, config_log2n};

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count + {1'b0, accept} - {1'b0, context_pop};
        end
    end

    // Each entry is clocked only when it loads: a tag is accepted into it,
    // or the head is popped and takes the second entry
    logic entry0_load;
    logic entry1_load;
    logic entry0_clk;
    logic entry1_clk;

    assign entry0_load = (accept & ((queue_count == 2'd0) | ((queue_count == 2'd1) & context_pop))) | context_pop;
    assign entry1_load = accept & (queue_count != 2'd0);

    dem_clock_gate u_gate_entry0 (
        .clk         (clk),
        .enable      (entry0_load | rst),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    dem_clock_gate u_gate_entry1 (
        .clk         (clk),
        .enable      (entry1_load | rst),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    always_ff @(posedge entry0_clk) begin
        if (accept && (queue_count == 2'd0 || (queue_count == 2'd1 && context_pop))) begin
            entry0_q <= entry_new;
        end else if (context_pop) begin
            entry0_q <= entry1_q;
        end
    end

    always_ff @(posedge entry1_clk) begin
        if (accept && queue_count != 2'd0) begin
            entry1_q <= entry_new;
        end
    end

    assign context_valid = (queue_count != 2'd0);
    assign {context_pilot_set, context_pilot_offset, context_coef, context_csi_shift, context_carrier_offset, context_seg_carriers, context_segments, context_scale, context_log2n} = entry0_q;

    assign input_idle = ~capturing & (queue_count == 2'd0) & ~tag_enabled;

    // Peak FIFO occupancy
    always_ff @(posedge clk) begin
        if (rst) begin
            fifo_peak <= 10'd0;
        end else if (fifo_peak_clear) begin
            fifo_peak <= 10'd0;
        end else if (fifo_count > fifo_peak) begin
            fifo_peak <= fifo_count;
        end
    end

    assert property (@(posedge clk) disable iff (rst) context_pop |-> context_valid)
        else $error("context popped from an empty queue");

endmodule
