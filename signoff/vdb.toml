include = ["signoff/vdb.limits.toml", "signoff/vdb_common.toml"]
design = "design.json"

# The build folder of the flow; -D build=FOLDER judges another one
[vars]
build = "build/vdb"

[files]
synth = "$build/synth/vdb_synth.v"
def = "$build/final/vdb_final.def"
gds = "$build/fill/vdb_filled.gds"

# The kit's density rules, on the GDS with its fill
[decks]
density = true

# Second bench of the top: every case of the review bench, from the pixel
# clock stops and the latency probe to the sync, loop, line start and FIFO
# cases (doc/verification.rst lists them)
[[extra_bench]]
top = "vdb_review_tb"
files = ["tb/video_source.sv", "tb/vdb_review_tb.sv"]
plusargs = ["+case=clock_stop", "+case=clock_stop_close", "+case=clock_stop_one", "+case=rgbhv_offset",
            "+case=latency_slot1", "+case=latency_hstart0", "+case=manual_gain", "+case=status_reset", "+case=lock_step",
            "+case=loops_first_step", "+case=loops_clamp_bi", "+case=loops_clamp_tri", "+case=loops_loss_tri",
            "+case=loops_loss_bi", "+case=loops_loss_init", "+case=loops_new_source", "+case=loops_new_manual",
            "+case=line_start_early", "+case=line_start_late", "+case=pseudo_sync", "+case=line_rate_change",
            "+case=relock_numbering", "+case=vsync_cut_high", "+case=vsync_reset_pulse", "+case=hsync_high_lock",
            "+case=hsync_flip_lock", "+case=clock_stop_due", "+case=relock_field", "+case=cp_four_lines",
            "+case=cp_every_line", "+case=broad_end_overshoot", "+case=broad_end_noise", "+case=broad_end_loops",
            "+case=tri_slice_init", "+case=status_reset_rounds", "+case=step_filter",
            "+case=vsync_inside_pulse", "+case=vsync_before_pulse",
            "+case=shadow_reset_odd", "+case=shadow_reset_even", "+case=shadow_reset_write",
            "+case=rate_double_tri", "+case=rate_double_bi", "+case=equalizing_nine", "+case=window_after_broad",
            "+case=vsync_pair_ahead"]
