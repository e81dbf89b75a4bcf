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

# Second bench of the top: the review cases, with the pixel clock stops (one,
# two with two clocks between them, and two with one clock between them and a
# descriptor in flight), the offset after a change to RGBHV, the
# latency probe with the marked pixel at either sample of its pair, pixels at
# manual gains with bit 2 set, a core reset after a reported drop, and the
# step of the first line in lock
[[extra_bench]]
top = "vdb_review_tb"
files = ["tb/video_source.sv", "tb/vdb_review_tb.sv"]
plusargs = ["+case=clock_stop", "+case=clock_stop_close", "+case=clock_stop_one", "+case=rgbhv_offset", "+case=latency_slot1",
            "+case=latency_hstart0", "+case=manual_gain", "+case=status_reset", "+case=lock_step"]
