# gatesyn tools/synth.tcl LEVEL FOLDER [threads=N] [PARAMETER=VALUE ..] FILES..
# LEVEL is lane (rtmr_lane alone) or top (rtmr_top, with rtmr_lane as a black box)

set level [lindex $argv 0]
set out [lindex $argv 1]
set threads 4
set parameters {}
set files {}
foreach word [lrange $argv 2 end] {
    if {[regexp {^threads=(\d+)$} $word -> count]} {
        set threads $count
    } elseif {[regexp {^(\w+)=(\S+)$} $word -> name value]} {
        lappend parameters $name $value
    } else {
        lappend files $word
    }
}
switch -- $level {
    lane { set top rtmr_lane }
    top { set top rtmr_top }
    default { error "the level is lane or top, not '$level'" }
}
file mkdir $out
set_thread_count $threads

# libraries
source [file join [file dirname [info script]] libraries.tcl]
read_liberty {*}$liberty_files
read_lef {*}$lef_files
if {$level eq "top"} {
    read_liberty $sram_liberty
    read_lef $sram_lef
}

# cells barred
# DFFHQx4 and the falling-edge flops have no scan twin, and the flow maps every flop to SDFH by itself.
# Clock gates are only those that the RTL places, since inference is off.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}

# registers keep their names and polarity for equivalence and scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set options [list -top $top]
foreach {name value} $parameters {
    lappend options -parameter $name=$value
}
if {$level eq "top"} {
    lappend options -blackbox rtmr_lane
}
read_rtl {*}$options {*}$files
read_sdc -read_dir /opt/signoff sdc/$top.func.sdc

synthesize -stages $out/stages

# results
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
