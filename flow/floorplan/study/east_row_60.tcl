# u_chan0 east of the keep-out and the FIFO row, with 60 um more rows under the FIFOs
set region_extra 60.0
source [file join [file dirname [info script]] east_row.tcl]
