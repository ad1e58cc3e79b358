# After global placement: clamps at the partitions' pins, and the SRAMs'
# read data capture flops at theirs
source $::env(PLACE_HOOKS)/place_clamps.tcl
source $::env(PLACE_HOOKS)/place_capture.tcl
