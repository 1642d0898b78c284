// The carrier map's own model against the kit's model, on the same random accesses
`timescale 1ns/1ps

`ifndef MAP_MODEL_NAME
`define MAP_MODEL_NAME map_sram_project
`endif

module map_model_tb;

    localparam real PERIOD = 10.0;
    localparam int CYCLES = 40000;
    localparam int SWEEP_WORDS = 512;
    localparam int ERROR_LIMIT = 10;

    // The one difference that the project's model may show
    localparam logic [8:0] PLANTED_WORD = 9'h0A5;
    localparam logic [15:0] PLANTED_BIT = 16'h0040;

    // Addresses drawn more often, so that reads meet earlier writes
    localparam int FREQUENT_COUNT = 8;
    localparam logic [8:0] FREQUENT_ADDRESSES [FREQUENT_COUNT] = '{9'h0A5, 9'h0A4, 9'h0A6, 9'h1A5, 9'h0E5, 9'h000, 9'h1FF, 9'h025};

    logic        clk;
    logic        functional_clock_on;
    logic        functional_clock;
    logic        functional_enable;
    logic        functional_write;
    logic        functional_read;
    logic [8:0]  functional_address;
    logic [15:0] functional_data;
    logic [15:0] functional_mask;
    logic        select;
    logic        bist_clock_on;
    logic        bist_clock;
    logic        bist_enable;
    logic        bist_write;
    logic        bist_read;
    logic [8:0]  bist_address;
    logic [15:0] bist_data;
    logic [15:0] bist_mask;
    logic [15:0] kit_data;
    logic [15:0] project_data;

    // Each clock pin is held low in some cycles, so that a model clocked
    // from the wrong pin is seen. The enables change while the clock is low.
    assign functional_clock = clk & functional_clock_on;
    assign bist_clock = clk & bist_clock_on;

    RM_IHPSG13_1P_512x16_c2_bm_bist u_kit (
        .A_CLK       (functional_clock),
        .A_MEN       (functional_enable),
        .A_WEN       (functional_write),
        .A_REN       (functional_read),
        .A_ADDR      (functional_address),
        .A_DIN       (functional_data),
        .A_DLY       (1'b1),
        .A_DOUT      (kit_data),
        .A_BM        (functional_mask),
        .A_BIST_CLK  (bist_clock),
        .A_BIST_EN   (select),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_mask)
    );

    `MAP_MODEL_NAME u_project (
        .A_CLK       (functional_clock),
        .A_MEN       (functional_enable),
        .A_WEN       (functional_write),
        .A_REN       (functional_read),
        .A_ADDR      (functional_address),
        .A_DIN       (functional_data),
        .A_DLY       (1'b1),
        .A_DOUT      (project_data),
        .A_BM        (functional_mask),
        .A_BIST_CLK  (bist_clock),
        .A_BIST_EN   (select),
        .A_BIST_MEN  (bist_enable),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_mask)
    );

    initial begin
        clk = 1'b0;
        forever begin
            #(PERIOD / 2.0);
            clk = 1'b1;
            #(PERIOD / 2.0);
            clk = 1'b0;
        end
    end

    // Results
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string line);
        if (condition) begin
            passed++;
            $display("PASS %s", line);
        end else begin
            failed++;
            $display("FAIL %s", line);
            $error("%s", line);
        end
    endtask

    // Counts by the access made at each edge
    int functional_writes = 0;
    int functional_reads = 0;
    int functional_write_throughs = 0;
    int bist_writes = 0;
    int bist_reads = 0;
    int bist_write_throughs = 0;
    int select_changes = 0;
    int clock_held = 0;
    int planted_reads = 0;
    int planted_missing = 0;
    int planted_differing = 0;
    int planted_through = 0;
    int planted_through_differing = 0;
    int functional_planted_zero = 0;
    int mismatches = 0;
    int compared = 0;

    // The read register holds the data of the last read or write-through,
    // so the planted bit may differ until the next one.
    bit exception = 1'b0;
    bit planted_read = 1'b0;
    bit planted_through_read = 1'b0;
    bit functional_planted_read = 1'b0;

    // The access of the coming edge, from the inputs held through it
    always @(posedge clk) begin
        bit enable;
        bit write;
        bit read;
        logic [8:0] address;

        enable = select ? bist_enable : functional_enable;
        if ((select ? bist_clock_on : functional_clock_on) !== 1'b1) begin
            clock_held++;
            enable = 1'b0;
        end
        write = select ? bist_write : functional_write;
        read = select ? bist_read : functional_read;
        address = select ? bist_address : functional_address;
        if (enable && (read || write)) begin
            if (select) begin
                bist_writes += (write && !read);
                bist_reads += (read && !write);
                bist_write_throughs += (write && read);
            end else begin
                functional_writes += (write && !read);
                functional_reads += (read && !write);
                functional_write_throughs += (write && read);
            end
        end
        if (enable && read) begin
            exception = select && address == PLANTED_WORD;
            planted_read = select && !write && address == PLANTED_WORD;
            planted_through_read = select && write && address == PLANTED_WORD;
            functional_planted_read = !select && !write && address == PLANTED_WORD;
        end else begin
            planted_read = 1'b0;
            planted_through_read = 1'b0;
            functional_planted_read = 1'b0;
        end
    end

    // Compare in the middle of every cycle
    always @(negedge clk) begin
        compared++;
        if (exception ? ((kit_data & ~PLANTED_BIT) !== (project_data & ~PLANTED_BIT)) : (kit_data !== project_data)) begin
            mismatches++;
            if (mismatches <= ERROR_LIMIT)
                $display("%0.1f ns: kit model 0x%04h, project model 0x%04h, select %b", $realtime, kit_data, project_data,
                         select);
        end
        if (planted_read) begin
            planted_reads++;
            if (project_data[6] !== 1'b1)
                planted_missing++;
            if (kit_data[6] === 1'b0 && project_data[6] === 1'b1)
                planted_differing++;
        end
        if (planted_through_read) begin
            planted_through++;
            if (project_data !== kit_data)
                planted_through_differing++;
        end
        if (functional_planted_read && kit_data[6] === 1'b0 && project_data === kit_data)
            functional_planted_zero++;
    end

    // Stimulus, driven on the falling edge
    function automatic logic [8:0] random_address();
        if ($urandom_range(1, 0))
            return FREQUENT_ADDRESSES[$urandom_range(FREQUENT_COUNT - 1, 0)];
        return 9'($urandom);
    endfunction

    function automatic logic [15:0] random_mask();
        case ($urandom_range(3, 0))
            0: return 16'hFFFF;
            1: return 16'h0000;
            default: return 16'($urandom);
        endcase
    endfunction

    task automatic drive_random();
        functional_clock_on = ($urandom_range(7, 0) != 0);
        bist_clock_on = ($urandom_range(7, 0) != 0);
        functional_enable = ($urandom_range(9, 0) != 0);
        functional_write = $urandom_range(1, 0);
        functional_read = $urandom_range(1, 0);
        functional_address = random_address();
        functional_data = 16'($urandom);
        functional_mask = random_mask();
        bist_enable = ($urandom_range(9, 0) != 0);
        bist_write = $urandom_range(1, 0);
        bist_read = $urandom_range(1, 0);
        bist_address = random_address();
        bist_data = 16'($urandom);
        bist_mask = random_mask();
    endtask

    task automatic drive_quiet();
        functional_enable = 1'b0;
        bist_enable = 1'b0;
    endtask

    task automatic drive_clocks();
        functional_clock_on = 1'b1;
        bist_clock_on = 1'b1;
    endtask

    // A select change with both enables low at the edge before it and the
    // edge after it
    task automatic change_select(input logic value);
        @(negedge clk);
        drive_random();
        drive_quiet();
        @(negedge clk);
        drive_random();
        drive_quiet();
        select = value;
        select_changes++;
    endtask

    task automatic sweep(input logic port);
        if (select !== port)
            change_select(port);
        for (int word = 0; word < SWEEP_WORDS; word++) begin
            @(negedge clk);
            drive_random();
            drive_clocks();
            if (port) begin
                bist_enable = 1'b1;
                bist_write = 1'b0;
                bist_read = 1'b1;
                bist_address = 9'(word);
            end else begin
                functional_enable = 1'b1;
                functional_write = 1'b0;
                functional_read = 1'b1;
                functional_address = 9'(word);
            end
        end
        @(negedge clk);
        drive_quiet();
    endtask

    initial begin
        int seed;
        int sweep_mismatches;

        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        select = 1'b0;
        drive_random();
        drive_quiet();
        drive_clocks();
        @(negedge clk);

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            if ($urandom_range(31, 0) == 0)
                change_select(~select);
            @(negedge clk);
            drive_random();
        end

        check(functional_writes > 1000 && functional_reads > 1000 && functional_write_throughs > 1000 &&
              bist_writes > 1000 && bist_reads > 1000 && bist_write_throughs > 1000 && select_changes > 100,
              $sformatf("random accesses: %0d cycles, functional port %0d writes, %0d reads, %0d write-throughs, BIST port %0d writes, %0d reads, %0d write-throughs, %0d select changes, %0d cycles with the selected clock held",
                        CYCLES, functional_writes, functional_reads, functional_write_throughs, bist_writes, bist_reads,
                        bist_write_throughs, select_changes, clock_held));

        sweep_mismatches = mismatches;
        sweep(1'b0);
        sweep(1'b1);
        sweep_mismatches = mismatches - sweep_mismatches;
        check(sweep_mismatches == 0,
              $sformatf("every word read through both ports at the end: %0d reads differ", sweep_mismatches));

        check(mismatches == 0,
              $sformatf("read data: %0d of %0d cycles differ other than in bit 6 after a BIST read of word 0x%03h",
                        mismatches, compared, PLANTED_WORD));
        check(planted_reads > 100 && planted_missing == 0 && planted_differing > 10,
              $sformatf("planted bit: %0d BIST reads of word 0x%03h, %0d without bit 6 at 1, %0d of them where the kit's model reads 0",
                        planted_reads, PLANTED_WORD, planted_missing, planted_differing));
        check(functional_planted_zero > 10,
              $sformatf("planted bit: %0d functional reads of word 0x%03h with bit 6 stored 0 agree", functional_planted_zero,
                        PLANTED_WORD));
        $display("BIST write-throughs of word 0x%03h: %0d, %0d of them differing in bit 6", PLANTED_WORD,
                 planted_through, planted_through_differing);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
