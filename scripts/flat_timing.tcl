# Flat timing of the decoder: the top linked with its four partition instances, one corner and mode

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set parasitics $::env(FLAT_PARASITICS)
set result $::env(FLAT_RESULT)
set instances {u_chan0 u_chan1 u_chan2 u_chan3}

proc stop {text} {
  puts "FLAT TIMING ERROR: $text"
  exit 2
}

foreach name {FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} { stop "$name: no such file $::env($name)" }
}

# libraries of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libs [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $kit/sg13g2_stdcell/lib/[lindex $corner_libs 0].lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_[lindex $corner_libs 1].lib

# Both netlists are linked as a hierarchy, so that each partition instance keeps its name for its
# parasitics. The partition's timing model is never read, since it would stand in for the netlist.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes vdec]} { stop "vdec does not link from the two netlists" }
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "vdec_channel" || ![get_property $cell is_hierarchical]} {
    stop "$instance is not linked to the partition netlist"
  }
}

# The partitions' parasitics are read before the top's. The other way round, the nets that a
# partition drives out to the top were left without parasitics.
proc read_parasitics {} {
  global instances
  foreach instance $instances {
    if {[catch {read_spef -path $instance $::env(FLAT_PARTITION_SPEF)} message]} { stop "partition parasitics: $message" }
  }
  if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} { stop "top parasitics: $message" }
}
read_parasitics

# constraints of the top, with the tree's latency once there is a tree
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(FLAT_SDC)} message]} { stop "constraints: $message" }
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Output loads set by the constraints are timed wrongly until the parasitics are read once more.
read_parasitics

# 5% on-chip variation, whatever the constraints say
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set out [open $result w]
puts $out [list run corner $corner mode $mode parasitics $parasitics clocks $::env(FLAT_CLOCKS) \
  top_spef $::env(FLAT_TOP_SPEF) partition_spef $::env(FLAT_PARTITION_SPEF)]

# mean clock arrival at the registers, from which the port delays count
puts $out [list mean vclk [mean_clock_arrival vclk] rclk [mean_clock_arrival rclk]]
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  foreach clock {vclk rclk} {
    set pin [lindex [at_mean_arrival $clock] end]
    puts $out [list reference $clock [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# drivers left without parasitics, and how many of them have loads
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

# worst slack of the paths that the arguments select, or "none" where no path is constrained
proc worst {delay args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

proc lowest {args} {
  set found [lsearch -all -inline -not -exact $args none]
  return [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : "none"}]
}

# registers, SRAMs and clock gates of each instance and of the top itself
set registers [dict create]
foreach register [concat [all_registers] [get_cells -hierarchical -filter "is_clock_gate == true" *]] {
  set owner top
  foreach instance $instances {
    if {[string match "$instance/*" [get_full_name $register]]} { set owner $instance }
  }
  dict lappend registers $owner $register
}

# Setup at the fast corner too, for the check of the timing models in a chip context
set checks {max min}
foreach delay $checks {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]

  foreach instance $instances {
    regexp {(\d+)$} $instance -> index
    set own [dict get $registers $instance]
    puts $out [list slack $instance internal $check [worst $delay -from $own -to $own]]
    puts $out [list slack $instance adc $check [worst $delay -from [get_ports "adc${index}_data*"]]]
    foreach group {pix cfg bist rst} {
      set pins [get_pins -quiet "$instance/${group}_*"]
      puts $out [list slack $instance $group $check [worst $delay -through $pins]]
    }
    puts $out [list slack $instance scan $check [worst $delay -through [get_pins "$instance/scan_*"]]]
  }

  set own [dict get $registers top]
  puts $out [list slack top internal $check [worst $delay -from $own -to $own]]
  puts $out [list slack top out_ $check [lowest \
    [worst $delay -to [get_ports out_*]] [worst $delay -from [get_ports out_ready]]]]
  puts $out [list slack top reg_ $check [lowest \
    [worst $delay -to [get_ports reg_*]] [worst $delay -from [get_ports reg_*]]]]
  puts $out [list slack top reset $check [worst $delay -from [get_ports {vrst_n rrst_n}]]]
  puts $out [list slack top scan $check [lowest \
    [worst $delay -to [get_ports scan_out*]] [worst $delay -from [get_ports {scan_in* scan_en test_mode}]]]]
  puts $out [list slack design all $check [worst $delay]]
}

# clock arrival at every register and SRAM clock pin
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  return [expr {$time eq "" ? "none" : $time}]
}

proc clock_pin {pin} {
  if {[get_property $pin is_register_clock]} { return $pin }
  set clocks [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == true"]
  return [lindex $clocks 0]
}

if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set latest 0.0
  set latest_pin ""
  foreach register [all_registers] {
    foreach pin [get_pins -of_objects $register -filter "is_register_clock == true"] {
      set time [arrival $pin]
      if {$time ne "none" && $time > $latest} {
        set latest $time
        set latest_pin [get_full_name $pin]
      }
    }
  }
  if {$latest_pin eq ""} { stop "no clock arrival at any register" }
  puts $out [list insertion max $latest pin $latest_pin]

  # port registers: both ends of every path across the pix, cfg and bist pins of an instance
  foreach instance $instances {
    set arrivals [dict create inside {} outside {}]
    set pins [get_pins "$instance/pix_* $instance/cfg_* $instance/bist_*"]
    foreach end [find_timing_paths -path_delay max -through $pins -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        if {[get_property $pin is_port] || [get_property [get_cells -of_objects $pin] is_clock_gate]} continue
        set clock [clock_pin $pin]
        if {$clock eq ""} continue
        set time [arrival $clock]
        if {$time eq "none"} continue
        set side [expr {[string match "$instance/*" [get_full_name $clock]] ? "inside" : "outside"}]
        dict set arrivals $side [get_full_name $clock] $time
      }
    }
    set inside [lsort -real [dict values [dict get $arrivals inside]]]
    set outside [lsort -real [dict values [dict get $arrivals outside]]]
    if {![llength $inside] || ![llength $outside]} { stop "$instance: no port registers found across its pins" }
    set skew [expr {max([lindex $inside end] - [lindex $outside 0], [lindex $outside end] - [lindex $inside 0])}]
    set inside_mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
    set outside_mean [expr {[tcl::mathop::+ {*}$outside] / [llength $outside]}]
    puts $out [list skew $instance $skew inside [lindex $inside 0] [lindex $inside end] $inside_mean \
      outside [lindex $outside 0] [lindex $outside end] $outside_mean]
    dict set reference $instance $inside_mean
  }
}

# Budget use: the time that the top takes on each partition port in each context, counted from the
# mean clock arrival at that instance's port registers, as the budget table counts it. An input's
# time ends at the first cell pin inside the instance, an output's starts at the last one, and the
# most that any endpoint beyond the pin asks counts, whatever its slack.
if {$::env(FLAT_CLOCKS) eq "propagated" && $corner eq "slow" && $mode eq "func"} {
  source constraints/budget.tcl
  set period [get_property [get_clocks vclk] period]
  # the specification's vclk setup uncertainty, which the partition's own check of its budget takes too
  set setup_uncertainty 0.2
  foreach instance $instances {
    set mean [dict get $reference $instance]
    foreach {port direction budget} $partition_budget {
      set used none
      foreach pin [get_pins -quiet "$instance/${port}*"] {
        if {![regexp "^$instance/$port\\\[?\[0-9\]*\\\]?\$" [get_full_name $pin]]} continue
        if {[get_property $pin direction] ne $direction} { stop "$instance/$port is not an $direction" }
        # An input's arrival at its first pin is the same on every path, so one path serves.
        set paths [expr {$direction eq "input" ? 1 : 50}]
        foreach end [find_timing_paths -path_delay max -through $pin -group_path_count $paths -endpoint_path_count 1] {
          set inside {}
          foreach point [get_property $end points] {
            if {[string match "$instance/*" [get_full_name [get_property $point pin]]]} { lappend inside $point }
          }
          if {![llength $inside]} { stop "no point of the path through [get_full_name $pin] inside $instance" }
          if {$direction eq "input"} {
            set time [expr {[get_property [lindex $inside 0] arrival] - $mean}]
          } else {
            set time [expr {$period - $setup_uncertainty + $mean - [get_property [lindex $inside end] required]}]
          }
          if {$used eq "none" || $time > $used} { set used $time }
        }
      }
      puts $out [list budget $instance $port $direction $budget $used]
    }
  }
}

# Setup slack of every clock gate's enable against that gate's own clock, one line per gate, at the
# slow corner in the functional mode (design plan, section Clock gating; review finding BR-1). It comes
# last: placed ahead of the budget section, these queries left that section's path points without
# their pin property in a trial on release 1.4's layout.
if {$corner eq "slow" && $mode eq "func"} {
  set gates [get_cells -hierarchical -filter "is_clock_gate == true" *]
  if {![llength $gates]} { stop "no clock gate found" }
  foreach gate $gates {
    set enable [get_pins -quiet [get_full_name $gate]/GATE]
    if {[llength $enable] != 1} { stop "clock gate [get_full_name $gate] has no GATE pin" }
    set owner top
    foreach instance $instances {
      if {[string match "$instance/*" [get_full_name $gate]]} { set owner $instance }
    }
    puts $out [list gate $owner [get_full_name $gate] setup [worst max -to $enable]]
  }
}

close $out
puts "flat timing: $corner corner, $mode mode, written to $result"
