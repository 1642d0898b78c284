# Delay chain between the AXI4-Lite clock port and the root of its tree

# The AXI4-Lite tree drives 223 registers in three levels and ends over a
# nanosecond before the core's tree. Buffers between the port and its root
# delay it until the mean insertion delays of the two clocks meet. The chain
# is adjusted one buffer at a time, for as long as the worse corner gains,
# once on the placement and again on the global routes, and a last time on
# the extracted wires of the routed block.

# Mean insertion delay of clk less that of s_axil_aclk, by corner. With
# "extracted" the parasitics already read are used.
proc insertion_gaps {estimate} {
    if {$estimate ne "extracted"} {
        estimate_parasitics -$estimate
    }
    set gaps {}
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set means {}
        foreach clock {clk s_axil_aclk} {
            set arrivals [lmap sink [clock_sinks $clock] { sink_arrival [lindex $sink 0] $clock $corner }]
            dict set means $clock [lindex [summary $arrivals] 3]
        }
        dict set gaps $corner [expr {[dict get $means clk] - [dict get $means s_axil_aclk]}]
    }
    return $gaps
}

proc worst_gap {gaps} {
    tcl::mathfunc::max {*}[lmap gap [dict values $gaps] { expr {abs($gap)} }]
}

# The chain's buffers from the port on
proc balance_chain {} {
    set chain {}
    set net [[$::block findBTerm s_axil_aclk] getNet]
    while {1} {
        set loads [lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }]
        if {[llength $loads] != 1} { break }
        set inst [[lindex $loads 0] getInst]
        if {![string match axil_clock_delay* [$inst getName]]} { break }
        lappend chain $inst
        set net [[$inst findITerm X] getNet]
    }
    return $chain
}

proc add_balance_buffer {} {
    set port [$::block findBTerm s_axil_aclk]
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {[$box yMax] / 1.0 / $::dbu + 12.0}]
    set index [llength [balance_chain]]
    insert_buffer -net [[$port getNet] getName] -buffer_cell $::clock_balance_buffer \
        -location [list $x $y] -buffer_name axil_clock_delay_$index -net_name axil_clock_delay_$index
}

# The port keeps its own net, so its loads move from the buffer's output
# onto it. A port on a net of another name reads as unconnected in a
# netlist written from the DEF.
proc remove_balance_buffer {} {
    set inst [lindex [balance_chain] 0]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [lmap term [$output getITerms] { if {[$term isOutputSignal]} continue; set term }]
    odb::dbInst_destroy $inst
    foreach term $loads {
        $term disconnect
        $term connect $input
    }
    odb::dbNet_destroy $output
}

proc balance_clock_trees {estimate} {
    set gaps [insertion_gaps $estimate]
    puts "Insertion delay of clk over s_axil_aclk: $gaps"
    while {1} {
        if {[dict get $gaps slow] > 0} {
            add_balance_buffer
            set undo remove_balance_buffer
        } elseif {[llength [balance_chain]]} {
            remove_balance_buffer
            set undo add_balance_buffer
        } else {
            break
        }
        set next [insertion_gaps $estimate]
        if {[worst_gap $next] >= [worst_gap $gaps]} {
            $undo
            break
        }
        set gaps $next
    }
    puts "AXI4-Lite tree delayed by [llength [balance_chain]] buffers, gaps now $gaps"
}

# Delay of one chain buffer by corner, from the arrivals at both ends of the
# chain
proc chain_buffer_delays {} {
    set chain [balance_chain]
    if {![llength $chain]} {
        error "the AXI4-Lite clock has no balance chain to measure"
    }
    set delays {}
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set in [sink_arrival [get_pins [[lindex $chain 0] getName]/A] s_axil_aclk $corner]
        set out [sink_arrival [get_pins [[lindex $chain end] getName]/X] s_axil_aclk $corner]
        dict set delays $corner [expr {($out - $in) / [llength $chain]}]
    }
    return $delays
}

# Buffers to add (or, below zero, to take off) so that the worse corner's
# gap is smallest, judged from each corner's gap and buffer delay
proc chain_correction {gaps delays} {
    set guess [expr {round([dict get $gaps slow] / [dict get $delays slow])}]
    set best 0
    set best_gap [worst_gap $gaps]
    foreach count [list [expr {$guess - 1}] $guess [expr {$guess + 1}]] {
        if {$count == 0 || [llength [balance_chain]] + $count < 0} { continue }
        set worst 0.0
        dict for {corner gap} $gaps {
            set worst [expr {max($worst, abs($gap - $count * [dict get $delays $corner]))}]
        }
        if {$worst < $best_gap} {
            set best $count
            set best_gap $worst
        }
    }
    return $best
}

