set design $::env(DESIGN_NAME)

foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}
source $::env(READBACK_TIMING)

# the project's own constraints on the routed netlist, read as sign-off reads them
if {$::env(READBACK_STEP) eq "project"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(READBACK_NETLIST)
    link_design $design
    read_spef $::env(READBACK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(READBACK_SDC)
    write_timing_figures $::env(READBACK_FIGURES)
    exit
}

# the hand-off constraints, in a folder that holds only the kit's Liberty,
# the routed netlist, its parasitics and the constraints file
set passed 0
set failed 0

proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
        incr ::passed
    } else {
        puts "FAIL $name: $detail"
        incr ::failed
    }
}

proc first {items} {
    expr {[llength $items] ? ", the first: [lindex $items 0]" : ""}
}

read_verilog $::env(READBACK_NETLIST)
link_design $design
read_spef $::env(READBACK_SPEF)

# every warning while the constraints are read counts, since a name that
# matches nothing leaves its command without effect
sta::redirect_string_begin
set broken [catch {read_sdc $::env(READBACK_SDC)} message]
set log [sta::redirect_string_end]
puts -nonewline $log
set warnings [regexp -all -inline -line -nocase {^.*(warning|error).*$} $log]
if {$broken} {
    lappend warnings $message
}
result "constraints read" [expr {![llength $warnings]}] "[llength $warnings] warnings or errors[first $warnings]"

# An endpoint that only a set_max_delay times is listed as unconstrained
# too, so only an endpoint that no path reaches counts.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set log [sta::redirect_string_end]
set unconstrained {}
foreach line [split $log \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && ![llength [find_timing_paths -to [get_pins $name]]]} {
        lappend unconstrained $name
    }
}
result "unconstrained endpoints" [expr {![llength $unconstrained]}] "[llength $unconstrained][first $unconstrained]"

# slack at every port and endpoint against the project's own constraints
write_timing_figures $::env(READBACK_FIGURES)
set tolerance $::env(READBACK_TOLERANCE)

proc figures {file} {
    set channel [open $file]
    set found {}
    foreach line [split [read -nonewline $channel] \n] {
        dict set found [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $found
}
set project [figures $::env(READBACK_PROJECT)]
set handoff [figures $::env(READBACK_FIGURES)]

foreach side {setup hold} column {1 2} {
    set worst {}
    set largest 0.0
    set largest_at ""
    set unmatched {}
    dict for {name line} $project {
        if {![dict exists $handoff $name]} {
            lappend unmatched $name
            continue
        }
        set reference [lindex $line $column]
        set value [lindex [dict get $handoff $name] $column]
        if {$value eq "INF" || $reference eq "INF"} {
            if {$value ne $reference} {
                lappend unmatched $name
            }
            continue
        }
        if {[lindex $line 0] ne "input"} {
            lappend worst [list $reference $value]
        }
        set difference [expr {abs($value - $reference)}]
        if {$difference > $largest} {
            set largest $difference
            set largest_at $name
        }
    }
    set worst [lindex [lsort -real -index 0 $worst] 0]
    result "$side slack" [expr {![llength $unmatched] && $largest <= $tolerance && [dict size $handoff] == [dict size $project]}] \
        [format "worst %.4f ns, project %.4f ns, largest difference %.4f ns at %s, %d points, %d timed on one side only%s" \
            [lindex $worst 1] [lindex $worst 0] $largest $largest_at [dict size $project] [llength $unmatched] [first $unmatched]]
}

puts "readback: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
