# Power grid of the partition on the switched supply

# supply connections
add_global_connection -net VDD_SRCH -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SRCH -pin_pattern {^VDD!$}
add_global_connection -net VDD_SRCH -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD_SRCH -ground VSS

# Cell grid: Metal1 rails under TopMetal1 straps, which are the partition's
# supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 stripes across the banks' Metal4 supply pins, tied to the
# TopMetal1 straps above. They stay over the macros because Metal5 stripes in
# the cell area would run parallel to the rails and leave them unconnected.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist \
  -orient {R0 MX} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 12.6 -offset 3.15
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
