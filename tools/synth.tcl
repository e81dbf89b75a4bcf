# Synthesis of vdb_top: gatesyn tools/synth.tcl DESIGN_JSON NETLIST THREADS

lassign $argv design_json netlist threads
set out_dir [file dirname $netlist]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Sources and top from the design description
set handle [open $design_json]
set description [read $handle]
close $handle
regexp {"top"\s*:\s*"([^"]+)"} $description -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list
set sources [lmap {quoted name} [regexp -all -inline {"([^"]+)"} $file_list] { set name }]

# Slow corner, SRAM last since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef

# Scan flops come at scan replacement, and the double-strength flop with
# both outputs is left out as in the kit's flow. Clock gates are only
# instantiated, since gating is not inferred.
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_antennanp}
set_tie_cells -per_port
set_thread_count $threads

# Registers stay as written, with the value of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
link_design $top

# Kit cells placed in the source stay, the unloaded group B clock root too
set_dont_touch [get_cells u_core_root_b]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_*} *]

read_sdc -read_dir /opt/signoff constraints/vdb_func.sdc

file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages
write_netlist $netlist

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
set handle [open $out_dir/domains.rpt w]
proc flops {cells} {
    return [llength [lmap cell $cells { if {[get_property $cell is_macro]} continue; set cell }]]
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $handle "$name flops [flops [all_registers -clock $name -edge_triggered -cells]]"
}
puts $handle "all flops [flops [all_registers -edge_triggered -cells]]"
puts $handle "cells [llength [get_cells *]]"
close $handle
