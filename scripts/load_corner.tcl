# sourced with corner (slow or fast) and mode (func or shift) set

source flow/extract.tcl

switch -- $corner {
    slow {
        set libs $::env(SLOW_LIB_FILES)
        set capacitance_scale 1.12
    }
    fast {
        set libs $::env(FAST_LIB_FILES)
        set capacitance_scale 0.88
    }
    default {
        error "unknown corner $corner"
    }
}
switch -- $mode {
    func { set sdc $::env(SDC_FUNC) }
    shift { set sdc $::env(SDC_SHIFT) }
    default { error "unknown mode $mode" }
}

foreach lib $libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
source $::env(SETRC_TCL)

# the extraction rules are nominal only. Max and min RC scale the wiring
# capacitance by 1.12 and 0.88, as the sign-off corners do, through the unit
# line of a private copy of the SPEF.
file mkdir $::env(CHECK_WORK)
set spef [file join $::env(CHECK_WORK) parasitics_[pid].spef]
extract_wires $spef
set channel [open $spef]
set text [read $channel]
close $channel
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" text]} {
    error "the extracted parasitics have no C_UNIT line of 1 PF"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
unset text
read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_sdc $sdc

# arrival windows at a pin, keyed by launching clock and edge (^ or v):
# {rise early, rise late, fall early, fall late}, empty where none arrives
proc arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set found {}
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING)} $line]} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge \
                rise_early rise_late fall_early fall_late]} {
            error "unparsed arrival at [get_full_name $pin]: $line"
        }
        dict set found [list $clock $edge] [lmap value [list $rise_early $rise_late $fall_early $fall_late] {
            expr {$value eq "---" ? "" : $value}
        }]
    }
    return $found
}

proc edge_time {clock edge} {
    set waveform [[lindex [get_clocks $clock] 0] waveform]
    sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
}

# every edge-triggered cell of the kit and of its memories takes the rising
# edge at its clock pin, so a register's latency is that of the pin's rise.
# Returns {clock edge early late}, latencies counted from the source edge.
proc clock_latency {pin} {
    set rising {}
    dict for {key window} [arrivals $pin] {
        lassign $window rise_early rise_late
        if {$rise_late ne ""} {
            lappend rising [list {*}$key $rise_early $rise_late]
        }
    }
    if {[llength $rising] != 1} {
        error "[get_full_name $pin] has [llength $rising] clock edges, not one"
    }
    lassign [lindex $rising 0] clock edge early late
    set start [edge_time $clock $edge]
    list $clock $edge [expr {$early - $start}] [expr {$late - $start}]
}
