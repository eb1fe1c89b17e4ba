# ECO on a routed level: repair on extracted parasitics, incremental route
#
# Both levels use it. Each gives its routing layers and capacity, and the
# global router's congestion passes: the slice's route removes its overflow
# in passes, while each pass over the top's crowded spine takes minutes and
# the detailed router clears what three leave.
set corners {ss ff}
if {$::env(LEVEL) eq "dbf_top"} {
  source [file join [file dirname [info script]] top_setup.tcl]
  proc routing_settings {} {
    top_routing_settings
  }
  set congestion_iterations 3
  set neighbour_margin 1.0
  set setup_moves {}
  # On DRT-1231 (below), the nets of every cell within this margin (um) of
  # the pin's cell lose their wires; 0 takes off the pin's own net alone
  set access_margin 2.0
  set router_last_pass 8
  set routed_ahead 0
} else {
  source [file join [file dirname [info script]] platform.tcl]
  proc routing_settings {} {
    set_routing_layers -signal M2-M6 -clock M4-M6
    foreach {layer adjustment} {M2 0.15 M3 0.10 M4 0 M5 0.10 M6 0} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set congestion_iterations 50
  set neighbour_margin 0
  # Threshold-voltage swaps only: in slice run 26's first ECO trial every
  # move was allowed, the repair resized 1,666 cells (1,371 of them swaps)
  # and added 180 buffers, 5,276 nets were routed again, and the router
  # stood at 8,259 markers after five of its eight passes (623 before it);
  # with swaps alone but slew repair and an SRAM clock step still there,
  # 822 nets were routed again and its first pass left 56,691 markers and
  # the second 13,053. A swap keeps the cell's footprint, so its nets keep
  # their wires, and with no net changed the stage routes nothing.
  set setup_moves vt_swap
  # The slice's router runs on from the route stage's markers in a stage
  # of its own ahead of this one (flow/route_on.tcl), one session a try.
  # With each pin that stops it on DRT-1231 taken off in a new session, a
  # trial on run 28 went from 268 markers to 4; retried inside this stage's
  # session, with or without the repair ahead of it, the router left about
  # 680 after its first pass (runs/slice_run_29.rst). The swaps that follow
  # keep each cell's footprint and pins, so the wires stand as they are.
  set routed_ahead 1
}
# make names the database (ECO_ODB): 6_route.odb, or the route-on stage's
read_db [expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "$build/6_route.odb"}]
platform_setup
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# The detailed router on the wires as they stand
proc route_on {} {
  global block reports router_last_pass access_margin
  # The router stops after router_last_pass so that the stage ends with a
  # database; what is left shows in the route report. In slice run 11's
  # ECO, passes 11 to 15 over one dense corner took 8 to 17 minutes each on
  # one worker.
  #
  # The router can stop in its first pass on a pin that the wires kept
  # around it leave without an access point (DRT-1231; top run 17's ECO, on
  # the D pin of a register in u_fbw0 that it had not touched). The nets
  # given by access_margin then lose their wires, and the route starts
  # again, at most six times; the error names the pin only in the log,
  # which is read back through a tee.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 2 -droute_end_iter $router_last_pass -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 6 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error "eco: detailed route stopped ($message), attempt $attempt"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: detailed route stopped on $pin, whose cell is not in the database"
    }
    if {$access_margin > 0} {
      set cleared "[clear_beside [list $inst] $access_margin] nets within $access_margin um of its cell"
    } else {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: detailed route stopped on $pin, which has no net in the database"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set cleared "its net [$net getName] ([llength [$net getITerms]] pins)"
    }
    puts "eco: $pin has no access point; $cleared cleared, routing again"
  }
}

# The route stage stops after its tenth pass and leaves its last markers to
# this stage's router, which takes the routed wires as they stand.
set route_report $reports/route_drc.rpt
if {![file readable $route_report]} {
  error "eco: no route marker report $route_report"
}
set handle [open $route_report]
set route_markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "eco: $route_markers markers left by the route stage"

# Extracted parasitics of the routed wires, read for each corner ahead of the
# SDC, whose port budgets measure the tree
proc extracted {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner {ss ff} {
    read_spef -corner $corner $build/$name.spef
  }
}

proc timing_summary {tag} {
  global reports
  puts "eco $tag"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/eco_setup_$tag.rpt
  report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/eco_hold_$tag.rpt
}

# Keep a copy of each wire through the first extraction and put it back
# afterwards. Extraction rewrites the wires without the router's patches,
# and detailed_route then stops on open nets (DRT-0206).
set saved {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend saved $net $copy
  }
}
extracted 6_3_eco_before
foreach {net copy} $saved {
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}
set ::clock_tree_built 1
set sdc_mode flow
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
timing_summary before

# What each instance is and where it stands, and which pins each net joins,
# before repair. A cell is known by its footprint: the kit's LVT, RVT and
# SLVT cells of one name (suffixes _ASAP7_75t_L, _R and _SL) have the same
# outline and pins and differ only in their implant layers (compared in the
# kit's three cell LEFs), so a threshold-voltage swap changes no wire.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
proc inst_key {inst} {
  set location [$inst getLocation]
  return "[footprint [[$inst getMaster] getName]] [lindex $location 0] [lindex $location 1] [$inst getOrient]"
}
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [inst_key $inst]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port [$bterm getName]"
  }
  return [lsort $pins]
}
array set inst_before {}
array set status_before {}
array set place_before {}
foreach inst [$block getInsts] {
  set inst_before([$inst getName]) [[$inst getMaster] getName]
  set status_before([$inst getName]) [$inst getPlacementStatus]
  set place_before([$inst getName]) [inst_key $inst]
}
array set net_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set net_before([$net getName]) [net_key $net]
}

# A copy of each net's wire before repair. The resizer's swaps take the
# wires off the swapped cell's nets (trial 4 on slice run 26: 7,226 signal
# nets without wire after 3,032 swaps and no other change, while a plain
# swapMaster keeps them and the pins' ids), so nets whose pins did not
# change get their wire back from this copy below.
array set wire_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  set wire_before([$net getName]) $copy
}

# The hold legs of 5ec529d (a delay cell ahead of each failing input, judged
# at SS after insertion) left 45 of their 1,496 nets without guides or wire
# on top run 16 (its ECO'd database), so they are not used until the cause
# is found (runs/dbf_top_run_16.rst).

# Setup repair keeps every buffer, as at the tree and global-route stages;
# hold last, with the delay cells free. The saved guides did not fit the
# routed netlist in run 11, so every net is routed globally again, with the
# global-route stage's layers and adjustments. The changed nets are then
# estimated from placement, since trees built from the global route stopped
# repair_design on a route that reached 1 of a net's 18 pins (RSZ-0074,
# runs 11 and 14).
routing_settings
global_route -congestion_iterations $congestion_iterations -allow_congestion -congestion_report_file $reports/congestion_eco_guides.rpt
global_route -start_incremental
# Pin swaps on carry chains made setup worse on a test block.
est::set_parasitics_src placement


if {$setup_moves eq ""} {
  repair_design
  repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal -skip_pin_swap
} else {
  # Swaps alone: no slew repair, which adds buffers, and the hold cells kept
  # as they are, since the swap takes an HB4 delay cell for an SLVT BUFx4
  # (106 of them in a trial on run 26's finished database, hold then -24.4
  # ps at FF)
  set hold_cells [get_cells -quiet -filter "ref_name =~ HB*"]
  set_dont_touch $hold_cells
  repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal -skip_pin_swap -skip_last_gasp \
    -sequence $setup_moves
  unset_dont_touch $hold_cells
}

# Hold by swaps: each cell that drives a point of a path under the hold
# margin takes a slower flavor (SLVT to LVT, LVT to RVT) while every path
# through it keeps the setup margin, so that hold needs no buffer and no net
# changes. In trial 3 on slice run 26 hold read -3.8 ps before repair (81
# endpoints under the 5 ps margin), and the 76 buffers of hold repair sent
# 152 nets to the router. Hold repair with buffers then takes what is left.
proc slower_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavor]} {
    return ""
  }
  return ${base}_ASAP7_75t_[expr {$flavor eq "SL" ? "L" : "R"}]
}
proc hold_by_swaps {hold_margin setup_margin} {
  set swaps 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    # Path objects do not outlive a netlist change: take the cells first
    set insts {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
          lappend insts [$pin instance]
        }
      }
    }
    set taken 0
    foreach inst [lsort -unique $insts] {
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
        continue
      }
      set master [[$db_inst getMaster] getName]
      set slower [get_lib_cells -quiet */[slower_master $master]]
      if {[slower_master $master] eq "" || $slower eq ""} {
        continue
      }
      replace_cell $inst [lindex $slower 0]
      set slack 1e9
      foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
          set slack $pin_slack
        }
      }
      if {$slack >= $setup_margin} {
        incr taken
      } else {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
      }
    }
    incr swaps $taken
    puts "eco: hold by swaps, pass $pass: $taken cells slower"
    if {$taken == 0} {
      break
    }
  }
  return $swaps
}
set hold_margin 5
if {$setup_moves ne ""} {
  puts "eco: [hold_by_swaps $hold_margin 10.0] cells swapped to a slower flavor for hold"
  report_worst_slack -min -digits 1
  set hold_margin 0
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $hold_margin

# Legalise only new and resized cells: the others are locked meanwhile
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists inst_before($name)] && [footprint $inst_before($name)] eq [footprint [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
set placed [expr {![catch {detailed_placement}]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED" && [info exists status_before($name)]} {
    $inst setPlacementStatus $status_before($name)
  }
}

# A new or upsized cell can find no legal site among locked ones (DPL-0036).
# All cells are then placed again unlocked, and the nets of the cells that
# move are routed again below.
if {!$placed} {
  puts "eco: no legal site with unchanged cells locked, placing again with all cells free"
  set locked 0
  detailed_placement
}
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists inst_before($name)]} {
    incr added
  } elseif {[footprint $inst_before($name)] ne [footprint [[$inst getMaster] getName]]} {
    incr resized
  } elseif {$inst_before($name) ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
puts "eco: $added cells added, $resized resized, $swapped swapped in threshold voltage, $locked held in place"

# Wires of every net whose pins changed, or whose cells moved or changed,
# are taken off, so that the incremental routes join them anew
set touched 0
set restored 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[info exists net_before($name)] && $net_before($name) eq [net_key $net]} {
    if {[$net getWire] eq "NULL" && [info exists wire_before($name)]} {
      $wire_before($name) attach $net
      unset wire_before($name)
      incr restored
    }
    continue
  }
  incr touched
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name [array names wire_before] {
  odb::dbWire_destroy $wire_before($name)
}
array unset wire_before
puts "eco: wires of $restored unchanged nets put back"


# A cell that is new, resized or moved can take the access points of the
# pins beside it. Top run 15's ECO route stopped on DRT-1231 (a flop's D
# pin without access point) on a net that it had not touched. At the top,
# the nets of every cell within a micron of a changed cell are routed again
# as well. In the slice that took a third of its nets (run 25's trial), and
# the incremental global route had not ended after 2 h 20 min, so the slice
# routes only the touched nets and relies on the retry on DRT-1231 below.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place_before($name)] || $place_before($name) ne [inst_key $inst]} {
    lappend changed $inst
  }
}
set bin [dbu 10.0]
array set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      lappend bins($bx,$by) $inst
    }
  }
}
# Takes off the wires of every signal net on a cell within margin (um) of
# one of the given cells, and returns how many it took off
proc clear_beside {insts margin} {
  global bin bins
  set margin [dbu $margin]
  set cleared 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![info exists bins($bx,$by)]} continue
        foreach other $bins($bx,$by) {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
              odb::dbWire_destroy $wire
              incr cleared
            }
          }
        }
      }
    }
  }
  return $cleared
}
set neighbour_nets [expr {$neighbour_margin > 0 ? [clear_beside $changed $neighbour_margin] : 0}]
puts "eco: $touched nets to route again, and $neighbour_nets nets beside [llength $changed] changed cells"

# A level whose router ran ahead (routed_ahead) changes no net here.
# Otherwise, with no net changed and no marker left by the route stage,
# neither router runs.
if {$routed_ahead} {
  if {$touched + $neighbour_nets > 0} {
    error "eco: $touched nets changed, and this level's router ran ahead of the stage"
  }
  puts "eco: no net changed by the repair; the router ran ahead of it"
  set route_markers 0
}
if {$touched + $neighbour_nets > 0 || $route_markers > 0} {
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  global_connect

  # Every signal net with two pins or more must have guides now, since the
  # router leaves a net without guides open and reports no marker for it
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "eco: [llength $unrouted] nets have no global route: [lrange $unrouted 0 9]"
  }

  route_on
} elseif {!$routed_ahead} {
  puts "eco: no net changed and no marker left, nothing routed again"
}
check_antennas -report_file $reports/antennas_eco.rpt
write_db $build/6_3_eco.odb

# Timing after the ECO on parasitics extracted again
extracted 6_3_eco_after
timing_summary after
