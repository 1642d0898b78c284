# Paths between the two clocks, near misses of hold inside each clock and
# the free room at the memory test's pins, on the routed block

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
load_shift_mode
propagate_clocks
check_constraints crossings
set stage [file rootname [file tail $::env(LAYOUT_INPUT)]]
set out_dir $report_dir/crossings
file mkdir $out_dir

foreach corner {slow fast} {
    set spef $layout_dir/${stage}_$corner.spef
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
}

# Kinds of crossing
# The first rule whose start and end patterns match names the kind.
set crossing_kinds {
    "resets"                    {rst_n u_axil.axil_reset*}                        *
    "request, enable and busy flags" {u_mbist.busy* u_axil.config_enable* u_axil.core_request* u_sequencer.core_acknowledge*} *
    "flags into clock gates"    *                                                 *.u_cell/GATE
    "scan ports"                {scan_in*}                                        *
    "scan ports"                *                                                 {scan_out*}
    "table loads into the twiddle table" *                                        u_twiddle.u_table.u_macro/*
    "read data into the port"   *                                                 u_axil.*
    "AXI4-Lite registers into the core" u_axil.*                                  *
}

proc crossing_kind {start end} {
    foreach {kind starts ends} $::crossing_kinds {
        set start_match 0
        foreach pattern $starts {
            if {[string match $pattern $start]} { set start_match 1 }
        }
        set end_match 0
        foreach pattern $ends {
            if {[string match $pattern $end]} { set end_match 1 }
        }
        if {$start_match && $end_match} { return $kind }
    }
    return other
}

proc pin_name {path key} {
    string map {\\ {}} [get_full_name [get_property $path $key]]
}

# Worst path to each endpoint between the clocks, by mode and corner
set modes {func {slow fast} shift {shift_slow shift_fast}}
set crossings {}
dict for {mode scenes} $modes {
    set_mode $mode
    foreach {from to} {clk s_axil_aclk s_axil_aclk clk} {
        foreach scene $scenes {
            set corner [string map {shift_ {}} $scene]
            foreach delay {min max} {
                foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                        -scene $scene -group_path_count 1000000 -endpoint_path_count 1] {
                    set end [pin_name $path endpoint]
                    set key [list $mode "$from to $to" $end]
                    dict set crossings $key $delay $corner [get_property $path slack]
                    if {$delay eq "min" && $corner eq "fast"} {
                        dict set crossings $key start [pin_name $path startpoint]
                    }
                }
            }
        }
    }
}
set_mode func

# Delay cells on the paths between the clocks
# Each delay cell on the worst hold path to a crossing's endpoint, at the
# fast corner in the function mode, is counted once, under the kind of the
# first such path that passes it.
set_mode func
set pad_kinds {}
set pad_starts {}
foreach {from to} {clk s_axil_aclk s_axil_aclk clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
            -scene fast -group_path_count 1000000 -endpoint_path_count 1] {
        set kind [crossing_kind [pin_name $path startpoint] [pin_name $path endpoint]]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} { continue }
            set inst [$block findInst [string map {\\ {}} [get_full_name [get_property $pin instance]]]]
            if {$inst eq "NULL" || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} { continue }
            if {![dict exists $pad_kinds [$inst getName]]} {
                dict set pad_kinds [$inst getName] $kind
                set register [regsub {(\[[0-9]+\])*(\$[^/]*)?/.*$} [pin_name $path startpoint] {}]
                dict set pad_starts [$inst getName] $register
            }
        }
    }
}
set fh [open $out_dir/pads.rpt w]
puts $fh "Delay cells on $stage"
puts $fh [format "%-40s %6s %10s" where cells "area um2"]
set counts {}
set areas {}
set total_count 0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_dlygate* [$master getName]]} { continue }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set where "inside one clock"
    if {[dict exists $pad_kinds [$inst getName]]} {
        set where [dict get $pad_kinds [$inst getName]]
    }
    dict incr counts $where
    dict set areas $where [expr {[dict exists $areas $where] ? [dict get $areas $where] + $area : $area}]
    incr total_count
    set total_area [expr {$total_area + $area}]
}
foreach where [lsort [dict keys $counts]] {
    puts $fh [format "%-40s %6d %10.1f" $where [dict get $counts $where] [dict get $areas $where]]
}
puts $fh [format "%-40s %6d %10.1f" total $total_count $total_area]
close $fh
puts [exec cat $out_dir/pads.rpt]

set fh [open $out_dir/crossings.csv w]
puts $fh "mode,direction,kind,start,end,hold_fast_ns,hold_slow_ns,setup_slow_ns,setup_fast_ns"
set summary {}
dict for {key figures} $crossings {
    lassign $key mode direction end
    if {![dict exists $figures start]} {
        error "crossing into $end in $mode has no hold path at the fast corner"
    }
    set start [dict get $figures start]
    set kind [crossing_kind $start $end]
    set values {}
    foreach {delay corner} {min fast min slow max slow max fast} {
        if {![dict exists $figures $delay $corner]} {
            error "crossing into $end in $mode has no $delay path at the $corner corner"
        }
        lappend values [format %.3f [dict get $figures $delay $corner]]
    }
    puts $fh [join [list $mode $direction "\"$kind\"" $start $end {*}$values] ,]
    set group [list $mode $direction $kind]
    dict lappend summary $group $values
}
close $fh

set fh [open $out_dir/crossings.rpt w]
puts $fh "Paths between the clocks on $stage, worst path to each endpoint, slack in ns"
puts $fh "Hold is judged against the constraints' uncertainty between the clocks; the aim is 0.10 ns at the fast corner."
puts $fh ""
puts $fh [format "%-6s %-26s %-36s %5s %9s %9s %9s %9s %8s" mode direction kind ends "hold fast" "hold slow" "setup slow" "setup fast" "hold<0.10"]
foreach group [lsort -index 2 [lsort -index 1 [lsort -index 0 [dict keys $summary]]]] {
    lassign $group mode direction kind
    set rows [dict get $summary $group]
    set worst {}
    foreach column {0 1 2 3} {
        lappend worst [tcl::mathfunc::min {*}[lmap row $rows { lindex $row $column }]]
    }
    set short 0
    foreach row $rows {
        if {[lindex $row 0] < 0.10} { incr short }
    }
    puts $fh [format "%-6s %-26s %-36s %5d %9.3f %9.3f %9.3f %9.3f %8d" $mode $direction $kind [llength $rows] {*}$worst $short]
}
# Verdict: every crossing keeps the aim of 0.10 ns of hold at the fast
# corner and meets setup at both corners, in both modes
set crossing_hold_aim 0.10
set misses {}
foreach group [dict keys $summary] {
    foreach row [dict get $summary $group] {
        lassign $row hold_fast hold_slow setup_slow setup_fast
        if {$hold_fast < $crossing_hold_aim || $hold_slow < $crossing_hold_aim || $setup_slow < 0 || $setup_fast < 0} {
            lappend misses "[join $group {, }]: hold $hold_fast/$hold_slow ns, setup $setup_slow/$setup_fast ns (fast/slow, slow/fast)"
        }
    }
}
puts $fh ""
if {[llength $misses]} {
    puts $fh "FAIL: [llength $misses] crossings under the hold aim of $crossing_hold_aim ns or missing setup"
    foreach miss [lrange $misses 0 19] { puts $fh "  $miss" }
} else {
    puts $fh "PASS: every crossing keeps $crossing_hold_aim ns of hold or more at both corners and meets setup, in both modes"
}
close $fh
puts [exec cat $out_dir/crossings.rpt]

# Near misses of hold inside each clock
# Every endpoint whose worst hold path inside one clock keeps 0.05 to
# 0.125 ns at the fast corner, in either mode.
set fh [open $out_dir/near_hold.csv w]
puts $fh "mode,clock,start,end,hold_fast_ns"
set near {}
dict for {mode scenes} $modes {
    set_mode $mode
    set scene [lindex $scenes 1]
    foreach clock {clk s_axil_aclk} {
        foreach path [find_timing_paths -from [get_clocks $clock] -to [get_clocks $clock] -path_delay min \
                -scene $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.125] {
            set slack [get_property $path slack]
            set end [pin_name $path endpoint]
            puts $fh [join [list $mode $clock [pin_name $path startpoint] $end [format %.3f $slack]] ,]
            set band [expr {$slack < 0.05 ? "below 0.05" : ($slack < 0.10 ? "0.05 to 0.10" : "0.10 to 0.125")}]
            set pin [lindex [split $end /] end]
            if {[string match *u_macro/* $end]} {
                set sink "SRAM pin"
            } elseif {$pin eq "SCD"} {
                set sink "scan input of a flop"
            } elseif {$pin eq "GATE"} {
                set sink "clock gate enable"
            } else {
                set sink "data input of a flop"
            }
            dict incr near [list $mode $clock $band $sink]
        }
    }
}
set_mode func
close $fh

set fh [open $out_dir/near_hold.rpt w]
puts $fh "Endpoints inside one clock with 0.125 ns of hold or less at the fast corner on $stage"
puts $fh [format "%-6s %-12s %-14s %-22s %6s" mode clock band sink ends]
foreach key [lsort [dict keys $near]] {
    puts $fh [format "%-6s %-12s %-14s %-22s %6d" {*}$key [dict get $near $key]]
}
close $fh
puts [exec cat $out_dir/near_hold.rpt]

# Free room at the memory test's pins
# Free sites in the rows in front of each SRAM's BIST pins: as wide as the
# pins' span and reaching past the halo by the reach below.
set room_reach 30.0
set fh [open $out_dir/bist_room.rpt w]
puts $fh "Free room in front of each SRAM's BIST pins on $stage, from the halo's edge to $room_reach um beyond it"
puts $fh [format "%-28s %10s %10s %10s %8s" macro "box um2" "cells um2" "free um2" "free %"]
set hold_master [[ord::get_db] findMaster [lindex $hold_cells end]]
set hold_area [expr {[$hold_master getWidth] * [$hold_master getHeight] / double($dbu * $dbu)}]
foreach {collar macro_name} $test_collars {
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL"} { error "no SRAM $macro_name" }
    set pins {}
    foreach term [$macro getITerms] {
        if {[string match $test_pins [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
            lappend pins [$term getBBox]
        }
    }
    if {![llength $pins]} { error "$macro_name has no connected BIST pin" }
    set xl [tcl::mathfunc::min {*}[lmap box $pins { $box xMin }]]
    set xh [tcl::mathfunc::max {*}[lmap box $pins { $box xMax }]]
    set macro_box [$macro getBBox]
    set pin_y [[lindex $pins 0] yMin]
    set halo [expr {round($macro_halo * $dbu)}]
    set reach [expr {round($room_reach * $dbu)}]
    if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
        set yh [expr {[$macro_box yMin] - $halo}]
        set yl [expr {$yh - $reach}]
    } else {
        set yl [expr {[$macro_box yMax] + $halo}]
        set yh [expr {$yl + $reach}]
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set width [expr {min($xh, [$box xMax]) - max($xl, [$box xMin])}]
        set height [expr {min($yh, [$box yMax]) - max($yl, [$box yMin])}]
        if {$width > 0 && $height > 0} {
            set row_area [expr {$row_area + $width * double($height)}]
        }
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} { continue }
        set box [$inst getBBox]
        set width [expr {min($xh, [$box xMax]) - max($xl, [$box xMin])}]
        set height [expr {min($yh, [$box yMax]) - max($yl, [$box yMin])}]
        if {$width > 0 && $height > 0} {
            set cell_area [expr {$cell_area + $width * double($height)}]
        }
    }
    set row_area [expr {$row_area / $dbu / $dbu}]
    set cell_area [expr {$cell_area / $dbu / $dbu}]
    set free [expr {$row_area - $cell_area}]
    puts $fh [format "%-28s %10.0f %10.0f %10.0f %7.1f%%  room for %d %s" $macro_name $row_area $cell_area $free \
        [expr {$row_area > 0 ? 100.0 * $free / $row_area : 0.0}] [expr {int($free / $hold_area)}] [$hold_master getName]]
}
close $fh
puts [exec cat $out_dir/bist_room.rpt]

# Endpoint hold of every scene, for comparison with the sign-off's
set fh [open $out_dir/endpoint_hold.csv w]
puts $fh "mode,corner,end,start,hold_ns"
dict for {mode scenes} $modes {
    set_mode $mode
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.5] {
            puts $fh [join [list $mode [string map {shift_ {}} $scene] [pin_name $path endpoint] [pin_name $path startpoint] \
                [format %.4f [get_property $path slack]]] ,]
        }
    }
}
set_mode func
close $fh

# Power of the delay cells between the clocks
# The workload leaves the AXI4-Lite port's registers still, so the delay
# cells behind them are priced per transition here, at the typical corner:
# every such cell's input and output switch once a microsecond, and its
# internal and switching power then give the energy of one transition, in
# pJ. Leakage is left out, since the workload's power counts it.
if {"typ" in [function_corners]} {
    read_spef -corner typ $layout_dir/${stage}_typ.spef
    set fh [open $out_dir/pad_energy.rpt w]
    puts $fh "Energy of one transition of every delay cell behind each launching register on $stage, typical corner"
    puts $fh [format "%-36s %-36s %6s %10s" register kind cells "energy pJ"]
    set registers {}
    dict for {name register} $pad_starts {
        dict lappend registers $register $name
    }
    set total 0.0
    foreach register [lsort [dict keys $registers]] {
        set cells [dict get $registers $register]
        set pins {}
        foreach name $cells {
            lappend pins {*}[get_pins $name/A] {*}[get_pins $name/X]
        }
        set_power_activity -pins $pins -density 0.001 -duty 0.5
        with_output_to_variable result [list report_power -instances [get_cells $cells] -scene typ -digits 6]
        set watts 0.0
        set rows 0
        foreach line [split $result \n] {
            if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage all name]
                    && [string is double -strict $internal] && [string is double -strict $switching]} {
                set watts [expr {$watts + $internal + $switching}]
                incr rows
            }
        }
        if {$rows != [llength $cells]} {
            error "power report of the cells behind $register gives $rows rows for [llength $cells] cells"
        }
        set energy [expr {$watts * 1e6}]
        set total [expr {$total + $energy}]
        puts $fh [format "%-36s %-36s %6d %10.4f" $register [dict get $pad_kinds [lindex $cells 0]] [llength $cells] $energy]
    }
    puts $fh [format "%-36s %-36s %6d %10.4f" total "" [dict size $pad_starts] $total]
    close $fh
    puts [exec cat $out_dir/pad_energy.rpt]
}

if {[llength $misses]} {
    error "[llength $misses] crossings miss the hold aim of $crossing_hold_aim ns or setup (see $out_dir/crossings.rpt)"
}
