# Hand-off views of the routed block: abstract, timing model or constraints

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set kind $::env(VIEW_KIND)
set output $::env(VIEW_OUTPUT)

# One corner to a session
# With both corners loaded, a timing model takes the slow corner's
# clock-to-output at the fast one too.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_INPUT)
set block [ord::get_db_block]

if {$kind eq "lef"} {
    write_abstract_lef $output
    exit
}

# Constraints as the layout meets them, with the port budgets counted from
# the built trees
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Clock tree paths of the timing model
# The timing model gives each clock pin's min_clock_tree_path and
# max_clock_tree_path over every clock sink, the SRAM clock pins included,
# which run up to about a nanosecond ahead of the registers by their
# schedule (flow/sram_clock_schedule.tcl). The chip balances its tree to
# these figures and counts the skew budget between the clock pins from
# them, so they must give the registers' arrivals. For each clock pin and
# each input slew of the tables, the earliest and the latest arrival of a
# rising and of a falling edge are taken once over every sink, which must
# give the model's own figures within a picosecond, and once over the
# registers alone, which replace them.
source [file join [file dirname [info script]] report_clocks.tcl]

proc edge_arrivals {pin clock half} {
    with_output_to_variable result [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $result -> rise_early rise_late]
            || ![regexp "\\($clock v\\) r \\S+ f (\\S+):(\\S+)" $result -> fall_early fall_late]
            || ![string is double -strict $rise_early] || ![string is double -strict $fall_late]} {
        error "no arrivals of both edges of $clock at [get_full_name $pin]: $result"
    }
    # The model counts each sink at its nominal arrival, midway between the
    # early and the late one under the constraints' derates
    set rise [expr {($rise_early + $rise_late) / 2.0}]
    set fall [expr {($fall_early + $fall_late) / 2.0 - $half}]
    list $rise $rise $fall $fall
}

proc tree_path_tables {text port} {
    if {![regexp "pin\\(\"$port\"\\) \\x7b" $text]} { error "the timing model has no pin $port" }
    set start [string first "pin(\"$port\")" $text]
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    if {$end < 0} { set end [string length $text] }
    set block [string range $text $start $end]
    set tables {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"\\);\\s*\\x7d\\s*cell_fall\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"\\);" \
                $block -> rise_template rise_values fall_template fall_values]} {
            error "the timing model gives no $kind tables for $port"
        }
        dict set tables $kind [list $rise_template [split $rise_values ,] $fall_template [split $fall_values ,]]
    }
    return $tables
}

proc template_index {text template} {
    if {![regexp "lu_table_template\\($template\\) \\x7b\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]*)\"\\);" \
            $text -> index]} {
        error "the timing model's template $template is not indexed by input slew"
    }
    split $index ,
}

proc register_tree_paths {path} {
    set fh [open $path]
    set text [read $fh]
    close $fh
    set report {}
    foreach port {clk s_axil_aclk} {
        # Each clock is named as its port
        set clock [get_clocks $port]
        set half [expr {[get_property $clock period] / 2.0}]
        set tables [tree_path_tables $text $port]
        set index [template_index $text [lindex [dict get $tables min_clock_tree_path] 0]]
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            foreach at {0 2} {
                if {[template_index $text [lindex [dict get $tables $kind] $at]] ne $index} {
                    error "the clock tree tables of $port use different slews"
                }
            }
        }
        set sinks [clock_sinks [get_name $clock]]
        set new {min_clock_tree_path {{} {}} max_clock_tree_path {{} {}}}
        for {set i 0} {$i < [llength $index]} {incr i} {
            set_input_transition [string trim [lindex $index $i]] [get_ports $port]
            set all {}
            set registers {}
            foreach sink $sinks {
                lassign $sink pin kind
                set values [edge_arrivals $pin [get_name $clock] $half]
                lappend all $values
                if {$kind eq "register"} { lappend registers $values }
            }
            foreach {set name} [list $all all $registers registers] {
                set figures($name) [list \
                    [tcl::mathfunc::min {*}[lmap v $set { lindex $v 0 }]] [tcl::mathfunc::min {*}[lmap v $set { lindex $v 2 }]] \
                    [tcl::mathfunc::max {*}[lmap v $set { lindex $v 1 }]] [tcl::mathfunc::max {*}[lmap v $set { lindex $v 3 }]]]
            }
            # The model's own figures, over every sink
            set model [list [lindex [dict get $tables min_clock_tree_path] 1 $i] [lindex [dict get $tables min_clock_tree_path] 3 $i] \
                [lindex [dict get $tables max_clock_tree_path] 1 $i] [lindex [dict get $tables max_clock_tree_path] 3 $i]]
            foreach value $figures(all) reference $model {
                if {abs($value - $reference) > 0.001} {
                    error "clock tree paths of $port at slew [lindex $index $i]: every sink gives $figures(all), the model $model"
                }
            }
            lassign $figures(registers) min_rise min_fall max_rise max_fall
            dict set new min_clock_tree_path [list [concat [lindex [dict get $new min_clock_tree_path] 0] [format %.6g $min_rise]] \
                [concat [lindex [dict get $new min_clock_tree_path] 1] [format %.6g $min_fall]]]
            dict set new max_clock_tree_path [list [concat [lindex [dict get $new max_clock_tree_path] 0] [format %.6g $max_rise]] \
                [concat [lindex [dict get $new max_clock_tree_path] 1] [format %.6g $max_fall]]]
            lappend report [format "%s slew %s: registers %.4f/%.4f to %.4f/%.4f ns (rise/fall), every sink %.4f/%.4f to %.4f/%.4f ns" \
                $port [string trim [lindex $index $i]] {*}$figures(registers) {*}$figures(all)]
        }

        # The tables in the pin's block are replaced in place
        set start [string first "pin(\"$port\")" $text]
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            set at [string first "timing_type : $kind;" $text $start]
            lassign [dict get $new $kind] rise fall
            foreach values [list $rise $fall] {
                set open [string first "values(\"" $text $at]
                set close [string first "\")" $text $open]
                set text [string replace $text [expr {$open + 8}] [expr {$close - 1}] [join $values ,]]
                set at [expr {$open + 8}]
            }
        }
    }
    set fh [open $path w]
    puts -nonewline $fh $text
    close $fh
    return $report
}

switch $kind {
    liberty {
        write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_TOP) $output
        file copy -force $output $::env(VIEW_MODEL_COPY)
        set fh [open $::env(VIEW_TREE_REPORT) w]
        puts $fh "Clock tree paths of $output at the $corner corner: the registers' arrivals replace the model's figures over every sink"
        puts $fh [join [register_tree_paths $output] \n]
        close $fh
    }
    sdc {
        write_sdc -digits 4 $output
    }
    default {
        error "unknown view $kind"
    }
}
