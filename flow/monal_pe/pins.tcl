# Pin sides: north and south on the spine, west and east on the band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set part [[$block findInst u_part0] getMaster]
set part_w [expr {[$part getWidth] / double($dbu)}]
set part_h [expr {[$part getHeight] / double($dbu)}]
set spine_x0 [expr {[$core xMin] / double($dbu) + $part_w + 10}]
set spine_x1 [expr {[$core xMax] / double($dbu) - $part_w - 10}]
set band_y0 [expr {[$core yMin] / double($dbu) + $part_h + 10}]
set band_y1 [expr {[$core yMax] / double($dbu) - $part_h - 10}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# north: clock, reset, memory port and through bus input, over stage 1
set_io_pin_constraint -region top:$spine_x0-$spine_x1 \
  -pin_names [port_names {clk rst_n mem_* thru_in_*}]

# south: through bus output over stage 2, and the scan port
set_io_pin_constraint -region bottom:$spine_x0-$spine_x1 \
  -pin_names [port_names {thru_out_* scan_* test_mode}]

# west: pixel port at the head of the image pipeline
set_io_pin_constraint -region left:$band_y0-$band_y1 \
  -pin_names [port_names {pix_*}]

# east: AXI4-Lite, interrupt and power handshake beside the registers
set cand_top [expr {[[[$block findInst u_cand.g_256x64.u_macro] getBBox] yMax] / double($dbu) + 10}]
set_io_pin_constraint -region right:$cand_top-$band_y1 \
  -pin_names [port_names {axil_* irq srch_pwr_*}]
