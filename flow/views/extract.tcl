# Parasitics of a routed level at each corner, extracted from its DEF with its metal fill

set level $::env(LEVEL)
set views $::env(VIEWS)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/settings/$level.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Metal fill
# The extraction passes over fill objects, and over a special wire of a signal net, but counts the
# boxes of a special wire on a ground net. Each fill rectangle is therefore copied, in this session
# only, into a wire of a ground net of its own, and no signal net is touched. FILL_COUNTED=0 leaves
# the fill out, as sign-off's extraction does.
set fill_counted [expr {[info exists ::env(FILL_COUNTED)] ? $::env(FILL_COUNTED) : 1}]
if {$fill_counted ni {0 1}} {
  error "extract: FILL_COUNTED must be 0 or 1, not $fill_counted"
}
set block [ord::get_db_block]
set fills [$block getFills]
if {!$fill_counted} {
  puts "extract: fill left out, [llength $fills] fill shapes in the DEF"
} elseif {![llength $fills]} {
  puts "extract: fill counted, none in the DEF"
} else {
  set fill_net [odb::dbNet_create $block fill_ground]
  if {$fill_net eq "NULL"} {
    error "extract: the DEF already holds a net fill_ground"
  }
  $fill_net setSpecial
  $fill_net setSigType GROUND
  set fill_wire [odb::dbSWire_create $fill_net ROUTED]
  set shapes [dict create]
  foreach fill $fills {
    set layer [$fill getTechLayer]
    set box [$fill getRect]
    odb::dbSBox_create $fill_wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] FILLWIRE
    dict incr shapes [$layer getName]
  }
  puts "extract: fill counted, $shapes total [llength $fills]"
}

# The kit's rules hold one model, and the corners differ only in capacitance.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set nominal $views/$level.nominal.spef
write_spef $nominal

set file [open $nominal]
set text [read $file]
close $file
file delete $nominal
if {[regexp -all -line {^\*C_UNIT 1 PF$} $text] != 1} {
  error "extract: no single *C_UNIT line of 1 PF in the SPEF of $level"
}

foreach {corner spread} $capacitance_spread {
  set spef $views/${level}_$corner.spef
  set file [open $spef.part w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [format %g $spread] PF"] $text]
  close $file
  file rename -force $spef.part $spef
  puts "extract: $spef, capacitance scaled by $spread"
}
