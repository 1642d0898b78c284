// BIST accesses and select changes at the pins of one SRAM macro
`timescale 1ns/1ps

module sram_pin_monitor #(
    parameter string NAME = "sram"
) (
    input  logic clk,
    input  logic armed,
    input  logic clear,
    input  logic a_select,
    input  logic a_enable,
    input  logic a_bist_enable,
    input  logic a_bist_write,
    input  logic a_bist_read,
    input  logic b_select,
    input  logic b_enable,
    input  logic b_bist_enable,
    input  logic b_bist_write,
    input  logic b_bist_read,
    output int   a_reads,
    output int   a_writes,
    output int   b_reads,
    output int   b_writes,
    output int   both_ports,
    output int   active_cycles,
    output int   unselected,
    output real  first_active,
    output real  last_active,
    output real  last_selected,
    output int   violations
);

    // Select rule
    // The datasheet allows no read, write or write-through one cycle before
    // and one cycle after a select change, and the select has no timing arc,
    // so both enables of that port must be low at both edges around it.
    property select_rule(select, enable, bist_enable);
        @(posedge clk) disable iff (!armed)
            $changed(select) |-> !$past(enable) && !$past(bist_enable) && !enable && !bist_enable;
    endproperty

    property pins_known;
        @(posedge clk) disable iff (!armed)
            !$isunknown({a_select, a_enable, a_bist_enable, b_select, b_enable, b_bist_enable});
    endproperty

    a_select_rule: assert property (select_rule(a_select, a_enable, a_bist_enable))
        else begin
            violations++;
            $error("%s: A_BIST_EN changed with A_MEN or A_BIST_MEN high at the edge before or after", NAME);
        end

    b_select_rule: assert property (select_rule(b_select, b_enable, b_bist_enable))
        else begin
            violations++;
            $error("%s: B_BIST_EN changed with B_MEN or B_BIST_MEN high at the edge before or after", NAME);
        end

    known: assert property (pins_known)
        else begin
            violations++;
            $error("%s: a select or enable is unknown", NAME);
        end

    // Accesses, sampled in the middle of each core cycle
    initial begin
        violations = 0;
        last_selected = -1.0;
    end

    always @(negedge clk) begin
        bit a_active;
        bit b_active;

        if (clear) begin
            a_reads = 0;
            a_writes = 0;
            b_reads = 0;
            b_writes = 0;
            both_ports = 0;
            active_cycles = 0;
            unselected = 0;
            first_active = -1.0;
            last_active = -1.0;
        end else begin
            a_active = (a_bist_enable === 1'b1);
            b_active = (b_bist_enable === 1'b1);
            if (a_active && a_bist_read === 1'b1)
                a_reads++;
            if (a_active && a_bist_write === 1'b1)
                a_writes++;
            if (b_active && b_bist_read === 1'b1)
                b_reads++;
            if (b_active && b_bist_write === 1'b1)
                b_writes++;
            if (a_active && a_bist_read === 1'b1 && b_active && b_bist_write === 1'b1)
                both_ports++;
            if ((a_active && a_select !== 1'b1) || (b_active && b_select !== 1'b1))
                unselected++;
            if (a_active || b_active) begin
                active_cycles++;
                if (first_active < 0.0)
                    first_active = $realtime;
                last_active = $realtime;
            end
        end
        if (a_select === 1'b1 || b_select === 1'b1)
            last_selected = $realtime;
    end

endmodule
