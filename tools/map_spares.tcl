# Logic patch of a metal-only ECO on the masters of the free spare cells:
# gatesyn tools/map_spares.tcl PATCH NETLIST MASTER..

set masters [lassign $argv patch netlist]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Every other cell of the kit is barred
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use [lmap cell [get_lib_cells *] {
    expr {[get_name $cell] in $masters ? [continue] : [get_name $cell]}
}]
set_port_buffer -none

read_rtl -top eco_patch $patch
link_design eco_patch

# Fewest cells, since each takes a spare and its wires
synthesize -goal area
write_netlist $netlist
report_cell_usage
