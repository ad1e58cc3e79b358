# Repair on the routed partition, timed on extracted wires

# laypnr's repair_routed_timing repairs setup, hold and the electrical limits
# against extraction, routes the changed nets again and mends new antenna
# faults. Sign-off reads the slow corner with 12% more wire capacitance than
# these rules, hence the setup margin and the 12% capacitance margin. The
# hold margin covers its minimum-RC corner. The slew margin is left out:
# with 15% on both, the rounds bought limits with setup (0.14 ns down to
# -1.1 ns) and overflowed the incremental global route.
repair_routed_timing -setup_margin 0.15 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)] \
  -design_args [list -cap_margin 12]
