// Memory test collar of one SRAM. It turns the march command of dem_mbist
// into this SRAM's BIST pins, from registers placed at the pins, and checks
// the words read back. Read data is registered at the pins with no logic in
// front and compared one cycle later, against an expected word made here
// from the command's value and background, so only the pass or fail and the
// first failing word leave the collar.
module dem_mbist_collar #(
    parameter int DATA_BITS = 32,
    parameter int ADDRESS_BITS = 9,
    parameter bit TWO_PORT = 1'b0
) (
    input  logic                    clk,
    input  logic                    reset,

    input  logic                    command_select,
    input  logic                    command_clear,
    input  logic                    command_valid,
    input  logic                    command_write,
    input  logic                    command_value,
    input  logic                    command_checkerboard,
    input  logic                    command_down,
    input  logic                    command_last,
    input  logic                    command_read_ahead,
    input  logic [9:0]              command_address,

    output logic                    bist_select,
    output logic                    bist_enable,
    output logic                    bist_read,
    output logic                    bist_write,
    output logic [ADDRESS_BITS-1:0] bist_read_address,
    output logic [ADDRESS_BITS-1:0] bist_write_address,
    output logic [DATA_BITS-1:0]    bist_write_data,
    input  logic [DATA_BITS-1:0]    read_data,

    output logic                    mismatch,
    output logic                    failed,
    output logic [9:0]              first_address
);

    // Operation of this SRAM
    // A 512-word SRAM skips the upper half of the address range. A read
    // expects the value that the element reads, which is the complement of
    // the value written in a write cycle.
    logic                    in_range;
    logic                    operation;
    logic                    write_operation;
    logic                    read_operation;
    logic                    read_value;
    logic [9:0]              read_address_next;

    assign in_range = (command_address >> ADDRESS_BITS) == 10'd0;
    assign operation = command_valid & in_range;
    assign write_operation = operation & command_write;
    assign read_value = command_value ^ command_write;

    // A two-port SRAM reads the element's next word through port A in the
    // cycle in which port B writes the current one
    if (TWO_PORT) begin : g_read_ahead
        logic ahead;

        assign ahead = write_operation & command_read_ahead & ~command_last;
        assign read_operation = (operation & ~command_write) | ahead;
        assign read_address_next = !ahead ? command_address : (command_down ? command_address - 10'd1 : command_address + 10'd1);
    end else begin : g_single_port
        assign read_operation = operation & ~command_write;
        assign read_address_next = command_address;
    end

    // BIST pins
    logic write_even;
    logic write_odd;

    always_ff @(posedge clk) begin
        if (reset) begin
            bist_enable <= 1'b0;
            bist_read <= 1'b0;
            bist_write <= 1'b0;
        end else begin
            bist_enable <= operation;
            bist_read <= read_operation;
            bist_write <= write_operation;
        end
    end

    // The select follows the command one cycle late, so after a reset it
    // falls one edge after the enables
    always_ff @(posedge clk) begin
        bist_select <= command_select;
    end

    always_ff @(posedge clk) begin
        bist_read_address <= read_address_next[ADDRESS_BITS-1:0];
        write_even <= command_value ^ (command_checkerboard & command_address[0]);
        write_odd <= command_value ^ (command_checkerboard & ~command_address[0]);
    end

    if (TWO_PORT) begin : g_write_address
        always_ff @(posedge clk) begin
            bist_write_address <= command_address[ADDRESS_BITS-1:0];
        end
    end else begin : g_shared_address
        assign bist_write_address = bist_read_address;
    end

    assign bist_write_data = {(DATA_BITS / 2){write_odd, write_even}};

    // Expected word, delayed to meet its read data
    logic        expect_even;
    logic        expect_odd;
    logic        sent_check;
    logic        sent_even;
    logic        sent_odd;
    logic [9:0]  sent_address;
    logic        read_check;
    logic        read_even;
    logic        read_odd;
    logic [9:0]  read_address;

    always_ff @(posedge clk) begin
        expect_even <= read_value ^ (command_checkerboard & read_address_next[0]);
        expect_odd <= read_value ^ (command_checkerboard & ~read_address_next[0]);
        sent_even <= expect_even;
        sent_odd <= expect_odd;
        sent_address <= 10'(bist_read_address);
        read_even <= sent_even;
        read_odd <= sent_odd;
        read_address <= sent_address;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            sent_check <= 1'b0;
            read_check <= 1'b0;
        end else begin
            sent_check <= bist_read;
            read_check <= sent_check;
        end
    end

    // Read data at the pins
    logic [DATA_BITS-1:0] read_word;

    always_ff @(posedge clk) begin
        read_word <= read_data;
    end

    // Compare and result
    assign mismatch = read_check & (read_word != {(DATA_BITS / 2){read_odd, read_even}});

    always_ff @(posedge clk) begin
        if (reset || command_clear) begin
            failed <= 1'b0;
            first_address <= 10'd0;
        end else if (mismatch && !failed) begin
            failed <= 1'b1;
            first_address <= read_address;
        end
    end

endmodule
