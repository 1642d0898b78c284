// Maximal-ratio combiner and output stream.
// Stage 1 forms conj(H) Y and |H|^2 for each branch, stage 2 adds the
// branches and normalizes CSI to a 12-bit mantissa M, three stages divide
// 2^23 by M four quotient bits at a time, and the last two multiply P by the
// reciprocal and round, shift and saturate the result into the carrier word.
// The 12-bit CSI field is taken from M in the first division stage.
// The carrier fields are delayed alongside, and the output registers hold
// zero between carriers.
module dem_combiner (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        active,

    input  logic [31:0] sample0,
    input  logic [31:0] estimate0,
    input  logic [31:0] sample1,
    input  logic [31:0] estimate1,

    input  logic        carrier_valid,
    input  logic [10:0] carrier_index,
    input  logic [2:0]  carrier_class,
    input  logic        carrier_pilot,
    input  logic        carrier_mark,
    input  logic        carrier_first,
    input  logic        carrier_last,
    input  logic [4:0]  ctx_csi_shift,

    output logic        m_axis_tvalid,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        sat_out
);

    localparam int DIVIDE_STAGES = 3;

    // Carrier fields: {last, first, mark, pilot, class, index}
    localparam int FIELDS = 18;

    // Pipeline positions of the fields: input, stage 1, stage 2, one per
    // division stage, multiply
    localparam int POSITIONS = DIVIDE_STAGES + 4;

    logic gated_clk;

    logic [POSITIONS-1:0] valid;
    logic [FIELDS-1:0]    fields [POSITIONS];

    // Stage 1
    logic signed [32:0] dot_real0;
    logic signed [32:0] dot_imag0;
    logic signed [32:0] dot_real1;
    logic signed [32:0] dot_imag1;
    logic [31:0]        power0;
    logic [31:0]        power1;

    // Stage 2 and the division stages
    logic signed [33:0] combined_real [DIVIDE_STAGES + 1];
    logic signed [33:0] combined_imag [DIVIDE_STAGES + 1];
    logic [5:0]         lead_zeros [DIVIDE_STAGES + 2];
    logic               csi_zero [DIVIDE_STAGES + 2];
    logic [11:0]        csi_field [1:DIVIDE_STAGES + 1];
    logic [11:0]        divisor [DIVIDE_STAGES];
    logic [11:0]        remainder1;
    logic [11:0]        remainder2;
    logic [4:0]         quotient1;
    logic [8:0]         quotient2;
    logic [12:0]        quotient3;
    logic [15:0]        division1;
    logic [15:0]        division2;
    logic [3:0]         division3;

    // Multiply
    logic signed [46:0] scaled_real;
    logic signed [46:0] scaled_imag;

    logic [32:0] csi_sum;
    logic [5:0]  csi_lead;
    logic [11:0] csi_mantissa;
    logic [13:0] output_real;
    logic [13:0] output_imag;
    logic        saturated_real;
    logic        saturated_imag;

    // Complex products of one branch: a b + c d and a b - c d
    function automatic logic signed [32:0] product_sum(input logic signed [15:0] a, input logic signed [15:0] b, input logic signed [15:0] c, input logic signed [15:0] d);
        return 33'(a * b) + 33'(c * d);
    endfunction

    function automatic logic signed [32:0] product_difference(input logic signed [15:0] a, input logic signed [15:0] b, input logic signed [15:0] c, input logic signed [15:0] d);
        return 33'(a * b) - 33'(c * d);
    endfunction

    function automatic logic [31:0] power(input logic signed [15:0] real_part, input logic signed [15:0] imag_part);
        return 32'(real_part * real_part) + 32'(imag_part * imag_part);
    endfunction

    function automatic logic [5:0] leading_zeros(input logic [32:0] value);
        logic [5:0] count;
        count = 6'd33;
        for (int bit_index = 0; bit_index < 33; bit_index++) begin
            if (value[bit_index]) begin
                count = 6'(32 - bit_index);
            end
        end
        return count;
    endfunction

    // Four restoring division steps: {remainder, quotient bits}
    function automatic logic [15:0] divide(input logic [11:0] partial, input logic [11:0] denominator);
        logic [11:0] current;
        logic [3:0] bits;
        current = partial;
        for (int step = 3; step >= 0; step--) begin
            bits[step] = {current, 1'b0} >= {1'b0, denominator};
            current = bits[step] ? 12'({current, 1'b0} - {1'b0, denominator}) : {current[10:0], 1'b0};
        end
        return {current, bits};
    endfunction

    // csi = min(4095, CSI >> csi_shift). M holds bits 32 - s down to 21 - s
    // of CSI, so CSI >> csi_shift is M >> (s + csi_shift - 21) when that
    // shift is 0 or more, and has more than 12 bits when it is not.
    function automatic logic [11:0] csi_clamp(input logic [11:0] mantissa, input logic [5:0] lead, input logic [4:0] shift);
        logic [6:0] position;
        position = 7'(lead) + 7'(shift);
        if (position < 7'd21) begin
            return 12'd4095;
        end
        return mantissa >> (position - 7'd21);
    endfunction

    // Z = sat_14((P R + 2^(32 - s)) >>> (33 - s))
    function automatic logic [14:0] normalize(input logic signed [46:0] product, input logic [5:0] lead);
        logic signed [47:0] rounded;
        logic signed [47:0] shifted;
        rounded = 48'(product) + (48'sd1 <<< (6'd32 - lead));
        shifted = rounded >>> (6'd33 - lead);
        if (shifted > 48'sd8191) begin
            return {1'b1, 14'h1fff};
        end else if (shifted < -48'sd8192) begin
            return {1'b1, 14'h2000};
        end
        return {1'b0, shifted[13:0]};
    endfunction

    dem_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (active | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Carrier fields and valid
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            valid <= '0;
        end else begin
            valid <= {valid[POSITIONS-2:0], carrier_valid};
        end
    end

    always_ff @(posedge gated_clk) begin
        fields[0] <= {carrier_last, carrier_first, carrier_mark, carrier_pilot, carrier_class, carrier_index};
        for (int position = 1; position < POSITIONS; position++) begin
            fields[position] <= fields[position - 1];
        end
    end

    // Stage 1: products of each branch
    always_ff @(posedge gated_clk) begin
        dot_real0 <= product_sum(estimate0[15:0], sample0[15:0], estimate0[31:16], sample0[31:16]);
        dot_imag0 <= product_difference(estimate0[15:0], sample0[31:16], estimate0[31:16], sample0[15:0]);
        dot_real1 <= product_sum(estimate1[15:0], sample1[15:0], estimate1[31:16], sample1[31:16]);
        dot_imag1 <= product_difference(estimate1[15:0], sample1[31:16], estimate1[31:16], sample1[15:0]);
        power0 <= power(estimate0[15:0], estimate0[31:16]);
        power1 <= power(estimate1[15:0], estimate1[31:16]);
    end

    // Stage 2: branch sums and CSI normalization
    assign csi_sum = 33'(power0) + 33'(power1);
    assign csi_lead = leading_zeros(csi_sum);
    assign csi_mantissa = 12'((csi_sum << csi_lead) >> 21);

    // Stage 2 registers, and the values carried past the division
    always_ff @(posedge gated_clk) begin
        combined_real[0] <= 34'(dot_real0) + 34'(dot_real1);
        combined_imag[0] <= 34'(dot_imag0) + 34'(dot_imag1);
        lead_zeros[0] <= csi_lead;
        csi_zero[0] <= csi_sum == 33'd0;
        divisor[0] <= csi_mantissa;
        for (int stage = 1; stage < DIVIDE_STAGES; stage++) begin
            divisor[stage] <= divisor[stage - 1];
        end
        for (int stage = 1; stage <= DIVIDE_STAGES; stage++) begin
            combined_real[stage] <= combined_real[stage - 1];
            combined_imag[stage] <= combined_imag[stage - 1];
        end
        for (int stage = 1; stage <= DIVIDE_STAGES + 1; stage++) begin
            lead_zeros[stage] <= lead_zeros[stage - 1];
            csi_zero[stage] <= csi_zero[stage - 1];
        end
        csi_field[1] <= csi_clamp(divisor[0], lead_zeros[0], ctx_csi_shift);
        for (int stage = 2; stage <= DIVIDE_STAGES + 1; stage++) begin
            csi_field[stage] <= csi_field[stage - 1];
        end
    end

    // Division stages: R = floor(2^23 / M)
    // M has its top bit set, so the first quotient bit (weight 2^12) is set
    // only for M = 2048, and the remainder then starts at 2^11 or 0.
    always_comb begin
        division1 = divide((divisor[0] == 12'd2048) ? 12'd0 : 12'd2048, divisor[0]);
        division2 = divide(remainder1, divisor[1]);
        division3 = 4'(divide(remainder2, divisor[2]));
    end

    always_ff @(posedge gated_clk) begin
        remainder1 <= division1[15:4];
        quotient1 <= {divisor[0] == 12'd2048, division1[3:0]};
        remainder2 <= division2[15:4];
        quotient2 <= {quotient1, division2[3:0]};
        quotient3 <= {quotient2, division3};
    end

    // Multiply by the reciprocal
    always_ff @(posedge gated_clk) begin
        scaled_real <= 47'(combined_real[DIVIDE_STAGES] * $signed({1'b0, quotient3}));
        scaled_imag <= 47'(combined_imag[DIVIDE_STAGES] * $signed({1'b0, quotient3}));
    end

    // Round, shift and saturate
    always_comb begin
        logic [14:0] result_real;
        logic [14:0] result_imag;
        result_real = normalize(scaled_real, lead_zeros[DIVIDE_STAGES + 1]);
        result_imag = normalize(scaled_imag, lead_zeros[DIVIDE_STAGES + 1]);
        if (csi_zero[DIVIDE_STAGES + 1]) begin
            output_real = 14'd0;
            output_imag = 14'd0;
            saturated_real = 1'b0;
            saturated_imag = 1'b0;
        end else begin
            output_real = result_real[13:0];
            output_imag = result_imag[13:0];
            saturated_real = result_real[14];
            saturated_imag = result_imag[14];
        end
    end

    // Output registers
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata <= 64'd0;
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
            sat_out <= 1'b0;
        end else if (valid[POSITIONS-1]) begin
            m_axis_tvalid <= 1'b1;
            m_axis_tdata <= {8'd0, fields[POSITIONS-1][15:0], csi_field[DIVIDE_STAGES + 1], output_imag, output_real};
            m_axis_tuser <= fields[POSITIONS-1][16];
            m_axis_tlast <= fields[POSITIONS-1][17];
            sat_out <= saturated_real | saturated_imag;
        end else begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata <= 64'd0;
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
            sat_out <= 1'b0;
        end
    end

endmodule
