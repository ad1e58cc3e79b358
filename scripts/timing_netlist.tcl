# Netlist of a level's final database for flat timing

# The flow's 6_final.v leaves out the antenna diodes, but their pins are
# nodes of the extracted wires in 6_final.spef, and a net read without them
# loses the wire behind each diode. We write the netlist again and drop only
# the fill and decap cells, which have no signal pins.
read_db $::env(STAGE_DB)

set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $::env(NETLIST)
