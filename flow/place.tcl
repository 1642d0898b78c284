# Placement: global placement with the scan chains, then repair and legalization

source [file join [file dirname [info script]] setup.tcl]
set_dont_use $dont_use_cells

# The global stage ends with the chains stitched and exits there. The detail
# stage starts from its database.
if {$::env(LAYOUT_STAGE) eq "4_global"} {
    set scan_procs_only 1
    source [file join [file dirname [info script]] scan.tcl]
    check_constraints 4_global

    # Global placement
    set start [clock seconds]
    set options [list -density $place_density]
    if {$place_timing_driven} {
        lappend options -timing_driven
    }
    if {$place_routability_driven} {
        lappend options -routability_driven
    }
    global_placement {*}$options
    puts "Global placement: [expr {[clock seconds] - $start}] s"

    # Scan chains and scan enable tree
    stitch_scan_chains $layout_dir/scan_chains.txt
    buffer_scan_enable
    global_connect
    check_constraints 4_global
    check_supplies 4_global
    check_macros 4_global
    save_stage 4_global
    exit
}

# Repair and legalization
# Every port meets the logic through a buffer of its own, placed at the
# pin, so that its slew and load do not depend on the cells behind it.
check_constraints 5_detail
estimate_parasitics -placement
buffer_ports
repair_design
global_connect
check_supplies 5_detail
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros 5_detail
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/5_detail_${net}.rpt
}

# Timing at the slow corner
estimate_parasitics -placement
set timing $report_dir/5_detail_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -digits 3 >> $timing
report_checks -path_delay max -group_path_count 10 -format end -corner slow >> $timing
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 -corner slow >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        incr cells
    }
}
report_design_area > $report_dir/5_detail_area.rpt
set fh [open $report_dir/5_detail_area.rpt a]
puts $fh "Placed standard cells: $cells"
close $fh
puts [exec cat $report_dir/5_detail_area.rpt]
puts [exec head -n 40 $timing]

save_stage 5_detail
write_verilog $layout_dir/5_detail.v

# Congestion estimate
# A trial global route, not saved, tells the routing stage what to expect.
set_global_routing_layer_adjustment Metal2-Metal5 $route_layer_adjustment
global_route -allow_congestion -congestion_report_file $report_dir/5_detail_congestion.rpt
