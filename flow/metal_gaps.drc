# Kumamoto-DBF's own rule deck: metal gaps at short edges on M1, M2 and M3.
#
# The ASAP7 design rule manual asks at least 18 nm between two M1 edges
# (M1.S.1, both edges longer than 36 nm) and more where an edge is shorter:
# 25 nm where one edge is longer than 36 nm (M1.S.2), 27 nm where both are
# 24 to 36 nm long (M1.S.3) and 31 nm where both are 24 nm or shorter
# (M1.S.4 and S.5); M2 and M3 follow the same rules. The kit's flow deck
# measures M1.S.1 only where no edge of 36 nm or less touches the gap, and
# every 18 nm wire has such edges at its ends, so it passes gaps under
# 18 nm beside a wire's end or a short jog; its S.2 to S.5 rules drop every
# marker that touches a long edge.
#
# This deck measures:
# - every gap under 18 nm on M1, M2 and M3, Euclidean, whatever the edges'
#   lengths (items M1.S.1, M2.S.1, M3.S.1);
# - on M2, gaps under 25 nm between an edge longer than 36 nm and one of
#   36 nm or less, such as a wire's end facing another wire's side (M2.S.2),
#   measured in projection;
# - on M2 and M3, gaps under 27 nm between two edges of 36 nm or less (S.3;
#   a pair of one edge under 24 nm and one of 24 to 36 nm, which the manual
#   does not name, is held to the lesser 27 nm) and gaps under 31 nm between
#   two edges of 24 nm or less (S.4-5), such as two wire ends facing each
#   other, measured in projection.
# It does not judge M1.S.2 to M1.S.5 or M3.S.2: read as above, the kit's own
# cells and the supply grid's via stacks break them across the whole die.
# On slice run 28's finished GDS a trial deck that measured them
# (flow/trials/short_edges_all.drc) found 23,876 M1.S.2, 17,404 M1.S.4-5
# and 5,945 gaps under 27 nm between an M1 edge under 24 nm and one of 24
# to 36 nm, all but 60 of them away from any router marker, inside the
# kit's cells, and 18,320 M3.S.2 markers spread evenly over the die, where
# a signal wire on M3 passes 21 nm from the 34 nm edge of an M3 plate in
# the grid's M2 to M5 via stacks (all but 92 away from any router marker).
# The same trial found no M2.S.2 marker.
#
# The sign-off command runs it in its drc check ([decks] own in
# signoff/LEVEL.toml, items own/metal_gaps/RULE), and flow/check_drc.py runs
# it over the whole die:
#
#   klayout -b -r flow/metal_gaps.drc -rd input=X.gds -rd top_cell=NAME -rd report=X.lyrdb

source($input, $top_cell)
report("Kumamoto-DBF metal gaps at short edges", $report)

# Flat, in tiles, so that every marker is placed in the top cell's
# coordinates; a gap across a tile's edge is seen in both tiles' borders.
tiles(25.um)
tile_borders(0.1.um)
threads(4)

m1 = input(19, 0)
m2 = input(20, 0)
m3 = input(30, 0)

m1.space(18.nm, euclidian).output("M1.S.1", "M1.S.1 at any edges: gap under 18 nm between two M1 edges")
m2.space(18.nm, euclidian).output("M2.S.1", "M2.S.1 at any edges: gap under 18 nm between two M2 edges")
m3.space(18.nm, euclidian).output("M3.S.1", "M3.S.1 at any edges: gap under 18 nm between two M3 edges")

# Gaps at short edges on the routing layers; an edge is short at 36 nm or
# less (lengths below are upper bounds, exclusive, in 1 nm steps)
m2.edges.with_length(37.nm, nil).separation(m2.edges.with_length(0, 37.nm), 25.nm, projection)
  .output("M2.S.2", "M2.S.2: gap under 25 nm between an M2 edge over 36 nm and one of 36 nm or less")
{ "M2" => m2, "M3" => m3 }.each do |name, layer|
  short = layer.edges.with_length(0, 37.nm)
  tiny = layer.edges.with_length(0, 25.nm)
  short.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3 at short edges: gap under 27 nm between two #{name} edges of 36 nm or less")
  tiny.space(31.nm, projection).output("#{name}.S.4-5", "#{name}.S.4-5: gap under 31 nm between two #{name} edges of 24 nm or less")
end
