# Liberty views of a level against its abstract LEF

set level $::env(LEVEL)
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "HANDOFF LIBERTY FAIL $::level: $text"
}

# pins of the LEF, as name {direction use}
proc lef_pins {path} {
  set source [open $path]
  set pins [dict create]
  set pin ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      set pin $name
      dict set pins $pin [list "" SIGNAL]
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
      dict set pins $pin [list [string tolower $direction] [lindex [dict get $pins $pin] 1]]
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      dict set pins $pin [list [lindex [dict get $pins $pin] 0] $use]
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin]\\s*\$" $line]} {
      set pin ""
    }
  }
  close $source
  return $pins
}

if {[catch {lef_pins $::env(LEF)} lef]} {
  fail "LEF not read: $lef"
  exit 1
}
set lef_signal [dict create]
set lef_supply {}
dict for {name value} $lef {
  lassign $value direction use
  if {$use in {POWER GROUND}} {
    lappend lef_supply $name
  } else {
    dict set lef_signal $name $direction
  }
}
if {![dict size $lef_signal]} {
  fail "no signal pin in $::env(LEF)"
}

foreach {corner path} $::env(CORNER_LIBS) {
  sta::redirect_string_begin
  set status [catch {read_liberty $path} error]
  set messages [string trim [sta::redirect_string_end]]
  if {$status} {
    fail "$corner: $path not read: $error"
    continue
  }
  if {$messages ne ""} {
    set lines [split $messages "\n"]
    fail "$corner: [llength $lines] messages while reading $path, first: [lindex $lines 0]"
  }
  set library ${level}_$corner
  set cell [get_lib_cells -quiet $library/$level]
  if {$cell eq ""} {
    fail "$corner: no cell $level in a library named $library"
    continue
  }

  # signal pins, one a bit
  set lib_signal [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus] && ![$pin has_members]} {
      dict set lib_signal [get_name $pin] [get_property $pin direction]
    }
  }
  set source [open $path]
  set lib_supply [lsort [lmap {match name} [regexp -all -inline {pg_pin\s*\(\s*"?([^")]+)"?\s*\)} [read $source]] {set name}]]
  close $source

  set missing {}
  foreach name [dict keys $lef_signal] {
    if {![dict exists $lib_signal $name]} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name [dict keys $lib_signal] {
    if {![dict exists $lef_signal $name]} {
      lappend extra $name
    }
  }
  set missing [lsort $missing]
  set extra [lsort $extra]
  if {[llength $missing]} {
    fail "$corner: [llength $missing] LEF pins not in the Liberty cell, first [lrange $missing 0 4]"
  }
  if {[llength $extra]} {
    fail "$corner: [llength $extra] Liberty pins not in the LEF, first [lrange $extra 0 4]"
  }
  set turned {}
  dict for {name direction} $lib_signal {
    if {[dict exists $lef_signal $name] && [dict get $lef_signal $name] ne $direction} {
      lappend turned "$name ($direction, LEF [dict get $lef_signal $name])"
    }
  }
  if {[llength $turned]} {
    fail "$corner: [llength $turned] pins differ in direction, first [lrange $turned 0 2]"
  }
  if {$lib_supply ne [lsort $lef_supply]} {
    fail "$corner: supply pins {$lib_supply} against the LEF's {[lsort $lef_supply]}"
  }
  puts "$level $corner: $path, cell $level of $library, [dict size $lib_signal] signal pins, supply pins $lib_supply"
}

if {[llength $failures]} {
  exit 1
}
puts "HANDOFF LIBERTY PASS $level"
