# Trial deck, outside the flow and CI: the design rule manual's short-edge
# spacing rules S.2 to S.5 on M1, M2 and M3, read literally, as it ran for
# the trial counts in flow/metal_gaps.drc's header and slice run 28's
# record (on run 28's finished GDS). Its S.3 item holds two edges of 24 to
# 36 nm, and S.3x one edge under 24 nm against one of 24 to 36 nm.
#
#   klayout -b -r flow/trials/short_edges_all.drc -rd input=X.gds -rd top_cell=NAME -rd report=X.lyrdb
source($input, $top_cell)
report("short-edge gaps trial", $report)
tiles(25.um)
tile_borders(0.1.um)
threads(4)
{ "M1" => [19, 0], "M2" => [20, 0], "M3" => [30, 0] }.each do |name, ld|
  layer = input(*ld)
  e = layer.edges
  long = e.with_length(37.nm, nil)
  short = e.with_length(0, 37.nm)
  mid = e.with_length(24.nm, 37.nm)
  tiny = e.with_length(0, 24.nm)
  long.separation(short, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2: gap under 25 nm between an edge over 36 nm and one of 36 nm or less")
  mid.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3: gap under 27 nm between two edges of 24 to 36 nm")
  tiny.separation(mid, 27.nm, projection).output("#{name}.S.3x", "gap under 27 nm between an edge under 24 nm and one of 24 to 36 nm")
  tiny.space(31.nm, projection).output("#{name}.S.4-5", "#{name}.S.4-5: gap under 31 nm between two edges under 24 nm")
end
