# One level timed alone from its DEF and one extraction, under its own constraints as sign-off reads them

set level $::env(FILL_LEVEL)
set corner $::env(FILL_CORNER)
set mode $::env(FILL_MODE)

proc stop {text} {
  puts "FILL TIMING ERROR: $text"
  exit 2
}

foreach name {FILL_DEF FILL_SPEF FILL_SDC} {
  if {![file readable $::env($name)]} { stop "$name: no such file $::env($name)" }
}
foreach file [concat $::env(FILL_LEF_FILES) $::env(FILL_PARTITION_LIB)] {
  if {![file readable $file]} { stop "no such file $file" }
}

# libraries of the corner, with the partition's timing view at the top
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libs [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $kit/sg13g2_stdcell/lib/[lindex $corner_libs 0].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_[lindex $corner_libs 1].lib
foreach lib $::env(FILL_PARTITION_LIB) {
  read_liberty $lib
}

foreach lef $::env(FILL_LEF_FILES) {
  read_lef $lef
}
read_def $::env(FILL_DEF)
if {[[ord::get_db_block] getName] ne $level} { stop "$::env(FILL_DEF) holds [[ord::get_db_block] getName], not $level" }

# parasitics before and after the constraints, as sign-off reads them
if {[catch {read_spef $::env(FILL_SPEF)} message]} { stop "parasitics: $message" }
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FILL_SDC)} message]} { stop "constraints: $message" }
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[catch {read_spef $::env(FILL_SPEF)} message]} { stop "parasitics: $message" }

# 5% on-chip variation, whatever the constraints say
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clock nets: every net on a pin of the clock network
if {[info exists ::env(FILL_CLOCK_NETS)]} {
  set names {}
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[sta::is_clock $pin]} {
        lappend names [get_full_name $net]
        break
      }
    }
  }
  if {![llength $names]} { stop "no clock nets found" }
  set out [open $::env(FILL_CLOCK_NETS) w]
  puts $out [join [lsort $names] \n]
  close $out
  puts "fill timing: [llength $names] clock nets of $level written to $::env(FILL_CLOCK_NETS)"
  exit 0
}

set out [open $::env(FILL_RESULT) w]
puts $out [list run level $level corner $corner mode $mode spef $::env(FILL_SPEF)]

# drivers left without parasitics that have loads
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no parasitic annotation report"
}
set loaded 0
set whole [lindex [regexp -inline {Found \d+ unannotated drivers\.(.*)Found \d+ partially} $annotation] 1]
foreach line [split $whole "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [get_ports -quiet $name] }
  if {$driver eq ""} { stop "unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr loaded }
}
puts $out [list annotation unannotated $unannotated loaded $loaded partial $partial]
if {$loaded || $partial} { stop "$loaded loaded drivers without parasitics, $partial in part" }

# worst slack and failing endpoints
foreach {delay check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $delay]
  if {abs($worst) > 1.0} { stop "no $check paths" }
  puts $out [list slack $check [format %.4f [expr {$worst * 1e9}]] failing [sta::endpoint_violation_count $delay]]
}

# SRAM input pins: worst hold slack and slew of each macro
set srams [get_cells -quiet -filter "ref_name == $::env(FILL_SRAM)"]
if {![llength $srams]} { stop "no instance of $::env(FILL_SRAM)" }
foreach sram [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $srams] {
  set hold Inf
  set slew 0.0
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} { set hold [expr {min($hold, $slack)}] }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$hold == Inf} { stop "[get_full_name $sram] has no hold check at its inputs" }
  puts $out [list macro [get_full_name $sram] hold [format %.4f $hold] slew [format %.4f $slew]]
}

close $out
puts "fill timing: $level, $corner corner, $mode mode, written to $::env(FILL_RESULT)"
