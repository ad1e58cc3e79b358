# TopMetal2 wide-line spacing, the kit's recommended rule TM2.bR: at least
# 5.0 um beside a TopMetal2 line wider than 5.0 um where the two run side
# by side for more than 50.0 um.
#
# The kit's deck separates the layer from its own wide part, and KLayout 0.30
# finds no pair there when both lines are wide. Here the wide part (the layer
# shrunk and grown by half the width, as the deck derives it) is measured
# against itself, and the rest of the layer against the wide part.
#
# Sign-off runs this file among its own decks, with $input, $top_cell and
# $report. Run alone, `klayout -b -r FILE -rd input=GDS -rd top_cell=CELL
# -rd report=LYRDB -rd strict=1` also ends in an error on any marker, or
# when the layer is empty.

source($input, $top_cell)
report("TopMetal2 wide-line spacing", $report)
deep

width = 5.0
space = 5.0
run = 50.0

metal = polygons(134, 0)
wide = metal.sized(-(width / 2).um).sized((width / 2).um)
rest = metal.not(wide)

beside_wide = wide.space(space.um, projection, projection_limits((run + 0.001).um, nil))
beside_wide.output("TM2.bR", "Min. space beside a TopMetal2 line wider than #{width} um, over a run of more than #{run} um: #{space} um")
beside_narrow = rest.sep(wide, space.um, projection, projection_limits((run + 0.001).um, nil))
beside_narrow.output("TM2.bR.narrow", "Min. space of a TopMetal2 line beside one wider than #{width} um, over a run of more than #{run} um: #{space} um")

if $strict
  markers = beside_wide.count + beside_narrow.count
  log("TM2.bR in #{$top_cell}: #{metal.count} polygons, #{wide.count} wide parts, #{markers} markers")
  raise "no TopMetal2 shape in #{$top_cell}" if metal.count == 0
  raise "TM2.bR: #{markers} markers in #{$top_cell}" if markers > 0
end
