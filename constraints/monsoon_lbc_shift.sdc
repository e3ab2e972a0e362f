# times in ps, loads in fF

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# tx_fclk
# In shift the tx_fclk port carries core_clk through the test mux. It is
# declared as a forwarded clock, so that it is not timed as data against the
# clock that it carries.
create_generated_clock -name tx_fclk_out -source [get_ports core_clk] -divide_by 1 [get_ports tx_fclk]
set_clock_uncertainty -setup 60 [get_clocks tx_fclk_out]
set_clock_uncertainty -hold 10 [get_clocks tx_fclk_out]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift
# test_mode is high for scan, so the three clock muxes pass core_clk to every
# flop and the SRAMs are held disabled.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high through the whole shift, so every scan flop takes SI and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# OpenSTA's clock network ignores case analysis, so the functional clock input
# of each test clock mux is also cut by name, to leave core_clk alone on every
# register.
set_disable_timing -from A1 -to Y [get_cells {u_tx_mux.u_select u_rx_mux.u_select u_h_mux.u_select}]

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

# every port, 40% of the period each way
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# resets
# core_rst_n and rx_rst_n are held deasserted through the shift, as the scan
# protocol in the integration notes requires, so they are constant here.
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n}]

# sources of the functional crossings
set crossing_sources [get_cells {
  u_ahb_slave.req_toggle* u_ahb_slave.req_addr* u_ahb_slave.req_wdata* u_ahb_slave.req_write*
  u_capture_ctrl.align_ack_toggle* u_capture_ctrl.cap_done_toggle* u_capture_ctrl.cap_done_status*
  u_capture_ctrl.rx_in_reset* u_pattern_ctrl.align_toggle*
  u_regs.ack_toggle* u_regs.ack_error* u_regs.ack_rdata* u_regs.irq$*
  u_sequencer.cap_cancel_toggle* u_sequencer.cap_req_toggle* u_sequencer.cap_req_buffer* u_sequencer.cap_req_beat*
  host_in_reset* u_core_reset.stage?1?*
}]

# D inputs in shift
# scan_en selects SI at every scan flop, but the kit's scan flops have no hold
# arc conditioned on SE, so D is still checked. In shift every flop runs on
# core_clk through its own tree, so the paths from each crossing's source
# register to D pins, which join two functional clocks, are cut for hold.
# Their paths into SI stay timed. make prove-shift proves the cut on the
# netlist: the scan flop's next state does not depend on D with SE high, and
# SE is held at 1 at every scan flop under these constraints.
set_false_path -hold -from $crossing_sources -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"]

# data inputs in shift
# Every scan flop takes SI while scan_en is held at 1, so no path from a
# capture, coefficient or AHB input to a scan flop's D pin is real in shift.
# The kit's scan flop still checks D without regard to SE, so those paths are
# cut for setup and hold (r10 read hold misses of up to 6.8 ps at FF from
# hwdata). make prove-shift proves on the netlist that D does not reach a
# scan flop's state with SE high, that SE is held at 1 at every scan flop, and
# that each cap_* port reaches only the D pin of one scan flop.
set data_inputs [get_ports {cap_* coef_tx_ready coef_rx_ready hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_false_path -from $data_inputs -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"]
