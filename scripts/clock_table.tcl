lassign $argv output run_name layout_commit
set reports [lrange $argv 3 end]
source [file join [file dirname [info script]] rst_table.tcl]

proc cannot_run {message} {
    puts "FAIL clock table: cannot run: $message"
    exit 1
}

set clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk}
if {$layout_commit eq ""} {
    cannot_run "no commit given for the layout"
}

# every clock's line and the port registers' mean, by mode and corner
set figures {}
foreach file $reports {
    if {![file readable $file]} {
        cannot_run "no report $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {Clock trees, (slow|fast) corner, mode (func|shift)} $text -> corner mode]} {
        cannot_run "$file names no corner and mode"
    }
    if {![regexp -line "^(PASS|FAIL) clocks, $corner corner, mode $mode: (.*)$" $text -> verdict detail]
            || [string match "cannot run*" $detail]} {
        cannot_run "the $corner corner, mode $mode report $file has no verdict"
    }
    foreach clock $clocks {
        if {![regexp -line "^$clock\\s+(\\d+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(pass|FAIL)$" $text \
                -> sinks early late skew skew_limit insertion insertion_limit]} {
            cannot_run "the $corner corner, mode $mode report has no line for $clock"
        }
        foreach value [list $early $late $skew $skew_limit $insertion $insertion_limit] {
            if {![string is double -strict $value]} {
                cannot_run "$value in the $clock line of $file is not a number"
            }
        }
        dict set figures $mode $corner $clock [list $sinks $early $insertion $skew $skew_limit $insertion_limit]
    }
    if {$mode eq "func"} {
        if {![regexp -line {^core_clk port registers: (\d+), mean arrival (\S+) ns$} $text -> count mean]} {
            cannot_run "the $corner corner report has no mean arrival at the port registers"
        }
        dict set figures $mode $corner port [list $count $mean]
    }
}
foreach corner {slow fast} {
    if {![dict exists $figures func $corner]} {
        cannot_run "no functional report at the $corner corner"
    }
}

set rows [list {Clock Corner Sinks {Earliest (ns)} {Latest (ns)} {Skew (ns)} Limit {Insertion limit} Result}]
foreach clock $clocks {
    foreach corner {slow fast} {
        lassign [dict get $figures func $corner $clock] sinks early insertion skew skew_limit insertion_limit
        set ok [expr {$skew <= $skew_limit && $insertion <= $insertion_limit}]
        lappend rows [list ``$clock`` $corner $sinks [format %.3f $early] [format %.3f $insertion] [format %.3f $skew] \
            [format %.1f $skew_limit] [format %.1f $insertion_limit] [expr {$ok ? "pass" : "FAIL"}]]
    }
}

# scan shift runs the same trees, so its rows are given only where they
# differ from the functional ones
set shift_rows {}
if {[dict exists $figures shift]} {
    dict for {corner by_clock} [dict get $figures shift] {
        dict for {clock values} $by_clock {
            if {$values ne [dict get $figures func $corner $clock]} {
                lassign $values sinks early insertion skew
                lappend shift_rows [list ``$clock`` $corner $sinks [format %.3f $early] [format %.3f $insertion] \
                    [format %.3f $skew]]
            }
        }
    }
}

if {$run_name eq ""} {
    set source "the routed layout of commit ``$layout_commit``, in a build that is not a recorded run"
} else {
    set source "the routed layout of commit ``$layout_commit``, run $run_name"
}
lassign [dict get $figures func slow port] port_count slow_mean
lassign [dict get $figures func fast port] port_count fast_mean

set channel [open $output w]
puts $channel ".. Generated from the routed layout by scripts/clock_table.tcl (make doc/generated/clocks.rst). Do not edit."
puts $channel ""
puts $channel "These figures come from $source, in the functional mode."
puts $channel ""
puts $channel [rst_table $rows]
puts $channel ""
puts $channel [format "The %d ``core_clk`` registers on the north and east ports see a mean clock arrival of %.3f ns at the slow corner and %.3f ns at the fast corner." \
    $port_count $slow_mean $fast_mean]
if {![dict exists $figures shift]} {
    puts $channel "The scan shift mode was not measured."
} elseif {![llength $shift_rows]} {
    puts $channel "The scan shift mode gives the same figures at both corners."
} else {
    puts $channel "The scan shift mode differs in these rows:"
    puts $channel ""
    puts $channel [rst_table [concat [list {Clock Corner Sinks {Earliest (ns)} {Latest (ns)} {Skew (ns)}}] $shift_rows]]
}
close $channel
puts "clock table: $output, [expr {[llength $rows] - 1}] rows"
