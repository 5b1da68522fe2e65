# gatesyn tools/eco_equiv.tcl FOLDER [threads=N] [netlist=FILE] FILES..
# writes the patched top's reference and the job that proves FOLDER/inputs/FILE (final.v by default) against it

set out [lindex $argv 0]
set threads 4
set netlist final.v
set files {}
foreach word [lrange $argv 1 end] {
    if {[regexp {^threads=(\d+)$} $word -> count]} {
        set threads $count
    } elseif {[regexp {^netlist=(.+)$} $word -> name]} {
        set netlist $name
    } else {
        lappend files $word
    }
}
set_thread_count $threads

source [file join [file dirname [info script]] libraries.tcl]
read_liberty {*}$liberty_files
read_liberty $sram_liberty
read_rtl -top rtmr_top -blackbox rtmr_lane {*}$files
remove_ports scan_out
write_reference -findings $out/inputs/findings.txt $out/inputs/reference.v

# The chain ends leave the reference and become inner wires of the netlist's copy, so that
# both designs have the same ports.
set channel [open $out/inputs/$netlist]
set text [read $channel]
close $channel
if {![regexp -indices {module\s+rtmr_top\s*\(([^;]*)\)\s*;} $text -> header]} {
    error "no module rtmr_top in $netlist"
}
set ports [lmap port [split [string range $text {*}$header] ,] {string trim $port}]
set index [lsearch -exact $ports scan_out]
if {$index < 0} {
    error "$netlist has no port scan_out"
}
set ports [lreplace $ports $index $index]
if {![regsub -line {^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text]} {
    error "$netlist has no output declaration of scan_out"
}
set text [string replace $text {*}$header "\n    [join $ports ",\n    "]"]
set channel [open $out/inputs/$netlist w]
puts -nonewline $channel $text
close $channel

set loose 0
set findings [open $out/inputs/findings.txt]
foreach line [split [read $findings] \n] {
    if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
        set loose 1
    }
}
close $findings

# every clock is listed, and scan is held off, as for the lane
set clocks [list core_clk tx_clk ring_clk scan_clk]
foreach lane {0 1 2 3 4 5 6 7} {
    lappend clocks rx_clk_$lane
}
set job [open $out/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/$netlist', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'rtmr_top'"
puts $job "verilog_design2_top: 'rtmr_top'"
puts $job "liberty_files: \[[join [lmap file [concat $liberty_files [list $sram_liberty]] { string cat ' $file ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {$loose ? "dont_care" : "free"}]"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, scan_mode: 0}"
puts $job "hints: \['inputs/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
close $job
