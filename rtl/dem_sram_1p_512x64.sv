// 512-word by 64-bit single-port SRAM
module dem_sram_1p_512x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,

    input  logic        bist_select,
    input  logic        bist_enable,
    input  logic        bist_read,
    input  logic        bist_write,
    input  logic [8:0]  bist_address,
    input  logic [63:0] bist_write_data
);

    // A_DLY = 1 as the datasheet asks. The BIST clock shares the clock
    // pin's net, so a test read is timed by the functional clock's arc.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_select),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({64{1'b1}})
    );

endmodule
