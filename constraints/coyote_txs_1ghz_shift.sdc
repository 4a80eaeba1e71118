# Coyote-TXS 1 GHz grade, scan shift mode

# Define both clocks at the tester's 100 MHz
# scan_en is left free, so that shift paths and the enable's own tree are timed.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name db_clk -period 10000 [get_ports db_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Set drivers and loads
# SDC_DRIVERS=0 leaves the drivers out for timing views, whose arcs must not include them.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM twice as much as the cells, since it has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set doorbell [at_mean_arrival db_clk]

# Budget the core ports at 40% of the period
set core_inputs [get_ports {evt_valid evt_data* desc_ready rst_n
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {evt_ready evt_credit desc_valid desc_data* elig_*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Budget the doorbell ports and chain 7 alike
set doorbell_inputs [get_ports {db_rst_n db_valid db_data* scan_in[7]}]
set doorbell_outputs [get_ports {db_ready scan_out[7]}]
set_input_delay {*}$doorbell -max 4000 $doorbell_inputs
set_input_delay {*}$doorbell -min 0 $doorbell_inputs
set_output_delay {*}$doorbell -max 4000 $doorbell_outputs
set_output_delay {*}$doorbell -min 0 $doorbell_outputs

# Budget the scan enable, which reaches the flops and clock gates of both clocks
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$doorbell -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$doorbell -min 0 -add_delay [get_ports scan_en]

# Find the doorbell crossing by the FIFO's and synchronizers' instance names
proc doorbell_registers {clock pattern} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}
set bound 1000
set fifo u_doorbell_fifo
set doorbell_side [doorbell_registers db_clk $fifo.*]
set core_side [doorbell_registers clk $fifo.*]
set core_first_stages [doorbell_registers clk $fifo.*.meta*]
set doorbell_first_stages [doorbell_registers db_clk $fifo.*.meta*]
set storage [doorbell_registers db_clk $fifo.*entry*]

# Bound the write pointer and the doorbell side's reset handshake into the core's synchronizers
# by one core period, so that the Gray code stays coherent. Hold is not checked between
# asynchronous clocks.
set_max_delay $bound -ignore_clock_latency -from $doorbell_side -to $core_first_stages
set_false_path -hold -from $doorbell_side -to $core_first_stages

# Bound the read pointer and the core side's reset handshake into the doorbell side's
# synchronizers alike.
set_max_delay $bound -ignore_clock_latency -from $core_side -to $doorbell_first_stages
set_false_path -hold -from $core_side -to $doorbell_first_stages

# Bound the FIFO words that the core reads. A word is written at least two core cycles before
# the synchronized write pointer shows it, so one core period is ample.
set_max_delay $bound -ignore_clock_latency -from $storage -to [get_clocks clk]
set_false_path -hold -from $storage -to [get_clocks clk]
