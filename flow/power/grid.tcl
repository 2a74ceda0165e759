# Power stage: supply nets, rails and the level's own grid
set stage_input 2_scan
source [file join [file dirname [info script]] .. common load.tcl]
source $flow_dir/common/save.tcl

# every cell and SRAM supply pin onto VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer spec} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $spec width] \
    -pitch [dict get $spec pitch] -offset [dict get $spec offset]
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
source $flow_dir/power/$level.tcl

save_stage 3_power
