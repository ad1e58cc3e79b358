# Via resistance of the kit for the ECO's extraction
#
# The layer RC settings that the flow reads before every stage give each
# cut layer a tenth of the resistance that the kit's technology LEF states
# (Via1 to Via4 at 2 ohm against 20, TopVia1 and TopVia2 likewise), and the
# database keeps those values. Sign-off extracts with the kit's values. On
# the routed top the difference came to 1,626 against 444 ohm on a 0.2 pF
# net into an SRAM data pin, and a slew of 0.599 ns against 0.390 ns: the
# ECO passed a pin that sign-off found over its 0.5952 ns limit
# (top_check20). So the ECO sets every cut layer's resistance from the
# kit's LEF before it extracts, and stops if the LEF can't be read.

proc kit_cut_resistances {lef} {
  if {![file readable $lef]} {
    utl::error FLW 960 "kit technology LEF $lef can't be read"
  }
  set source [open $lef]
  set found [dict create]
  set layer ""
  set kind ""
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set kind ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
      set kind $type
    } elseif {$layer ne "" && $kind eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
      set layer ""
    }
  }
  close $source
  return $found
}

set kit_tech_lef [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lef sg13g2_tech.lef]
set kit_cuts [kit_cut_resistances $kit_tech_lef]
set tech [ord::get_db_tech]
set routing_cuts 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $kit_cuts $name]} {
    utl::error FLW 961 "cut layer $name has no resistance in $kit_tech_lef"
  }
  set ohms [dict get $kit_cuts $name]
  utl::info FLW 962 [format "cut layer %s: %.3f ohm in the database, %.3f ohm in the kit" $name [$layer getResistance] $ohms]
  $layer setResistance $ohms
  incr routing_cuts
}
if {$routing_cuts == 0} {
  utl::error FLW 963 "no cut layer in the technology"
}
