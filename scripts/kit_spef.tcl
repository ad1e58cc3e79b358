# Parasitics of a level's final database for flat timing, extracted as
# sign-off extracts them: with the kit's via resistances (the database holds
# a tenth of them, from the layer RC settings of the flow) and the kit's
# extraction rules.
read_db $::env(STAGE_DB)
source [file join $::env(ROOT) flow monal_pe eco_vias.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
