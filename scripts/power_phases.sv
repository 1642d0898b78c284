// Phase boundaries of a testbench run, for power windows
module power_phases;

    // Codes of the sequencer's state type, in its order of declaration
    localparam logic [2:0] STATE_LOAD = 3'd1;
    localparam logic [2:0] STATE_PASSES = 3'd2;

    wire [2:0] state = blowhole_dem_tb.dut.u_sequencer.state;
    wire       backend_busy = blowhole_dem_tb.dut.u_reindex.backend_busy;

    int symbol = -1;
    logic [2:0] state_before = 3'd0;
    logic busy_before = 1'b0;

    // Symbols count from 0, as the testbench counts them. A symbol's load
    // starts when the sequencer takes its tagged word, and its busy phase
    // runs from the end of the load to the last carrier out.
    always @(state) begin
        if (state == STATE_LOAD && state_before != STATE_LOAD) begin
            symbol++;
            $display("PHASE load_start %0d %0d", symbol, $time);
        end
        if (state == STATE_PASSES && state_before == STATE_LOAD)
            $display("PHASE busy_start %0d %0d", symbol, $time);
        state_before = state;
    end

    always @(backend_busy) begin
        if (backend_busy === 1'b0 && busy_before === 1'b1)
            $display("PHASE busy_end %0d %0d", symbol, $time);
        busy_before = backend_busy;
    end

    // A memory test runs from its start to the fall of the test's busy flag
    wire test_busy = blowhole_dem_tb.dut.u_mbist.busy;
    int test = -1;
    logic test_before = 1'b0;

    always @(test_busy) begin
        if (test_busy === 1'b1 && test_before !== 1'b1) begin
            test++;
            $display("PHASE test_start %0d %0d", test, $time);
        end
        if (test_busy === 1'b0 && test_before === 1'b1)
            $display("PHASE test_end %0d %0d", test, $time);
        test_before = test_busy;
    end

    final
        $display("PHASE run_end %0d %0d", symbol, $time);

endmodule
