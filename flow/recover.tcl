source flow/setup.tcl
source flow/report.tcl
source flow/extract.tcl

read_db $::env(RECOVER_START_DB)
set block [ord::get_db_block]

# fast scenes alone first for the port budgets, as in the hold stage
read_modes fast
read_extracted_parasitics $::env(RECOVER_START_SPEF) $::scenes
read_modes_after_tree
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    lappend ::scenes ${mode}_slow
}
read_extracted_parasitics $::env(RECOVER_START_SPEF) {func_slow shift_slow}
set_mode func

set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set setup_before [corner_slack max slow]
set hold_before [corner_slack min fast]
puts [format "start: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
    $setup_before $hold_before]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set drc_report $::env(REPORTS)/recover_drc.rpt
set antenna_report $::env(REPORTS)/recover_antennas.rpt

# Cells on paths with setup slack to spare go down in size while the slow
# corner keeps the margin, hold is repaired again where that cost it, and
# only the nets whose pins changed or moved are routed again.
proc repair_round {round} {
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set pin_counts {}
    foreach net [$block getNets] {
        dict set pin_counts [$net getName] [llength [$net getITerms]]
    }

    remove_fillers
    global_route -start_incremental
    if {$round == 1} {
        repair_timing -recover_power $::env(RECOVER_PERCENT) -setup_margin $::env(RECOVER_SETUP_MARGIN) -skip_buffering \
            -skip_buffer_removal -skip_cell_moves

        # Every input port meets a buffer first. Repair at the tree stage
        # took the buffer out of one path from lane2_rst_n in the first
        # layout of release 1.7.
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
            if {[llength $loads]} {
                insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $loads -buffer_name port_buffer \
                    -net_name port_buffer_net
                puts "recovery: a buffer between [$bterm getName] and [llength $loads] pins of logic"
            }
        }
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_OPTIONS)

    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]])} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    filler_placement $::env(FILL_CELLS)
    global_connect

    # the router writes only the violations that it leaves, so an empty
    # report is a clean route
    file delete $::drc_report
    detailed_route -output_drc $::drc_report \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    global_connect

    extract_wires $::env(RECOVER_SPEF)
    read_extracted_parasitics $::env(RECOVER_SPEF) $::scenes
    puts [format "recovery round %d: %d new or resized cells, %d nets routed again; setup WNS %.3f ns, hold WNS %.3f ns" \
        $round [llength $changed] [dict size $touched] [corner_slack max slow] [corner_slack min fast]]
}

set round 0
while {$round < $::env(HOLD_ROUNDS) && ($round == 0 || [corner_slack min fast] < $::env(HOLD_MARGIN))} {
    incr round
    repair_round $round
}
set antennas [check_antennas -report_file $antenna_report]
puts "recovery: $round rounds of at most $::env(HOLD_ROUNDS)"

write_db $::env(RECOVER_DB)
write_def $::env(RECOVER_DEF)

set setup_after [corner_slack max slow]
set hold_after [corner_slack min fast]
puts [format "recovered: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
    $setup_after $hold_after]
stage_report recover

# results of the stage
set failed 0
proc result {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failed
    }
}

if {![file exists $drc_report]} {
    result routing 0 "the router wrote no report"
} else {
    set lines [llength [regexp -all -inline -line {\S.*$} [read [set channel [open $drc_report]]]]]
    close $channel
    result routing [expr {$lines == 0}] "$lines lines of violations in recover_drc.rpt"
}
result antennas [expr {$antennas == 0}] "$antennas violations"
result setup [expr {$setup_after >= min($setup_before, $::env(RECOVER_SETUP_MARGIN)) - $::env(RECOVER_SETUP_LOSS)}] \
    [format "slow corner WNS %.3f ns against the margin of %.3f ns, less %.3f ns for the routing, %.3f ns at the start" \
        $setup_after $::env(RECOVER_SETUP_MARGIN) $::env(RECOVER_SETUP_LOSS) $setup_before]
result hold [expr {$hold_after >= $::env(HOLD_MARGIN)}] \
    [format "fast corner WNS %.3f ns against the margin of %.3f ns, %.3f ns routed" \
        $hold_after $::env(HOLD_MARGIN) $hold_before]
set resized 0
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [dict get $start_masters [$inst getName]] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "recovery: $resized cells of the start resized"

if {$failed} {
    error "recovery: $failed results failed"
}
