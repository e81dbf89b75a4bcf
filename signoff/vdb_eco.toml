include = ["signoff/vdb.limits.toml", "signoff/vdb_common.toml"]
name = "vdb-eco"

# The patched RTL and its synthesis, which the ECO layout is proved against
design = "$build/metal_eco/design.json"

[vars]
build = "build/vdb"

[files]
synth = "$build/metal_eco/synth/vdb_synth.v"
def = "$build/metal_eco/vdb_metal_eco.def"
gds = "$build/metal_eco/vdb_metal_eco_filled.gds"

# The kit's density rules on the filled GDS
[decks]
density = true

# The ECO only rewires spare cells and loads on Metal1 to Metal5, so the
# cells, their places, the pins, the outline, the clock tree and the two top
# metals of the grid stay as the routed base has them
[frozen]
start = "$build/final/vdb_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "ports", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO only rewires the spare cells of the routed base"

# The review bench with every case, as on the base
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
