# Release 1.7's ECO after the spare stage: clock buffers that drive nothing
# are taken out of the routed layout.
#
# The tree builder puts a buffer under some spare groups' clock gates, and
# the spare stage hangs each group's flops on the gate's own output, which
# leaves the buffer on that net with nothing behind it. Its input load slows
# the gate's edge at the flops: in run 37 a group whose first flop lies
# 50 um from its gate reached 165 ps at the typical corner, over sign-off's
# 150 ps. Each such buffer and its empty output net are removed, the nets
# that they sat on are routed again, and the rows are filled. Hold on the
# spare flops' scan hops is then repaired with buffers where it misses.

source flow/setup.tcl
source flow/report.tcl
source flow/extract.tcl

read_db $::env(TRIM_START_DB)
set block [ord::get_db_block]

# timing of the start, fast scenes first, then slow, as the spare stage
read_modes fast
read_extracted_parasitics $::env(TRIM_START_SPEF) $::scenes
read_modes_after_tree
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    lappend ::scenes ${mode}_slow
}
read_extracted_parasitics $::env(TRIM_START_SPEF) {func_slow shift_slow}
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

# buffers on a clock net whose output reaches no pin
set idle {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
        continue
    }
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
    }
    lappend idle $inst
}
set idle_names [lmap inst $idle {$inst getName}]
puts "TRIM: [llength $idle] clock buffers drive nothing: $idle_names"

# Only the touched nets are routed again, with every other cell locked while
# new cells are legalized, after which the wires are extracted.
set drc_report $::env(REPORTS)/trim_drc.rpt
proc trim_route {cells nets} {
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

    extract_wires $::env(TRIM_SPEF)
    read_extracted_parasitics $::env(TRIM_SPEF) $::scenes
}

global_route -start_incremental
set touched {}
foreach inst $idle {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
    if {[lsearch -exact $touched $input] < 0} {
        lappend touched $input
    }
}
trim_route {} $touched
puts [format "TRIM routed: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
    [corner_slack max slow] [corner_slack min fast]]

# Without the buffer's load the spare flops launch earlier, which takes hold
# on their scan hops under the margin. Hold is repaired on them with buffers
# alone, with every cell of the start held, as the spare stage repairs.
set repair_rounds 0
while {$repair_rounds < 3 && [corner_slack min fast] < $::env(HOLD_MARGIN)} {
    incr repair_rounds
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set pins {}
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    }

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

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    set nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $pins $name] ||
                [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]])} {
            lappend nets $net
        }
    }
    trim_route $changed $nets
    puts [format "TRIM repair round %d: %d new or resized cells, %d nets routed again; setup WNS %.3f ns, hold WNS %.3f ns" \
        $repair_rounds [llength $changed] [llength $nets] [corner_slack max slow] [corner_slack min fast]]
}

set setup_routed [corner_slack max slow]
set hold_routed [corner_slack min fast]
set antennas [check_antennas -report_file $::env(REPORTS)/trim_antennas.rpt]

write_db $::env(TRIM_DB)
write_def $::env(TRIM_DEF)
stage_report trim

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
        if {[lsearch -exact $idle_names $name] < 0} {
            incr removed
        }
    } elseif {[$inst getLocation] ne $location} {
        incr moved
    } elseif {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
        incr resized
    }
}
result placement [expr {$moved == 0 && $removed == 0 && $resized == 0}] \
    "[llength $idle_names] idle clock buffers removed, $repair_rounds hold repair rounds; of the rest $moved moved, $removed removed, $resized resized, fillers aside"
if {![file exists $drc_report]} {
    result routing 0 "the router wrote no report"
} else {
    set lines [llength [regexp -all -inline -line {\S.*$} [read [set channel [open $drc_report]]]]]
    close $channel
    result routing [expr {$lines == 0}] "$lines lines of violations in trim_drc.rpt"
}
result antennas [expr {$antennas == 0}] "$antennas violations"
result setup [expr {$setup_routed >= 0}] [format "slow corner WNS %.3f ns, %.3f ns at the start" $setup_routed $setup_start]
result hold [expr {$hold_routed >= $::env(HOLD_MARGIN)}] \
    [format "fast corner WNS %.3f ns against the margin of %.3f ns, %.3f ns at the start" $hold_routed $::env(HOLD_MARGIN) $hold_start]
if {$failed} {
    error "TRIM: $failed results failed"
}
