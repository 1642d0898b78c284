# Delay chain between the AXI4-Lite clock port and the root of its tree

# The AXI4-Lite tree drives 223 registers in three levels and ends over a
# nanosecond before the core's tree. Buffers between the port and its root
# delay it until the mean insertion delays of the two clocks meet. The chain
# is adjusted one buffer at a time, for as long as the worse corner gains,
# once on the placement and again on the global routes, and a last time on
# the extracted wires of the routed block.

# Mean insertion delay of clk's registers less that of s_axil_aclk's, by
# corner; the SRAM clock pins, which run ahead by their schedule, are left
# out. With "extracted" the parasitics already read are used.
proc insertion_gaps {estimate} {
    if {$estimate ne "extracted"} {
        estimate_parasitics -$estimate
    }
    set gaps {}
    foreach corner [function_corners] {
        set means {}
        foreach clock {clk s_axil_aclk} {
            set arrivals [lmap sink [clock_sinks $clock] {
                if {[lindex $sink 1] ne "register"} { continue }
                sink_arrival [lindex $sink 0] $clock $corner
            }]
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

    # Where the latest leaves are late for a wire that their own size does
    # not move, the tree buffer that drives them is sized, for as long as
    # the spread falls. It moves every leaf below it, so the spread is
    # judged over all the registers again.
    set sized {}
    while {$high - $low > $aim} {
        set late ""
        dict for {leaf values} $arrivals {
            if {[lindex [summary $values] 2] >= $high - 1e-6} { set late $leaf }
        }
        set parent [net_driver [[[$::block findInst $late] findITerm A] getNet]]
        if {$parent eq "" || ![string match clkbuf_* [$parent getName]] || [dict exists $sized [$parent getName]]} { break }
        dict set sized [$parent getName] 1
        set original [[$parent getMaster] getName]
        set best [list $original [expr {$high - $low}] $arrivals]
        foreach cell $::clock_leaf_sizes {
            if {$cell eq $original} { continue }
            replace_cell [$parent getName] $cell
            set trial {}
            dict for {leaf pins} $leaves {
                dict set trial $leaf [lmap pin $pins { sink_arrival $pin clk slow }]
            }
            lassign [summary [concat {*}[dict values $trial]]] n trial_low trial_high trial_mean
            if {$trial_high - $trial_low < [lindex $best 1] - 0.002} {
                set best [list $cell [expr {$trial_high - $trial_low}] $trial]
            }
        }
        lassign $best cell spread arrivals
        replace_cell [$parent getName] $cell
        if {$cell eq $original} { break }
        puts [format "Clock tree: %s above the latest leaf %s to %s, spread %.3f ns" [$parent getName] $original $cell $spread]
        lassign [summary [concat {*}[dict values $arrivals]]] count low high mean
    }
    puts [format "Clock leaves: core registers %.3f to %.3f ns at the slow corner, spread %.3f ns" $low $high [expr {$high - $low}]]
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
            if {![string match clkbuf_* [$inst getName]] && ![string match sram_clock_delay_* [$inst getName]]
                    && ![string match sram_clock_tap_* [$inst getName]] && ![string match sram_clock_trunk_* [$inst getName]]} { continue }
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


# SRAM clock schedule
# The kit's SRAMs need 0.3 to 0.4 ns of hold at their address, data and
# BIST inputs at the fast corner (0.7 to 1.0 ns at the slow one), which the
# registers beside them met only with delay cells while the SRAM clock pins
# sat inside the registers' window. Each SRAM port's clock pin, with the
# BIST clock pin on its net, is now driven by a tap buffer of its own from a
# net of the ungated core tree, so that it arrives a planned offset ahead of
# the core registers' mean insertion delay at every corner. The offsets,
# the arrival tolerance and the clock slew caps are in
# flow/sram_clock_schedule.tcl, which scripts/derive_sram_offsets.py
# derives from the timing at the ports' pins. The offset is made of the
# tree's buffers and wire only, never of delay cells.
source [file join [file dirname [info script]] sram_clock_schedule.tcl]

# A net of the core tree above every clock gate, fed from the clock port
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

proc register_means {} {
    set means {}
    foreach corner [function_corners] {
        set arrivals [lmap sink [clock_sinks clk] {
            if {[lindex $sink 1] ne "register"} { continue }
            sink_arrival [lindex $sink 0] clk $corner
        }]
        dict set means $corner [lindex [summary $arrivals] 3]
    }
    return $means
}

# Rising clock slew at a pin at a corner, the later of its early and late
proc pin_slew {pin corner} {
    with_output_to_variable result [list report_slews -scenes $corner -digits 4 $pin]
    if {![regexp {\^ ([0-9.]+):([0-9.]+)} $result -> early late]} {
        error "no rising slew at [get_full_name $pin] ($corner): $result"
    }
    expr {max($early, $late)}
}

proc sram_schedule_value {port key} {
    if {![dict exists $::sram_clock_schedule $port $key]} {
        error "the SRAM clock schedule gives no $key for $port"
    }
    dict get $::sram_clock_schedule $port $key
}

# How far a port's clock pin lies from its planned arrival, by corner, in
# ns (late above zero), and its worst share of the tolerance, with the
# slew caps
proc sram_schedule_miss {port means} {
    lassign $port inst letter
    set pin [get_pins $inst/${letter}_CLK]
    set errors {}
    set share 0.0
    foreach corner [dict keys $means] {
        set target [expr {[dict get $means $corner] - [sram_schedule_value $port $corner]}]
        set error [expr {[sink_arrival $pin clk $corner] - $target}]
        dict set errors $corner $error
        if {$error > 0} {
            set tolerance [dict get $::sram_clock_tolerance $corner]
        } else {
            set tolerance [sram_schedule_value $port early_$corner]
        }
        set share [expr {max($share, abs($error) / $tolerance)}]
        if {$corner in {slow fast}} {
            set slew [pin_slew $pin $corner]
            set cap [sram_schedule_value $port slew_$corner]
            if {$slew > $cap} {
                set share [expr {max($share, 1.0 + ($slew - $cap) / $cap)}]
                dict set errors slew_$corner $slew
            }
        }
    }
    list $share $errors
}

# The buffer that drives a port's clock pins: its tap, or the tap's second
# buffer beside the pins
proc sram_tap {port} {
    lassign $port inst letter
    set term [[$::block findInst $inst] findITerm ${letter}_CLK]
    set driver [net_driver [$term getNet]]
    if {$driver ne "" && [string match sram_clock_tap_* [$driver getName]]} { return $driver }
    return ""
}

# A net that clocks a register directly, a leaf of the core tree
proc drives_registers {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { continue }
        set master [[$term getInst] getMaster]
        if {[$master isBlock] || [$master getName] eq $::clock_gate_cell} { continue }
        if {[$master isSequential]} { return 1 }
    }
    return 0
}

# The nets of the ungated tree from which a port's tap may be fed: driven
# by a tree buffer, with room under the fanout limit, and arriving early
# enough at the slow corner for a buffer and its wire to reach the target
proc sram_tap_candidates {target_slow exclude min_delay max_delay} {
    set candidates {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getId] in $exclude} { continue }
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term } else { incr loads }
        }
        if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} { continue }
        if {$loads + 1 > $::cts_cluster_size || ![free_tree_net $net]} { continue }
        if {[drives_registers $net] || [$net getId] in $::sram_tap_excluded_nets} { continue }
        set at [sink_arrival [get_pins [[$driver getInst] getName]/X] clk slow]
        if {$at > $target_slow - $min_delay || $at < $target_slow - $max_delay} { continue }
        lappend candidates [list $net $at]
    }
    return $candidates
}

# The tap goes beside the pin of its net nearest the port's clock pin, where
# the net's wire already runs, so that its own wire is short
proc move_tap {tap net px py} {
    set input [$tap findITerm A]
    $input disconnect
    $input connect $net
    set best {}
    foreach term [$net getITerms] {
        if {[[$term getInst] getId] == [$tap getId]} { continue }
        lassign [$term getAvgXY] found x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
    lassign $best distance x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    return [expr {$distance / double($::dbu)}]
}

# Each port gets its tap: every candidate net at every tap size is timed
# with the placement's wires, and the one that brings the pin nearest its
# planned arrival at both corners within the slew caps wins. Among those
# within the tolerance the latest net, the lowest in the tree, is taken, so
# that the clock path that the port shares with its registers stays as long
# as the offset allows.
proc schedule_sram_clocks {} {
    set means [register_means]
    set index [next_tap_index]
    # Taps sit above the leaves and off the core tree's first buffer, whose
    # net feeds the whole core tree
    set ::sram_tap_excluded_nets [list [[clock_root_net] getId] [[[[clock_root_load] getInst] findITerm X] getNet] getId]]
    # The earliest ports first, since the few nets early enough for them
    # have little room under the fanout limit
    set ports [lsort -decreasing -command {apply {{a b} {
        expr {[dict get $::sram_clock_schedule $a slow] < [dict get $::sram_clock_schedule $b slow] ? -1 :
              [dict get $::sram_clock_schedule $a slow] > [dict get $::sram_clock_schedule $b slow]}
    }}} [sram_ports_on tap]]
    foreach port $ports {
        lassign $port inst letter
        set clock [[$::block findInst $inst] findITerm ${letter}_CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "SRAM clock schedule: no clock pin ${letter}_CLK on $inst" }
        set loads [list $inst/${letter}_CLK]
        set twin [$::block findITerm $inst/${letter}_BIST_CLK]
        if {$twin ne "NULL" && [$twin getNet] ne "NULL"} {
            if {[[$twin getNet] getId] != [[$clock getNet] getId]} {
                error "SRAM clock: $inst/${letter}_BIST_CLK is not on the net of $inst/${letter}_CLK"
            }
            lappend loads $inst/${letter}_BIST_CLK
        }
        set old_net [$clock getNet]
        set target_slow [expr {[dict get $means slow] - [sram_schedule_value $port slow]}]
        set candidates [sram_tap_candidates $target_slow [list [$old_net getId]] $::sram_tap_min_delay $::sram_tap_max_delay]

        lassign [$clock getAvgXY] found x y
        set name sram_clock_tap_$index
        set tap [place_clock_buffer $name [lindex $::sram_tap_sizes 0] [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [clock_root_net]]
        move_sram_pins $port [[$tap findITerm X] getNet]
        incr index

        set best {}
        foreach candidate $candidates {
            lassign $candidate net at
            move_tap $tap $net $x $y
            estimate_parasitics -placement
            foreach cell $::sram_tap_sizes {
                replace_cell [$tap getName] $cell
                lassign [sram_schedule_miss $port $means] share errors
                if {[better_tap $best $share $at]} {
                    set best [list $share $at $net $cell {} $errors]
                }
            }
        }

        # A net far from the port reaches it through a second buffer beside
        # the pins, which keeps the edge at the pins sharp over the long
        # wire, from nets earlier by that buffer's delay
        if {$best eq {} || [lindex $best 0] > 1.0} {
            set near_name ${name}_near
            insert_buffer -load_pins $loads -buffer_cell [lindex $::sram_tap_near_sizes 0] \
                -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
                -buffer_name $near_name -net_name $near_name
            set near [net_driver [$clock getNet]]
            $near rename $near_name
            [[$near findITerm X] getNet] rename ${near_name}_net
            [[$near findITerm X] getNet] setSigType CLOCK
            set far [sram_tap_candidates $target_slow [list [$old_net getId]] $::sram_tap_near_min_delay $::sram_tap_near_max_delay]
            set best_near {}
            foreach candidate $far {
                lassign $candidate net at
                move_tap $tap $net $x $y
                estimate_parasitics -placement
                foreach cell $::sram_tap_sizes {
                    replace_cell [$tap getName] $cell
                    foreach near_cell $::sram_tap_near_sizes {
                        replace_cell [$near getName] $near_cell
                        lassign [sram_schedule_miss $port $means] share errors
                        if {[better_tap $best_near $share $at]} {
                            set best_near [list $share $at $net $cell $near_cell $errors]
                        }
                    }
                }
            }
            if {$best_near ne {} && ($best eq {} || [lindex $best_near 0] < [lindex $best 0] - 1e-6)} {
                set best $best_near
            } else {
                # The second buffer comes out again
                set near_net [[$near findITerm X] getNet]
                foreach pin $loads {
                    set term [$::block findITerm $pin]
                    $term disconnect
                    $term connect [[$tap findITerm X] getNet]
                }
                [$near findITerm A] disconnect
                [$near findITerm X] disconnect
                odb::dbInst_destroy $near
                odb::dbNet_destroy $near_net
            }
        }
        if {$best eq {}} { error "SRAM clock schedule: no tree net can feed $port" }
        lassign $best share at net cell near_cell errors
        set distance [move_tap $tap $net $x $y]
        replace_cell [$tap getName] $cell
        if {$near_cell ne ""} {
            replace_cell ${name}_near $near_cell
            set cell "$cell and $near_cell beside the pins"
        }
        estimate_parasitics -placement
        puts [format "SRAM clock: %s fed by %s %s from %s (%.3f ns at the slow corner, %.0f um away), %.2f of the tolerance: %s" \
            $port $name $cell [$net getName] $at $distance $share $errors]
    }
    remove_empty_clock_buffers
}

# A tap is better when it comes within the tolerance where the best so far
# did not; among taps within it, when its net is later, lower in the tree;
# among taps outside it, when it comes nearer
proc better_tap {best share at} {
    if {$best eq {}} { return 1 }
    lassign $best best_share best_at
    set within [expr {$share <= 1.0}]
    set best_within [expr {$best_share <= 1.0}]
    if {$within != $best_within} { return $within }
    if {$within} { return [expr {$at > $best_at + 1e-6}] }
    return [expr {$share < $best_share - 1e-6}]
}

# On the routed block each tap is sized again on the extracted wires, which
# keeps its wires, so that the pin comes nearest its planned arrival: the
# buffer that drives the pins and, where there are two, the tap before it.
# The routed wires read faster than the placement's estimate of them.
proc tune_sram_taps {} {
    set means [register_means]
    foreach port [dict keys $::sram_clock_schedule] {
        set driver [sram_tap $port]
        if {$driver eq ""} { error "SRAM clock schedule: $port has no tap" }
        set stages [list $driver]
        set before [net_driver [[$driver findITerm A] getNet]]
        if {[string match *_near [$driver getName]] || [string match sram_clock_tap_*_stage_* [$before getName]]} {
            lappend stages $before
        }
        set best {}
        set trials {{}}
        foreach stage $stages {
            set next {}
            foreach trial $trials {
                foreach cell $::sram_tap_tune_sizes {
                    lappend next [concat $trial [list [list $stage $cell]]]
                }
            }
            set trials $next
        }
        foreach trial $trials {
            foreach choice $trial {
                lassign $choice stage cell
                replace_cell [$stage getName] $cell
            }
            lassign [sram_schedule_miss $port $means] share errors
            if {$best eq {} || $share < [lindex $best 1] - 1e-6} {
                set best [list $trial $share $errors]
            }
        }
        lassign $best trial share errors
        set cells {}
        foreach choice $trial {
            lassign $choice stage cell
            replace_cell [$stage getName] $cell
            lappend cells "[$stage getName] $cell"
        }
        puts [format "SRAM clock: %s taps %s, %.2f of the tolerance: %s" $port [join $cells {, }] $share $errors]
    }
}

# SRAM clock trunk
# The ports whose common point with their registers is the clock root's net
# take their clock from a trunk of their own: branches of clock buffers
# along the data flow to each SRAM, which leave the root's net beside the
# core tree's first buffer and never pass a core tree buffer. Each
# port ends on a tap buffer beside its pins, behind as many stage buffers as
# its planned arrival needs. Short hops keep the trunk's delay in its cells,
# so that it scales from the fast to the slow corner nearly as the core tree
# does.
proc sram_ports_on {common} {
    set ports {}
    dict for {port values} $::sram_clock_schedule {
        if {![dict exists $values common]} { error "the SRAM clock schedule gives no common point for $port" }
        if {[dict get $values common] eq $common} { lappend ports $port }
    }
    return $ports
}

proc next_tap_index {} {
    set index 0
    foreach inst [$::block getInsts] {
        if {[regexp {^sram_clock_tap_(\d+)$} [$inst getName] -> number]} {
            set index [expr {max($index, [scan $number %d] + 1)}]
        }
    }
    return $index
}

proc place_clock_buffer {name cell x y input_net} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell" }
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A port's clock pin and its BIST twin onto a net; the net they leave is
# taken out once nothing is left on it
proc move_sram_pins {port net} {
    lassign $port inst letter
    foreach pin [list ${letter}_CLK ${letter}_BIST_CLK] {
        set term [$::block findITerm $inst/$pin]
        if {$term eq "NULL"} { continue }
        set old [$term getNet]
        $term disconnect
        $term connect $net
        if {$old ne "NULL" && ![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
}

# The SRAMs with their halos, as boxes in um
proc macro_boxes {} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] / double($::dbu) - $::macro_halo}] [expr {[$box yMin] / double($::dbu) - $::macro_halo}] \
            [expr {[$box xMax] / double($::dbu) + $::macro_halo}] [expr {[$box yMax] / double($::dbu) + $::macro_halo}]]
    }
    return $boxes
}

# A point inside a macro's halo moves to the nearest point outside it
proc clear_of_macros {x y} {
    foreach box [macro_boxes] {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} { continue }
        set moves [list [list [expr {$x0 - 2.0}] $y [expr {$x - $x0}]] [list [expr {$x1 + 2.0}] $y [expr {$x1 - $x}]] \
            [list $x [expr {$y0 - 2.0}] [expr {$y - $y0}]] [list $x [expr {$y1 + 2.0}] [expr {$y1 - $y}]]]
        lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
    list $x $y
}

# Length of a straight segment that runs over the macros
proc length_over_macros {x0 y0 x1 y1} {
    set over 0.0
    foreach box [macro_boxes] {
        lassign $box bx0 by0 bx1 by1
        if {$y0 == $y1 && $y0 > $by0 && $y0 < $by1} {
            set over [expr {$over + max(0.0, min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0))}]
        } elseif {$x0 == $x1 && $x0 > $bx0 && $x0 < $bx1} {
            set over [expr {$over + max(0.0, min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0))}]
        }
    }
    return $over
}

# The point outside a port's SRAM facing its clock pins
proc sram_port_point {port} {
    lassign $port inst letter
    set term [$::block findITerm $inst/${letter}_CLK]
    lassign [$term getAvgXY] found px py
    set px [expr {$px / double($::dbu)}]
    set py [expr {$py / double($::dbu)}]
    set box [[$::block findInst $inst] getBBox]
    set gap [expr {$::macro_halo + $::sram_trunk_pin_gap}]
    set edges [list \
        [list [expr {abs($py - [$box yMax] / double($::dbu))}] $px [expr {$py + $gap}]] \
        [list [expr {abs($py - [$box yMin] / double($::dbu))}] $px [expr {$py - $gap}]] \
        [list [expr {abs($px - [$box xMax] / double($::dbu))}] [expr {$px + $gap}] $py] \
        [list [expr {abs($px - [$box xMin] / double($::dbu))}] [expr {$px - $gap}] $py]]
    lrange [lindex [lsort -real -index 0 $edges] 0] 1 2
}

# One leg of a branch: buffers at most a hop apart on an L from a trunk
# buffer to a point, its corner on the side with less wire over the macros.
# Returns the new buffers, the last one at the point.
proc trunk_leg {from x y cell} {
    lassign [$from getLocation] fx fy
    set fx [expr {$fx / double($::dbu)}]
    set fy [expr {$fy / double($::dbu)}]
    set corners [list [list $x $fy] [list $fx $y]]
    set best {}
    foreach corner $corners {
        lassign $corner cx cy
        set over [expr {[length_over_macros $fx $fy $cx $cy] + [length_over_macros $cx $cy $x $y]}]
        if {$best eq {} || $over < [lindex $best 0]} { set best [list $over $cx $cy] }
    }
    lassign $best over cx cy
    set first [expr {abs($cx - $fx) + abs($cy - $fy)}]
    set length [expr {$first + abs($x - $cx) + abs($y - $cy)}]
    set hops [expr {max(1, int(ceil($length / $::sram_trunk_hop)))}]
    set driver $from
    set buffers {}
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set along [expr {$length * $hop / double($hops)}]
        if {$along <= $first} {
            set share [expr {$first > 0 ? $along / $first : 1.0}]
            set bx [expr {$fx + ($cx - $fx) * $share}]
            set by [expr {$fy + ($cy - $fy) * $share}]
        } else {
            set rest [expr {$length - $first}]
            set share [expr {$rest > 0 ? ($along - $first) / $rest : 1.0}]
            set bx [expr {$cx + ($x - $cx) * $share}]
            set by [expr {$cy + ($y - $cy) * $share}]
        }
        set name sram_clock_trunk_[incr ::trunk_index]
        set driver [place_clock_buffer $name $cell $bx $by [[$driver findITerm X] getNet]]
        lappend buffers $driver
    }
    return $buffers
}

proc distance_to {inst x y} {
    lassign [$inst getLocation] ix iy
    expr {abs($ix / double($::dbu) - $x) + abs($iy / double($::dbu) - $y)}
}

# A port's stage buffers between its branch and its tap, k of them
proc set_tap_stages {tap count} {
    set name [$tap getName]
    set input [$tap findITerm A]
    set net [$input getNet]
    while {[net_driver $net] ne "" && [string match ${name}_stage_* [[net_driver $net] getName]]} {
        set stage [net_driver $net]
        set upstream [[$stage findITerm A] getNet]
        [$stage findITerm A] disconnect
        [$stage findITerm X] disconnect
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $net
        set net $upstream
    }
    $input disconnect
    lassign [$tap getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set stage [place_clock_buffer ${name}_stage_$index $::sram_trunk_stage_cell \
            [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $net]
        set net [[$stage findITerm X] getNet]
    }
    $input connect $net
}

# A trial is better when the port comes within its tolerance where the best
# did not; among trials within it, when it comes nearer its fast plan, late
# by less than the fast tolerance
proc better_trunk_trial {best share errors} {
    if {$best eq {}} { return 1 }
    lassign $best best_share best_error
    set error [expr {abs([dict get $errors fast])}]
    set within [expr {$share <= 1.0}]
    set best_within [expr {$best_share <= 1.0}]
    if {$within != $best_within} { return $within }
    if {$within} { return [expr {$error < $best_error - 0.002}] }
    return [expr {$share < $best_share - 1e-6}]
}

proc build_sram_trunk {} {
    set means [register_means]
    set ports [sram_ports_on root]
    if {![llength $ports]} { return }
    set ::trunk_index 0
    set root [clock_root_load]
    lassign [$root getAvgXY] found tx ty

    # Branches, each from a head buffer on the root's net beside the core
    # tree's first buffer, and each leg leaving from the branch's buffer
    # nearest its SRAM
    # The farthest SRAM's leg is laid first, straight from the head, and the
    # nearer ones join it. Laid the other way, a near leg just over a hop
    # long took two buffers, and the far port behind it one buffer more than
    # its distance needs, which left it late at every corner.
    set index [next_tap_index]
    set taps {}
    set heads {}
    foreach {branch macros} $::sram_trunk_branches {
        set head [place_clock_buffer sram_clock_trunk_[incr ::trunk_index] $::sram_trunk_cell \
            [expr {$tx / double($::dbu)}] [expr {$ty / double($::dbu)}] [$root getNet]]
        lappend heads [$head getName]
        set branch_buffers [list $head]
        set legs {}
        foreach macro $macros {
            set macro_ports [lmap port $ports { if {[lindex $port 0] ne $macro} continue; set port }]
            if {![llength $macro_ports]} { continue }
            lassign [sram_port_point [lindex $macro_ports 0]] x y
            lappend legs [list [distance_to $head $x $y] $macro $macro_ports]
        }
        foreach leg_order [lsort -real -decreasing -index 0 $legs] {
            lassign $leg_order distance macro macro_ports
            lassign [sram_port_point [lindex $macro_ports 0]] x y
            set from ""
            foreach inst $branch_buffers {
                if {$from eq "" || [distance_to $inst $x $y] < [distance_to $from $x $y]} { set from $inst }
            }
            set leg [trunk_leg $from $x $y $::sram_trunk_cell]
            set last [lindex $leg end]
            lappend branch_buffers {*}$leg
            foreach port $macro_ports {
                lassign [sram_port_point $port] px py
                set tap [place_clock_buffer sram_clock_tap_$index [lindex $::sram_trunk_tap_sizes 0] $px $py [[$last findITerm X] getNet]]
                move_sram_pins $port [[$tap findITerm X] getNet]
                dict set taps $port [list $tap $branch]
                incr index
            }
        }
    }
    foreach port $ports {
        if {![dict exists $taps $port]} { error "SRAM clock trunk: no branch reaches $port" }
    }

    # A leg's last buffer that drives only its port's tap, a few microns
    # away, adds a buffer's delay and nothing else, so the tap takes its
    # place at the end of the hop
    set bypassed 0
    foreach port $ports {
        set input [[lindex [dict get $taps $port] 0] findITerm A]
        set net [$input getNet]
        set last [net_driver $net]
        if {$last eq "" || ![string match sram_clock_trunk_* [$last getName]] || [llength [$net getITerms]] != 2} { continue }
        set upstream [[$last findITerm A] getNet]
        $input disconnect
        [$last findITerm A] disconnect
        [$last findITerm X] disconnect
        odb::dbInst_destroy $last
        odb::dbNet_destroy $net
        $input connect $upstream
        incr bypassed
    }
    puts "SRAM clock trunk: $bypassed taps in place of their leg's last buffer"
    estimate_parasitics -placement

    # Sizes of each branch's buffers: the smallest that brings none of the
    # branch's ports late at the fast corner with no stage and the largest
    # tap, or else the least late
    # The heads keep their size. They load the clock root's net beside the
    # core tree, and two heads of buf_16 made the core registers 0.016 to
    # 0.019 ns later at the tree stage, a delay that hardly grows from the
    # fast to the slow corner and so pulls the two clocks' means apart.
    foreach port $ports { replace_cell [[lindex [dict get $taps $port] 0] getName] [lindex $::sram_trunk_tap_sizes end] }
    foreach {branch macros} $::sram_trunk_branches {
        set branch_ports [lmap port $ports { if {[lindex [dict get $taps $port] 1] ne $branch} continue; set port }]
        if {![llength $branch_ports]} { continue }
        set hops [lmap inst [$::block getInsts] {
            if {![string match sram_clock_trunk_* [$inst getName]] || [$inst getName] in $heads} continue
            set on 0
            foreach port $branch_ports {
                if {[on_clock_path $inst [lindex [dict get $taps $port] 0]]} { set on 1 }
            }
            if {!$on} continue
            set inst
        }]
        set best {}
        set sizes [expr {[llength $hops] ? $::sram_trunk_sizes : $::sram_trunk_cell}]
        foreach cell $sizes {
            foreach inst $hops { replace_cell [$inst getName] $cell }
            set late [tcl::mathfunc::max {*}[lmap port $branch_ports {
                lassign [sram_schedule_miss $port $means] share errors
                dict get $errors fast
            }]]
            if {$late <= 0} {
                set best [list $cell $late]
                break
            }
            if {$best eq {} || $late < [lindex $best 1] - 0.002} { set best [list $cell $late] }
        }
        lassign $best cell late
        foreach inst $hops { replace_cell [$inst getName] $cell }
        puts [format "SRAM clock trunk: branch %s, head and %d buffers, %s, latest port %+.3f ns at the fast corner" $branch [llength $hops] $cell $late]
    }

    # Each port's stages and tap size, nearest its fast plan
    foreach port $ports {
        set tap [lindex [dict get $taps $port] 0]
        set best {}
        for {set count 0} {$count <= $::sram_trunk_max_stages} {incr count} {
            set_tap_stages $tap $count
            estimate_parasitics -placement
            set early 0
            foreach cell $::sram_trunk_tap_sizes {
                replace_cell [$tap getName] $cell
                lassign [sram_schedule_miss $port $means] share errors
                if {[better_trunk_trial $best $share $errors]} {
                    set best [list $share [expr {abs([dict get $errors fast])}] $count $cell $errors]
                }
                if {[dict get $errors fast] < 0} { set early 1 }
            }
            if {!$early} { break }
        }
        lassign $best share error count cell errors
        set_tap_stages $tap $count
        replace_cell [$tap getName] $cell
        estimate_parasitics -placement
        lassign [sram_schedule_miss $port $means] share errors
        puts [format "SRAM clock: %s on the trunk's %s branch by %s %s behind %d stages, %.2f of the tolerance: %s" \
            $port [lindex [dict get $taps $port] 1] [$tap getName] $cell $count $share $errors]
    }
}

# Whether a clock buffer lies on the clock path to another
proc on_clock_path {inst target} {
    set current $target
    while {1} {
        set net [[$current findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
        set current [net_driver $net]
        if {$current eq ""} { return 0 }
        if {[$current getId] == [$inst getId]} { return 1 }
        if {[$current findITerm A] eq "NULL"} { return 0 }
    }
}
