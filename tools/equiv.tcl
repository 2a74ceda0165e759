# Equivalence of a level's netlist with its RTL: tclsh tools/equiv.tcl LEVEL NETLIST [NAME=VALUE ..]

set level [lindex $argv 0]
set netlist [lindex $argv 1]
set parameters [lrange $argv 2 end]
set threads [expr {[info exists env(EQ_THREADS)] ? $env(EQ_THREADS) : 4}]

# The checker refuses paths through symbolic links, and build/ is one.
set home [file normalize build/$level]
set work $home/equiv
file delete -force $work
file mkdir $work

# sources and clocks from the level's design description
package require json
set channel [open designs/$level.json]
set design [json::json2dict [read $channel]]
close $channel
set sources [dict get $design files]
set clocks [lmap clock [dict get $design clocks] { dict get $clock port }]

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]

# reference without the scan outputs, which the RTL ties low until layout stitches the chains
set reference [list gatesyn ref --top $level --names slang -o $work/reference.v --findings $work/findings.txt --remove-port scan_out]
foreach library $libraries {
    lappend reference --lib $library
}
foreach parameter $parameters {
    lappend reference -G $parameter
}
if {$level eq "vdec"} {
    lappend reference --blackbox vdec_channel
}
exec {*}$reference {*}$sources >@stdout 2>@stderr

# An x that the RTL leaves open may take any value in the netlist, as in synthesis.
set channel [open $work/findings.txt]
set findings [read $channel]
close $channel
set open_values [regexp -line {^(x|undriven|full_case|parallel_case) } $findings]

# netlist copy with scan_out turned into an inner wire
set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text [string first "module $level" $text]]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\M} $header "" header
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {\moutput\s+(\[[^\]]+\]\s*)?scan_out\s*;} $body {wire \1scan_out;} body]} {
    puts stderr "equiv: no scan_out output in $netlist"
    exit 5
}
set channel [open $work/netlist.v w]
puts -nonewline $channel $header$body
close $channel

# job
set quoted [lmap library $libraries { format '%s' $library }]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['equiv/reference.v', 'equiv/reference.v.boxes'\]"
puts $job "  - \['equiv/netlist.v', 'equiv/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {$open_values ? {dont_care} : {free}}]"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "constants: {scan_en: 0}"
# With two clocks the checker cannot judge pulses across the crossing, which the crossing
# check of sign-off covers instead.
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
puts $job "hints: \['stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'equiv/report.json'"
puts $job "log_file: 'equiv/eqcheck.log'"
close $job

cd $home
set status [catch {exec eqcheck --config equiv/job.yaml >@stdout 2>@stderr} result options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts stderr "equiv: $level is not proved equal to its RTL (eqcheck exit $code)"
    exit [expr {[string is integer -strict $code] ? $code : 5}]
}
puts "equiv: $level netlist proved equal to its RTL"
