# Synthesis of one level at the slow corner
yosys -import

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)/lib/NLDM
set reports $build/reports
file mkdir $reports

# Slow-corner libraries, LVT first
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    lappend cell_libs {*}[glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
set flop_lib [glob $platform/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set macros {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}

# Cells and macros as black boxes
foreach lib [concat $cell_libs [lmap macro $macros {file join $platform $macro.lib}]] {
  read_liberty -lib $lib
}
read_verilog -sv flow/cells/clock_gate.v

# The mapped clock gate replaces the RTL latch model
set rtl {}
foreach file $::env(RTL_FILES) {
  if {[file tail $file] ne "clock_gate.sv"} {
    lappend rtl $file
  }
}
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$::env(PARAMS) {*}$rtl
hierarchy -check -top $design

# Unpacked arrays are read as memories and mapped to registers at once, so
# that every element is named as the sign-off rtl check names it
# (u_out.job_region[0], u_out.kind_unit_col[1][4]). The memory passes of
# synth would first drop constant bits and number the rest afresh.
memory_collect
memory_map

# Units, the top's own instances of the UNITS modules, stay apart for the
# count. Everything below them is flattened into them.
foreach pattern $::env(UNITS) {
  foreach module [tee -q -s result.string select -list-mod $pattern] {
    if {[regexp "^\\w+\\\$$design\\.\\w+\$" $module]} {
      setattr -mod -set keep_hierarchy 1 $module
    }
  }
}
# Modules that ABC maps on their own, to a tighter delay target than the
# rest (see the mapping below)
set fast_modules [dict get {dbf_slice {slice_filter_gradient*} dbf_top {}} $design]
foreach pattern $fast_modules {
  setattr -mod -set keep_hierarchy 1 $pattern
}
flatten
hierarchy -top $design

# The steps of synth, with -keepdc on every optimisation and no FSM
# recoding. A flop without reset that only loads a constant, or copies another
# flop, then stays a flop of its own, since its start value is unknown. The
# rtl check pairs registers by name and cannot follow such a flop once it is
# tied off or merged, nor a recoded machine without reset (list_phase in
# slice_out). The load-splitting copies in slice_filter depend on this too,
# because read as memories they lose their keep attribute.
synth -top $design -run begin:coarse
yosys proc
check
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc
synth -top $design -run check:
opt -purge -keepdc

# Registers named after their outputs, for equivalence
splitnets
yosys rename -wire t:*DFF*

# Flops: DFFHQN only, since the scan swap needs a twin (SDFH) for each
set no_flop {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFASRHQNx1* DFFLQ* DHL* DLL* SDF* ICG*}
set dont_use {}
foreach cell $no_flop {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Logic for a delay target from the 841.7 ps clock: the period less 25 ps of
# uncertainty, about 90 ps of flop clock-to-output and setup, and 100 ps of
# wire and buffering, less 5% OCV. Placement run 4 lost 131 ps against the
# netlist without wires, and ABC makes a path only as fast as its target.
set abc_target [expr {round((841.7 - 25.0 - 90.0 - 100.0) * 0.95)}]
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
set abc_dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend abc_dont_use -dont_use $cell
}
setundef -zero
# ABC maps a module to the delay of its own worst path and recovers area on
# every shorter one. Inside slice_filter the lanes set that delay, so the
# gradients, whose large-block terms cross about 200 um towards the lanes in
# the next cycle (slice run 17), were built as ripple adders reaching the
# term registers at 743 ps without wires. Mapped apart at 350 ps they reach
# them at 530 ps, for about 2,400 more cells, and the placer may spend that
# time on the wire.
#
# The same holds for the long-filter decision inside slice_filter: from the
# large-block term registers to long_core it was 728 ps without wires, ahead
# of the 200 um to the allow registers in the lanes. Its input cone, up to
# the registers, is mapped apart at the same target (570 ps, a few more
# cells). A cone whose wire is not found stops synthesis.
set fast_target 350
set fast_cones [dict get {dbf_slice {slice_filter$dbf_slice.u_filter/w:long_core} dbf_top {}} $design]
set rest *
foreach pattern $fast_modules {
  lappend rest $pattern %d
}
foreach wire $fast_cones {
  select -set cone $wire
  if {[llength [tee -q -s result.string select -list @cone]] != 1} {
    error "synth: the cone's wire $wire is not in the netlist"
  }
  select -set cone @cone %ci*:-DFFHQNx1_ASAP7_75t_L
  log "fast cone of $wire: [llength [tee -q -s result.string select -list @cone]] objects"
  abc -D $fast_target -constr $constraints {*}$abc_libs {*}$abc_dont_use @cone
}
abc -D $abc_target -constr $constraints {*}$abc_libs {*}$abc_dont_use {*}$rest
foreach pattern $fast_modules {
  abc -D $fast_target -constr $constraints {*}$abc_libs {*}$abc_dont_use $pattern
}
opt_clean -purge

# Ties and pass-through wires as cells
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Cells per unit, before the units are flattened
set area_libs {}
foreach lib $cell_libs {
  lappend area_libs -liberty $lib
}
tee -q -o $reports/synth_stat.rpt stat {*}$area_libs -top $design

set handle [open $reports/synth_cells.rpt w]
puts $handle [format "%-12s %-14s %8s %8s %10s" instance module cells buffers area_um2]
set modules [tee -q -s result.string select -list-mod A:keep_hierarchy]
lappend modules $design
set total_cells 0
set total_buffers 0
set total_area 0.0
foreach module [lsort [string trim $modules]] {
  set instance top
  set unit $module
  regexp {^(\w+)\$\S+\.(\w+)$} $module -> unit instance
  set cells [lindex [tee -q -s result.string select -count $module/t:*_ASAP7_75t_*] 0]
  set buffers [lindex [tee -q -s result.string select -count $module/t:BUF*_ASAP7_75t_* $module/t:TIE*_ASAP7_75t_*] 0]
  set text [tee -q -s result.string stat {*}$area_libs $module]
  regexp {Chip area for module[^:]*:\s+([0-9.]+)} $text -> area
  puts $handle [format "%-12s %-14s %8d %8d %10.1f" $instance $unit $cells $buffers $area]
  incr total_cells $cells
  incr total_buffers $buffers
  set total_area [expr {$total_area + $area}]
}
puts $handle [format "%-12s %-14s %8d %8d %10.1f" total "" $total_cells $total_buffers $total_area]
close $handle

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped -noinit
tee -q -o $reports/synth_check.rpt check

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
