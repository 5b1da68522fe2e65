# gatesyn tools/equiv.tcl FOLDER [threads=N] FILES..
# writes the lane's reference and the job that proves FOLDER/inputs/synth.v against it

set out [lindex $argv 0]
set threads 4
set files {}
foreach word [lrange $argv 1 end] {
    if {[regexp {^threads=(\d+)$} $word -> count]} {
        set threads $count
    } else {
        lappend files $word
    }
}
set_thread_count $threads

source [file join [file dirname [info script]] libraries.tcl]
read_liberty {*}$liberty_files
read_rtl -top rtmr_lane {*}$files
write_reference -findings $out/inputs/findings.txt $out/inputs/reference.v

# an x or undriven net of the reference may take any value only where the findings name one
set loose 0
set findings [open $out/inputs/findings.txt]
foreach line [split [read $findings] \n] {
    if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
        set loose 1
    }
}
close $findings

# every clock is listed, so crossings between them go unchecked here and are left to sign-off's crossing check
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/synth.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'rtmr_lane'"
puts $job "verilog_design2_top: 'rtmr_lane'"
puts $job "liberty_files: \[[join [lmap file $liberty_files { string cat ' $file ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {$loose ? "dont_care" : "free"}]"
puts $job "coarse_cells: true"
puts $job "clock: \[rx_clk, core_clk, tx_clk, ring_clk, scan_clk\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, scan_mode: 0}"
puts $job "hints: \['inputs/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
close $job
