# The timing model is placed as one cell in a wrapper and timed against the
# routed netlist and its parasitics, with the same clocks, loads and derates,
# no external delays and no uncertainty.

set design $::env(DESIGN_NAME)
set work $::env(MODEL_CHECK_WORK)
file mkdir $work

proc read_lines {file} {
    set channel [open $file]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    return $lines
}

# clocks, case analysis, loads and the clock of every port delay, from the
# hand-off constraints of the mode and corner
proc port_clocks {sdc} {
    set kept {}
    set ports {}
    foreach line [read_lines $sdc] {
        if {[regexp {^(create_clock|set_case_analysis|set_load|set_timing_derate) } $line]} {
            lappend kept $line
        } elseif {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]$} \
                $line -> direction clock options port]} {
            set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
            dict set ports $direction $port [list $clock $edge] 1
        }
    }
    list $kept $ports
}

proc measure {} {
    global design work
    lassign [port_clocks $::env(MODEL_CHECK_SDC)] kept ports

    foreach lib $::env(MODEL_CHECK_LIBS) {
        read_liberty $lib
    }

    # The routed block is timed as the top design and not inside the wrapper.
    # Read with -path into the wrapper, the port nets lose their parasitics
    # (lane0_clk has 49 fF of wire to its root buffer, 21 ps of clock latency),
    # which the model holds.
    if {$::env(MODEL_CHECK_STEP) eq "block"} {
        read_verilog $::env(MODEL_CHECK_NETLIST)
        link_design $design
        read_spef $::env(MODEL_CHECK_SPEF)
    } else {
        # the wrapper, with the block's ports as they stand in the routed netlist
        set declarations {}
        foreach line [read_lines $::env(MODEL_CHECK_NETLIST)] {
            if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
                lappend declarations "  $direction $range$name;"
                lappend names $name
            } elseif {[regexp {^\s*endmodule} $line]} {
                break
            }
        }
        set wrapper [file join $work wrapper.v]
        set channel [open $wrapper w]
        puts $channel "module ${design}_wrapper ([join $names {, }]);"
        puts $channel [join $declarations \n]
        puts $channel "  $design u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
        puts $channel "endmodule"
        close $channel

        read_verilog $wrapper
        link_design ${design}_wrapper
    }

    foreach line $kept {
        eval $line
    }
    set_propagated_clock [all_clocks]
    dict for {port clocks} [dict get $ports input] {
        foreach key [dict keys $clocks] {
            lassign $key clock edge
            set_input_delay 0 -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] -add_delay [get_ports $port]
        }
    }
    dict for {port clocks} [dict get $ports output] {
        foreach key [dict keys $clocks] {
            lassign $key clock edge
            set_output_delay 0 -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] -add_delay [get_ports $port]
        }
    }

    set channel [open $::env(MODEL_CHECK_FIGURES) w]
    foreach direction {input output} {
        dict for {port clocks} [dict get $ports $direction] {
            set clock [lindex [dict keys $clocks] 0 0]
            set period [get_property [get_clocks $clock] period]
            set object [get_ports $port]
            puts $channel [list $port $direction $period [get_property $object slack_max] [get_property $object slack_min]]
        }
    }
    close $channel
}

# Inputs give the setup and hold slack with no external delay, outputs the
# longest and shortest clock-to-output. A port group is the bus or the
# single port. An input passes within the tolerance, an output within the
# tolerance or the given share of its clock-to-output, whichever is larger.
proc compare {} {
    set tolerance $::env(MODEL_CHECK_TOLERANCE)
    set share $::env(MODEL_CHECK_TOLERANCE_OF)
    set block {}
    foreach line [read_lines $::env(MODEL_CHECK_BLOCK)] {
        dict set block [lindex $line 0] [lrange $line 1 end]
    }
    set model {}
    foreach line [read_lines $::env(MODEL_CHECK_FIGURES)] {
        dict set model [lindex $line 0] [lrange $line 1 end]
    }

    set groups {}
    set missing {}
    dict for {port line} $block {
        lassign $line direction period block_max block_min
        if {![dict exists $model $port]} {
            lappend missing $port
            continue
        }
        lassign [dict get $model $port] - - model_max model_min
        set values {}
        foreach kind {max min} block_value [list $block_max $block_min] model_value [list $model_max $model_min] {
            if {$block_value eq "INF" || $model_value eq "INF"} {
                if {$block_value ne $model_value} {
                    lappend missing $port
                }
                lappend values {} {}
                continue
            }
            if {$direction eq "output" && $kind eq "max"} {
                set block_value [expr {$period - $block_value}]
                set model_value [expr {$period - $model_value}]
            }
            lappend values $block_value $model_value
        }
        dict lappend groups [regsub {\[\d+\]$} $port ""] [list $port $direction {*}$values]
    }

    set failed [llength $missing]
    puts [format "%-12s %-6s %-26s %-26s %s" group kind "setup or longest (block, model)" "hold or shortest (block, model)" "largest difference"]
    dict for {group members} $groups {
        set direction [lindex $members 0 1]
        set largest 0.0
        set largest_at ""
        set worst {}
        set ok 1
        foreach column {2 4} {
            set entries {}
            foreach member $members {
                lassign [lrange $member $column [expr {$column + 1}]] block_value model_value
                if {$block_value eq ""} {
                    continue
                }
                lappend entries [list $block_value $model_value]
                set difference [expr {abs($model_value - $block_value)}]
                set allowed [expr {$direction eq "output" ? max($tolerance, $share * abs($block_value)) : $tolerance}]
                if {$difference > $allowed} {
                    set ok 0
                }
                if {$difference > $largest} {
                    set largest $difference
                    set largest_at [lindex $member 0]
                }
            }
            # the binding port: least slack for inputs, the longest and the
            # shortest clock-to-output for outputs
            set order [expr {$direction eq "output" && $column == 2 ? "-decreasing" : "-increasing"}]
            set entry [lindex [lsort -real $order -index 0 $entries] 0]
            lappend worst [expr {[llength $entry] ? [format "%.3f, %.3f" {*}$entry] : "none"}]
        }
        if {!$ok} {
            incr failed
        }
        puts [format "%-12s %-6s %-26s %-26s %.4f ns%s %s" $group $direction {*}$worst $largest \
            [expr {$largest_at ne "" ? " at $largest_at" : ""}] [expr {$ok ? "PASS" : "FAIL"}]]
    }
    if {[llength $missing]} {
        puts "FAIL timed on one side only: [llength $missing] ports, the first [lindex $missing 0]"
    }
    puts "model check: [dict size $groups] groups, $failed failed"
    if {$failed} {
        exit 1
    }
}

if {$::env(MODEL_CHECK_STEP) eq "compare"} {
    compare
} else {
    measure
}
