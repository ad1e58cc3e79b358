# Extracted parasitics of a routed database, read once for each corner with
# the capacitance factor that sign-off's parasitics state in their C_UNIT
# line (1.12 at the slow corner, 0.88 at the fast one; layer_rc.tcl holds
# the factors and sets the kit's via resistances that extraction reads).
# Stops if the SPEF has no C_UNIT line to scale.

proc read_corner_parasitics {rules spef_base} {
  extract_parasitics -ext_model_file $rules
  set nominal ${spef_base}.spef
  write_spef $nominal
  set source [open $nominal]
  set text [read $source]
  close $source
  foreach corner [sta::corners] {
    set name [$corner name]
    set factor [layer_rc::corner_factor $name]
    set scaled $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $factor PF" scaled]} {
      utl::error FLW 966 "no '*C_UNIT 1 PF' line in $nominal"
    }
    set path ${spef_base}_${name}.spef
    set out [open $path w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $name $path
    file delete $path
  }
  file delete $nominal
}
