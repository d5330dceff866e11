# equivalence of a placed netlist against the RTL
# tclsh tools/equivalence.tcl FOLDER NETLIST STAGES THREADS RTL_FILES..

lassign $argv folder netlist stages threads
set rtl_files [lrange $argv 4 end]
set top spmm_part

source flow/common/libraries.tcl
source flow/common/cells.tcl
set libraries [concat $std_libs(SS) $macro_libs]

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below.
set folder [exec realpath -m $folder]
file delete -force $folder
file mkdir $folder/inputs
set inputs $folder/inputs

# scan outputs come off the reference and off a copy of the netlist
set reference_log $folder/reference.log
set command [list gatesyn ref --top $top -o $inputs/reference.v --findings $inputs/reference.findings \
  --remove-port scan_out]
foreach library $libraries {
  lappend command --lib $library
}
if {[catch {exec {*}$command {*}$rtl_files >& $reference_log}]} {
  puts [exec tail -n 20 $reference_log]
  error "equivalence: the reference was not written"
}

set source [open $netlist r]
set text [read $source]
close $source
if {![regexp {output\s+\[3:0\]\s+scan_out;} $text]} {
  error "equivalence: $netlist declares no scan_out\[3:0\] output"
}
regsub {output\s+\[3:0\]\s+scan_out;} $text {wire [3:0] scan_out;} text
regsub {(module\s+spmm_part\s*\([^;]*?),\s*scan_out\s*\)} $text {\1)} text
set copy [open $inputs/netlist.v w]
puts -nonewline $copy $text
close $copy

file copy $stages $inputs/stages

set quoted [lmap library $libraries {format '%s' $library}]
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "reset: {rst_n: 0}"
puts $job "reset_cycles: 4"
puts $job "ignored_cells: \['$tap_cell'\]"
puts $job "hints: \['inputs/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
close $job

# only exit 0 is a proof; 1 is a difference and 2 no answer
cd $folder
set status [catch {exec eqcheck --config job.yaml >& $folder/equivalence.log} result options]
puts [exec tail -n 15 $folder/equivalence.log]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  puts "equivalence: exit $code, not proved"
  exit 1
}
puts "equivalence: proved"
