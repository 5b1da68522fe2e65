# gatesyn tools/equiv.tcl FOLDER [threads=N] [netlist=FILE] [remove=PORT].. FILES..
# writes the lane's reference and the job that proves FOLDER/inputs/FILE (synth.v by default) against it

set out [lindex $argv 0]
set threads 4
set netlist synth.v
set removed {}
set files {}
foreach word [lrange $argv 1 end] {
    if {[regexp {^threads=(\d+)$} $word -> count]} {
        set threads $count
    } elseif {[regexp {^netlist=(.+)$} $word -> name]} {
        set netlist $name
    } elseif {[regexp {^remove=(.+)$} $word -> port]} {
        lappend removed $port
    } else {
        lappend files $word
    }
}
set_thread_count $threads

source [file join [file dirname [info script]] libraries.tcl]
read_liberty {*}$liberty_files
read_rtl -top rtmr_lane {*}$files
if {[llength $removed] > 0} {
    remove_ports {*}$removed
}
write_reference -findings $out/inputs/findings.txt $out/inputs/reference.v

# The outputs taken off the reference (the scan chain ends) become inner wires of the netlist's
# copy, so that both designs have the same ports. A port that is not found stops the run.
if {[llength $removed] > 0} {
    set channel [open $out/inputs/$netlist]
    set text [read $channel]
    close $channel
    if {![regexp -indices {module\s+rtmr_lane\s*\(([^;]*)\)\s*;} $text -> header]} {
        error "no module rtmr_lane in $netlist"
    }
    set ports [lmap port [split [string range $text {*}$header] ,] {string trim $port}]
    foreach port $removed {
        set index [lsearch -exact $ports $port]
        if {$index < 0} {
            error "$netlist has no port $port"
        }
        set ports [lreplace $ports $index $index]
        set declaration [string map [list PORT $port] {^(\s*)output(\s+\[[^\]]*\])?\s+PORT\s*;}]
        if {![regsub -line $declaration $text [string map [list PORT $port] {\1wire\2 PORT;}] text]} {
            error "$netlist has no output declaration of $port"
        }
    }
    set text [string replace $text {*}$header "\n    [join $ports ",\n    "]"]
    set channel [open $out/inputs/$netlist w]
    puts -nonewline $channel $text
    close $channel
}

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
puts $job "  - \['inputs/$netlist', 'inputs/reference.v.boxes'\]"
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
