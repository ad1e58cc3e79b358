# search_partition: derates for the setup and hold arcs of the timing views
#
# The top derates the delay arcs of a view as it derates its own cells, but
# a setup or hold value is a check, which takes no derate. Flat timing
# derates the data and clock paths inside the partition that such a value
# stands for, so the views' check arcs are written a second time with the
# functional mode's derates and merged into each view
# (scripts/merge_view_checks.py).
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
