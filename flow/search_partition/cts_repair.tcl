# Port budgets on the built tree, then timing repair

source $::env(PROJECT_ROOT)/flow/common/fences.tcl

# The port delays count from the mean clock arrival once the tree stands, so
# the constraints are read again after it.
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]

# Tree buffers into the bands they serve
fence_adopt
detailed_placement

# The band fences are dropped once the tree is placed. The repairs from here
# on legalize their new cells without adopting them, which put the buffers
# after the SRAM read pins at the band's east end, 600 um from the pins.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_timing_helper

# The hold delay cells in front of the SRAM pins break the macros' slew
# limit, so an electrical repair follows. Its fanout buffers on scan_en are
# weak and slow, so setup is repaired once more behind it, and then the few
# hold misses that the resizing leaves.
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
repair_timing_helper -setup
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
