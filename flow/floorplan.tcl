# Floorplan: L outline, rows, tracks, SRAMs and pins

source [file join [file dirname [info script]] setup.tcl]
check_constraints 1_floorplan

set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_width [expr {[$found getWidth] / 1.0 / $dbu}]
        set row_height [expr {[$found getHeight] / 1.0 / $dbu}]
    }
}

# Cell area of the scan netlist
# Flops count at the area of their scan twins, which replace them next.
set cell_area 0.0
set netlist_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        lappend macros $inst
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0 / $dbu / $dbu}]
    set netlist_area [expr {$netlist_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1.0 / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Macro roles
proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / 1.0 / $::dbu}] [expr {[$master getHeight] / 1.0 / $::dbu}]
}

set roles {}
foreach {role master pattern} $macro_roles {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    dict set roles $role [lsort -dictionary $found]
}
foreach {role count} {fifo 1 pilot_store 1 twiddle 1 carrier_map 1 bank 4} {
    if {[llength [dict get $roles $role]] != $count} {
        error "expected $count SRAM(s) for $role, found [llength [dict get $roles $role]]: [dict get $roles $role]"
    }
}
set bank_names [dict get $roles bank]
set lane0_banks [lrange $bank_names 0 1]
set lane1_banks [lrange $bank_names 2 3]

set halo_area 0.0
set macro_area 0.0
foreach inst $macros {
    lassign [macro_size $inst] width height
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
}

# Outline
# The die is the fixed L. The core keeps a margin of a few sites and rows
# inside it, and the east arm must still hold lane 1's two banks with their
# halos.
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set notch_width $die_notch_width
set notch_height $die_notch_height
foreach {name value step} [list core_width $core_width $site_width core_height $core_height $row_height \
        notch_width $notch_width $site_width notch_height $notch_height $row_height] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "$name $value um is not on the grid of $step um"
    }
}

set bank [$block findInst [lindex $lane1_banks 0]]
lassign [macro_size $bank] bank_width bank_height
set arm_width [expr {[snap_up $macro_halo $site_width] + [snap_up [expr {$bank_width + 2 * $macro_halo}] $site_width] + [snap_up [expr {$bank_width + $macro_halo}] $site_width]}]
if {$core_width - $notch_width < $arm_width - 1e-6 || $notch_height >= $core_height} {
    error "the L cannot hold lane 1's banks: core $core_width x $core_height, notch $notch_width x $notch_height, arm $arm_width"
}

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set die_notch_x $die_notch_width
set die_notch_y [expr {$die_height - $die_notch_height}]
set notch_x [expr {$die_notch_x + $margin_x}]
set notch_y [expr {$die_notch_y - $margin_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width 0 $die_width $die_height $die_notch_x $die_height $die_notch_x $die_notch_y 0 $die_notch_y] \
    -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $core_top $notch_x $core_top $notch_x $notch_y $core_left $notch_y]

# Tracks
# Metal1 to Metal5 follow the cell grid (site width across, a ninth of the
# row along), so that every cell pin lies on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch [expr {$row_height / 9}]
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Macro placement
# Every SRAM has its pins on the bottom edge. R0 faces them south and MX
# faces them north, toward the logic that they serve. Each SRAM sits on the
# site and row grid of the core, at least a halo from its neighbours and
# from the core's edge.
proc place_sram {name x y orientation} {
    set inst [$::block findInst $name]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "SRAM %-32s %-2s at (%.2f %.2f) to (%.2f %.2f)" $name $orientation \
        [expr {[$box xMin] / 1.0 / $::dbu}] [expr {[$box yMin] / 1.0 / $::dbu}] \
        [expr {[$box xMax] / 1.0 / $::dbu}] [expr {[$box yMax] / 1.0 / $::dbu}]]
    return [expr {[$box xMax] / 1.0 / $::dbu}]
}

proc grid_x {x direction} {
    expr {$::core_left + [snap_$direction [expr {$x - $::core_left}] $::site_width]}
}

proc grid_y {y direction} {
    expr {$::core_bottom + [snap_$direction [expr {$y - $::core_bottom}] $::row_height]}
}

# Lane 0's banks, the twiddle table and the carrier map along the south edge
set x [grid_x [expr {$core_left + $macro_halo}] up]
set y [grid_y [expr {$core_bottom + $macro_halo}] up]
foreach name [concat $lane0_banks [dict get $roles twiddle] [dict get $roles carrier_map]] {
    set right [place_sram $name $x $y MX]
    set x [grid_x [expr {$right + 2 * $macro_halo}] up]
}

# Lane 1's banks along the north edge of the east arm
set y [grid_y [expr {$core_top - $macro_halo - $bank_height}] down]
place_sram [lindex $lane1_banks 0] [grid_x [expr {$notch_x + $macro_halo}] up] $y R0
place_sram [lindex $lane1_banks 1] [grid_x [expr {$core_right - $macro_halo - $bank_width}] down] $y R0

# Pilot store and FIFO
# The pilot store sits at the top of the southeast quarter, its pins toward
# the sequencer and the re-indexer. The FIFO sits at the inner corner above
# it, its pins toward the corner where the samples arrive. The two overlap
# in x, so a channel is left between them for the wires that cross the
# corner.
set pilot [dict get $roles pilot_store]
lassign [macro_size [$block findInst $pilot]] pilot_width pilot_height
place_sram $pilot [grid_x [expr {$core_right - $macro_halo - $pilot_width}] down] \
    [grid_y [expr {$notch_y - $macro_halo - $pilot_height}] down] R0
place_sram [dict get $roles fifo] [grid_x [expr {$notch_x + $macro_halo}] up] \
    [grid_y [expr {$notch_y + $corner_channel + $macro_halo}] up] R0

check_macros 1_floorplan

# Halos and rows
# Rows are cut under each SRAM and its halo, and hard placement blockages
# keep the placer's density map out of the same boxes.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set xl [expr {[$box xMin] - $halo}]
    set yl [expr {[$box yMin] - $halo}]
    set xh [expr {[$box xMax] + $halo}]
    set yh [expr {[$box yMax] + $halo}]
    odb::dbBlockage_create $block $xl $yl $xh $yh
    lappend halo_boxes [list $xl $yl $xh $yh]
}

# Notch keep-out
# The database keeps the core area as a box that spans the notch, and the
# grid's straps follow that box, so routing blockages fill the notch outside
# the die. The straps then end at the die's notch edges, which lets the
# rails along those edges reach them.
proc dbu {value} {
    expr {round($value * $::dbu)}
}

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        0 [dbu $die_notch_y] [dbu $die_notch_x] [dbu $die_height]
}

# Pins
# Each group goes on its edge, in the longest stretch that no SRAM stands
# in front of, spread at a few tracks' pitch and centred in that stretch.
proc free_spans {axis line low high} {
    set covered {}
    foreach box $::halo_boxes {
        lassign [lmap value $box { expr {$value / 1.0 / $::dbu} }] xl yl xh yh
        set reach $::macro_halo
        if {$axis eq "x" && $yl <= $line + $reach && $yh >= $line - $reach} { lappend covered [list $xl $xh] }
        if {$axis eq "y" && $xl <= $line + $reach && $xh >= $line - $reach} { lappend covered [list $yl $yh] }
    }
    set spans {}
    set start $low
    foreach span [lsort -real -index 0 $covered] {
        lassign $span from to
        if {$from > $start} { lappend spans [list $start [expr {min($from, $high)}]] }
        set start [expr {max($start, $to)}]
    }
    if {$start < $high} { lappend spans [list $start $high] }
    return $spans
}

proc longest {spans} {
    set best {0 0}
    foreach span $spans {
        if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} { set best $span }
    }
    return $best
}

proc place_pin_span {ports side line from to} {
    if {$side in {south north}} {
        set layer $::pin_layer_horizontal_edge
        set track $::site_width
    } else {
        set layer $::pin_layer_vertical_edge
        set track [expr {$::row_height / 9}]
    }
    set width [expr {[[$::tech findLayer $layer] getWidth] / 1.0 / $::dbu}]
    set count [llength $ports]
    set tracks $::pin_pitch_tracks
    while {$tracks > 1 && $count * $tracks * $track > abs($to - $from) + 1e-6} {
        incr tracks -1
    }
    set pitch [expr {$tracks * $track * ($to >= $from ? 1 : -1)}]
    if {$count * abs($pitch) > abs($to - $from) + 1e-6} {
        error "[llength $ports] pins do not fit between $from and $to on the $side side"
    }
    set start [expr {round(($from + $to - ($count - 1) * $pitch) / 2.0 / $track) * $track}]
    set half [expr {$::pin_length / 2.0}]
    foreach port $ports {
        switch $side {
            south { set location [list $start [expr {$line + $half}]] ; set size [list $width $::pin_length] }
            north { set location [list $start [expr {$line - $half}]] ; set size [list $width $::pin_length] }
            east  { set location [list [expr {$line - $half}] $start] ; set size [list $::pin_length $width] }
            west  { set location [list [expr {$line + $half}] $start] ; set size [list $::pin_length $width] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        set start [expr {$start + $pitch}]
    }
}

proc group_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $ports} {
                lappend names [$bterm getName]
            }
        }
        lappend ports {*}[lsort -dictionary $names]
    }
    return $ports
}

set placed_ports {}
foreach {group edge patterns} $pin_groups {
    set ports [group_ports $patterns]
    lappend placed_ports {*}$ports
    switch $edge {
        south {
            lassign [longest [free_spans x $core_bottom $core_left $core_right]] from to
            place_pin_span $ports south 0 $from $to
        }
        east {
            lassign [longest [free_spans y $core_right $core_bottom $core_top]] from to
            place_pin_span $ports east $die_width $from $to
        }
        notch {
            # Half on each inner edge of the notch, packed toward the inner
            # corner. The first half (branch 0) faces lane 0's band.
            set half [expr {([llength $ports] + 1) / 2}]
            set corner_gap [expr {2 * $margin_x}]
            set reach [expr {$half * $pin_pitch_tracks * $site_width}]
            place_pin_span [lrange $ports 0 $half-1] north $die_notch_y \
                [expr {$die_notch_x - $corner_gap - $reach}] [expr {$die_notch_x - $corner_gap}]
            set reach [expr {([llength $ports] - $half) * $pin_pitch_tracks * $row_height / 9}]
            place_pin_span [lrange $ports $half end] west $die_notch_x \
                [expr {$die_notch_y + $corner_gap}] [expr {$die_notch_y + $corner_gap + $reach}]
        }
        default {
            error "unknown pin edge $edge"
        }
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports in no pin group: [join $unplaced {, }]"
}

# Outline report
set free_area [expr {$core_width * $core_height - $notch_width * $notch_height - $halo_area}]
set fh [open $report_dir/1_floorplan.rpt w]
puts $fh [format "netlist cell area         %12.0f um2" $netlist_area]
puts $fh [format "scan netlist cell area    %12.0f um2" $cell_area]
puts $fh [format "SRAM area                 %12.0f um2" $macro_area]
puts $fh [format "SRAM area with halos      %12.0f um2" $halo_area]
puts $fh [format "core box                  %8.2f x %8.2f um" $core_width $core_height]
puts $fh [format "notch                     %8.2f x %8.2f um" $notch_width $notch_height]
puts $fh [format "east arm                  %8.2f um (lane 1 banks with halos %.2f)" [expr {$core_width - $notch_width}] $arm_width]
puts $fh [format "die box                   %8.2f x %8.2f um" $die_width $die_height]
puts $fh [format "L area (core)             %12.0f um2" [expr {$core_width * $core_height - $notch_width * $notch_height}]]
puts $fh [format "free area                 %12.0f um2" $free_area]
puts $fh [format "utilization (scan cells)  %12.3f" [expr {$cell_area / $free_area}]]
close $fh
puts [exec cat $report_dir/1_floorplan.rpt]

save_stage 1_floorplan
