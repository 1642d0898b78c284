// Sample FIFO on one single-port SRAM; a write always takes the port
module dem_fifo (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        push,
    input  logic [56:0] push_data,

    input  logic        read,
    input  logic        read_ahead,
    input  logic        ahead_keep,
    input  logic        ahead_return,
    output logic        read_taken,
    output logic        read_valid,
    output logic [56:0] read_data,

    output logic        empty,
    output logic        full,
    output logic [9:0]  count,

    // memory test
    input  logic        bist_select,
    input  logic        bist_enable,
    input  logic        bist_read,
    input  logic        bist_write,
    input  logic [8:0]  bist_address,
    input  logic [63:0] bist_write_data,
    output logic [6:0]  bist_spare_data,
    input  logic        test_read,
    input  logic        compare_open,
    output logic [56:0] compare_data
);

    logic [8:0] write_pointer;
    logic [8:0] read_pointer;
    logic [9:0] unread;
    logic [1:0] ahead;
    logic [1:0] ahead_taken;
    logic [1:0] returned;

    // Words read ahead stay in the count until the loader keeps them, and a
    // return moves the read pointer back over them
    assign read_taken = read & ~push & ~empty;
    assign ahead_taken = ahead + {1'b0, read_taken & read_ahead};
    assign returned = ahead_return ? ahead_taken : 2'd0;
    assign count = unread + {8'd0, ahead};
    assign empty = (unread == 10'd0);
    assign full = count[9];

    // Pointers, counts and the SRAM's address and write data change only in
    // a cycle that writes a beat, takes a word or settles words read ahead
    logic access;
    logic access_clk;

    assign access = push | read_taken | (ahead != 2'd0);

    dem_clock_gate u_gate_access (
        .clk         (clk),
        .enable      (access | rst),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        if (rst) begin
            write_pointer <= 9'd0;
            read_pointer <= 9'd0;
            unread <= 10'd0;
            ahead <= 2'd0;
        end else begin
            write_pointer <= write_pointer + {8'd0, push};
            read_pointer <= read_pointer + {8'd0, read_taken} - {7'd0, returned};
            unread <= unread + {9'd0, push} - {9'd0, read_taken} + {8'd0, returned};
            ahead <= (ahead_keep | ahead_return) ? 2'd0 : ahead_taken;
        end
    end

    // SRAM pins
    // A word fills bits 56:0 of the macro; the top bits are written as zero
    // and never read.
    logic        enable_q;
    logic        write_q;
    logic [8:0]  address_q;
    logic [56:0] write_data_q;
    logic [63:0] macro_read_data;
    logic [56:0] read_data_q;
    logic [2:0]  read_pending_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
            read_pending_q <= 3'd0;
        end else begin
            enable_q <= push | read_taken;
            write_q <= push;
            read_pending_q <= {read_pending_q[1:0], read_taken};
        end
    end

    always_ff @(posedge access_clk) begin
        address_q <= push ? write_pointer : read_pointer;
        write_data_q <= push_data;
    end

    dem_sram_1p_512x64 u_sram (
        .clk        (clk),
        .enable     (enable_q),
        .write      (write_q),
        .address    (address_q),
        .write_data ({7'd0, write_data_q}),
        .read_data  (macro_read_data),

        .bist_select     (bist_select),
        .bist_enable     (bist_enable),
        .bist_read       (bist_read),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_write_data (bist_write_data)
    );

    // The read register loads only when a word leaves the SRAM, in the
    // cycle after the SRAM latched the read, or a memory test's read
    logic read_clk;

    dem_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_pending_q[1] | test_read | rst),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data_q <= macro_read_data[56:0];
    end

    assign read_valid = read_pending_q[2];
    assign read_data = read_data_q;

    dem_compare_gate #(
        .WIDTH (57)
    ) u_compare_read (
        .open  (compare_open),
        .data  (read_data_q),
        .gated (compare_data)
    );

    assert property (@(posedge clk) disable iff (rst) push |-> !full)
        else $error("FIFO written while full");

    assert property (@(posedge clk) disable iff (rst) (read_taken && read_ahead) |-> (ahead != 2'd3))
        else $error("more than three words read ahead");

    assign bist_spare_data = macro_read_data[63:57];

endmodule
