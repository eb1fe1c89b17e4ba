# SLVT share of a level's standard cells, at most 35% by count
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set limit 35.0

# Every standard cell counts, tree buffers and clock gates among them. Taps,
# fillers and decaps carry no logic, and the SRAMs and slices are macros.
set counts {SL 0 R 0 L 0}
set areas {SL 0.0 R 0.0 L 0.0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [string match ENDCAP* [$master getType]]} continue
  if {![regexp {_ASAP7_75t_(SL|R|L)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + double([$master getWidth]) * [$master getHeight]}]
}

if {[llength $unknown]} {
  puts "FAIL: [llength $unknown] cells of no known Vt, such as [lrange [lsort -unique $unknown] 0 4]"
  exit 1
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "FAIL: no standard cell in $::env(CHECK_ODB)"
  exit 1
}
set area [tcl::mathop::+ {*}[dict values $areas]]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%s: %d cells, SLVT %d (%.1f%%), RVT %d, LVT %d; SLVT %.1f%% of the cell area" \
  [$block getName] $cells [dict get $counts SL] $share [dict get $counts R] [dict get $counts L] \
  [expr {100.0 * [dict get $areas SL] / $area}]]
if {$share > $limit} {
  puts [format "FAIL: SLVT %.1f%% of cells, limit %.0f%%" $share $limit]
  exit 1
}
puts [format "PASS: SLVT %.1f%% of cells, limit %.0f%%" $share $limit]
