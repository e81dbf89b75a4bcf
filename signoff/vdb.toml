include = "signoff/vdb.limits.toml"
design = "design.json"

[files]
synth = "build/vdb/synth/vdb_synth.v"
def = "build/vdb/final/vdb_final.def"
gds = "build/vdb/final/vdb_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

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

# Port budgets that the specification's limits leave open. The BIST result
# pins are timed like the pixel outputs, and the tester ports get a quarter of
# the 40 ns scan period each way.
[[timing.port]]
name = ["mbist_done", "mbist_fail"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.85]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
