// 1024-word by 32-bit two-port SRAM, port A reads and port B writes
module dem_sram_2p_1024x32 (
    input  logic        clk,
    input  logic        read,
    input  logic [9:0]  read_address,
    output logic [31:0] read_data,
    input  logic        write,
    input  logic [9:0]  write_address,
    input  logic [31:0] write_data,

    input  logic        bist_select,
    input  logic        bist_read,
    input  logic [9:0]  bist_read_address,
    input  logic        bist_write,
    input  logic [9:0]  bist_write_address,
    input  logic [31:0] bist_write_data
);

    logic [31:0] unused_write_port_data;

    // A_DLY and B_DLY = 1 as the datasheet asks. As in the function, the
    // test reads through port A and writes through port B, and each BIST
    // clock shares its port's clock net.
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read),
        .A_WEN       (1'b0),
        .A_REN       (read),
        .A_ADDR      (read_address),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (32'd0),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_select),
        .A_BIST_MEN  (bist_read),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_read_address),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write),
        .B_WEN       (write),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_write_port_data),
        .B_BM        (32'hffff_ffff),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_select),
        .B_BIST_MEN  (bist_write),
        .B_BIST_WEN  (bist_write),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_write_address),
        .B_BIST_DIN  (bist_write_data),
        .B_BIST_BM   (32'hffff_ffff)
    );

endmodule
