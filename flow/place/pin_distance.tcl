# Distance from each SRAM data output pin to the data input of its read register, in um

proc read_register_distances {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set distances {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [[$macro getMaster] findMTerm {A_DOUT[0]}] eq "NULL"} continue
    foreach iterm [$macro getITerms] {
      if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D"} continue
        set pin [$iterm getBBox]
        set d [$load getBBox]
        lappend distances [expr {(abs([$d xCenter] - [$pin xCenter]) + abs([$d yCenter] - [$pin yCenter])) / double($dbu)}]
      }
    }
  }
  lsort -real $distances
}

proc report_read_registers {stage} {
  set distances [read_register_distances]
  if {![llength $distances]} {
    puts "$stage: no SRAM read register found"
    return
  }
  puts [format "%s: %d SRAM read registers, pin to register %.1f um at most, %.1f um median" $stage \
    [llength $distances] [lindex $distances end] [lindex $distances [expr {[llength $distances] / 2}]]]
}
