# Release 1.4's ECO after hold repair: every input port meets a buffer first.
#
# Setup repair at the tree stage can take the port buffer out of a path and
# hang logic on the port itself. In run 38 it left an and2 of the lane 1
# reset on lane1_rst_n, and sign-off's electrical check failed. A buffer is
# put between each such port and its loads, the touched nets are routed
# again with every other cell locked, and hold is repaired with buffers
# where it misses.

source flow/setup.tcl
source flow/report.tcl
source flow/extract.tcl

read_db $::env(PORTS_START_DB)
set block [ord::get_db_block]

# timing of the start, fast scenes first, then slow, as the hold stage
read_modes fast
read_extracted_parasitics $::env(PORTS_START_SPEF) $::scenes
read_modes_after_tree
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    lappend ::scenes ${mode}_slow
}
read_extracted_parasitics $::env(PORTS_START_SPEF) {func_slow shift_slow}
set_mode func

set setup_start [corner_slack max slow]
set hold_start [corner_slack min fast]
puts [format "start: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" $setup_start $hold_start]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# cells of the start
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [$inst getLocation]
}

# Only the touched nets are routed again, with every other cell locked while
# new cells are legalized, after which the wires are extracted.
set drc_report $::env(REPORTS)/ports_drc.rpt
proc ports_route {cells nets} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    filler_placement $::env(FILL_CELLS)
    global_connect

    # the router writes only the violations that it leaves
    file delete $::drc_report
    detailed_route -output_drc $::drc_report \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    global_connect

    extract_wires $::env(PORTS_SPEF)
    read_extracted_parasitics $::env(PORTS_SPEF) $::scenes
}

# the changes of one step: new or resized cells, and nets whose pins changed
proc changes {masters pins} {
    set cells {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend cells $inst
        }
    }
    set nets {}
    foreach net [$::block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $pins $name] ||
                [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]])} {
            lappend nets $net
        }
    }
    return [list $cells $nets]
}

proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }
    return $pins
}

# input ports with logic on them, inverters and antenna diodes aside
remove_fillers
global_route -start_incremental
set pins [net_pins]
set buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![regexp {^sg13g2_(buf|inv|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads]} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $loads -buffer_name port_buffer \
            -net_name port_buffer_net
        lappend buffered "[$bterm getName] ([llength $loads] pins)"
    }
}
puts "PORTS: [llength $buffered] input ports with logic on them: [join $buffered {, }]"
lassign [changes $start_masters $pins] cells nets
ports_route $cells $nets
puts [format "PORTS routed: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
    [corner_slack max slow] [corner_slack min fast]]

# hold with buffers alone, every cell of the start held
set repair_rounds 0
while {$repair_rounds < 3 && [corner_slack min fast] < $::env(HOLD_MARGIN)} {
    incr repair_rounds
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set pins [net_pins]

    remove_fillers
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_masters [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -skip_cell_moves
    foreach inst $held {
        $inst setDoNotTouch 0
    }

    lassign [changes $masters $pins] cells nets
    ports_route $cells $nets
    puts [format "PORTS repair round %d: %d new or resized cells, %d nets routed again; setup WNS %.3f ns, hold WNS %.3f ns" \
        $repair_rounds [llength $cells] [llength $nets] [corner_slack max slow] [corner_slack min fast]]
}

set setup_routed [corner_slack max slow]
set hold_routed [corner_slack min fast]
set antennas [check_antennas -report_file $::env(REPORTS)/ports_antennas.rpt]

write_db $::env(PORTS_DB)
write_def $::env(PORTS_DEF)
stage_report ports

# results of the stage
set failed 0
proc result {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failed
    }
}

set moved 0
set removed 0
set resized 0
foreach {name location} $start_places {
    if {[string match sg13g2_fill_* [dict get $start_masters $name]]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[$inst getLocation] ne $location} {
        incr moved
    } elseif {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
        incr resized
    }
}
result placement [expr {$moved == 0 && $removed == 0 && $resized == 0}] \
    "[llength $buffered] port buffers added, $repair_rounds hold repair rounds; of the rest $moved moved, $removed removed, $resized resized, fillers aside"
if {![file exists $drc_report]} {
    result routing 0 "the router wrote no report"
} else {
    set lines [llength [regexp -all -inline -line {\S.*$} [read [set channel [open $drc_report]]]]]
    close $channel
    result routing [expr {$lines == 0}] "$lines lines of violations in ports_drc.rpt"
}
result antennas [expr {$antennas == 0}] "$antennas violations"
result setup [expr {$setup_routed >= 0}] [format "slow corner WNS %.3f ns, %.3f ns at the start" $setup_routed $setup_start]
result hold [expr {$hold_routed >= $::env(HOLD_MARGIN)}] \
    [format "fast corner WNS %.3f ns against the margin of %.3f ns, %.3f ns at the start" $hold_routed $::env(HOLD_MARGIN) $hold_start]
if {$failed} {
    error "PORTS: $failed results failed"
}
