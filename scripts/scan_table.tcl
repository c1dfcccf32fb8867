lassign $argv place_log output run_name layout_commit
source [file join [file dirname [info script]] rst_table.tcl]

proc cannot_run {message} {
    puts "FAIL scan table: cannot run: $message"
    exit 1
}

if {$layout_commit eq ""} {
    cannot_run "no commit given for the layout"
}
if {![file readable $place_log]} {
    cannot_run "no placement log $place_log"
}
set channel [open $place_log]
set text [read $channel]
close $channel

# chain lengths as the placement stitched them
set lengths {}
foreach {line chain flops} [regexp -all -inline -line {^scan chain (\d+): (\d+) flops} $text] {
    dict set lengths $chain $flops
}
if {[lsort -integer [dict keys $lengths]] ne {0 1 2 3 4 5 6 7}} {
    cannot_run "$place_log gives chains [lsort -integer [dict keys $lengths]], not 0 to 7"
}

set rows [list {Chain Clock Flops Input Output}]
set total 0
foreach chain {0 1 2 3 4 5 6 7} {
    set clock [expr {$chain < 4 ? "lane${chain}_clk" : "core_clk"}]
    set flops [dict get $lengths $chain]
    lappend rows [list $chain ``$clock`` $flops ``scan_in\[$chain\]`` ``scan_out\[$chain\]``]
    incr total $flops
}

if {$run_name eq ""} {
    set source "the placed layout of commit ``$layout_commit``, in a build that is not a recorded run"
} else {
    set source "the placed layout of commit ``$layout_commit``, run $run_name"
}
set longest [tcl::mathfunc::max {*}[dict values $lengths]]

set channel [open $output w]
puts $channel ".. Generated from the placement log by scripts/scan_table.tcl (make doc/generated/scan.rst). Do not edit."
puts $channel ""
puts $channel "These figures come from $source."
puts $channel ""
puts $channel [rst_table $rows]
puts $channel ""
puts $channel [format "The chains hold %d flip-flops. The longest chain of %d takes %d shift cycles, %.1f us at 25 MHz, to load or unload." \
    $total $longest $longest [expr {$longest * 0.04}]]
close $channel
puts "scan table: $output, 8 chains, $total flops"
