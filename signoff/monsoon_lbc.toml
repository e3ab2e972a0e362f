include = "signoff/monsoon_lbc.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/monsoon_lbc"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/monsoon_lbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/monsoon_lbc_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop but the reset synchronizers and the divider for a scan flop, stitches 8 chains with lockup latches and drives scan_out, which the RTL ties low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats BUSY as IDLE and SEQ as NONSEQ, so only htrans[1] decides whether a transfer is taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_toggle", "u_capture_ctrl.align_ack_toggle", "u_capture_ctrl.cap_done_toggle", "u_pattern_ctrl.align_toggle", "u_regs.ack_toggle", "u_sequencer.cap_cancel_toggle", "u_sequencer.cap_req_toggle"]
stages = 4
reason = "request, acknowledge, done, cancel and align events cross as toggles through four-stage lbc_sync chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq"]
reason = "the interrupt is a level that the AHB slave reads through a two-stage lbc_sync chain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.hold"]
modes = ["func"]
reason = "asynchronous pin reset, asserted at once and released on core_clk by lbc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset.hold"]
modes = ["func"]
reason = "asynchronous pin reset, asserted at once and released on rx_fclk by lbc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["host_in_reset", "u_capture_ctrl.rx_in_reset", "u_core_reset.stage[1]"]
reason = "each domain's reset level is passed to the other domains through two-stage lbc_sync chains, so a reset is seen before any toggle that it cleared"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.cap_req_buffer", "u_sequencer.cap_req_beat"]
to = ["u_capture_ctrl.write_buffer", "u_capture_ctrl.start_beat"]
reason = "held with the capture request and taken on rx_fclk only after the request toggle has passed u_capture_ctrl.u_toggle_sync"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.cap_cancel_tag"]
reason = "held with the cancel toggle and read on rx_fclk only on the cancel's event, after the toggle has passed u_capture_ctrl.u_toggle_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_error", "u_regs.ack_rdata"]
reason = "held with the acknowledge and taken on hclk only after the acknowledge toggle has passed u_ahb_slave.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr", "u_ahb_slave.req_wdata", "u_ahb_slave.req_write"]
reason = "held with the AHB request and taken on core_clk only after the request toggle has passed u_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_capture_ctrl.cap_done_status"]
reason = "held with the capture done event and read on core_clk only after the done toggle has passed u_sequencer.u_done_sync"
