# Kumamoto-DBF's own rule deck: gaps under 18 nm on M1, M2 and M3.
#
# The ASAP7 design rule manual asks at least 18 nm between two M1 edges
# (M1.S.1, both edges longer than 36 nm) and more where an edge is shorter
# (M1.S.2 to M1.S.5: 25, 27 and 31 nm); M2 and M3 follow the same rules.
# So a gap under 18 nm breaks the rules whatever the edges' lengths. The
# kit's flow deck measures M1.S.1 only where no edge of 36 nm or less touches
# the gap, and every 18 nm wire has such edges at its ends, so it passes
# gaps under 18 nm beside a wire's end or a short jog. This deck measures
# every gap under 18 nm, Euclidean, with no filter on the edges' lengths.
# It does not measure the larger gaps of rules S.2 to S.5 at short edges.
#
# The sign-off command runs it in its drc check ([decks] own in
# signoff/LEVEL.toml, items own/metal_gaps/RULE), and flow/check_drc.py runs
# it over the whole die:
#
#   klayout -b -r flow/metal_gaps.drc -rd input=X.gds -rd top_cell=NAME -rd report=X.lyrdb

source($input, $top_cell)
report("Kumamoto-DBF metal gaps under 18 nm", $report)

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
