# Repair buffers into the band fences, input buffers to their pins

source $::env(PROJECT_ROOT)/flow/common/fences.tcl

fence_adopt

# Each input's buffer stands at its pin, so that the timing view gives the
# pin the buffer's own capacitance. Left beside its loads, up to 1.1 mm away,
# the wire was lumped into the pin's capacitance, and the top's driver read
# slower through the view than flat (optimistic for hold).
proc buffers_to_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {![$master isCore] || ![string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set group [$inst getGroup]
    if {$group != "NULL"} {
      $group removeInst $inst
    }
    $inst setLocation $x $y
    incr moved
  }
  utl::info FLW 925 "input buffers moved to their pins: $moved"
}

buffers_to_pins
