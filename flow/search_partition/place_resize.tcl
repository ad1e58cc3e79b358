# Repair buffers into the band fences before detailed placement

source $::env(PROJECT_ROOT)/flow/common/fences.tcl

fence_adopt
