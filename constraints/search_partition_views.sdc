# search_partition: timing views for the top level

# core clock
create_clock -name core_clk -period 8.0 [get_ports clk]

# Output load only. No driving cell and no derates are set here, because the
# top derates the view's arcs and drives its pins with its own cells.
set_load 0.010 [all_outputs]
