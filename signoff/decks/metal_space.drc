# Least spacing on every metal, at edges of any length
#
# The kit's deck checks the least spacing of M1 to M3 only where both facing edges are longer than 36 nm, that of M4
# to M7 in one direction only, and that of M8 and M9 only between edges of 80 nm or more. This deck holds each metal to
# that same least spacing between any two of its edges, line ends and corners included, over the whole layout. Pin
# shapes count as metal. Run by the sign-off command's drc check (decks.own), or alone:
#   klayout -b -r signoff/decks/metal_space.drc -rd input=GDS -rd top_cell=TOP -rd report=OUT.lyrdb

source($input, $top_cell)
report("Least metal spacing at every edge", $report)
deep
threads(($threads || 1).to_i)

# GDS layer, least spacing in nm
[
  ["M1", 19, 18], ["M2", 20, 18], ["M3", 30, 18],
  ["M4", 40, 24], ["M5", 50, 24],
  ["M6", 60, 32], ["M7", 70, 32],
  ["M8", 80, 40], ["M9", 90, 40],
].each do |name, layer, least|
  metal = (input(layer, 0) + input(layer, 251)).merged
  metal.space(least.nm, euclidian).output("#{name}.S.1",
    "#{name}.S.1 : Min. spacing between two #{name} edges of any length : #{least}nm")
end
puts "METAL SPACE FINISHED"
