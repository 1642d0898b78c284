# gatesyn script: blowhole_dem at the slow corner, run from the repository root

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

# Libraries
# The first file sets the units, so the standard cells come before the macros.
set_thread_count $::env(THREADS)
read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(MACRO_SLOW_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(STDCELL_LEF) $::env(MACRO_LEFS)]

# Cells left to layout
# Scan flops come in at the scan swap after the floorplan, delay cells with
# hold repair, and clock gates only where the RTL instantiates them. The pad
# library is never read.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_decap_*
    sg13g2_fill_*
}

# Registers as written
# Every register of the RTL keeps its own flop with the stored value in true
# polarity, so the equivalence and RTL checks can pair them by name.
set_reset_inputs {rst_n s_axil_aresetn}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
read_rtl -top $top $::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages -removed $out/removed.tsv

# Reports
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt
report_cell_usage > $out/cells.rpt
report_check_types > $out/electrical.rpt
report_memories > $out/memories.rpt
write_register_record $out/registers.tsv

write_netlist $out/$top.v
