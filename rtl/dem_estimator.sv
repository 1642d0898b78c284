// Channel estimator of one branch.
// In the pilot sweep it removes the pilot's boost and sign and hands the
// estimate to the pilot store. In the carrier sweep it keeps a window of
// INTERP_TAPS estimates, shifted in from the store once every three carriers,
// and interpolates the carrier's estimate with the coefficient row of its
// phase k mod 3. The estimate and the bin leave together, four cycles after
// the bank read.
module dem_estimator #(
    parameter int INTERP_TAPS = 2
) (
    input  logic                          clk,
    input  logic                          rst,
    input  logic                          scan_en,
    input  logic                          active,

    input  logic [31:0]                   lane_sweep_data,
    input  logic                          pilot_sign,
    input  logic [1:0]                    carrier_phase,
    input  logic                          window_shift,
    input  logic [31:0]                   store_read_data,
    input  logic [3*INTERP_TAPS*12-1:0]   ctx_coef,

    output logic [31:0]                   pilot_estimate,
    output logic [31:0]                   sample,
    output logic [31:0]                   estimate
);

    // A tap product takes 28 bits. The sums are registered without their low
    // nine bits, which cannot change the rounded estimate.
    localparam int SUM_BITS = 28 + $clog2(INTERP_TAPS);

    logic gated_clk;

    logic [1:0]                phase;
    logic                      negate;
    logic signed [11:0]        coefficient [INTERP_TAPS];
    logic [31:0]               window [INTERP_TAPS];
    logic signed [SUM_BITS-10:0] sum_real;
    logic signed [SUM_BITS-10:0] sum_imag;
    logic signed [SUM_BITS-1:0]  sum_real_next;
    logic signed [SUM_BITS-1:0]  sum_imag_next;

    // Pilot de-rotation: (3y + 2) >>> 2 removes the 4/3 boost
    function automatic logic [15:0] derotate(input logic signed [15:0] value, input logic negative);
        logic signed [17:0] tripled;
        logic signed [15:0] scaled;
        tripled = 18'(value) + 18'(value) + 18'(value) + 18'sd2;
        scaled = 16'(tripled >>> 2);
        return negative ? 16'(-scaled) : scaled;
    endfunction

    // sat_16((h + 512) >>> 10) from h >>> 9
    function automatic logic [15:0] round_saturate(input logic signed [SUM_BITS-10:0] value);
        logic signed [SUM_BITS-9:0] rounded;
        logic signed [SUM_BITS-10:0] shifted;
        rounded = (SUM_BITS-8)'(value) + 1;
        shifted = (SUM_BITS-9)'(rounded >>> 1);
        if (shifted > 32767) begin
            return 16'h7fff;
        end else if (shifted < -32768) begin
            return 16'h8000;
        end
        return shifted[15:0];
    endfunction

    dem_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            phase <= 2'd0;
            negate <= 1'b0;
        end else begin
            phase <= carrier_phase;
            negate <= pilot_sign;
        end
    end

    // Coefficient row of the carrier's phase
    always_ff @(posedge gated_clk) begin
        for (int tap = 0; tap < INTERP_TAPS; tap++) begin
            case (phase)
                2'd0: coefficient[tap] <= ctx_coef[tap * 12 +: 12];
                2'd1: coefficient[tap] <= ctx_coef[(INTERP_TAPS + tap) * 12 +: 12];
                default: coefficient[tap] <= ctx_coef[(2 * INTERP_TAPS + tap) * 12 +: 12];
            endcase
        end
    end

    // Estimate window, oldest address in tap 0
    always_ff @(posedge gated_clk) begin
        if (window_shift) begin
            for (int tap = 0; tap < INTERP_TAPS - 1; tap++) begin
                window[tap] <= window[tap + 1];
            end
            window[INTERP_TAPS - 1] <= store_read_data;
        end
    end

    // Interpolation
    always_comb begin
        sum_real_next = '0;
        sum_imag_next = '0;
        for (int tap = 0; tap < INTERP_TAPS; tap++) begin
            sum_real_next = sum_real_next + SUM_BITS'(coefficient[tap] * $signed(window[tap][15:0]));
            sum_imag_next = sum_imag_next + SUM_BITS'(coefficient[tap] * $signed(window[tap][31:16]));
        end
    end

    always_ff @(posedge gated_clk) begin
        sum_real <= sum_real_next[SUM_BITS-1:9];
        sum_imag <= sum_imag_next[SUM_BITS-1:9];
        estimate <= {round_saturate(sum_imag), round_saturate(sum_real)};
        sample <= lane_sweep_data;
        pilot_estimate <= {derotate(sample[31:16], negate), derotate(sample[15:0], negate)};
    end

endmodule
