# Power grid of the partition on the switched supply

# supply connections
add_global_connection -net VDD_SRCH -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SRCH -pin_pattern {^VDD!$}
add_global_connection -net VDD_SRCH -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD_SRCH -ground VSS

# Cell grid: Metal1 rails, Metal5 stripes and the TopMetal1 straps, which are
# the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Straps of each net every 37.8 um. At 75.6 um the cells bunched at the east
# end of the gap between banks 1 and 2 sat 50 um from a VSS strap, and the
# estimated drop there was 2.6 times higher.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 37.8 -offset 0 -extend_to_boundary

# Metal5 runs along the rails, so a Metal1 to Metal5 connect finds no
# crossing, and a stripe lying on a rail blocks that rail's via stack to
# TopMetal1. The stripes therefore sit in the middle of a row, clear of both
# rails, and every rail takes its own stack up to the straps. The pitch is six
# rows.
# They end at the core, since stripes run out to the boundary become pins
# there, on the partition's outer edge.
add_pdn_stripe -grid core -layer Metal5 -width 1.8 -spacing 1.98 -pitch 22.68 -offset 1.89
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 stripes across the banks' Metal4 supply pins, tied to the
# TopMetal1 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
  -orient {R0 MX} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 12.6 -offset 3.15
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
