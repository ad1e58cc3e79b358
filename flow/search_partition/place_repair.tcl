# Electrical repair after the timing repair, kept inside the band fences

source $::env(PROJECT_ROOT)/flow/common/fences.tcl

fence_adopt
estimate_parasitics -placement
repair_design

# repair_design leaves small buffers on the long scan_en and SRAM nets, so
# timing is repaired once more on the buffered netlist. The sizing it does
# on the long SRAM input nets breaks their slew limit again, so a last
# electrical repair follows.
estimate_parasitics -placement
repair_timing -repair_tns $::env(TNS_END_PERCENT) -hold_margin $::env(PLACE_HOLD_MARGIN)
estimate_parasitics -placement
repair_design
fence_adopt
detailed_placement
estimate_parasitics -placement
