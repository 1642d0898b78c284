# Routing: global route with repair and antennas, then detailed route and fill

set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_clocks.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set_dont_use $dont_use_cells
load_shift_mode
propagate_clocks
check_constraints $::env(LAYOUT_STAGE)
set start [clock seconds]

# The scan enable tree stays as placement built it
set_dont_touch [get_cells scan_enable_buffer_*]
set_dont_touch [get_nets {scan_en scan_enable_*}]

# Notch keep-out
# The blockages over the notch served the grid. The router keeps its wires
# out of the die's notch by itself, and the blockages' edges touch the
# sample pins on the notch's edges, which its check counts as shorts.
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {![die_contains [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Notch corner
# At the notch's inner corner a track lies so close to the die's edge that a
# clock wire there reached 0.1 um into the notch (two Outside Die markers
# on Metal3 and Metal4). A small blockage over the corner, clear of the
# nearest sample pins, keeps the router off that track.
set die_box [$block getDieArea]
set corner {}
foreach point [die_points] {
    lassign $point x y
    if {$x > [$die_box xMin] && $x < [$die_box xMax] && $y > [$die_box yMin] && $y < [$die_box yMax]} {
        set corner $point
    }
}
if {$corner eq ""} {
    error "the die has no inner corner, so the notch corner blockage has no place"
}
lassign $corner corner_x corner_y
set keepout [expr {round($notch_corner_keepout * [$block getDbUnitsPerMicron])}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$corner_x - $keepout}] $corner_y $corner_x [expr {$corner_y + $keepout}]
}

# Notch edges
# Along the notch's floor and its east edge a track can lie on the die's
# edge itself, and the router then runs wires there that reach half their
# width into the notch (Outside Die markers on Metal2 to Metal5, seen in run
# R12). A strip of blockage just outside the die along both edges keeps it
# off those tracks.
# On a sample pin's own layer the strip leaves a window around the pin,
# since a blockage that touches a pin counts as a short.
set strip [expr {round($notch_edge_keepout * [$block getDbUnitsPerMicron])}]
proc notch_edge_windows {layer axis line} {
    set windows {}
    foreach bterm [$::block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer} { continue }
                if {$axis eq "x" && [$box yMax] == $line} {
                    lappend windows [list [expr {[$box xMin] - $::strip}] [expr {[$box xMax] + $::strip}]]
                } elseif {$axis eq "y" && [$box xMin] == $line} {
                    lappend windows [list [expr {[$box yMin] - $::strip}] [expr {[$box yMax] + $::strip}]]
                }
            }
        }
    }
    lsort -integer -index 0 $windows
}
proc notch_edge_spans {low high windows} {
    set spans {}
    foreach window $windows {
        lassign $window from to
        if {$from > $low} { lappend spans [list $low [expr {min($from, $high)}]] }
        set low [expr {max($low, $to)}]
    }
    if {$low < $high} { lappend spans [list $low $high] }
    return $spans
}
set strips 0
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set tech_layer [$tech findLayer $layer]
    foreach span [notch_edge_spans [$die_box xMin] $corner_x [notch_edge_windows $layer x $corner_y]] {
        lassign $span from to
        odb::dbObstruction_create $block $tech_layer $from $corner_y $to [expr {$corner_y + $strip}]
        incr strips
    }
    foreach span [notch_edge_spans $corner_y [$die_box yMax] [notch_edge_windows $layer y $corner_x]] {
        lassign $span from to
        odb::dbObstruction_create $block $tech_layer [expr {$corner_x - $strip}] $from $corner_x $to
        incr strips
    }
}
puts "Notch edges: $strips strips of blockage"

# Global route
# The global stage ends with repaired timing and the antenna diodes in
# place, and saves its database for the detailed route.
if {$::env(LAYOUT_STAGE) eq "7_groute"} {
    set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
    global_route -congestion_report_file $report_dir/7_groute_congestion.rpt
    puts "Global route: [expr {[clock seconds] - $start}] s"

    # Clock balance and repair on the routes at both corners
    global_route -start_incremental
    balance_clock_trees global_routing
    estimate_parasitics -global_routing
    repair_setup_and_hold
    global_route -end_incremental -congestion_report_file $report_dir/7_groute_congestion.rpt

    # Antennas
    # Diodes go in on the global routes, so that the detailed route can
    # take them into account. The margin keeps a wire that detailed routing
    # lengthens a little within the rule.
    repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
    detailed_placement
    check_placement -verbose
    global_connect
    check_supplies 7_groute
    check_antennas -report_file $report_dir/7_groute_antennas.rpt

    estimate_parasitics -global_routing
    report_stage_timing 7_groute
    report_clock_balance 7_groute {clk s_axil_aclk} $clock_balance_bound
    save_stage 7_groute
    puts "Global route and repair: [expr {[clock seconds] - $start}] s"
    exit
}

# Detailed route
route_details
puts "Detailed route: [expr {[clock seconds] - $start}] s"

# Fill
# Plain fill cells only. The kit's decap cells break rule M1.b next to the
# routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 7_route
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/7_route_${net}.rpt
}

# Final database, before any extraction
check_port_nets
save_stage 7_route
write_verilog -remove_cells $fill_cells $layout_dir/7_route.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $layout_dir/7_route_power.v

check_routed_block 7_route
extract_corners 7_route
report_stage_timing 7_route

# The ECO stage sets the balance chain on these wires and holds the bound
report_clock_balance 7_route {clk s_axil_aclk} {}
puts "Routing: [expr {[clock seconds] - $start}] s"
