// Carrier map SRAM for the testbench, with one stuck bit on reads through the BIST port

// MAP_MODEL_NAME renames it, so that a bench can compile it next to the kit's model
`ifdef MAP_MODEL_NAME
module `MAP_MODEL_NAME (
`else
module RM_IHPSG13_1P_512x16_c2_bm_bist (
`endif
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [15:0] A_DIN,
    input  wire        A_DLY,
    output wire [15:0] A_DOUT,
    input  wire [15:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [15:0] A_BIST_DIN,
    input  wire [15:0] A_BIST_BM
);

    // A read through the BIST port of this word returns this bit as 1
    localparam [8:0]  STUCK_ADDRESS = 9'h0A5;
    localparam [15:0] STUCK_MASK = 16'h0040;

    reg [15:0] memory [0:511];
    reg [15:0] read_register;

    // Port select
    wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire [15:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    wire [15:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

    wire        stuck = A_BIST_EN && (address == STUCK_ADDRESS);

    // Write and write-through return the merged word, a plain read the stored one
    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= (memory[address] & ~mask) | (data & mask);
            if (read)
                read_register <= (memory[address] & ~mask) | (data & mask);
        end else if (enable && read) begin
            if (stuck)
                read_register <= memory[address] | STUCK_MASK;
            else
                read_register <= memory[address];
        end
    end

    assign A_DOUT = read_register;

endmodule
