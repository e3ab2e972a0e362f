rtl/lbc_sync.sv
rtl/lbc_reset_sync.sv
rtl/lbc_clock_gate.sv
rtl/lbc_clock_mux.sv
rtl/lbc_clock_div2.sv
rtl/lbc_sram_128x64.sv
rtl/lbc_sram_256x32.sv
rtl/lbc_sram_64x28.sv
rtl/lbc_regfile_128x64.sv
rtl/lbc_pattern_ctrl.sv
rtl/lbc_pattern_lane.sv
rtl/lbc_capture_ctrl.sv
rtl/lbc_capture_lane.sv
rtl/lbc_mac8.sv
rtl/lbc_corr_feeder.sv
rtl/lbc_corr_cluster.sv
rtl/lbc_correlator.sv
rtl/lbc_mac18x24.sv
rtl/lbc_solver.sv
rtl/lbc_coef_writer.sv
rtl/lbc_sequencer.sv
rtl/lbc_regs.sv
rtl/lbc_ahb_slave.sv
rtl/monsoon_lbc.sv
