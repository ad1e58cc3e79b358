# Golden of an earlier release for the paired check in equiv_release.mk

# The golden is the flow's own synthesis of that RTL, run by synth.tcl, so
# that its flip-flops get the names, cells and polarity that the candidate's
# get. The design as read is written out in word-level cells around these
# flip-flops (-words), which wants the language's open values fixed. An open
# value that the candidate's synthesis fills otherwise then shows up as a
# difference.
rename read_rtl flow_read_rtl
proc read_rtl {args} {
  flow_read_rtl -undefined fixed {*}$args
}

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -words $::env(GOLDEN_WORDS)
}

source [file join [file dirname [info script]] synth.tcl]
