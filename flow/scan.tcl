# Scan insertion by odb: flop swap before the grid, chains after placement

# The kit's scan flops have the plain flop's pins plus SCD and SCE, so a swap
# is a new instance of the same name on the same nets. Until the chains are
# stitched, each SCD takes its own flop's Q, so that no input floats and
# every endpoint stays constrained.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set scan_enable [[$::block findBTerm scan_en] getNet]
    if {$scan_enable eq "NULL"} {
        set scan_enable [odb::dbNet_create $::block scan_en]
        [$::block findBTerm scan_en] connect $scan_enable
    }
    set swapped 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || ![$master isSequential]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $::scan_twins [$master getName]]} {
            if {[$inst findITerm GCLK] ne "NULL"} {
                continue
            }
            error "no scan twin for $name ([$master getName])"
        }
        set nets {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && ![$term isSpecial]} {
                dict set nets [[$term getMTerm] getName] [$term getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $::block [$db findMaster [dict get $::scan_twins [$master getName]]] $name]
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $scan_enable
        set q [$twin findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $::block ${name}_scan_q]
        }
        [$twin findITerm SCD] connect [$q getNet]
        incr swapped
    }
    puts "Scan swap: $swapped flops"
    return $swapped
}

# Clock domain of a flop: the port that its clock pin traces back to through
# buffers, inverters and clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return "" }
        set next "NULL"
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
                set next [$term getNet]
            }
        }
        set net $next
    }
    return ""
}

# Chain end
# A scan output shows its chain's last flop in function mode, so the last
# flop must be one with a synchronous reset, or scan_out stays unknown after
# reset. Synthesis names those flops after their cell type ($_SDFF...). The
# reset flop nearest the end of the walk moves to the end. An issue register
# never ends a chain: its pass flag would also drive the scan output's wire
# to the south edge, which cost the issue nets 1.5 mm in R19.
proc end_on_reset_flop {order} {
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        if {[reset_flop [lindex $order $i]]} {
            set last [lindex $order $i]
            return [concat [lreplace $order $i $i] [list $last]]
        }
    }
    error "no flop with a reset in a chain of [llength $order] flops, so its scan output would be unknown after reset"
}

# A stripe of datapath flops may hold no flop with a reset that can end a
# chain. It then trades its flop nearest to the nearest such flop of
# another stripe (one that keeps one of its own) for that flop, so that
# every chain can end on one and both stripes keep their length.
proc reset_flop {flop} {
    set name [[lindex $flop 0] getName]
    if {![string match {*$_SDFF*} $name]} { return 0 }
    foreach pattern $::issue_registers {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}

proc lend_reset_flops {parts} {
    for {set i 0} {$i < [llength $parts]} {incr i} {
        set part [lindex $parts $i]
        set has_reset 0
        foreach flop $part {
            if {[reset_flop $flop]} { set has_reset 1; break }
        }
        if {$has_reset || ![llength $part]} { continue }
        set best {}
        for {set j 0} {$j < [llength $parts]} {incr j} {
            if {$j == $i} { continue }
            set other [lindex $parts $j]
            set resets [lmap flop $other { if {[reset_flop $flop]} { set flop } else { continue } }]
            if {[llength $resets] < 2} { continue }
            foreach lender $resets {
                lassign $lender - lx ly
                foreach taker $part {
                    lassign $taker - tx ty
                    set distance [expr {abs($lx - $tx) + abs($ly - $ty)}]
                    if {$best eq {} || $distance < [lindex $best 0]} {
                        set best [list $distance $j $lender $taker]
                    }
                }
            }
        }
        if {$best eq {}} {
            error "no flop with a reset in a chain of [llength $part] flops, and no other chain can spare one"
        }
        lassign $best distance j lender taker
        set other [lindex $parts $j]
        set other [lreplace $other [lsearch -exact $other $lender] [lsearch -exact $other $lender] $taker]
        set part [lreplace $part [lsearch -exact $part $taker] [lsearch -exact $part $taker] $lender]
        # Both stripes stay sorted along x, which sets their walk and their order
        lset parts $j [lsort -integer -index 1 $other]
        lset parts $i [lsort -integer -index 1 $part]
        puts "Scan: a stripe without a reset flop takes [[lindex $lender 0] getName] for [[lindex $taker 0] getName], [format %.1f [expr {$distance / double($::dbu)}]] um apart"
    }
    return $parts
}

# Stitching
# A domain's flops are cut into stripes of equal count along x, one stripe a
# chain, and each stripe is walked up its left half and down its right half,
# so that a chain starts and ends at the south edge, where the scan pins are.
proc stitch_scan_chains {chain_file} {
    set domains {}
    foreach inst [$::block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} { continue }
        set root [clock_root $inst]
        if {$root eq ""} {
            error "scan flop [$inst getName] has no clock port"
        }
        lassign [$inst getLocation] x y
        dict lappend domains $root [list $inst $x $y]
    }

    # Every domain starts with one chain, and each further chain goes to the
    # domain whose chains are longest at that point.
    if {[dict size $domains] > $::scan_chains} {
        error "more clock domains than scan chains: [dict keys $domains]"
    }
    set shares {}
    foreach root [dict keys $domains] {
        dict set shares $root 1
    }
    for {set left [expr {$::scan_chains - [dict size $domains]}]} {$left > 0} {incr left -1} {
        set longest ""
        set length 0
        dict for {root chains} $shares {
            set per_chain [expr {double([llength [dict get $domains $root]]) / $chains}]
            if {$per_chain > $length} {
                set longest $root
                set length $per_chain
            }
        }
        dict incr shares $longest
    }

    set stripes {}
    dict for {root flops} $domains {
        set chains [dict get $shares $root]
        set flops [lsort -integer -index 1 $flops]
        set count [llength $flops]
        set parts {}
        for {set i 0} {$i < $chains} {incr i} {
            lappend parts [lrange $flops [expr {$i * $count / $chains}] [expr {($i + 1) * $count / $chains - 1}]]
        }
        set parts [lend_reset_flops $parts]
        foreach part $parts {
            set middle [lindex $part [expr {[llength $part] / 2}] 1]
            set up {}
            set down {}
            foreach flop $part {
                if {[lindex $flop 1] < $middle} { lappend up $flop } else { lappend down $flop }
            }
            set order [concat [lsort -integer -index 2 $up] [lsort -integer -decreasing -index 2 $down]]
            set order [end_on_reset_flop $order]
            lappend stripes [list [lindex $part 0 1] $root [lmap flop $order { lindex $flop 0 }]]
        }
    }

    set scan_ins [lsort -dictionary [lmap term [$::block getBTerms] {
        if {![string match scan_in* [$term getName]]} continue
        $term getName
    }]]
    if {[llength $scan_ins] != $::scan_chains} {
        error "expected $::scan_chains scan inputs, found [llength $scan_ins]"
    }

    set fh [open $chain_file w]
    puts $fh "# Scan chains of blowhole_dem, generated by flow/scan.tcl after global placement. Do not edit."
    puts $fh "# chain index scan_in scan_out clock length, then its flops from scan_in on, as named in the netlist"
    # Chains by location from west to east, except those of a clock with a
    # fixed index, whose scan ports the constraints time on that clock
    set order [lsort -integer -index 0 $stripes]
    dict for {root fixed} $::scan_fixed_chains {
        set at [lsearch -exact -index 1 $order $root]
        if {$at < 0 || [llength [lsearch -all -exact -index 1 $order $root]] != 1} {
            error "the clock $root must have exactly one scan chain, for its fixed index $fixed"
        }
        set stripe [lindex $order $at]
        set order [linsert [lreplace $order $at $at] $fixed $stripe]
    }
    dict for {root fixed} $::scan_fixed_chains {
        if {[lindex $order $fixed 1] ne $root} {
            error "the scan chain of $root did not take index $fixed"
        }
    }

    set index 0
    foreach stripe $order {
        lassign $stripe x root flops
        set scan_in [$::block findBTerm scan_in\[$index\]]
        set scan_out [$::block findBTerm scan_out\[$index\]]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::block scan_in\[$index\]]
            $scan_in connect $previous
        }
        puts $fh "chain $index [$scan_in getName] [$scan_out getName] $root [llength $flops]"
        foreach inst $flops {
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            puts $fh [string map {\\ {}} [$inst getName]]
        }
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tied ne "NULL"} {
            drop_if_unloaded $tied
        }
        incr index
    }
    close $fh
    puts "Scan chains: $index, written to $chain_file"
}

# The RTL ties the scan outputs low. Once the chains drive them, the tie
# and any buffer behind it are left driving nothing and are removed.
proc drop_if_unloaded {net} {
    if {[llength [$net getBTerms]]} { return }
    set drivers {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} { return }
        lappend drivers [$term getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        remove_if_unused $inst
    }
}

proc remove_if_unused {inst} {
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term getNet] eq "NULL" || [$term isSpecial]} { continue }
        if {[$term isOutputSignal]} { return }
        lappend inputs [$term getNet]
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        drop_if_unloaded $net
    }
}

# Scan enable tree
# scan_en is held by case analysis in both modes, so timing repair may leave
# its net alone or buffer it without regard to the layout. Any buffers that
# placement put on it are removed first. Its loads are then cut by location
# into groups within the fanout limit, level by level, and each group gets a
# buffer at its centre.
proc split_by_location {items limit} {
    set count [llength $items]
    if {$count <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set cut [expr {(($count + $limit - 1) / $limit / 2) * $limit}]
    concat [split_by_location [lrange $sorted 0 $cut-1] $limit] [split_by_location [lrange $sorted $cut end] $limit]
}

proc scan_enable_sinks {net inverted} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} { continue }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set out [[lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0] getNet]
            lappend sinks {*}[scan_enable_sinks $out [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        } elseif {$inverted} {
            error "[$inst getName] takes scan_en inverted"
        } else {
            lappend sinks $term
        }
    }
    return $sinks
}

proc buffer_scan_enable {} {
    set db [ord::get_db]
    set root [[$::block findBTerm scan_en] getNet]
    set loads {}
    foreach term [scan_enable_sinks $root 0] {
        $term connect $root
        set box [[$term getInst] getBBox]
        lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set level 0
    set buffers 0
    while {[llength $loads] > $::scan_enable_fanout} {
        set master [$db findMaster [lindex $::scan_enable_buffers [expr {$level ? 1 : 0}]]]
        set next {}
        set index 0
        foreach group [split_by_location $loads $::scan_enable_fanout] {
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
            set buffer [odb::dbInst_create $::block $master scan_enable_buffer_${level}_$index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $::block scan_enable_${level}_$index]
            [$buffer findITerm X] connect $net
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $net
            }
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr buffers
        }
        set loads $next
        incr level
    }
    # Root buffer
    # The top level's buffers lie across the whole die, so the port would
    # drive millimetres of wire. A strong buffer just inside the core at the
    # pin drives them instead.
    set pin [[$::block findBTerm scan_en] getBBox]
    set core [$::block getCoreArea]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin])}]
    set buffer [odb::dbInst_create $::block [$db findMaster $::scan_enable_root_buffer] scan_enable_buffer_root]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block scan_enable_root]
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $root
    foreach load $loads {
        [lindex $load 0] connect $net
    }
    incr buffers
    puts "Scan enable tree: $buffers buffers in [expr {$level + 1}] levels"
}

# Swap stage
# Placement sources this file for the stitching procs only.
if {![info exists scan_procs_only]} {
    source [file join [file dirname [info script]] setup.tcl]
    swap_scan_flops
    check_constraints 2_scan
    check_macros 2_scan
    save_stage 2_scan
}
