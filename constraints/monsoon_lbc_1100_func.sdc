# times in ps, loads in fF

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# tx_fclk
# The divided clock is defined on the inverter after the divider flop, because
# the tree builder crashes on a generated clock on the flop's own output.
create_generated_clock -name tx_fclk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_tx_div.u_out/Y]
create_generated_clock -name tx_fclk_out -source [get_pins u_tx_div.u_out/Y] \
  -master_clock tx_fclk -divide_by 1 [get_ports tx_fclk]
set_clock_uncertainty -setup 60 [get_clocks {tx_fclk tx_fclk_out}]
set_clock_uncertainty -hold 10 [get_clocks {tx_fclk tx_fclk_out}]

# rx_fclk
create_clock -name rx_fclk -period 1818 [get_ports rx_fclk]
set_clock_uncertainty -setup 60 [get_clocks rx_fclk]
set_clock_uncertainty -hold 10 [get_clocks rx_fclk]

# hclk
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# test_mode is tied low in functional mode, which selects the functional
# clocks at the three clock muxes and enables the SRAMs.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan shift, so every scan flop takes its D input and
# every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# OpenSTA's clock network ignores case analysis, so the core_clk input of each
# test clock mux is also cut by name, to leave one clock on every register.
set_disable_timing -from B1 -to Y [get_cells {u_tx_mux.u_select u_rx_mux.u_select u_h_mux.u_select}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# capture port, against rx_fclk at its pin
set capture_inputs [get_ports {cap_*}]
set_input_delay -clock rx_fclk -max 1000 $capture_inputs
set_input_delay -clock rx_fclk -min 250 $capture_inputs

# pattern port, against the falling edge of the forwarded clock at its pin
set pattern_outputs [get_ports {pat_*}]
set_output_delay -clock tx_fclk_out -clock_fall -max 700 $pattern_outputs
set_output_delay -clock tx_fclk_out -clock_fall -min -300 $pattern_outputs

# coefficient port
set core_outside [at_mean_arrival core_clk]
set coefficient_inputs [get_ports {coef_tx_ready coef_rx_ready}]
set coefficient_outputs [get_ports {coef_*_valid coef_*_addr[*] coef_*_data[*]}]
set_input_delay {*}$core_outside -max 450 $coefficient_inputs
set_input_delay {*}$core_outside -min 0 $coefficient_inputs
set_output_delay {*}$core_outside -max 500 $coefficient_outputs
set_output_delay {*}$core_outside -min 0 $coefficient_outputs

# AHB-Lite
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$ahb_outside -max 1800 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1800 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# scan and test ports, 40% of the core_clk period
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 363.6 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 363.6 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# asynchronous resets
set core_reset [get_ports core_rst_n]
set rx_reset [get_ports rx_rst_n]
set_input_delay -clock core_clk 0 $core_reset
set_input_delay -clock rx_fclk 0 $rx_reset
# core_rst_n asserts asynchronously and is released through lbc_reset_sync, so
# only its delay to the synchronizer is bounded and no hold check applies.
set_max_delay 909 -ignore_clock_latency -from $core_reset
set_false_path -hold -from $core_reset
# rx_rst_n is asynchronous like core_rst_n and is released through its own
# lbc_reset_sync on rx_fclk.
set_max_delay 909 -ignore_clock_latency -from $rx_reset
set_false_path -hold -from $rx_reset

# clock domain crossings
# rx_fclk is asynchronous to core_clk and its divided clock. Toggles cross in
# lbc_sync chains and capture data in the two-clock SRAMs, so each path is
# bounded to one core period and has no hold relation.
set_max_delay 909 -ignore_clock_latency -from [get_clocks {core_clk tx_fclk}] -to [get_clocks rx_fclk]
set_false_path -hold -from [get_clocks {core_clk tx_fclk}] -to [get_clocks rx_fclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks rx_fclk] -to [get_clocks {core_clk tx_fclk}]
set_false_path -hold -from [get_clocks rx_fclk] -to [get_clocks {core_clk tx_fclk}]
# hclk is asynchronous to core_clk. AHB requests and answers cross as toggles
# with held data and lbc_sync chains, so each path is bounded to one core
# period and has no hold relation.
set_max_delay 909 -ignore_clock_latency -from [get_clocks {core_clk tx_fclk}] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks {core_clk tx_fclk}] -to [get_clocks hclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {core_clk tx_fclk}]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {core_clk tx_fclk}]
