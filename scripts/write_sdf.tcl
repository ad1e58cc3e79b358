# Delays of a level's final database for simulation, one SDF a corner

# corners and libraries
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)

# wires extracted at the kit's via resistances, scaled for each corner
source $::env(RC_TCL)
source [file join $::env(ROOT) flow common corner_spef.tcl]
read_corner_parasitics $::env(RCX_RULES) $::env(SDF_BASE)

# The functional constraints give the port drivers and loads. Scan is left
# free (no SCAN_HELD), and arcs that a constant still turns off get values
# too, so one file serves both the functional and the shift simulation.
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
  write_sdf -corner $corner -divider . -digits 4 -compute_unused_arcs ${::env(SDF_BASE)}_${corner}.sdf
}

# The constraints time the ports from the mean clock arrival at the level's
# own registers (mean_clock_arrival, a proc of the file that they source), and
# the testbench needs the same reference.
if {[info exists ::env(SDF_CLOCKS)] && [llength $::env(SDF_CLOCKS)]} {
  set arrivals [open ${::env(SDF_BASE)}_arrival.txt w]
  foreach clock $::env(SDF_CLOCKS) {
    foreach corner {slow fast} {
      puts $arrivals [format "%s %s %.4f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  close $arrivals
}
