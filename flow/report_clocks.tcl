# Insertion delay and skew of both clock trees at every corner

# Sinks are the clock pins of the registers and of the SRAMs. A pin's
# insertion delay is the rising edge's arrival, midway between its early and
# late value, so the derates count half each way.
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$pin instance]
        set kind register
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            set kind sram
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
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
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
                if {$kind eq "all"} {
                    dict set means $clock $mean
                }
            }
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

# Clock gates: where each sits against the registers it clocks
# A gate's registers are found from its output through the tree's buffers.
# The report gives the gate's place, the centre and extent of its
# registers, and the slow corner's arrival at the gate and at its leaves.
proc gate_registers {net} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { continue }
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                lappend registers $inst
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $registers
}

proc report_clock_gates {stage gate_cell} {
    set report $::report_dir/${stage}_gates.rpt
    set fh [open $report w]
    set corner [lindex [lmap scene [sta::scenes] { $scene name }] 0]
    set units [$::block getDefUnits]
    puts $fh "clock gates after $stage, positions in um, arrivals in ns at corner $corner"
    puts $fh [format "%-34s %8s %8s %6s %8s %8s %8s %8s %7s %7s" gate x y flops centre_x centre_y width height gate_at leaf_at]
    set pin_of {}
    foreach clock {clk s_axil_aclk} {
        foreach sink [clock_sinks $clock] {
            set pin [lindex $sink 0]
            dict set pin_of [string map {\\ {}} [get_full_name [$pin instance]]] $pin
        }
    }
    set count 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$::block getInsts]] {
        if {[[$inst getMaster] getName] ne $gate_cell} { continue }
        incr count
        set output [$inst findITerm GCLK]
        set registers [gate_registers [$output getNet]]
        if {![llength $registers]} {
            error "clock gate [$inst getName] clocks no register"
        }
        lassign [$inst getLocation] x y
        set xs [lmap reg $registers { expr {[lindex [$reg getLocation] 0] / double($units)} }]
        set ys [lmap reg $registers { expr {[lindex [$reg getLocation] 1] / double($units)} }]
        set clock [expr {[string match u_axil.* [$inst getName]] ? "s_axil_aclk" : "clk"}]
        set gate_at [sink_arrival [get_pins [$inst getName]/CLK] $clock $corner]
        set leaf_arrivals {}
        foreach reg $registers {
            set name [string map {\\ {}} [$reg getName]]
            if {![dict exists $pin_of $name]} {
                error "no clock sink found for [$reg getName] behind [$inst getName]"
            }
            lappend leaf_arrivals [sink_arrival [dict get $pin_of $name] $clock $corner]
        }
        puts $fh [format "%-34s %8.1f %8.1f %6d %8.1f %8.1f %8.1f %8.1f %7.3f %7.3f" [$inst getName] \
            [expr {$x / double($units)}] [expr {$y / double($units)}] [llength $registers] \
            [lindex [summary $xs] 3] [lindex [summary $ys] 3] \
            [expr {[lindex [summary $xs] 2] - [lindex [summary $xs] 1]}] \
            [expr {[lindex [summary $ys] 2] - [lindex [summary $ys] 1]}] \
            $gate_at [lindex [summary $leaf_arrivals] 3]]
    }
    close $fh
    if {!$count} {
        error "no clock gate ($gate_cell) in the block"
    }
    puts [exec cat $report]
}
