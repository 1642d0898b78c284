// Quarter-wave twiddle table shared by both lanes
module dem_twiddle (
    input  logic        clk,
    input  logic        rst,

    input  logic        twiddle_read,
    input  logic [9:0]  twiddle_index,
    output logic [12:0] twiddle_real,
    output logic [12:0] twiddle_imag,

    input  logic        table_request,
    input  logic        table_write,
    input  logic [8:0]  table_address,
    input  logic [31:0] table_write_data,
    output logic        table_done,
    output logic [31:0] table_read_data
);

    // Table pins
    logic        enable_q;
    logic        write_q;
    logic [8:0]  address_q;
    logic [31:0] write_data_q;
    logic [31:0] read_data;
    logic [31:0] table_data_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
        end else begin
            enable_q <= twiddle_read | table_request;
            write_q <= table_request & table_write;
        end
    end

    always_ff @(posedge clk) begin
        address_q <= table_request ? table_address : twiddle_index[8:0];
        write_data_q <= table_write_data;
    end

    dem_sram_1p_512x32 u_table (
        .clk        (clk),
        .enable     (enable_q),
        .write      (write_q),
        .address    (address_q),
        .write_data (write_data_q),
        .read_data  (read_data)
    );

    always_ff @(posedge clk) begin
        table_data_q <= read_data;
    end

    assign table_read_data = table_data_q;

    // Quadrant of each read and completion of table accesses
    logic [2:0] quadrant_q;
    logic [2:0] request_q;

    always_ff @(posedge clk) begin
        quadrant_q <= {quadrant_q[1:0], twiddle_index[9]};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            request_q <= 3'd0;
        end else begin
            request_q <= {request_q[1:0], table_request};
        end
    end

    assign table_done = request_q[2];

    // Quadrant swap and negation
    logic [12:0] cosine;
    logic [12:0] sine;
    logic [12:0] cosine_negated;
    logic [12:0] sine_negated;

    always_comb begin
        cosine = {table_data_q[11], table_data_q[11:0]};
        sine = {table_data_q[27], table_data_q[27:16]};
        cosine_negated = -cosine;
        sine_negated = -sine;
        twiddle_real = quadrant_q[2] ? sine_negated : cosine;
        twiddle_imag = quadrant_q[2] ? cosine_negated : sine_negated;
    end

endmodule
