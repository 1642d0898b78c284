# Insertion delay and skew of both clock trees at every corner

# Sinks are the clock pins of the registers and of the SRAMs, the SRAMs'
# BIST clock pins included. A pin's
# insertion delay is the rising edge's arrival, midway between its early and
# late value, so the derates count half each way.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$pin instance]
        set kind register
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            set kind sram
            # The port's BIST clock pin, on the same net, counts as a sink too
            set twin [regsub {_CLK$} [get_full_name $pin] _BIST_CLK]
            if {$twin ne [get_full_name $pin] && [llength [get_pins -quiet $twin]]} {
                lappend sinks [list [get_pins $twin] $kind]
            }
        } elseif {[llength [get_pins -quiet -of_objects $inst -filter "direction == output"]] \
                && [sta::is_clock [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]]} {
            continue
        }
        lappend sinks [list $pin $kind]
    }
    return $sinks
}

proc sink_arrival {pin clock corner} {
    with_output_to_variable result [list report_arrival -scene $corner -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $result]
    if {$at < 0 || [scan [string range $result [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $pin] ($corner): $result"
    }
    expr {($early + $late) / 2.0}
}

# The core tree's root net, driven by the root buffer behind the clk port,
# and the input pin of its first load, where the SRAM clock trunk leaves it
proc clock_root_net {} {
    set port_net [[$::block findBTerm clk] getNet]
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} { continue }
        set inst [$term getInst]
        if {[[$inst getMaster] getName] ne $::cts_root_buffer} { continue }
        return [[$inst findITerm X] getNet]
    }
    error "no root buffer ($::cts_root_buffer) on the clk port's net"
}

proc clock_root_load {} {
    set loads {}
    foreach term [[clock_root_net] getITerms] {
        if {[$term isOutputSignal]} { continue }
        if {![string match clkbuf_* [[$term getInst] getName]]} { continue }
        lappend loads $term
    }
    if {[llength $loads] != 1} {
        error "the clock root net has [llength $loads] tree buffers as loads, not one"
    }
    return [lindex $loads 0]
}

proc summary {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    list $count $low $high $mean
}

# report_clock_balance: write reports/STAGE_clocks.rpt and stop the flow when
# the mean insertion delays of the two clocks differ by more than the bound
# at any corner. An empty bound only reports.
proc report_clock_balance {stage clocks bound} {
    set report $::report_dir/${stage}_clocks.rpt
    set fh [open $report w]
    puts $fh [format "%-12s %-6s %-9s %6s %8s %8s %8s %8s" clock corner sinks count min max mean skew]
    set faults {}
    foreach corner [function_corners] {
        set means {}
        foreach clock $clocks {
            set by_kind {all {} register {} sram {}}
            foreach sink [clock_sinks $clock] {
                lassign $sink pin kind
                set arrival [sink_arrival $pin $clock $corner]
                dict lappend by_kind all $arrival
                dict lappend by_kind $kind $arrival
            }
            if {![llength [dict get $by_kind all]]} {
                error "clock $clock reaches no register"
            }
            foreach kind {register sram all} {
                if {![llength [dict get $by_kind $kind]]} { continue }
                lassign [summary [dict get $by_kind $kind]] count low high mean
                puts $fh [format "%-12s %-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner $kind $count $low $high $mean [expr {$high - $low}]]
                # The two clocks are balanced on their registers: the SRAM
                # clock pins run ahead by their schedule
                if {$kind eq "register"} {
                    dict set means $clock $mean
                }
            }
        }
        if {[dict size $means] != [llength $clocks]} {
            error "a clock reaches no register at $corner"
        }
        set values [dict values $means]
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        if {$bound eq ""} {
            puts $fh [format "%-12s %-6s mean insertion delays differ by %.3f ns (not bounded at this stage)" {} $corner $spread]
            continue
        }
        puts $fh [format "%-12s %-6s mean insertion delays differ by %.3f ns (bound %.3f ns)" {} $corner $spread $bound]
        if {$spread > $bound} {
            lappend faults [format "%s: %.3f ns" $corner $spread]
        }
    }
    close $fh
    puts [exec cat $report]
    if {[llength $faults]} {
        error "clock trees out of balance after $stage ([join $faults {, }]), see $report"
    }
}

# Clock branches: each gate, the registers on no gate and the SRAM pins
# A gate's branch is found from its output through the tree's buffers. For
# each branch and corner the report gives the tree cells above the gate and
# below it, the clock at the gate's input and output, its leaves' earliest,
# latest and mean arrival, and the gate's enable slack at the slow corner.
# The flow stops when an enable misses setup, when the core registers
# spread over more than the bound at the slow corner, or when an SRAM clock
# pin lies further from its planned arrival than the schedule's tolerance at
# any corner (flow/sram_clock_schedule.tcl).
proc depth_above {term} {
    set depth 0
    while {1} {
        set driver ""
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return $depth }
        incr depth
        set term ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
                set term $input
            }
        }
        if {$term eq ""} { return $depth }
    }
}

# Leaves below a gate's output with the tree cells passed on the way
proc branch_leaves {net} {
    set leaves {}
    set front [list [list $net 0]]
    while {[llength $front]} {
        set front [lassign $front item]
        lassign $item net level
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { continue }
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && [$master getName] ne $::clock_gate_cell)} {
                lappend leaves [list $inst $level]
                continue
            }
            if {[$master getName] eq $::clock_gate_cell} { continue }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend front [list [$out getNet] [expr {$level + 1}]]
                }
            }
        }
    }
    return $leaves
}

proc report_clock_branches {stage spread_bound} {
    set report $::report_dir/${stage}_clock_branches.rpt
    # Sinks by instance; an SRAM port has a clock pin and a BIST clock pin
    set sinks {}
    foreach clock {clk s_axil_aclk} {
        foreach sink [clock_sinks $clock] {
            lassign $sink pin kind
            dict lappend sinks [[sta::sta_to_db_inst [$pin instance]] getName] [list $pin $clock $kind]
        }
    }

    # Branches: each gate, then the registers and SRAMs on no gate
    set branches {}
    set gated {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$::block getInsts]] {
        if {[[$inst getMaster] getName] ne $::clock_gate_cell} { continue }
        set leaves [branch_leaves [[$inst findITerm GCLK] getNet]]
        if {![llength $leaves]} { error "clock gate [$inst getName] clocks no register" }
        foreach leaf $leaves { dict set gated [[lindex $leaf 0] getName] 1 }
        lappend branches [list [$inst getName] $inst $leaves]
    }
    foreach clock {clk s_axil_aclk} {
        foreach kind {register sram} {
            set leaves {}
            dict for {name pins} $sinks {
                if {[dict exists $gated $name]} { continue }
                foreach sink $pins {
                    lassign $sink pin sink_clock sink_kind
                    if {$sink_clock ne $clock || $sink_kind ne $kind} { continue }
                    lappend leaves [list [$::block findInst $name] [depth_above [sta::sta_to_db_pin $pin]] $pin]
                }
            }
            if {[llength $leaves]} {
                lappend branches [list "$clock ${kind}s, no gate" "" $leaves]
            }
        }
    }

    set fh [open $report w]
    puts $fh "clock branches after $stage, arrivals in ns; above: tree cells from the port to the gate, below: from the gate to the leaves"
    set faults {}
    foreach corner [function_corners] {
        puts $fh ""
        puts $fh [format "%-34s %-6s %5s %5s %5s %8s %8s %8s %8s %8s %7s %9s" \
            branch corner sinks above below gate_in gate_out leaf_min leaf_max leaf_mean spread en_slack]
        set core {}
        set srams {}
        foreach branch $branches {
            lassign $branch name inst leaves
            set arrivals {}
            set levels {}
            foreach leaf $leaves {
                lassign $leaf leaf_inst level leaf_pin
                foreach sink [dict get $sinks [$leaf_inst getName]] {
                    if {$leaf_pin eq "" || [lindex $sink 0] eq $leaf_pin} { break }
                }
                lassign $sink pin clock kind
                set arrival [sink_arrival $pin $clock $corner]
                lappend arrivals $arrival
                lappend levels $level
                if {$clock eq "clk"} {
                    if {$kind eq "sram"} { lappend srams [list [get_full_name $pin] $arrival] } else { lappend core $arrival }
                }
            }
            lassign [summary $arrivals] count low high mean
            set depths "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]"
            if {$inst ne ""} {
                set clock [lindex [dict get $sinks [[lindex $leaves 0 0] getName]] 0 1]
                set slack [get_property [get_pins $name/GATE] slack_max]
                if {$corner eq "slow" && $slack <= 0} {
                    lappend faults "enable of $name misses setup by [format %.3f [expr {-$slack}]] ns"
                }
                puts $fh [format "%-34s %-6s %5d %5d %5s %8.3f %8.3f %8.3f %8.3f %8.3f %7.3f %9.3f" $name $corner $count \
                    [depth_above [$inst findITerm CLK]] $depths \
                    [sink_arrival [get_pins $name/CLK] $clock $corner] [sink_arrival [get_pins $name/GCLK] $clock $corner] \
                    $low $high $mean [expr {$high - $low}] $slack]
            } else {
                puts $fh [format "%-34s %-6s %5d %5s %5s %8s %8s %8.3f %8.3f %8.3f %7.3f %9s" $name $corner $count \
                    $depths - - - $low $high $mean [expr {$high - $low}] -]
            }
        }
        lassign [summary $core] count low high mean
        puts $fh [format "core registers at %s: %.3f to %.3f ns, spread %.3f ns" $corner $low $high [expr {$high - $low}]]
        if {$corner eq "slow" && $high - $low > $spread_bound} {
            lappend faults [format "core registers spread over %.3f ns at the slow corner (bound %.3f ns)" [expr {$high - $low}] $spread_bound]
        }
        # Each SRAM port's clock pins at their planned arrival, ahead of
        # the core registers' mean by the schedule's offset, within its
        # tolerance
        set late [dict get $::sram_clock_tolerance $corner]
        foreach sram $srams {
            lassign $sram pin arrival
            regexp {^(.*)/([AB])_(BIST_)?CLK$} $pin -> inst letter
            set offset [dict get $::sram_clock_schedule [list $inst $letter] $corner]
            set early [dict get $::sram_clock_schedule [list $inst $letter] early_$corner]
            set target [expr {$mean - $offset}]
            set error [expr {$arrival - $target}]
            puts $fh [format "SRAM clock %-40s at %s: %.3f ns, planned %.3f ns (offset %.3f ns), off by %+.3f ns (tolerance +%.3f/-%.3f ns)" \
                $pin $corner $arrival $target $offset $error $late $early]
            if {$error > $late || -$error > $early} {
                lappend faults [format "%s at %.3f ns is %+.3f ns from its planned arrival %.3f ns at %s (tolerance +%.3f/-%.3f ns)" \
                    $pin $arrival $error $target $corner $late $early]
            }
        }
    }
    close $fh
    puts [exec cat $report]
    if {[llength $faults]} {
        error "clock branches after $stage: [join $faults {; }]"
    }
}

# Paths between the two clocks
# Worst setup and hold slack of the paths from each clock's registers to the
# other's, in each mode and at each corner, against the constraints' skew
# budget between the clocks.
proc report_domain_slack {stage} {
    set report $::report_dir/${stage}_domains.rpt
    set fh [open $report w]
    puts $fh "paths between the clocks after $stage, worst slack in ns, with the skew budget between the clocks"
    puts $fh [format "%-26s %-10s %8s %8s" direction scene setup hold]
    foreach {from to} {clk s_axil_aclk s_axil_aclk clk} {
        foreach scene [sta::scenes] {
            set_mode [sta::scene_mode_name $scene]
            set slacks {}
            foreach delay {max min} {
                set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -scene [$scene name] -group_path_count 1]
                if {![llength $paths]} { error "no $delay path from $from to $to in [$scene name]" }
                lappend slacks [get_property [lindex $paths 0] slack]
            }
            puts $fh [format "%-26s %-10s %8.3f %8.3f" "$from to $to" [$scene name] {*}$slacks]
        }
    }
    set_mode func
    close $fh
    puts [exec cat $report]
}
