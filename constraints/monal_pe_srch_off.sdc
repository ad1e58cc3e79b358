# monal_pe: search domain off, read after monal_pe_func.sdc

# With VDD_SRCH off the power sequencer keeps the partition clock gates
# disabled and every clamp closed, so nothing is timed into or out of the
# partitions while the rest of the top runs as in func.
set_case_analysis 0 [get_pins {u_part_gate*.u_cell/GATE}]

# clamps closed: each partition output is held at 0
set_case_analysis 0 [get_pins {u_clamp*.u_and/B}]
