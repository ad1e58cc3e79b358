# Parasitics of a level's final database, one SPEF a corner

# kit via resistances from the flow's layer RC file, as sign-off extracts
define_corners slow typ fast
read_db $::env(STAGE_DB)
source [file join $::env(ROOT) flow common layer_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set nominal $::env(SPEF_BASE)_nominal.spef
write_spef $nominal
set source [open $nominal]
set text [read $source]
close $source
file delete $nominal

# Each corner's copy states its wire capacitance factor in the C_UNIT line,
# as sign-off's parasitics do.
foreach corner {slow typ fast} {
  set factor [layer_rc::corner_factor $corner]
  set scaled $text
  if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $factor PF" scaled] != 1} {
    utl::error FLW 970 "the extracted SPEF has no single '*C_UNIT 1 PF' line"
  }
  set out [open $::env(SPEF_BASE)_$corner.spef w]
  puts -nonewline $out $scaled
  close $out
  utl::info FLW 971 "$::env(SPEF_BASE)_$corner.spef: C_UNIT $factor PF"
}
