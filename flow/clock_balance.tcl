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
    foreach corner [function_corners] {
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
    foreach corner [function_corners] {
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


# Mean insertion delay of the AXI4-Lite registers by corner
proc axil_means {} {
    set means {}
    foreach corner [function_corners] {
        set arrivals [lmap sink [clock_sinks s_axil_aclk] { sink_arrival [lindex $sink 0] s_axil_aclk $corner }]
        dict set means $corner [lindex [summary $arrivals] 3]
    }
    return $means
}

proc shifted_gaps {gaps before after} {
    set trial {}
    dict for {corner gap} $gaps {
        dict set trial $corner [expr {$gap - ([dict get $after $corner] - [dict get $before $corner])}]
    }
    return $trial
}

# Chain buffers sized one at a time, for as long as the worse corner's gap
# falls. The count alone leaves the two corners' gaps apart with opposite
# signs (R22): the chain's cells slow down 2.35 times from the fast to the
# slow corner, the core tree 2.28 times, because its long wires' delay
# scales only with their capacitance. Sizing moves the two corners by other
# shares than a whole buffer does, and narrows what the count leaves.
proc trim_balance_chain {gaps} {
    while {1} {
        set base [axil_means]
        set best [worst_gap $gaps]
        set choice {}
        foreach inst [balance_chain] {
            set original [[$inst getMaster] getName]
            foreach cell $::clock_balance_sizes {
                if {$cell eq $original} { continue }
                replace_cell [$inst getName] $cell
                set trial [shifted_gaps $gaps $base [axil_means]]
                replace_cell [$inst getName] $original
                if {[worst_gap $trial] < $best - 0.001} {
                    set best [worst_gap $trial]
                    set choice [list $inst $cell $trial]
                }
            }
        }
        if {![llength $choice]} { break }
        lassign $choice inst cell gaps
        replace_cell [$inst getName] $cell
        puts "Balance chain: [$inst getName] to $cell, gaps now $gaps"
    }
    return $gaps
}

# Leaf buffers of the core tree
# The tree builder balances each gate's branch and the free registers on
# their own, and on the routed wires the spread between the earliest and
# the latest core register came out at 0.22 to 0.23 ns in three of the
# first layouts with the memory test, against the 0.20 ns bound. The leaf
# buffers at the two ends are sized, one at a time, until the spread is
# within the aim: a late leaf gets a larger buffer and an early one a
# smaller one. Sizing keeps each net's wire, so the arrivals judged here
# hold until the nets are routed again.
proc leaf_registers {} {
    set leaves {}
    foreach sink [clock_sinks clk] {
        lassign $sink pin kind
        if {$kind ne "register"} { continue }
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} { continue }
        dict lappend leaves [$driver getName] $pin
    }
    return $leaves
}

proc delay_clock_leaf {leaf pins mean off arrivals_name} {
    upvar $arrivals_name arrivals
    set inst [$::block findInst $leaf]
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    set name clock_leaf_delay_[llength [lmap other [$::block getInsts] {
        if {[string match clock_leaf_delay_* [$other getName]]} { set other } else { continue }
    }]]
    insert_buffer -load_pins [list $leaf/A] -buffer_cell [lindex $::clock_leaf_delay_sizes 0] \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name $name -net_name $name

    # The insertion appends digits to the names, so the buffer is found as
    # the new driver of the leaf's input
    foreach term [[$input getNet] getITerms] {
        if {[$term isOutputSignal]} { set buffer [$term getInst] }
    }
    set name [$buffer getName]
    set best {}
    foreach cell $::clock_leaf_delay_sizes {
        replace_cell $name $cell
        set values [lmap pin $pins { sink_arrival $pin clk slow }]
        lassign [summary $values] n leaf_low leaf_high leaf_mean
        set trial [expr {max($mean - $leaf_low, $leaf_high - $mean)}]
        if {$best eq {} || $trial < [lindex $best 2]} {
            set best [list $cell $values $trial]
        }
    }
    lassign $best cell values trial
    if {$trial < $off - 0.002} {
        replace_cell $name $cell
        dict set arrivals $leaf $values
        puts [format "Clock leaf: %s delayed by %s %s, %.3f ns from the mean" $leaf $name $cell $trial]
        return
    }

    # No gain: the buffer comes out again
    set upstream [[$buffer findITerm A] getNet]
    set net [$input getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    $input disconnect
    $input connect $upstream
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

proc tune_clock_leaves {aim} {
    set leaves [leaf_registers]
    set arrivals {}
    dict for {leaf pins} $leaves {
        dict set arrivals $leaf [lmap pin $pins { sink_arrival $pin clk slow }]
    }
    set tried {}
    for {set step 0} {$step < 40} {incr step} {
        set all [concat {*}[dict values $arrivals]]
        lassign [summary $all] count low high mean
        if {$high - $low <= $aim} { break }

        # The leaf that holds the farther end, not yet tried
        set target ""
        set worst 0.0
        dict for {leaf values} $arrivals {
            if {[dict exists $tried $leaf]} { continue }
            lassign [summary $values] n leaf_low leaf_high leaf_mean
            set off [expr {max($mean - $leaf_low, $leaf_high - $mean)}]
            if {($leaf_low <= $low + 1e-6 || $leaf_high >= $high - 1e-6) && $off > $worst} {
                set worst $off
                set target $leaf
            }
        }
        if {$target eq ""} { break }
        dict set tried $target 1

        # The size that brings the leaf's registers nearest the mean,
        # inside the present ends
        set inst [$::block findInst $target]
        set original [[$inst getMaster] getName]
        set best [list $original [dict get $arrivals $target] $worst]
        foreach cell $::clock_leaf_sizes {
            if {$cell eq $original} { continue }
            replace_cell $target $cell
            set values [lmap pin [dict get $leaves $target] { sink_arrival $pin clk slow }]
            lassign [summary $values] n leaf_low leaf_high leaf_mean
            set off [expr {max($mean - $leaf_low, $leaf_high - $mean)}]
            if {$off < [lindex $best 2] - 0.002} {
                set best [list $cell $values $off]
            }
        }
        lassign $best cell values off
        replace_cell $target $cell
        dict set arrivals $target $values
        if {$cell ne $original} {
            puts [format "Clock leaf: %s %s to %s, %.3f ns from the mean" $target $original $cell $off]
        }

        # An early leaf that no size brings near the mean gets a buffer in
        # front of it. A smaller leaf buffer loads its driver less, so it
        # can even come earlier.
        lassign [summary $values] n leaf_low leaf_high leaf_mean
        if {$off > $aim / 2 && $mean - $leaf_low > $leaf_high - $mean} {
            delay_clock_leaf $target [dict get $leaves $target] $mean $off arrivals
        }
    }
    set all [concat {*}[dict values $arrivals]]
    lassign [summary $all] count low high mean
    puts [format "Clock leaves: core registers %.3f to %.3f ns at the slow corner, spread %.3f ns" $low $high [expr {$high - $low}]]
}

# SRAM clock pins inside the registers' window
# The tree builder ends the SRAMs' branches 0.10 to 0.17 ns before the core
# registers' mean at every stage (R22), below the registers' window. Each
# SRAM clock pin that lies outside the window at either corner gets a
# buffer of its own, sized so that the pin comes nearest the registers'
# mean at the slow corner while inside the window at both.
proc register_windows {} {
    set windows {}
    foreach corner [function_corners] {
        set arrivals {}
        foreach sink [clock_sinks clk] {
            lassign $sink pin kind
            if {$kind eq "register"} {
                lappend arrivals [sink_arrival $pin clk $corner]
            }
        }
        dict set windows $corner [summary $arrivals]
    }
    return $windows
}

# Distance of a pin outside the window (0 inside), and from the mean. The
# window is narrowed by a margin, since the ECO's later repair and routing
# move the registers' ends by up to 0.01 ns.
proc window_miss {pin windows} {
    set miss 0.0
    foreach corner [dict keys $windows] {
        lassign [dict get $windows $corner] count low high mean
        set at [sink_arrival $pin clk $corner]
        set miss [expr {max($miss, $low + $::clock_window_margin - $at, $at - $high + $::clock_window_margin)}]
    }
    lassign [dict get $windows slow] count low high mean
    list [expr {max($miss, 0.0)}] [expr {abs([sink_arrival $pin clk slow] - $mean)}]
}

# The next free number for a new SRAM clock buffer, since a buffer taken
# out leaves a gap in the names. The buffer insertion appends digits to a
# name, which can then begin with a zero, so the number is read as decimal.
proc next_sram_buffer_index {} {
    set index 0
    foreach inst [sram_clock_buffers] {
        regexp {_(\d+)$} [$inst getName] -> number
        set index [expr {max($index, [scan $number %d] + 1)}]
    }
    return $index
}

proc sram_clock_buffers {} {
    lmap inst [$::block getInsts] {
        if {![string match sram_clock_delay_* [$inst getName]]} { continue }
        set inst
    }
}

proc choose_sram_buffer {inst pin windows {sizes {}}} {
    if {![llength $sizes]} { set sizes $::clock_balance_sizes }
    set best {}
    foreach cell $sizes {
        replace_cell [$inst getName] $cell
        set score [window_miss $pin $windows]
        if {$best eq {} || [lindex $score 0] < [lindex $best 1 0] - 1e-6
            || ([lindex $score 0] <= [lindex $best 1 0] + 1e-6 && [lindex $score 1] < [lindex $best 1 1])} {
            set best [list $cell $score]
        }
    }
    replace_cell [$inst getName] [lindex $best 0]
    return [lindex $best 0]
}

# Each SRAM port's BIST clock pin shares the net of its clock pin, so that
# the functional clock's arcs time a test. The tree builder takes both pins
# as sinks. Where it ends them on different leaves, the BIST pin moves to
# the clock pin's leaf if that stays within the fanout limit, and the port
# gets a buffer of its own that drives both pins otherwise.
proc join_sram_bist_clocks {} {
    set index [next_sram_buffer_index]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        foreach term [$inst getITerms] {
            set name [[$term getMTerm] getName]
            if {![string match *_BIST_CLK $name]} { continue }
            set port [$inst findITerm [regsub {_BIST_CLK$} $name _CLK]]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "SRAM clock: [$inst getName] has no clock pin for $name" }
            set net [$port getNet]
            if {[$term getNet] ne "NULL" && [[$term getNet] getId] == [$net getId]} { continue }
            set loads 0
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} { incr loads }
            }
            if {$loads >= $::cts_cluster_size} {
                lassign [$port getAvgXY] found x y
                set buffer sram_clock_delay_$index
                insert_buffer -load_pins [list "[$inst getName]/[[$port getMTerm] getName]"] \
                    -buffer_cell [lindex $::clock_balance_sizes 0] \
                    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
                    -buffer_name $buffer -net_name $buffer
                incr index
                set net [$port getNet]
            }
            puts "SRAM clock: [$inst getName]/$name moved to [$net getName]"
            $term disconnect
            $term connect $net
        }
    }
}

# Tree buffers left with no load, where an SRAM's clock pins moved to
# another net, are taken out, and so is a buffer that only they loaded. R32
# carried four such leaves on the free tree, each toggling in every cycle.
proc remove_empty_clock_buffers {} {
    set removed 0
    while {1} {
        set empty {}
        foreach inst [$::block getInsts] {
            if {![string match clkbuf_* [$inst getName]] && ![string match sram_clock_delay_* [$inst getName]]} { continue }
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
            set loads 0
            foreach term [[$output getNet] getITerms] {
                if {![$term isOutputSignal]} { incr loads }
            }
            if {$loads == 0 && ![llength [[$output getNet] getBTerms]]} { lappend empty $inst }
        }
        if {![llength $empty]} { break }
        foreach inst $empty {
            set output [[$inst findITerm X] getNet]
            set input [[$inst findITerm A] getNet]
            puts "Clock tree: [$inst getName] drives nothing and is taken out"
            [$inst findITerm A] disconnect
            [$inst findITerm X] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            if {$input ne "NULL"} {
                set wire [$input getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                    if {[info exists ::rerouted]} { incr ::rerouted }
                }
            }
            incr removed
        }
    }
    return $removed
}

# A tree leaf that drives nothing but one SRAM port's clock pins serves as
# that port's buffer and is sized in place. R36 carried seven such leaves,
# each with an SRAM clock buffer behind it, where the leaf alone toggled up
# to 0.015 mW.
proc sram_port_leaf {net} {
    set driver ""
    set port ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
            continue
        }
        if {![[[$term getInst] getMaster] isBlock]} { return "" }
        set name "[[$term getInst] getName]/[regsub {_BIST_CLK$} [[$term getMTerm] getName] _CLK]"
        if {$port ne "" && $port ne $name} { return "" }
        set port $name
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} { return "" }
    return $driver
}

proc balance_sram_clocks {{reparent 0}} {
    set windows [register_windows]
    set index [next_sram_buffer_index]
    foreach sink [clock_sinks clk] {
        lassign $sink pin kind
        if {$kind ne "sram" || [string match *_BIST_CLK [get_full_name $pin]]} { continue }
        if {[lindex [window_miss $pin $windows] 0] == 0.0} { continue }
        set term [sta::sta_to_db_pin $pin]
        set net [$term getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver ne "" && [string match sram_clock_delay_* [$driver getName]]} { continue }

        # A leaf of the port's own is sized first, never below the tree
        # builder's size: a buf_1 leaf on a port's pins slowed their clock
        # edge so much that the SRAM's hold time at its inputs rose by
        # 0.3 ns, past what hold repair could add.
        set leaf [sram_port_leaf $net]
        if {$leaf ne ""} {
            set sizes [lrange $::clock_balance_sizes [lsearch -exact $::clock_balance_sizes [[$leaf getMaster] getName]] end]
            set cell [choose_sram_buffer $leaf $pin $windows $sizes]
            lassign [window_miss $pin $windows] miss distance
            puts [format "SRAM clock: %s on its own leaf %s, %s, %.3f ns outside the registers' window" \
                [get_full_name $pin] [$leaf getName] $cell $miss]
            if {$miss == 0.0} { continue }
        }

        # The port's BIST clock pin stays on the net of its clock pin
        set loads [list [get_full_name $pin]]
        set twin [regsub {_CLK$} [get_full_name $pin] _BIST_CLK]
        if {[llength [get_pins -quiet $twin]]} {
            if {[[[sta::sta_to_db_pin [get_pins $twin]] getNet] getId] != [$net getId]} {
                error "SRAM clock: $twin is not on the net of [get_full_name $pin]"
            }
            lappend loads $twin
        }
        lassign [$term getAvgXY] found x y
        set name sram_clock_delay_$index
        insert_buffer -load_pins $loads -buffer_cell [lindex $::clock_balance_sizes 0] \
            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
            -buffer_name $name -net_name $name
        incr index
    }
    foreach inst [sram_clock_buffers] {
        set load ""
        foreach term [[[$inst findITerm X] getNet] getITerms] {
            if {![$term isOutputSignal] && ![string match *_BIST_CLK [[$term getMTerm] getName]]} { set load $term }
        }
        set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set cell [choose_sram_buffer $inst $pin $windows]
        lassign [window_miss $pin $windows] miss distance
        if {$miss > 0.0 && $reparent && [reparent_sram_buffer $inst $pin $windows $miss]} {
            set cell "[[$inst getMaster] getName] from another net"
            lassign [window_miss $pin $windows] miss distance
        }
        if {$miss > 0.0 && [bypass_sram_buffer $inst $pin $windows $miss]} {
            set cell "no buffer"
            lassign [window_miss $pin $windows] miss distance
        }
        puts [format "SRAM clock: %s %s, %.3f ns outside the registers' window, %.3f ns from their mean" \
            [get_full_name $pin] $cell $miss $distance]
    }
}

# On the routed block a pin that stays outside the window at every size is
# fed from another net of the free core tree near it. The tree builder can
# put an SRAM's clock pins on a leaf whose parent serves registers on the
# SRAM's far side, so that the leaf's wire runs round the macro (the FIFO's
# pins came 0.06 ns late so). Candidates are the nets that a tree buffer
# drives within a reach of the pin, with room under the fanout limit. At
# the tree stage moving loads between the tree's nets unbalanced other
# branches, so only the ECO stage does it.
proc free_tree_net {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                return [expr {[$bterm getName] eq "clk"}]
            }
            return 0
        }
        if {[[$driver getMaster] getName] eq $::clock_gate_cell} { return 0 }
        set input ""
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
                set input $term
            }
        }
        if {$input eq ""} { return 0 }
        set net [$input getNet]
    }
}

proc reparent_sram_buffer {inst pin windows miss} {
    set input [$inst findITerm A]
    set original_net [$input getNet]
    set original_cell [[$inst getMaster] getName]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    set reach [expr {round($::sram_clock_reach * $::dbu)}]
    set best [list $original_net $original_cell $miss [lindex [window_miss $pin $windows] 1]]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getId] == [$original_net getId]} { continue }
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term } else { incr loads }
        }
        if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} { continue }
        if {$loads + 1 > $::cts_cluster_size} { continue }
        lassign [$driver getAvgXY] found dx dy
        if {abs($dx - $px) + abs($dy - $py) > $reach || ![free_tree_net $net]} { continue }
        $input disconnect
        $input connect $net
        set cell [choose_sram_buffer $inst $pin $windows]
        lassign [window_miss $pin $windows] trial distance
        if {$trial < [lindex $best 2] - 1e-6 || ($trial <= [lindex $best 2] + 1e-6 && $distance < [lindex $best 3])} {
            set best [list $net $cell $trial $distance]
        }
    }
    lassign $best net cell trial distance
    $input disconnect
    $input connect $net
    replace_cell [$inst getName] $cell
    if {[$net getId] == [$original_net getId]} { return 0 }
    foreach changed [list $original_net $net] {
        set wire [$changed getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            if {[info exists ::rerouted]} { incr ::rerouted }
        }
    }
    puts "SRAM clock: [get_full_name $pin] fed from [$net getName]"
    return 1
}

# A buffer added while the pin was early can leave it late once the wires
# are routed, at any size. The buffer is then taken out if the pins come
# nearer the window on the buffer's input net, within the fanout limit.
proc bypass_sram_buffer {inst pin windows miss} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [lmap term [$output getITerms] { if {[$term isOutputSignal]} { continue } ; set term }]
    set count 0
    foreach term [$input getITerms] {
        if {![$term isOutputSignal]} { incr count }
    }
    if {$count - 1 + [llength $loads] > $::cts_cluster_size} { return 0 }
    foreach term $loads {
        $term disconnect
        $term connect $input
    }
    set bypassed [lindex [window_miss $pin $windows] 0]
    if {$bypassed < $miss - 1e-6} {
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        if {![llength [$output getITerms]]} { odb::dbNet_destroy $output }
        # The input net has new pins, so a routed one is routed again
        set wire [$input getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            if {[info exists ::rerouted]} { incr ::rerouted }
        }
        return 1
    }
    foreach term $loads {
        $term disconnect
        $term connect $output
    }
    return 0
}
