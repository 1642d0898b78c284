# SRAM ports on the routed block: the timing at each port's input pins, its
# read paths, its clock and the delay cells on its pins, from which
# scripts/derive_sram_offsets.py derives the ports' clock offsets

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_clocks.tcl]
load_shift_mode
propagate_clocks
check_constraints sram_ports
set stage [file rootname [file tail $::env(LAYOUT_INPUT)]]
set out_dir $report_dir/sram_ports
file mkdir $out_dir

foreach corner [function_corners] {
    set spef $layout_dir/${stage}_$corner.spef
    read_spef -corner $corner $spef
    if {$corner in {slow fast}} {
        read_spef -corner shift_$corner $spef
    }
}

proc pin_name {object} {
    string map {\\ {}} [get_full_name $object]
}

# Ports: each SRAM's clock pins (A_CLK, and B_CLK on the two-port banks)
set ports {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach letter {A B} {
        set clock [$inst findITerm ${letter}_CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
        set pins {}
        foreach term [$inst getITerms] {
            set name [[$term getMTerm] getName]
            if {![string match ${letter}_* $name] || ![$term isInputSignal] || [$term getNet] eq "NULL"} { continue }
            if {[string match *CLK $name] || [[$term getNet] getSigType] ne "SIGNAL"} { continue }
            lappend pins "[$inst getName]/$name"
        }
        dict set ports "[$inst getName] $letter" $pins
    }
}
if {[dict size $ports] != 12} {
    error "expected 12 SRAM ports (eight macros, four of them with two), found [dict size $ports]"
}

# Worst hold path to every timed input pin in every scene, in full with the
# clock paths, the slews and the library's hold time, for the derivation to
# read; and the worst setup slack at every pin
set timed {}
dict for {port pins} $ports {
    foreach pin $pins {
        if {[llength [find_timing_paths -to [get_pins $pin] -path_delay min -scene slow -group_path_count 1]]} {
            dict lappend timed $port $pin
        }
    }
}
set all_pins [concat {*}[dict values $timed]]
foreach scene [sta::scenes] {
    set name [$scene name]
    set_mode [sta::scene_mode_name $scene]
    with_output_to_variable text [list report_checks -path_delay min -to [get_pins $all_pins] -scenes $name \
        -group_path_count 100000 -endpoint_path_count 1 -format full_clock_expanded -fields {slew} -digits 4]
    set fh [open $out_dir/hold_$name.rpt w]
    puts $fh $text
    close $fh
}
set_mode func

set fh [open $out_dir/pins.csv w]
puts $fh "port,pin,scene,setup_ns,hold_ns"
dict for {port pins} $timed {
    foreach pin $pins {
        foreach scene [sta::scenes] {
            set_mode [sta::scene_mode_name $scene]
            set row [list [join $port :] $pin [$scene name]]
            foreach delay {max min} {
                set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -scene [$scene name] -group_path_count 1] 0]
                if {$path eq ""} { error "no $delay path to $pin in [$scene name]" }
                lappend row [format %.4f [get_property $path slack]]
            }
            puts $fh [join $row ,]
        }
    }
}
set_mode func
close $fh

# Read paths: the worst setup slack from each port's clock pin at each
# corner of the function mode, and the number of endpoints
set fh [open $out_dir/read_paths.csv w]
puts $fh "port,scene,endpoints,setup_ns,endpoint"
dict for {port pins} $ports {
    lassign $port inst letter
    foreach scene [function_corners] {
        set paths [find_timing_paths -from [get_pins $inst/${letter}_CLK] -path_delay max -scene $scene \
            -group_path_count 100000 -endpoint_path_count 1]
        # A port whose read data the design leaves unconnected has none
        if {![llength $paths]} {
            puts $fh [join [list [join $port :] $scene 0 {} {}] ,]
            continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
            if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
        }
        puts $fh [join [list [join $port :] $scene [llength $paths] [format %.4f [get_property $worst slack]] \
            [pin_name [get_property $worst endpoint]]] ,]
    }
}
close $fh

# Clocks: each port's clock pin arrival by corner, and the core registers'
# arrivals (the pins' clock slew is read from the hold reports)
set fh [open $out_dir/clocks.csv w]
puts $fh "sink,corner,arrival_ns"
foreach corner [function_corners] {
    set arrivals [lmap sink [clock_sinks clk] {
        lassign $sink pin kind
        if {$kind ne "register"} { continue }
        sink_arrival $pin clk $corner
    }]
    lassign [summary $arrivals] count low high mean
    puts $fh [join [list "core registers mean" $corner [format %.4f $mean]] ,]
    puts $fh [join [list "core registers earliest" $corner [format %.4f $low]] ,]
    puts $fh [join [list "core registers latest" $corner [format %.4f $high]] ,]
    set root [clock_root_load]
    set root_pin [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]]
    puts $fh [join [list "clock root net" $corner [format %.4f [sink_arrival $root_pin clk $corner]]] ,]
    dict for {port pins} $ports {
        lassign $port inst letter
        set pin [get_pins $inst/${letter}_CLK]
        puts $fh [join [list [join $port :] $corner [format %.4f [sink_arrival $pin clk $corner]]] ,]
    }
}
close $fh

# Collar flops: the registers that launch the worst hold path into each
# port's BIST pins, with the worst setup and hold at their own data inputs
# and the worst setup of their paths to anything but an SRAM pin, for a
# late clock on the collars' branch to be judged
set fh [open $out_dir/collar_flops.csv w]
puts $fh "port,flops,setup_into_slow_ns,hold_into_fast_ns,setup_out_slow_ns,setup_out_endpoint"
dict for {port pins} $timed {
    set flops {}
    foreach pin $pins {
        if {![string match *_BIST_* $pin]} { continue }
        foreach path [find_timing_paths -to [get_pins $pin] -path_delay min -scene fast -group_path_count 1] {
            set start [get_property $path startpoint]
            set inst [get_property $start instance]
            if {[get_cells -quiet [get_full_name $inst]] ne ""} { dict set flops [get_full_name $inst] 1 }
        }
    }
    set setup_in 1e9
    set hold_in 1e9
    set setup_out 1e9
    set out_end ""
    foreach flop [dict keys $flops] {
        set data [get_pins -quiet -of_objects [get_cells $flop] -filter "direction == input"]
        foreach path [find_timing_paths -to $data -path_delay max -scene slow -group_path_count 1] {
            set setup_in [expr {min($setup_in, [get_property $path slack])}]
        }
        foreach path [find_timing_paths -to $data -path_delay min -scene fast -group_path_count 1] {
            set hold_in [expr {min($hold_in, [get_property $path slack])}]
        }
        foreach path [find_timing_paths -from [get_cells $flop] -path_delay max -scene slow -group_path_count 20 -endpoint_path_count 1] {
            set end [pin_name [get_property $path endpoint]]
            if {[string match *u_macro/* $end]} { continue }
            if {[get_property $path slack] < $setup_out} {
                set setup_out [get_property $path slack]
                set out_end $end
            }
        }
    }
    puts $fh [join [list [join $port :] [dict size $flops] [format %.4f $setup_in] [format %.4f $hold_in] \
        [format %.4f $setup_out] $out_end] ,]
}
close $fh

# Delay cells: the worst hold path through each one at the fast corner of
# the function mode names its endpoint and its clocks
set fh [open $out_dir/delay_cells.csv w]
puts $fh "cell,master,area_um2,start_clock,end_clock,endpoint,hold_fast_ns"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_dlygate* [$master getName]]} { continue }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set path [lindex [find_timing_paths -through [get_pins [$inst getName]/X] -path_delay min -scene fast -group_path_count 1] 0]
    if {$path eq ""} {
        puts $fh [join [list [$inst getName] [$master getName] [format %.2f $area] {} {} {} {}] ,]
        continue
    }
    puts $fh [join [list [$inst getName] [$master getName] [format %.2f $area] \
        [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]] \
        [pin_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]] ,]
}
close $fh
puts "SRAM ports: [dict size $ports] ports, [llength $all_pins] timed input pins, reports in $out_dir"
