include = "signoff/vdb.limits.toml"
design = "design.json"

[files]
synth = "build/vdb/synth/vdb_synth.v"
def = "build/vdb/final/vdb_final.def"
gds = "build/vdb/final/vdb_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
