# Coyote-TXS synthesis

set top $::env(DESIGN_TOP)
set rtl_files $::env(RTL_FILES)
set sdc_file $::env(SYNTH_SDC)
set out_dir $::env(SYNTH_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# Read the slow corner, LVT first so that it sets the flops and clock buffers
set groups {AO INVBUF OA SEQ SIMPLE}
foreach group $groups {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}

# Add SLVT for the logic alone, priced by its leakage to hold its share down
foreach group {AO OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]
}

# Read the SRAM last, since the first library sets the units
read_liberty $lib_dir/fakeram_256x64.lib

# Bar the cells that layout or scan can't take, and price SLVT's leakage
set_dont_use $::env(DONT_USE_CELLS)
set_layout_estimate -figures [list leak_price $::env(SLVT_PRICE)]

# Read the RTL
read_rtl -top $top {*}$rtl_files

# Keep every register of the RTL, in its own polarity, for sign-off's register match
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name both resets and read the functional constraints
set_reset_inputs {rst_n db_rst_n}
read_sdc -read_dir /opt/signoff $sdc_file

# Read the grade's constraints for synthesis alone, where it has any
if {[info exists ::env(SYNTH_SDC_EXTRA)] && $::env(SYNTH_SDC_EXTRA) ne ""} {
    read_sdc $::env(SYNTH_SDC_EXTRA)
}

# Keep the instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Synthesize, keeping the stages that guide the equivalence check
synthesize -stages $out_dir/stages
report_results

# Write the reports and the flat netlist
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist -flat $out_dir/synth.v
