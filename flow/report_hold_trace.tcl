# Hold paths near the margin, one row per endpoint and scene

# Every endpoint whose hold slack in any scene of either mode is under the
# limit gets a row in every scene that times it, so that the corners and
# modes of one end can be compared. Times are in ns. The launch arrival is
# the clock's arrival at the startpoint's clock pin, the capture arrival at
# the endpoint's clock pin, and the data path delay runs from the launch
# arrival to the endpoint, the register's clock to output included. The
# CRPR column is the credit that common clock path pessimism removal gives.
# The cells counted are those on the data path, the launching register's
# too.
proc hold_trace_name {object} {
    string map {\\ {}} [get_full_name $object]
}

# Properties come in the time unit (ns), path end methods in seconds
proc hold_trace_ns {value {scale 1.0}} {
    if {$value eq "" || ![string is double -strict $value]} { return "" }
    format %.4f [expr {$value * $scale}]
}

# Launch clock arrivals
# Path ends give the capture clock's path but not the launch clock's, so the
# launch arrivals are read from the JSON form of the same report, the last
# pin of each source clock path being the startpoint's clock pin.
proc hold_trace_launch_arrivals {scene pins} {
    set file [file join $::report_dir hold_trace_[pid].json]
    report_checks -path_delay min -scenes $scene -to $pins -group_path_count 1000000 \
        -endpoint_path_count 1 -format json > $file
    set arrivals {}
    set section ""
    set launch ""
    set end ""
    set fh [open $file]
    while {[gets $fh line] >= 0} {
        if {[regexp {^\s*"(source_clock_path|source_path|target_clock_path)": \[} $line -> section]} {
            continue
        }
        if {[regexp {^\s*"endpoint": "(.*)",?$} $line -> end]} {
            set section ""
            set launch ""
        } elseif {$section eq "source_clock_path" && [regexp {^\s*"arrival": ([-0-9.eE+]+)} $line -> value]} {
            set launch $value
        } elseif {[regexp {^\s*"slack": ([-0-9.eE+]+)} $line -> slack]} {
            set end [string map {\\ {}} $end]
            if {![dict exists $arrivals $end] || [lindex [dict get $arrivals $end] 0] > $slack} {
                dict set arrivals $end [list $slack $launch]
            }
            set section ""
        }
    }
    close $fh
    file delete $file
    return $arrivals
}

proc hold_trace_row {scene path_end launch} {
    set points [get_property $path_end points]
    set cells 0
    foreach point $points {
        if {[get_property [get_property $point pin] direction] eq "output"} { incr cells }
    }
    set data_delay ""
    if {$launch ne ""} {
        set data_delay [expr {[$path_end data_arrival_time] - $launch}]
    }
    set crpr [expr {abs([$path_end check_crpr])}]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    list [hold_trace_name [get_property $path_end endpoint]] $scene \
        [hold_trace_ns [get_property $path_end slack]] \
        [hold_trace_name [get_property $path_end startpoint]] \
        [expr {$start_clock eq "NULL" || $start_clock eq "" ? "" : [get_name $start_clock]}] \
        [expr {$end_clock eq "NULL" || $end_clock eq "" ? "" : [get_name $end_clock]}] \
        [hold_trace_ns $launch 1e9] \
        [hold_trace_ns [$path_end target_clk_arrival] 1e9] \
        [hold_trace_ns $crpr 1e9] \
        [hold_trace_ns $data_delay 1e9] \
        $cells
}

proc report_hold_trace {stage {limit 0.30}} {
    # Endpoints under the limit anywhere
    set ends {}
    foreach scene [sta::scenes] {
        set_mode [sta::scene_mode_name $scene]
        foreach path_end [find_timing_paths -path_delay min -scene [$scene name] -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max $limit] {
            dict set ends [hold_trace_name [get_property $path_end endpoint]] [get_property $path_end endpoint]
        }
    }

    # Worst path to each of them in every scene
    set rows {}
    set pins [dict values $ends]
    foreach scene [sta::scenes] {
        set_mode [sta::scene_mode_name $scene]
        set worst {}
        if {[llength $pins]} {
            foreach path_end [find_timing_paths -path_delay min -scene [$scene name] -to $pins \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set end [hold_trace_name [get_property $path_end endpoint]]
                set slack [get_property $path_end slack]
                if {[dict exists $worst $end] && [dict get $worst $end slack] <= $slack} { continue }
                dict set worst $end [dict create slack $slack path $path_end]
            }
        }
        set launches [hold_trace_launch_arrivals [$scene name] $pins]
        dict for {end entry} $worst {
            set launch ""
            if {[dict exists $launches $end]} {
                set launch [lindex [dict get $launches $end] 1]
            }
            lappend rows [hold_trace_row [$scene name] [dict get $entry path] $launch]
        }
    }
    set_mode func

    set file $::report_dir/${stage}_hold_trace.csv
    set fh [open $file w]
    puts $fh "# generated by flow/report_hold_trace.tcl at stage $stage, endpoints under $limit ns of hold slack in any scene"
    puts $fh "endpoint,scene,slack,startpoint,launch_clock,capture_clock,launch_arrival,capture_arrival,crpr,data_delay,data_cells"
    foreach row [lsort -index 0 $rows] {
        puts $fh [join $row ,]
    }
    close $fh
    puts "Hold trace at $stage: [dict size $ends] endpoints under $limit ns, [llength $rows] rows in $file"
    return $file
}

# Standalone on a stage database
# The stage's database and, for a routed one, its extracted SPEF files beside
# it (STAGE_slow.spef and so on) are read. Without SPEF the global route
# stage's wires are routed again, and the others' are estimated from
# placement.
if {[info exists ::env(HOLD_TRACE_STAGE)] && ![info exists ::layout_corners]} {
    set clock_tree_built 1
    source [file join [file dirname [info script]] setup.tcl]
    load_shift_mode
    propagate_clocks

    set spef_base [file rootname $::env(LAYOUT_INPUT)]
    if {[file exists ${spef_base}_slow.spef]} {
        foreach corner $layout_corners {
            read_spef -corner $corner ${spef_base}_$corner.spef
            if {$corner in {slow fast}} {
                read_spef -corner shift_$corner ${spef_base}_$corner.spef
            }
        }
    } elseif {$::env(HOLD_TRACE_STAGE) eq "7_groute"} {
        global_route -congestion_report_file $report_dir/hold_trace_congestion.rpt
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    report_hold_trace $::env(HOLD_TRACE_STAGE)
}
