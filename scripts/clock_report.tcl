set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set failures {}

# skew and insertion limits of the specification, in ns
set limits {core_clk {0.6 2.7} lane0_clk {0.5 2.7} lane1_clk {0.5 2.7} lane2_clk {0.5 2.7} lane3_clk {0.5 2.7}}

# port groups held to 0.25 ns of the port registers' mean (design review DR-11)
set group_limit 0.25
set groups {
    trajectory {from {traj_data[*] traj_valid} to traj_ready}
    flush      {from flush_ready to {flush_data[*] flush_valid flush_last}}
    power      {from {} to {pwr_data[*] pwr_valid}}
}

set report [open $::env(CHECK_REPORT) w]
proc out {line} {
    puts $line
    puts $::report $line
}

if {[catch {
    source scripts/load_corner.tcl
    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
        source $::env(CHECK_CASE)
    }

    out "Clock trees, $corner corner, mode $mode (scripts/clock_report.tcl)"
    out "libraries: [join [lmap lib $libs { file rootname [file tail $lib] }] {, }]"
    out "wiring capacitance: extracted x $capacitance_scale"
    out "latency: late arrival at each register clock pin from the source edge, 5% derate included"
    out ""

    # every register clock pin, the memories' too
    out [format "%-9s  %5s  %9s  %9s  %6s  %5s  %9s  %5s  %s" clock sinks early_min late_min skew limit insertion \
        limit result]
    set midway {}
    dict for {clock limit} $limits {
        lassign $limit skew_limit insertion_limit
        set pins [all_registers -clock $clock -edge_triggered -clock_pins]
        if {![llength $pins]} {
            error "no register runs on $clock"
        }
        set early_values {}
        set late_values {}
        set held_off 0
        foreach pin $pins {
            # spare flops behind their group's gate, whose enable is tied
            # low, take no clock edge outside shift
            if {[catch {clock_latency $pin} latency]} {
                if {[string match "* has 0 clock edges, not one" $latency] &&
                    [string match "$::env(SPARE_PREFIX)*" [get_full_name [get_cells -of_objects $pin]]]} {
                    incr held_off
                    continue
                }
                error $latency
            }
            lassign $latency pin_clock edge early late
            if {$pin_clock ne $clock} {
                error "[get_full_name $pin] runs on $pin_clock, not $clock"
            }
            lappend early_values $early
            lappend late_values $late
            dict set midway $clock [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
        set insertion [tcl::mathfunc::max {*}$late_values]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$late_values]}]
        set ok [expr {$skew <= $skew_limit && $insertion <= $insertion_limit}]
        if {!$ok} {
            lappend failures $clock
        }
        if {$held_off} {
            out "$clock: $held_off spare flop clock pins behind a gate held off in this mode"
        }
        out [format "%-9s  %5d  %9.3f  %9.3f  %6.3f  %5.1f  %9.3f  %5.1f  %s" $clock [llength $late_values] \
            [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::min {*}$late_values] $skew $skew_limit \
            $insertion $insertion_limit [expr {$ok ? "pass" : "FAIL"}]]
        lappend summary [format "%s skew %.3f, insertion %.3f" $clock $skew $insertion]
    }
    out ""

    # Slew at every pin of the clock nets, and at the register and memory
    # clock pins. The memories' read budgets assume 0.19 ns at their clock
    # pins (design review DR-77), which a release judges where it sets
    # CLOCK_MEMORY_SLEW.
    set memory_limit [expr {[info exists ::env(CLOCK_MEMORY_SLEW)] ? $::env(CLOCK_MEMORY_SLEW) : ""}]
    set tree_pins 0
    set tree_slew 0.0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set pin [get_pins -quiet [$iterm getName /]]
            if {[llength $pin]} {
                incr tree_pins
                set tree_slew [expr {max($tree_slew, [get_property $pin slew_max])}]
            }
        }
    }
    if {!$tree_pins} {
        error "no pin on a clock net"
    }
    out [format "%-9s  %5s  %9s  %9s  %s" clock sinks flop_slew memory_slew result]
    dict for {clock limit} $limits {
        set flop_slew 0.0
        set memory_slew 0.0
        set memories 0
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            set slew [get_property $pin slew_max]
            if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                set memory_slew [expr {max($memory_slew, $slew)}]
                incr memories
            } else {
                set flop_slew [expr {max($flop_slew, $slew)}]
            }
        }
        set ok [expr {$memory_limit eq "" || $memory_slew <= $memory_limit}]
        if {!$ok} {
            lappend failures "$clock memory clock slew"
        }
        out [format "%-9s  %5d  %9.3f  %9s  %s" $clock [llength [all_registers -clock $clock -edge_triggered -clock_pins]] \
            $flop_slew [expr {$memories ? [format %.3f $memory_slew] : "-"}] \
            [expr {$memory_limit eq "" || !$memories ? "reported" : ($ok ? "pass" : "FAIL")}]]
        if {$clock eq "core_clk"} {
            lappend summary [format "core_clk leaf slew %.3f, memory clock slew %.3f" $flop_slew $memory_slew]
        }
    }
    out [format "clock tree: %d pins, slew at most %.3f ns" $tree_pins $tree_slew]
    if {$memory_limit ne ""} {
        out "memory clock pin slew limit: $memory_limit ns"
    }
    out ""

    # scan shift holds every functional data input, so the port groups are
    # judged in the functional mode alone. A register's arrival is midway
    # between its early and late clock arrival, as the port budgets count it.
    if {$mode eq "func"} {
        set core [dict get $midway core_clk]
        set members {}
        dict for {group ports} $groups {
            set registers {}
            set inputs [dict get $ports from]
            if {[llength $inputs]} {
                foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
                    lappend registers {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter is_register_clock]
                }
            }
            lappend registers {*}[get_fanin -to [get_ports [dict get $ports to]] -startpoints_only]
            set names {}
            foreach pin $registers {
                set name [get_full_name $pin]
                if {[dict exists $core $name]} {
                    dict set names $name 1
                }
            }
            if {![dict size $names]} {
                error "no core_clk register on the $group ports"
            }
            dict set members $group [dict keys $names]
        }

        set all {}
        dict for {group names} $members {
            foreach name $names {
                dict set all $name [dict get $core $name]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
        out [format "core_clk port registers: %d, mean arrival %.3f ns" [dict size $all] $mean]
        out [format "%-10s  %9s  %9s  %9s  %9s  %6s  %5s  %s" group registers earliest latest mean offset limit result]
        dict for {group names} $members {
            set times [lmap name $names { dict get $core $name }]
            set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set offset [expr {$group_mean - $mean}]
            set ok [expr {abs($offset) <= $group_limit}]
            if {!$ok} {
                lappend failures "$group ports"
            }
            out [format "%-10s  %9d  %9.3f  %9.3f  %9.3f  %+6.3f  %5.2f  %s" $group [llength $names] \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $group_mean $offset $group_limit \
                [expr {$ok ? "pass" : "FAIL"}]]
            lappend summary [format "%s ports %+.3f" $group $offset]
        }
        out ""
    }
} message]} {
    out "FAIL clocks, $corner corner, mode $mode: cannot run: $message"
    close $report
    exit 1
}

if {[llength $failures]} {
    out "FAIL clocks, $corner corner, mode $mode: [join $failures {, }]; [join $summary {; }] ns"
    close $report
    exit 1
}
out "PASS clocks, $corner corner, mode $mode: [join $summary {; }] ns"
close $report
