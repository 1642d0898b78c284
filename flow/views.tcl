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

switch $kind {
    liberty {
        write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_TOP) $output
    }
    sdc {
        write_sdc -digits 4 $output
    }
    default {
        error "unknown view $kind"
    }
}
