# Scan chains by location after the first global placement

source $::env(PROJECT_ROOT)/flow/monal_pe/floorplan_scan_chains.tcl

top_scan_stitch
