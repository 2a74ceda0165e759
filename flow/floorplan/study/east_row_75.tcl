# u_chan0 east of the keep-out and the FIFO row, with 75 um more rows under the FIFOs
set region_extra 75.0
source [file join [file dirname [info script]] east_row.tcl]
