# Abstracts, netlists and parasitics of the final layout for the hand-off

read_db $::env(FINAL_DB)
set work $::env(HANDOFF_WORK)
set stem $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)
file mkdir $work

# Abstract, of which only the pins are taken, as every layer is covered whole
write_abstract_lef $work/abstract_merged.lef

# Netlists without and with supplies; fill cells carry no logic
write_verilog -remove_cells $::env(FILL_CELLS) $stem.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) ${stem}_pg.v

# Parasitics. The flow's rules give the typical corner. The kit's min, nom and
# max decks read far more capacitance than the flow's rules on this layout, so
# handoff_spef.py takes only their spread between corners.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_typ.spef
foreach deck {min nom max} {
    extract_parasitics -ext_model_file $::env(KIT_RCX_DIR)/ihp-sg13g2.$deck.magic.rules
    write_spef $work/kit_$deck.spef
}
