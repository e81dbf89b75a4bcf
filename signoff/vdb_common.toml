# Settings that the base layout and its metal-only ECO share

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# The grid is fed only at the TopMetal2 taps that the power grid script cuts
# into the ring, at a sixth, a half and five sixths of the core width on the
# north and south edges
[power.sources]
VDD = [["TopMetal2", 461.84, 1348.34], ["TopMetal2", 1345.20, 1348.34], ["TopMetal2", 2228.56, 1348.34],
       ["TopMetal2", 461.84, 8.68], ["TopMetal2", 1345.20, 8.68], ["TopMetal2", 2228.56, 8.68]]
VSS = [["TopMetal2", 461.84, 1341.34], ["TopMetal2", 1345.20, 1341.34], ["TopMetal2", 2228.56, 1341.34],
       ["TopMetal2", 461.84, 15.68], ["TopMetal2", 1345.20, 15.68], ["TopMetal2", 2228.56, 15.68]]

# Power and IR drop on the active 1080p60 video of the workload run, after
# bring-up and lock
[power]
workload = "test=workload"
from_ns = "workload_active_start_ns"
to_ns = "workload_active_end_ns"

# Modes, one SDC each; the first is the main one
[[mode]]
name = "func"
sdc = ["constraints/vdb_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vdb_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdb_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vdb_capture.sdc"]

# Scan chains and their output gates are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement, and group B flops move to u_core_root_b"

# No register of the register port has a field above bit 27, so synthesis
# keeps no pin register for the top four write data bits
[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 27 of the write data, so these bits are read by nothing"

# Port budgets that the specification's limits leave open. The BIST result
# pins are timed like the pixel outputs, and the tester ports get a quarter of
# the 40 ns scan period each way.
[[timing.port]]
name = ["mbist_done", "mbist_fail"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.85]

# The reset pins are released against their own clock, half a period after
# its mean arrival at the synchronizers, like the other port budgets
[[timing.port]]
name = ["rst_core_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.35]

[[timing.port]]
name = ["rst_pix_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.06]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_desc_tx.req_toggle", "u_fifo_read.u_desc_rx.ack_toggle", "u_reg_file.u_shadow_tx.req_toggle", "u_output_timing.u_shadow_rx.ack_toggle", "u_status_send.u_status_tx.req_toggle", "u_reg_file.u_status_rx.ack_toggle"]
reason = "request and acknowledge toggles of the descriptor, shadow and status handshakes, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_write.wr_ptr_gray"]
reason = "Gray-coded write pointer, one bit changes per core cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_domain_monitor.heartbeat", "u_domain_monitor.link_epoch", "u_domain_monitor.core_ready", "u_fifo_write.write_idle", "u_mbist.bist_en"]
reason = "pixel clock heartbeat, the link epoch, the pixel side's core ready state returned to the core, the write side's idle level for BIST entry and BIST_EN seen by the write side, each a level"

[[crossing]]
scheme = "qualified"
from = ["u_desc_tx.data_held", "u_reg_file.u_shadow_tx.data_held", "u_status_send.u_status_tx.data_held"]
reason = "handshake data held stable from the request toggle until the acknowledge returns; the receiver loads it on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pix_n"]
modes = ["func", "mbist"]
reason = "reset pins released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["u_core_reset.stage2", "u_pix_reset.stage2"]
to = ["u_domain_monitor.u_core_flag.flag", "u_domain_monitor.u_pixel_flag.flag"]
reason = "one domain's reset sets a flag of the other domain asynchronously, so a reset shorter than the other clock's period is seen; the flag is read only through a two-flop synchronizer"
