# ECO on the routed block: last setup, hold, slew and capacitance repair on the extracted wires

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_clocks.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set_dont_use $dont_use_cells
load_shift_mode
propagate_clocks
check_constraints 8_eco
set start [clock seconds]

set_dont_touch [get_cells scan_enable_buffer_*]
set_dont_touch [get_nets {scan_en scan_enable_*}]

# Extracted wires of the routed block at each corner, the typical one
# included
extract_corners 8_eco

# Worst slack of each check over every scene of both modes, in ns, and the
# slew and capacitance limits missed or kept with less than the fill's share
# in hand
proc worst_slacks {} {
    set setup 1e9
    set hold 1e9
    foreach scene [sta::scenes] {
        set setup [expr {min($setup, [sta::worst_slack_scene $scene max] * 1e9)}]
        set hold [expr {min($hold, [sta::worst_slack_scene $scene min] * 1e9)}]
    }
    list $setup $hold
}

proc electrical_misses {} {
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {[sta::max_slew_check_slack_limit] < $::eco_slew_margin / 100.0} { incr misses }
    if {[sta::max_capacitance_check_slack_limit] < $::eco_cap_margin / 100.0} { incr misses }
    return $misses
}

proc cell_list {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_fill_* [$master getName]]} { continue }
        dict set cells [$inst getName] [$master getName]
    }
    return $cells
}

# Legalize the new and resized cells only, route every net on them again
# and extract the block anew
proc reroute_changes {cells_round} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_round $name] && [dict get $cells_round $name] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_round $name] && [dict get $cells_round $name] eq [[$inst getMaster] getName]} { continue }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr ::rerouted
            }
        }
    }
    global_route -end_incremental
    route_details
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    check_supplies 8_eco
    extract_corners 8_eco
}

# Delay cells by hand
# Hold repair finds no room for more cells in the crowded rows at some SRAM
# pins (R48), and leaves those ends under the margin round after round.
# Such an end gets a delay cell in front of the last input on its path whose
# net hold repair may change, which is the end's own pin unless the pin's
# net is kept out of repair. Legalization places the cell at the nearest
# free site, where its longer wire only adds delay. An end whose setup slack
# could not take the cell's delay at the slow corner is left as it is.
# An end that sits on the core reset's tree gets the cell at its own pin,
# on a branch of its own, so that the shared tree keeps its delay.
proc pad_point {path held_nets branch_nets} {
    set end [$::block findITerm [string map {\\ {}} [get_full_name [get_property $path endpoint]]]]
    if {$end ne "NULL" && [$end getNet] in $branch_nets} {
        return [get_property $path endpoint]
    }
    set points [lreverse [get_property $path points]]
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} { continue }
        set term [$::block findITerm [string map {\\ {}} [get_full_name $pin]]]
        if {$term eq "NULL"} { return "" }
        set net [$term getNet]
        if {$net ne "NULL" && $net ni $held_nets && ![$net isDoNotTouch]} {
            return $pin
        }
    }
    return ""
}

proc pad_hold_ends {margin held_nets branch_nets} {
    set padded {}
    set ends {}
    foreach scene [sta::scenes] {
        set_mode [sta::scene_mode_name $scene]
        foreach path [find_timing_paths -path_delay min -scene [$scene name] -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin] {
            set end [get_full_name [get_property $path endpoint]]
            if {$end in $ends} { continue }
            lappend ends $end
            set setup [lindex [find_timing_paths -path_delay max -to [get_property $path endpoint] -group_path_count 1] 0]
            if {$setup eq "" || [get_property $setup slack] < $::eco_setup_margin + $::eco_pad_setup_room} { continue }
            set pin [pad_point $path $held_nets $branch_nets]
            if {$pin eq ""} { continue }
            set index [llength $padded]
            set net [[$::block findITerm [string map {\\ {}} [get_full_name $pin]]] getNet]
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            insert_buffer -buffer_cell $::eco_pad_cell -load_pins [list $pin] \
                -buffer_name eco_hold_${::rounds}_$index -net_name eco_hold_net_${::rounds}_$index
            $net setDoNotTouch $held
            lappend padded [get_full_name $pin]
        }
    }
    set_mode func
    return $padded
}

set cells_before [cell_list]
lassign [worst_slacks] setup_before hold_before
set rerouted 0

# Clock balance on the extracted wires
# The global routes can read the core tree 0.3 ns slower than the routed
# wires do, so the chain set there left the AXI4-Lite tree 0.200 ns late in
# R19. The chain is set again from the extracted wires, by the gap over one
# buffer's delay, and its nets are routed again.
set gaps [insertion_gaps extracted]
set chain_before [llength [balance_chain]]
set correction [chain_correction $gaps [chain_buffer_delays]]
puts "Insertion delay of clk over s_axil_aclk on the extracted wires: $gaps, chain of $chain_before buffers, correction $correction"
if {$correction != 0} {
    set cells_round [cell_list]
    remove_fillers
    global_route -start_incremental
    for {set step 0} {$step < abs($correction)} {incr step} {
        if {$correction > 0} {
            add_balance_buffer
        } else {
            remove_balance_buffer
        }
    }
    reroute_changes $cells_round
    puts "AXI4-Lite tree delayed by [llength [balance_chain]] buffers, gaps now [insertion_gaps extracted]"
}

# The core tree's end leaves, the SRAM ports' taps and the chain's
# buffers are sized again on the extracted wires, and their nets routed
# again. Sizing keeps each net's
# wire, so the arrivals judged here hold until the nets are rerouted, and
# the new wires move them again (by 0.018 ns at the slow corner in one
# run). Rounds go on, at least two and at most four, until the routed gaps
# stay within the final bound.
for {set round 1} {$round <= 4} {incr round} {
    set cells_round [cell_list]
    remove_fillers
    global_route -start_incremental
    tune_clock_leaves $clock_spread_aim
    tune_sram_taps
    remove_empty_clock_buffers
    set gaps [trim_balance_chain [insertion_gaps extracted]]
    puts "Clock balance sized on the extracted wires, round $round: gaps $gaps"
    reroute_changes $cells_round
    set gaps [insertion_gaps extracted]
    puts "Gaps after routing the sized clock buffers again: $gaps"
    if {$round >= 2 && [worst_gap $gaps] <= $clock_balance_final_bound} { break }
}

# Repair rounds
# Hold repair here pads only the ends that miss the margin, as at the
# earlier stages. Left to keep slack in hand at ends that meet it, it put
# 1,108 buffers on 45 missed ends and about 500 scan inputs that met (R60,
# layout a).
# Each round keeps the fill's share of every net's capacitance and slew
# limits in hand, repairs what misses a margin, routes the changed nets
# again and extracts the block anew, since the repair's own estimate of the
# new wires can be tens of picoseconds off. Every round is checked on its
# new extraction, the last one too. Existing cells keep their sizes, so that
# a round cannot speed up a short path that it does not see.
# The fill stage adds up to 1.2% to a net's capacitance, 2.1% with the fill
# taken as grounded, which took a net that the ECO had left at 99.1% of its
# limit 1 fF past it on R19's layout.
# A round that gains nothing on a missed margin ends the repair, since the
# next round would repair the same ends in the same way; the stage then
# reports the margin as missed.
set rounds 0
set previous {}
set stalled 0
while {1} {
    lassign [worst_slacks] setup hold
    set electrical [electrical_misses]
    puts [format "ECO check %d: setup %.3f ns (margin %.3f), hold %.3f ns (margin %.3f), %d slew or capacitance misses with the fill's share" \
        $rounds $setup $eco_setup_margin $hold $eco_hold_margin $electrical]
    if {($setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $electrical == 0) || $rounds >= $eco_rounds} {
        break
    }
    if {[llength $previous]} {
        lassign $previous last_setup last_hold last_electrical
        if {$setup < $last_setup + 0.001 && $hold < $last_hold + 0.001 && $electrical >= $last_electrical} {
            puts "ECO: round $rounds gained nothing on the missed margins; the repair ends"
            set stalled 1
            break
        }
    }
    set previous [list $setup $hold $electrical]
    incr rounds
    set cells_round [cell_list]
    remove_fillers
    global_route -start_incremental
    repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
    lassign [reset_tree] reset_nets reset_cells
    foreach net $reset_nets { $net setDoNotTouch 1 }
    foreach inst $reset_cells { $inst setDoNotTouch 1 }
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_size_down
    }
    if {$hold < $eco_hold_margin} {
        set pin_nets [concat [sram_input_nets] $reset_nets]
        foreach net $pin_nets { $net setDoNotTouch 1 }
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -skip_size_down {*}$hold_router_options
        set padded [pad_hold_ends $eco_hold_margin $pin_nets $reset_nets]
        set_dont_use $hold_cells
        foreach net $pin_nets { $net setDoNotTouch 0 }
        puts "Delay cells set by hand in round $rounds: [llength $padded] ([join [lrange $padded 0 9] {, }])"
    }
    foreach net $reset_nets { $net setDoNotTouch 0 }
    foreach inst $reset_cells { $inst setDoNotTouch 0 }
    reroute_changes $cells_round
}
puts "ECO: $rounds rounds, $rerouted nets routed again, [expr {[clock seconds] - $start}] s"

check_port_nets
save_stage 8_eco
write_verilog -remove_cells $fill_cells $layout_dir/8_eco.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $layout_dir/8_eco_power.v

# The block is checked and extracted again even when nothing changed, so
# that every later step reads this stage's files.
check_routed_block 8_eco
extract_corners 8_eco
lassign [worst_slacks] setup_after hold_after
set electrical_after [electrical_misses]

# Change report
set cells_after [cell_list]
set added {}
set resized {}
set removed {}
dict for {name master} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added "$name $master"
    } elseif {[dict get $cells_before $name] ne $master} {
        lappend resized "$name [dict get $cells_before $name] -> $master"
    }
}
dict for {name master} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed "$name $master"
    }
}
set fh [open $report_dir/8_eco.rpt w]
puts $fh [format "before: setup WNS %.3f ns, hold WNS %.3f ns in every scene" $setup_before $hold_before]
puts $fh [format "after:  setup WNS %.3f ns, hold WNS %.3f ns in every scene" $setup_after $hold_after]
puts $fh [format "margins: setup %.3f ns, hold %.3f ns" $eco_setup_margin $eco_hold_margin]
puts $fh "slew or capacitance misses after, with the fill's share in hand: $electrical_after"
if {$rounds == 0 && $setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin} {
    puts $fh "nothing to fix: both checks meet their margins in every scene, and the routed block is kept as it is"
} else {
    puts $fh "repair rounds: $rounds of at most $eco_rounds"
}
if {$stalled} {
    puts $fh "round $rounds gained nothing on the missed margins, so the repair ended there"
}
if {$setup_after < $eco_setup_margin} {
    puts $fh "setup margin still missed after the last round"
}
set faults {}
if {$hold_after < $eco_hold_margin} {
    lappend faults [format "hold %.3f ns under the margin of %.3f ns" $hold_after $eco_hold_margin]
}
if {$setup_after < 0} {
    lappend faults [format "setup %.3f ns" $setup_after]
}
if {$electrical_after > 0} {
    lappend faults "$electrical_after slew or capacitance misses with the fill's share in hand"
}
foreach fault $faults {
    puts $fh "missed after the last round: $fault"
}
puts $fh "cells added [llength $added], resized [llength $resized], removed [llength $removed]"
foreach {title lines} [list added $added resized $resized removed $removed] {
    foreach line $lines {
        puts $fh "$title $line"
    }
}
close $fh
puts [exec head -n 5 $report_dir/8_eco.rpt]

report_stage_timing 8_eco
report_clock_balance 8_eco {clk s_axil_aclk} $clock_balance_final_bound
if {[catch {report_clock_branches 8_eco $clock_spread_bound} message]} {
    lappend faults $message
}
report_domain_slack 8_eco
puts "ECO: [expr {[clock seconds] - $start}] s"

# The database of a failed stage is kept under another name for study,
# since make removes the stage's own outputs.
if {[llength $faults]} {
    file copy -force $layout_dir/8_eco.odb $layout_dir/8_eco_failed.odb
    error "the ECO stage ends with [join $faults {, }] (see $report_dir/8_eco.rpt)"
}
