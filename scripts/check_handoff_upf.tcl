# Power intent of the top, read by the router on the top's netlist

set level $::env(LEVEL)
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "HANDOFF UPF FAIL $::level: $text"
}

# The power intent as a dictionary of canonical entries. The file runs in a
# safe interpreter that knows only these commands, so anything else in it
# fails the check.
set upf_flags {-include_scope -no_shift -reuse -update -no_isolation}
set upf_commands {upf_version set_design_top create_supply_port create_supply_net connect_supply_net
  create_supply_set associate_supply_set create_power_domain add_port_state create_pst add_pst_state
  set_isolation set_level_shifter}

proc record {command name args} {
  set options [dict create]
  set items $args
  for {set index 0} {$index < [llength $items]} {incr index} {
    set key [lindex $items $index]
    if {$key in $::upf_flags} {
      dict set options $key 1
    } elseif {[string match -* $key] && $index + 1 < [llength $items]} {
      dict lappend options $key [lindex $items [incr index]]
    } else {
      error "$command $name: unexpected '$key'"
    }
  }
  lappend ::upf_entries [list $command $name $options]
}

# an option's values as one flat list in canonical form
proc words {value} {
  return [list {*}[concat {*}$value]]
}

proc read_intent {path} {
  set ::upf_entries {}
  set reader [interp create -safe]
  foreach command $::upf_commands {
    interp alias $reader $command {} record $command
  }
  if {[catch {open $path} source]} {
    interp delete $reader
    error "$path can't be read"
  }
  set text [read $source]
  close $source
  set status [catch {$reader eval $text} error]
  interp delete $reader
  if {$status} {
    error "$path: $error"
  }

  set intent [dict create ports {} nets {} sets {} domains {} primary {} isolation {} shifters {} states {} pst {}]
  foreach entry $::upf_entries {
    lassign $entry command name options
    switch $command {
      create_supply_port { dict lappend intent ports $name }
      create_supply_net { dict lappend intent nets $name }
      create_supply_set {
        dict set intent sets $name [lsort [lmap function [dict get $options -function] {words $function}]]
      }
      create_power_domain {
        set elements [expr {[dict exists $options -elements] ? [words [dict get $options -elements]] : {}}]
        if {[dict exists $options -include_scope]} {
          lappend elements .
        }
        dict set intent domains $name [lsort -unique $elements]
        if {[dict exists $options -supply]} {
          foreach {handle set} [words [dict get $options -supply]] {
            dict set intent primary $name.$handle $set
          }
        }
      }
      associate_supply_set { dict set intent primary [dict get $options -handle] $name }
      set_isolation {
        dict set intent isolation $name [lmap key {-domain -isolation_signal -isolation_sense -clamp_value -applies_to -location -isolation_supply_set} {
          expr {[dict exists $options $key] ? [words [dict get $options $key]] : ""}
        }]
      }
      set_level_shifter {
        dict set intent shifters $name [list [words [dict get $options -domain]] [dict exists $options -no_shift]]
      }
      add_port_state {
        dict set intent states $name [lsort [lmap state [dict get $options -state] {words $state}]]
      }
      create_pst { dict set intent pst $name [words [dict get $options -supplies]] }
      add_pst_state { dict set intent pst $name:[words [dict get $options -pst]] [words [dict get $options -state]] }
    }
  }
  foreach key {ports nets} {
    dict set intent $key [lsort [dict get $intent $key]]
  }
  foreach key {sets domains primary isolation shifters states pst} {
    dict set intent $key [lsort -stride 2 -index 0 [dict get $intent $key]]
  }
  return $intent
}

# supply pins of a macro read from its LEF
proc supply_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return [lsort $pins]
}

# design
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

if {[catch {read_intent $::env(UPF)} source_intent]} {
  fail "not parsed: $source_intent"
  exit 1
}

utl::redirectStringBegin
set status [catch {read_upf -file $::env(UPF)} error]
set messages [utl::redirectStringEnd]
set messages [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
if {$status} {
  fail "read_upf: $error [lindex $messages end]"
  exit 1
}
if {[llength $messages]} {
  fail "[llength $messages] messages from read_upf, first: [lindex $messages 0]"
}

# what the router took, written back and read as the source was
write_upf $::env(UPF_BACK)
if {[catch {read_intent $::env(UPF_BACK)} taken_intent]} {
  fail "the router's copy not parsed: $taken_intent"
  exit 1
}
dict for {key value} $source_intent {
  if {[dict get $taken_intent $key] ne $value} {
    fail "$key differs: the file has {$value}, the router took {[dict get $taken_intent $key]}"
  }
}

# objects of the domains and isolations in the netlist
set domains [$block getPowerDomains]
if {[llength $domains] != [dict size [dict get $source_intent domains]]} {
  fail "[llength $domains] power domains in the database, [dict size [dict get $source_intent domains]] in the file"
}
foreach domain $domains {
  set name [$domain getName]
  set elements [$domain getElements]
  puts "domain $name: elements $elements"
  if {![dict exists $source_intent primary $name.primary]} {
    fail "domain $name has no primary supply set"
    continue
  }
  set functions [dict get $source_intent sets [dict get $source_intent primary $name.primary]]
  set supplies [lsort [lmap function $functions {lindex $function 1}]]
  foreach element $elements {
    if {$element eq "."} {
      set master [[ord::get_db] findMaster $level]
      if {$master eq "NULL"} {
        fail "no abstract of $level is read"
      } elseif {[supply_pins $master] ne [lsort [dict get $source_intent ports]]} {
        fail "supply ports {[dict get $source_intent ports]} against the pins {[supply_pins $master]} of the abstract of $level"
      }
      continue
    }
    set instance [$block findInst $element]
    if {$instance eq "NULL"} {
      fail "domain $name: no instance $element in the netlist"
      continue
    }
    set pins [supply_pins [$instance getMaster]]
    if {$pins ne $supplies} {
      fail "domain $name: $element ([[$instance getMaster] getName]) has supply pins {$pins}, its supply set {$supplies}"
    }
  }
}
# Pins that a net reaches through buffers and inverters, with the number of
# inverters on the way modulo 2.
proc reached_pins {net} {
  set reached {}
  set seen {}
  set ways [list [list $net 0]]
  while {[llength $ways]} {
    set ways [lassign $ways way]
    lassign $way net parity
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set instance [$iterm getInst]
      set master [[$instance getMaster] getName]
      if {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_\d+|inv_\d+)$} $master -> kind]} {
        foreach output [$instance getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend ways [list [$output getNet] [expr {($parity + [string match inv_* $kind]) % 2}]]
          }
        }
      } else {
        dict lappend reached "[$instance getName]/[[$iterm getMTerm] getName]" $parity
      }
    }
  }
  return $reached
}

# The clamps are AND gates on the outputs of the domain's elements: an
# output is passed while the other input is high. The isolation signal must
# reach that input of every clamp through buffers and inverters alone, in
# the sense that the file gives.
foreach isolation [$block getIsolations] {
  set name [$isolation getName]
  set signal [$isolation getIsolationSignal]
  set sense [$isolation getIsolationSense]
  puts "isolation $name: signal $signal, sense $sense, clamp [$isolation getClampValue]"
  set net [$block findNet $signal]
  if {$net eq "NULL"} {
    fail "isolation $name: its signal $signal is no net of the netlist"
    continue
  }
  set reached [reached_pins $net]
  set parity [expr {$sense eq "low" ? 0 : 1}]
  set clamps 0
  set unreached {}
  set inverted {}
  set domain [lindex [dict get $source_intent isolation $name] 0]
  set elements [dict get $source_intent domains $domain]
  foreach element $elements {
    set instance [$block findInst $element]
    if {$instance eq "NULL"} {
      continue
    }
    foreach iterm [$instance getITerms] {
      set output [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $output eq "NULL" || [$output getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$output getITerms] {
        set gate [$load getInst]
        if {$gate eq $instance || [[$gate getMaster] getName] eq "sg13g2_antennanp"} {
          continue
        }
        incr clamps
        if {![string match sg13g2_and2_* [[$gate getMaster] getName]]} {
          fail "isolation $name: [$output getName] is loaded by [$gate getName] ([[$gate getMaster] getName]), no AND gate"
          continue
        }
        set control [$gate findITerm [expr {[[$load getMTerm] getName] eq "A" ? "B" : "A"}]]
        set pin "[$gate getName]/[[$control getMTerm] getName]"
        if {![dict exists $reached $pin]} {
          lappend unreached $pin
        } elseif {[lsort -unique [dict get $reached $pin]] ne $parity} {
          lappend inverted $pin
        }
      }
    }
  }
  if {$clamps == 0} {
    fail "isolation $name: no clamp gate on the outputs of {$elements}"
  }
  if {[llength $unreached]} {
    fail "isolation $name: $signal does not reach [llength $unreached] of $clamps clamp gates, first [lindex $unreached 0]"
  }
  if {[llength $inverted]} {
    fail "isolation $name: $signal reaches [llength $inverted] of $clamps clamp gates in the wrong sense, first [lindex $inverted 0]"
  }
  puts "isolation $name: $clamps clamp gates on the outputs of [llength $elements] elements,\
    [dict size $reached] pins reached from $signal through buffers and inverters"
}
puts "supply ports [dict get $taken_intent ports], nets [dict get $taken_intent nets],\
  sets [dict keys [dict get $taken_intent sets]], domains [dict keys [dict get $taken_intent domains]],\
  states of [dict keys [dict get $taken_intent pst]]"

if {[llength $failures]} {
  exit 1
}
puts "HANDOFF UPF PASS $level"
