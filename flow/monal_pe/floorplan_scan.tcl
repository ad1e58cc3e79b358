# Scan flops before the power grid, chained at once so that every scan pin
# has a driver; the chains are made again by location after placement

source $::env(PROJECT_ROOT)/flow/monal_pe/floorplan_scan_chains.tcl

scan_swap scan_en
scan_free_outputs scan_out $::env(SCAN_CHAINS)
top_scan_stitch
