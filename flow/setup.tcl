# Views, design and constraints for every layout stage

source [file join [file dirname [info script]] settings.tcl]

# Router options beyond OpenROAD's (tools/router_hooks.tcl)
set cts_router_options {}
set hold_router_options {}
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} {
    source $::env(ROUTER_HOOKS)
}

set design $::env(DESIGN_TOP)
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# Corners
# Placement is timed at the slow corner. The fast corner is there for the
# hold checks of the later stages. The ECO stage also loads the typical
# corner, at which the sign-off judges the two clocks' balance as well.
set layout_corners {slow fast}
if {[info exists ::env(STDCELL_TYP_LIB)] && $::env(STDCELL_TYP_LIB) ne ""} {
    lappend layout_corners typ
}
define_corners {*}$layout_corners
foreach lib [concat $::env(STDCELL_SLOW_LIB) $::env(MACRO_SLOW_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(STDCELL_FAST_LIB) $::env(MACRO_FAST_LIBS)] {
    read_liberty -corner fast $lib
}
if {"typ" in $layout_corners} {
    foreach lib [concat $::env(STDCELL_TYP_LIB) $::env(MACRO_TYP_LIBS)] {
        read_liberty -corner typ $lib
    }
}

# Design
set input $::env(LAYOUT_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_verilog $input
    link_design $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Constraints
# The selection commands are wrapped while the SDC is read, so that a
# pattern that matches nothing stops the flow instead of leaving a warning.
proc read_checked_sdc {path {mode ""}} {
    set ::sdc_unmatched {}
    set origins {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        set origin [namespace origin $command]
        dict set origins $command $origin
        rename $origin ${origin}_unchecked
        proc $origin {args} [string map [list @ORIGIN@ $origin @NAME@ $command] {
            set found [uplevel 1 [list @ORIGIN@_unchecked {*}$args]]
            if {"-quiet" ni $args && "-of_objects" ni $args} {
                set flags {}
                set patterns {}
                for {set i 0} {$i < [llength $args]} {incr i} {
                    set word [lindex $args $i]
                    if {$word in {-filter -hsc}} {
                        lappend flags $word [lindex $args [incr i]]
                    } elseif {[string match -* $word]} {
                        lappend flags $word
                    } else {
                        lappend patterns {*}$word
                    }
                }
                foreach pattern $patterns {
                    if {[uplevel 1 [list @ORIGIN@_unchecked -quiet {*}$flags $pattern]] eq {}} {
                        lappend ::sdc_unmatched "@NAME@ $pattern"
                    }
                }
            }
            return $found
        }]
        if {[namespace which ::$command] ne $origin} {
            rename ::$command {}
            interp alias {} ::$command {} $origin
        }
    }
    if {$mode eq ""} {
        read_sdc $path
    } else {
        read_sdc -mode $mode $path
    }
    dict for {command origin} $origins {
        if {[namespace which ::$command] ne $origin} {
            interp alias {} ::$command {}
        }
        rename $origin {}
        rename ${origin}_unchecked $origin
        if {[namespace which ::$command] eq ""} {
            interp alias {} ::$command {} $origin
        }
    }
    if {[llength $::sdc_unmatched]} {
        error "constraints match nothing in $path: [join $::sdc_unmatched {, }]"
    }
}

# check_setup prints nothing on a clean design. Anything it prints
# (unconstrained endpoints, unclocked registers, loops) stops the flow.
proc check_constraints {stage} {
    set report $::report_dir/${stage}_check_setup.rpt
    close [open $report w]
    foreach mode $::layout_modes {
        set_mode $mode
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks >> $report
    }
    set_mode func
    set fh [open $report]
    set text [string trim [read $fh]]
    close $fh
    if {$text ne ""} {
        error "constraint check failed after $stage (see $report):\n[join [lrange [split $text \n] 0 20] \n]"
    }
}

read_checked_sdc $::env(SDC_FILE) func
set layout_modes func

# Shift mode
# From the clock tree on, the shift mode's constraints are timed as well,
# in scenes of their own at the slow and fast corners, so that hold repair
# and the reports see the scan chains and their ports as the sign-off does.
proc load_shift_mode {} {
    if {"shift" ni $::layout_modes} {
        read_checked_sdc $::env(SHIFT_SDC_FILE) shift
        define_scene shift_slow -mode shift -liberty [concat $::env(STDCELL_SLOW_LIB) $::env(MACRO_SLOW_LIBS)]
        define_scene shift_fast -mode shift -liberty [concat $::env(STDCELL_FAST_LIB) $::env(MACRO_FAST_LIBS)]
        lappend ::layout_modes shift
    } else {
        read_checked_sdc $::env(SHIFT_SDC_FILE) shift
    }
    set_mode func
}

proc function_corners {} {
    set corners {}
    foreach scene [sta::scenes] {
        if {[sta::scene_mode_name $scene] eq "func"} {
            lappend corners [$scene name]
        }
    }
    return $corners
}

proc propagate_clocks {} {
    foreach mode $::layout_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
}

# Parasitics and layers
# The platform's wire values are nominal. Each corner gets them with its
# capacitance scaled as in settings.tcl, the same spread that sign-off puts
# on its extraction, so that repair sees the slow corner's heavier wires.
proc source_corner_rc {path} {
    set fh [open $path]
    set lines [split [read $fh] \n]
    close $fh
    foreach line $lines {
        set words [string trim $line]
        if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} { continue }
        dict for {corner scale} $::corner_capacitance_scale {
            if {$corner ni $::layout_corners} { continue }
            set scaled $words
            set at [lsearch -exact $scaled -capacitance]
            if {$at >= 0} {
                lset scaled [expr {$at + 1}] [expr {[lindex $scaled [expr {$at + 1}]] * $scale}]
            }
            {*}$scaled -corner $corner
        }
    }
}

source_corner_rc $::env(PLATFORM_DIR)/setRC.tcl
# The floorplan sets the routing layers once it has made the tracks.
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Stage output
proc save_stage {name} {
    write_db $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
}

# Macro rules
# Every SRAM placed, on the manufacturing grid, inside the die polygon, clear
# of the others and in R0 or MX.
proc die_points {} {
    set points [[$::block getDieAreaPolygon] getPoints]
    if {[llength [lindex $points 0]] != 2} {
        error "the die polygon cannot be read as points: $points"
    }
    return $points
}

proc die_contains {x y} {
    set inside 0
    set points [die_points]
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] ax ay
        lassign [lindex $points [expr {($i + 1) % $count}]] bx by
        if {$ax == $bx && $x == $ax && $y >= min($ay, $by) && $y <= max($ay, $by)} { return 1 }
        if {$ay == $by && $y == $ay && $x >= min($ax, $bx) && $x <= max($ax, $bx)} { return 1 }
        if {($ay > $y) != ($by > $y)} {
            if {$x < $ax + double($bx - $ax) * ($y - $ay) / ($by - $ay)} {
                set inside [expr {!$inside}]
            }
        }
    }
    return $inside
}

proc box_in_die {box} {
    set xl [$box xMin]
    set yl [$box yMin]
    set xh [$box xMax]
    set yh [$box yMax]
    foreach {x y} [list $xl $yl $xh $yl $xh $yh $xl $yh] {
        if {![die_contains $x $y]} { return 0 }
    }
    foreach point [die_points] {
        lassign $point x y
        if {$x > $xl && $x < $xh && $y > $yl && $y < $yh} { return 0 }
    }
    return 1
}

proc check_macros {stage} {
    set grid [$::tech getManufacturingGrid]
    set faults {}
    set macros {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} { lappend faults "$name is not placed" }
        if {[$inst getOrient] ni {R0 MX}} { lappend faults "$name is in [$inst getOrient]" }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
        if {![box_in_die $box]} { lappend faults "$name is outside the die" }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set box [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set other [[lindex $macros $j] getBBox]
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros after $stage:\n[join $faults \n]"
    }
    puts "Macro check after $stage: [llength $macros] macros legal"
}

# Supply pins
# Every supply pin of every instance must be on a net.
proc check_supplies {stage} {
    set faults {}
    foreach inst [$::block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins unconnected after $stage, such as [join [lrange $faults 0 9] {, }]"
    }
}

# Stage timing report
# Setup and hold at each corner, the worst paths, the limit checks and the
# cell count, in reports/STAGE_timing.rpt. The summary lines also go to the
# log, in ns.
proc report_stage_timing {stage} {
    set report $::report_dir/${stage}_timing.rpt
    set fh [open $report w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        puts $fh [format "%-5s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    set cells 0
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || [string match sg13g2_fill_* [$master getName]]} { continue }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0 / $::dbu / $::dbu}]
    }
    puts $fh [format "standard cells %d, area %.0f um2" $cells $area]
    close $fh
    puts [exec cat $report]

    set fh [open $report a]
    puts $fh ""
    close $fh
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $report
        report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
    }
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
    report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Nets from logic into the SRAMs' inputs
# Each bank pin has long paths and a short one that meet in the last gate
# before it. Hold buffers on that gate's output net would delay the long
# paths too, so these nets are kept out of hold repair, which then pads the
# short branch further back. A net that a register drives straight into a
# pin carries one path only and stays free, and so does a net that a buffer
# or an inverter drives: kept out, the slew buffers that repair puts before
# the pins left the twiddle table's BIST data pins 0.44 ns short of hold on
# a first build of release 1.5, with no net where a delay cell could go.
# A pin that a path from the other clock reaches is the exception. Its
# chain from the last gate through buffers and inverters is kept out as a
# whole, so that the crossing is padded on its own branch ahead of the
# gate, and the function's nets at the twiddle table's address pins, which
# are at their slew limit, take no pad for it.
proc single_input_cell {inst} {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
    }
    return [expr {$inputs == 1}]
}

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}

proc crossing_macro_pins {} {
    set pins {}
    foreach {from to} {clk s_axil_aclk s_axil_aclk clk} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set term [$::block findITerm [string map {\\ {}} [get_full_name [get_property $path endpoint]]]]
            if {$term ne "NULL" && [[$term getInst] getMaster] ne "NULL" && [[[$term getInst] getMaster] isBlock]} {
                dict set pins $term 1
            }
        }
    }
    return [dict keys $pins]
}

proc sram_input_nets {} {
    set crossing_pins [crossing_macro_pins]
    set nets {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} { continue }
            set chain [list $net]
            while {1} {
                set driver [net_driver $net]
                if {$driver eq "" || [[$driver getMaster] isSequential]} { break }
                if {![single_input_cell $driver]} {
                    lappend nets {*}$chain
                    break
                }
                if {$term ni $crossing_pins} { break }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { set net [$input getNet] }
                }
                if {$net eq "NULL"} { break }
                lappend chain $net
            }
        }
    }
    return [lsort -unique $nets]
}

proc drives_registers_only {net} {
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { continue }
        set master [[$term getInst] getMaster]
        if {![$master isBlock] && ![$master isSequential]} { return 0 }
        incr loads
    }
    return [expr {$loads > 0}]
}

# The core reset's tree: the reset input's net and input buffer, the gates
# on that buffer's net, which form the core reset, and the buffers and
# inverters behind them up to the first logic gates and registers. Hold
# repair padded it where it is shared (the input buffer sized to a delay
# cell and two buffers, about 1.1 ns at the slow corner) for 13 ends of the
# AXI4-Lite port, and every end behind it paid in setup, the sequencer's
# context clock gate most (R60). It is held out of hold repair, so that
# those ends are padded on their own branches. Setup repair, which pads
# some hold ends of its own, leaves it as well. A net of the tree that
# drives registers alone stays open, since its registers can be padded
# nowhere else (layout f of R60 failed on one).
proc reset_tree {} {
    set port_net [[$::block findBTerm rst_n] getNet]
    set nets [list $port_net]
    set insts {}
    set front [list $port_net]
    set level 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach term [$net getITerms] {
                if {[$term isOutputSignal] || ![$term isInputSignal]} { continue }
                set inst [$term getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential]} { continue }
                if {![single_input_cell $inst] && $level > 1} { continue }
                if {$inst in $insts} { continue }
                lappend insts $inst
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        if {![drives_registers_only [$output getNet]]} { lappend nets [$output getNet] }
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
        incr level
    }
    list $nets $insts
}

# Repair after the tree and on the global routes
# Setup first, then hold, with the delay cells allowed for the hold step only.
# Hold repair pads only the ends that miss the margin (the router's option
# in tools/router_hooks.tcl). Left to keep slack in hand at ends that meet
# it, it padded ends that the routed clocks meet, since the global routes
# read the core tree up to 0.2 ns later than the routed wires (R59).
proc repair_setup_and_hold {} {
    repair_design -cap_margin $::design_cap_margin
    lassign [reset_tree] reset_nets reset_cells
    foreach net $reset_nets { $net setDoNotTouch 1 }
    foreach inst $reset_cells { $inst setDoNotTouch 1 }
    repair_timing -setup -setup_margin $::setup_margin -skip_pin_swap -skip_gate_cloning
    set pin_nets [sram_input_nets]
    foreach net $pin_nets { $net setDoNotTouch 1 }
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::hold_margin {*}$::hold_router_options
    set_dont_use $::hold_cells
    foreach net [concat $pin_nets $reset_nets] { $net setDoNotTouch 0 }
    foreach inst $reset_cells { $inst setDoNotTouch 0 }
    detailed_placement
}

# Detailed route on the signal layers
proc route_details {} {
    detailed_route -output_drc $::report_dir/$::env(LAYOUT_STAGE)_drc.rpt \
        -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers 1] -verbose 1
}

# Ports on nets of their own names
# A netlist written from the DEF joins a port to its logic only through a
# net of the port's name.
proc check_port_nets {} {
    set renamed {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getName] ne [$bterm getName]} {
            lappend renamed "[$bterm getName] on [[$bterm getNet] getName]"
        }
    }
    if {[llength $renamed]} {
        error "ports on nets of other names: [join [lrange $renamed 0 9] {, }]"
    }
}

# Router checks
# The design rule check runs again on the filled layout, and each
# violation in its report opens with a line of its type.
proc check_routed_block {stage} {
    set antennas [check_antennas -report_file $::report_dir/${stage}_antennas.rpt]
    drt::check_drc -output_file $::report_dir/${stage}_check_drc.rpt
    set fh [open $::report_dir/${stage}_check_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $fh]]
    close $fh
    set fh [open $::report_dir/${stage}_checks.rpt w]
    puts $fh "antenna violations $antennas"
    puts $fh "router drc violations $violations"
    close $fh
    puts [exec cat $::report_dir/${stage}_checks.rpt]
    if {$violations > 0 || $antennas > 0} {
        error "the routed block has $violations router violations and $antennas antenna violations"
    }
}

# Timing on extracted parasitics
# One extraction with the nominal rules, written once for each corner with
# its capacitance scaled as in settings.tcl.
proc extract_corners {stage} {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    set nominal_spef $::layout_dir/${stage}_nominal.spef
    write_spef $nominal_spef
    set fh [open $nominal_spef]
    set nominal [read $fh]
    close $fh
    if {![string match "*\n\*C_UNIT 1 PF*" $nominal]} {
        error "the extracted SPEF gives no capacitance unit of 1 PF"
    }
    dict for {corner scale} $::corner_capacitance_scale {
        if {$corner ni $::layout_corners} { continue }
        set spef $::layout_dir/${stage}_$corner.spef
        set fh [open $spef w]
        puts -nonewline $fh [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $fh
        read_spef -corner $corner $spef
        if {"shift" in $::layout_modes && $corner in {slow fast}} {
            read_spef -corner shift_$corner $spef
        }
    }
    file delete $nominal_spef
}
