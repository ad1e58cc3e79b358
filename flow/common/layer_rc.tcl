# Wire and via RC of every stage of both levels
#
# This file replaces the platform's layer RC settings in each stage of the
# flow (LAYER_PARASITICS_FILE), in the stage timing reports, the timing
# views, the top's ECO and the flat timing check (RC_TCL).
#
# The platform's settings give every cut layer a tenth of the resistance of
# the kit's technology LEF (Via1 to Via4 at 2 against 20 ohm), and its layer
# resistances are fits that carry the missing via resistance along the wire
# (Metal1 8.5, Metal2 2.5, Metal3 1.5 ohm/um, against 0.84 and 0.52 ohm/um
# from the kit's sheet resistance over the minimum width). Sign-off extracts
# with the kit's via resistances and the flow's extraction rules. So here:
#
# - each routing layer's resistance is the kit LEF's RPERSQ over the layer's
#   WIDTH, and each cut layer's the kit LEF's RESISTANCE, both for the
#   global-route estimates of every corner and, in the database, for
#   extraction;
# - each routing layer keeps the platform's capacitance (the kit LEF's
#   CPERSQDIST and EDGECAPACITANCE leave out coupling to neighbours, which
#   the platform's fit and the extraction rules hold), scaled by the corner
#   factor that sign-off's parasitics state in their C_UNIT line: 1.12 at
#   the slow corner and 0.88 at the fast one;
# - the placement estimate (set_wire_rc, one value for all layers, before
#   any layer is known) keeps the platform's lumped values, which include
#   vias, with the same capacitance factors.
#
# The file stops if the kit LEF can't be read or lacks a value.

namespace eval layer_rc {
  variable platform_c {
    Metal1 1e-10 Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 8.57431E-05
  }
  variable signal_rc {2.07259E-03 1.73072E-04}
  variable clock_rc {2.48603E-03 1.44812E-04}
  variable c_factor {slow 1.12 fast 0.88 typ 1.0 default 1.0}

  # RPERSQ and WIDTH of routing layers, RESISTANCE of cut layers, in ohm
  proc kit_values {lef} {
    if {![file readable $lef]} {
      utl::error FLW 960 "kit technology LEF $lef can't be read"
    }
    set source [open $lef]
    set text [read $source]
    close $source
    set values [dict create]
    set layer ""
    set kind ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set kind ""
      } elseif {$layer eq ""} {
        continue
      } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
        set kind $type
      } elseif {$kind eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set values $layer cut $ohms
      } elseif {$kind eq "ROUTING" && [regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set values $layer rpersq $ohms
      } elseif {$kind eq "ROUTING" && [regexp {^\s*WIDTH\s+([0-9.eE+-]+)\s*;} $line -> width]} {
        dict set values $layer width $width
      } elseif {[regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
        set layer ""
      }
    }
    return $values
  }

  proc corner_factor {name} {
    variable c_factor
    if {![dict exists $c_factor $name]} {
      utl::error FLW 964 "corner $name has no capacitance factor"
    }
    return [dict get $c_factor $name]
  }

  proc apply {} {
    variable platform_c
    variable signal_rc
    variable clock_rc
    set lef [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lef sg13g2_tech.lef]
    set kit [kit_values $lef]
    set tech [ord::get_db_tech]
    set corners [sta::corners]
    foreach corner $corners {
      set name [$corner name]
      set factor [corner_factor $name]
      dict for {layer c} $platform_c {
        foreach key {rpersq width} {
          if {![dict exists $kit $layer $key]} {
            utl::error FLW 965 "layer $layer has no $key in $lef"
          }
        }
        # ohm/um to the libraries' kohm/um
        set r [expr {[dict get $kit $layer rpersq] / [dict get $kit $layer width] / 1000.0}]
        set_layer_rc -corner $name -layer $layer -resistance $r -capacitance [expr {$c * $factor}]
      }
      foreach layer [$tech getLayers] {
        if {[$layer getType] eq "CUT" && [dict exists $kit [$layer getName] cut]} {
          set_layer_rc -corner $name -via [$layer getName] -resistance [expr {[dict get $kit [$layer getName] cut] / 1000.0}]
        }
      }
      set_wire_rc -corner $name -signal -resistance [lindex $signal_rc 0] -capacitance [expr {[lindex $signal_rc 1] * $factor}]
      set_wire_rc -corner $name -clock -resistance [lindex $clock_rc 0] -capacitance [expr {[lindex $clock_rc 1] * $factor}]
    }
    # The database's values are what extraction reads, in ohm.
    set cuts 0
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "CUT"} {
        continue
      }
      set name [$layer getName]
      if {![dict exists $kit $name cut]} {
        utl::error FLW 961 "cut layer $name has no resistance in $lef"
      }
      $layer setResistance [dict get $kit $name cut]
      incr cuts
    }
    if {$cuts == 0} {
      utl::error FLW 963 "no cut layer in the technology"
    }
    utl::info FLW 962 "kit via and wire resistances set on $cuts cut layers, corners: [lmap c $corners {$c name}]"
  }
}

layer_rc::apply
