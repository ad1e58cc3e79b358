# Scan chains by location after the first global placement

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

scan_stitch_by_location scan_in scan_out $::env(SCAN_CHAINS) 40
