# Scan flops before the power grid

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

scan_swap scan_en
scan_free_outputs scan_out $::env(SCAN_CHAINS)
scan_stitch_by_name scan_in scan_out $::env(SCAN_CHAINS)
