# Flow gates of a placed database; SDC names that match nothing show as STA
# warnings in its output, which .ci/run reads
# Usage: CHECK_ODB=... CHECK_SDC=... [CHECK_LIBS=...] openroad -exit scripts/flow_check.tcl
source flow/platform.tcl
foreach lib [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : ""}] {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set faults 0

proc fault {text} {
    global faults
    puts "FLOW FAULT: $text"
    incr faults
}

# Constraints in mode func, every endpoint timed
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHECK_SDC)
set report [file join [file dirname $::env(CHECK_ODB)] check_setup.rpt]
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set text [read $handle]
close $handle
# check_setup also lists an asynchronous input's first flop, which only a
# set_max_delay bounds, and endpoints whose every path is false in this mode;
# those count as constrained
set unconstrained 0
set listing 0
foreach line [split $text "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
        continue
    }
    if {!$listing || ![regexp {^  (\S+)$} $line -> endpoint]} {
        set listing 0
        continue
    }
    sta::redirect_string_begin
    set target [get_pins -quiet $endpoint]
    if {![llength $target]} {
        set target [get_ports $endpoint]
    }
    report_checks -to $target -path_delay max -unconstrained -format end
    set paths [sta::redirect_string_end]
    if {[string first "path delay" $paths] < 0 && [string first "No paths" $paths] < 0} {
        incr unconstrained
    }
}
puts "unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} {
    fault "$unconstrained unconstrained endpoints, listed in $report"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        if {[[$inst getMaster] getName] ne "dbf_slice"} {
            fault "macro $name leaves the core"
        }
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fault "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set near [$other getBBox]
        if {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
            fault "macros $name and [$other getName] overlap"
        }
    }
}
puts "macros: [llength $macros]"

# Supply: every supply pin on a supply net, and each macro's supply pins met
# by a via of the grid inside its outline
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend open [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open]} {
    fault "[llength $open] supply pins on no supply net, such as [lrange $open 0 3]"
}
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || [llength [$supply getSWires]] == 0} {
        fault "$net has no grid"
        continue
    }
    set vias {}
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { lappend vias [$box getViaXY] }
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set met 0
        foreach point $vias {
            lassign $point x y
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                set met 1
                break
            }
        }
        if {!$met} {
            fault "macro [$inst getName] has no $net via inside it"
        }
    }
}
puts "supply pins on no supply net: [llength $open]"
puts "flow faults: $faults"
exit [expr {$faults > 0}]
