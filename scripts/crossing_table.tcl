lassign $argv slow_report fast_report output run_name layout_commit
source [file join [file dirname [info script]] rst_table.tcl]

proc cannot_run {message} {
    puts "FAIL crossing table: cannot run: $message"
    exit 1
}

proc number {value} {
    if {![string is double -strict $value]} {
        cannot_run "$value is not a number"
    }
    return $value
}

# one corner's report of scripts/gray_report.tcl: eight buses and eight lane
# edges with their figures, and a verdict, else the table is not made
proc read_report {file corner} {
    if {![file readable $file]} {
        cannot_run "no $corner corner report $file"
    }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel

    set buses {}
    set capture {}
    set verdict ""
    foreach line $lines {
        if {[regexp {^(\d)\s+(write_gray|read_gray)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(pass|FAIL)$} $line \
                -> lane bus delay delay_limit spread spread_limit]} {
            dict set buses [list $lane $bus] [list [number $spread] [number $spread_limit] [number $delay] \
                [number $delay_limit]]
        } elseif {[regexp {^(\d)\s+(rise|fall)\s+(\d+)\s+(\S+)\s+(\S+)\s+(pass|FAIL)$} $line \
                -> lane edge endpoints setup hold]} {
            if {$endpoints != 8} {
                cannot_run "lane $lane captures $endpoints data bits on the $edge edge at the $corner corner"
            }
            dict set capture [list $lane $edge] [list [number $setup] [number $hold]]
        } elseif {[regexp "^(PASS|FAIL) gray and capture, $corner corner: (.*)" $line -> verdict detail]} {
            if {[string match "cannot run*" $detail]} {
                cannot_run "the $corner corner measurement did not run: $detail"
            }
        }
    }
    if {$verdict eq ""} {
        cannot_run "the $corner corner report $file has no verdict"
    }
    for {set lane 0} {$lane < 4} {incr lane} {
        foreach bus {write_gray read_gray} {
            if {![dict exists $buses [list $lane $bus]]} {
                cannot_run "the $corner corner report has no line for lane $lane $bus"
            }
        }
        foreach edge {rise fall} {
            if {![dict exists $capture [list $lane $edge]]} {
                cannot_run "the $corner corner report has no capture line for lane $lane, $edge edge"
            }
        }
    }
    if {[dict size $buses] != 8 || [dict size $capture] != 8} {
        cannot_run "the $corner corner report has [dict size $buses] bus and [dict size $capture] capture lines, not 8 and 8"
    }
    list $buses $capture
}

proc result {ok} { expr {$ok ? "pass" : "FAIL"} }

if {[llength $argv] != 5} {
    cannot_run "arguments: slow report, fast report, output, run name, layout commit"
}
if {$layout_commit eq ""} {
    cannot_run "no commit given for the layout"
}

set corners {slow fast}
foreach corner $corners file [list $slow_report $fast_report] {
    lassign [read_report $file $corner] buses($corner) capture($corner)
}

# gray pointer buses
set failures 0
set bus_rows [list {Lane Pointer Corner {Spread (ns)} Limit {Delay (ns)} Limit Result}]
for {set lane 0} {$lane < 4} {incr lane} {
    foreach bus {write_gray read_gray} {
        foreach corner $corners {
            lassign [dict get $buses($corner) [list $lane $bus]] spread spread_limit delay delay_limit
            set ok [expr {$spread <= $spread_limit && $delay <= $delay_limit}]
            incr failures [expr {!$ok}]
            lappend bus_rows [list $lane ``$bus`` $corner [format %.3f $spread] [format %.1f $spread_limit] \
                [format %.3f $delay] [format %.1f $delay_limit] [result $ok]]
            lappend worst_spread($corner) $spread
            lappend worst_delay($corner) $delay
        }
    }
}

# a lane's margin is the smaller of its two edges
set capture_rows [list {Lane Corner {Setup margin (ns)} {Hold margin (ns)} Limit Result}]
for {set lane 0} {$lane < 4} {incr lane} {
    foreach corner $corners {
        set setup [tcl::mathfunc::min {*}[lmap edge {rise fall} { lindex [dict get $capture($corner) [list $lane $edge]] 0 }]]
        set hold [tcl::mathfunc::min {*}[lmap edge {rise fall} { lindex [dict get $capture($corner) [list $lane $edge]] 1 }]]
        set ok [expr {$setup >= 0.0 && $hold >= 0.0}]
        incr failures [expr {!$ok}]
        lappend capture_rows [list $lane $corner [format %+.3f $setup] [format %+.3f $hold] "0 or more" [result $ok]]
        lappend worst_setup($corner) $setup
        lappend worst_hold($corner) $hold
    }
}

foreach corner $corners {
    set worst($corner) [list [tcl::mathfunc::max {*}$worst_spread($corner)] [tcl::mathfunc::max {*}$worst_delay($corner)] \
        [tcl::mathfunc::min {*}$worst_setup($corner)] [tcl::mathfunc::min {*}$worst_hold($corner)]]
}
lassign $worst(slow) slow_spread slow_delay slow_setup slow_hold
lassign $worst(fast) fast_spread fast_delay fast_setup fast_hold
set summary [format "spread %.3f / %.3f ns, delay %.3f / %.3f ns, capture setup %+.3f / %+.3f ns, hold %+.3f / %+.3f ns (slow / fast)" \
    $slow_spread $fast_spread $slow_delay $fast_delay $slow_setup $fast_setup $slow_hold $fast_hold]

if {$run_name eq ""} {
    set source "the routed layout of commit ``$layout_commit``, in a build that is not a recorded run"
} else {
    set source "the routed layout of commit ``$layout_commit``, run $run_name"
}

set channel [open $output w]
puts $channel ".. Generated from the routed layout by scripts/crossing_table.tcl (make doc/generated/crossings.rst). Do not edit."
puts $channel ""
puts $channel "These figures come from $source."
puts $channel ""
puts $channel [rst_table $bus_rows]
puts $channel ""
puts $channel [rst_table $capture_rows]
puts $channel ""
puts $channel "Worst figures: $summary."
close $channel

set rows [expr {[llength $bus_rows] + [llength $capture_rows] - 2}]
if {$failures} {
    puts "FAIL crossing table: $output, $failures of $rows rows over their limits"
} else {
    puts "PASS crossing table: $output, $rows rows within their limits"
}
puts "worst: $summary"
