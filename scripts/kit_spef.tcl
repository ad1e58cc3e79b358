# Parasitics of a level's final database for flat timing, extracted as
# sign-off extracts them: with the kit's via resistances (set again here by
# the flow's layer RC file, as in every stage) and the flow's extraction
# rules.
read_db $::env(STAGE_DB)
source [file join $::env(ROOT) flow common layer_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
