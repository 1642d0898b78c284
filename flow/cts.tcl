# Clock trees, their balance, and timing repair at both corners

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_clocks.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set_dont_use $dont_use_cells
check_constraints 6_cts

set scan_enable_buffers [llength [get_cells -quiet scan_enable_buffer_*]]
set start [clock seconds]

# Clock trees
# The tree builder takes the SRAMs' clock pins as sinks like the flops; the
# next step moves each SRAM port onto the SRAM clock trunk or onto a tap of
# its own higher in the tree. Each tree is built on its own, with its skew
# bounded where the router can bound it, and the step after that balances
# the two clocks.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size {*}$cts_router_options
set_propagated_clock [all_clocks]
report_cts -out_file $report_dir/6_cts_tree.rpt

# Clock nets within the fanout limit
# Every clock gate must sit inside the core tree, driven by a tree buffer
# and driving a tree of its own.
proc check_clock_fanout {stage} {
    set faults {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
                if {![$term isOutputSignal]} { incr loads }
            }
        }
        if {$loads > $::cts_cluster_size} {
            lappend faults "[$net getName] ($loads)"
        }
    }
    if {[llength $faults]} {
        error "clock nets over the fanout limit after $stage: [join [lrange $faults 0 9] {, }]"
    }
}

# SRAM clock pins at their planned offsets ahead of the registers, then
# the AXI4-Lite tree delayed to the core's
estimate_parasitics -placement
join_sram_bist_clocks
estimate_parasitics -placement
build_sram_trunk
estimate_parasitics -placement
schedule_sram_clocks
remove_empty_clock_buffers
estimate_parasitics -placement
balance_clock_trees placement
detailed_placement
check_clock_fanout 6_cts
report_clock_balance 6_cts_tree {clk s_axil_aclk} $clock_balance_bound
puts "Clock trees: [expr {[clock seconds] - $start}] s"

# Port budgets against the tree
# The constraints count port delays from the registers' mean clock arrival,
# which exists only now, so they are read again.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE) func
load_shift_mode
propagate_clocks
check_constraints 6_cts

# Timing repair at both corners
# The scan enable tree is held by case analysis, so repair would take its
# buffers for idle ones and remove them. It is marked to be left as it is.
# Repair keeps the logic and its pin order, which the equivalence checks
# pair by name. The hold margin covers the SRAMs' input hold of about a
# nanosecond at the slow corner, which both corners are repaired against.
set_dont_touch [get_cells scan_enable_buffer_*]
set_dont_touch [get_nets {scan_en scan_enable_*}]
estimate_parasitics -placement
repair_setup_and_hold
optimize_mirroring
check_placement -verbose
check_macros 6_cts
global_connect
check_supplies 6_cts
check_clock_fanout 6_cts
if {[llength [get_cells -quiet scan_enable_buffer_*]] != $scan_enable_buffers} {
    error "repair changed the scan enable tree: $scan_enable_buffers buffers before, [llength [get_cells -quiet scan_enable_buffer_*]] after"
}
puts "Clock trees and repair: [expr {[clock seconds] - $start}] s"

# Reports
estimate_parasitics -placement
report_stage_timing 6_cts
report_clock_balance 6_cts {clk s_axil_aclk} $clock_balance_bound

save_stage 6_cts
