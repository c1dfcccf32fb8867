source flow/setup.tcl
source flow/report.tcl
source flow/extract.tcl

# Release 1.6's change in metal and via alone on release 1.5's routed
# database: spare cells of release 1.5 and their tie cells are rewired, and no
# cell is added, removed, moved or resized.
read_db $::env(METAL_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_modes fast
read_extracted_parasitics $::env(METAL_START_SPEF) $::scenes
read_modes_after_tree
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    lappend ::scenes ${mode}_slow
}
read_extracted_parasitics $::env(METAL_START_SPEF) {func_slow shift_slow}
set_mode func

set setup_start [corner_slack max slow]
set hold_start [corner_slack min fast]
puts [format "start: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" $setup_start $hold_start]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# every cell of the start, fillers included, with its master and place
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $::env(METAL_EDIT)

# registers of the start by their RTL name, the flop's suffix and escapes aside
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        set name [string map {\\ {}} [$inst getName]]
        regsub {\$_[A-Z0-9_]+$} $name {} name
        dict set registers $name $inst
    }
}

proc register_of {name} {
    if {![dict exists $::registers $name]} {
        error "METAL: no register $name in the start"
    }
    dict get $::registers $name
}

proc existing_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "METAL: no net $name in the start"
    }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "METAL: net $name has $drivers drivers"
    }
    return $net
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The spares that may serve each function, the first preferred. Each pin of
# the function maps to pins of the cell, and a cell's other inputs are held
# at a constant: lo keeps the pin's tie, one is the output of the entry "one",
# a spare inverter left on its tie. So a NOR2 is also an AOI21 with both AND
# inputs joined or an OAI21 with its AND input at 1, and a NAND2 an OAI21 with
# both OR inputs joined or an AOI21 with its OR input at 0.
set serves {
    buf   {{sg13g2_buf_8   {A A} X {}}}
    inv   {{sg13g2_inv_1   {A A} Y {}} {sg13g2_inv_8 {A A} Y {}}}
    nor2  {{sg13g2_nor2_1  {A A B B} Y {}} {sg13g2_a21oi_1 {A {A1 A2} B B1} Y {}}
           {sg13g2_o21ai_1 {A A1 B A2} Y {B1 one}}}
    nand2 {{sg13g2_nand2_1 {A A B B} Y {}} {sg13g2_o21ai_1 {A {A1 A2} B B1} Y {}}
           {sg13g2_a21oi_1 {A A1 B A2} Y {B1 lo}}}
    a21oi {{sg13g2_a21oi_1 {A1 A1 A2 A2 B1 B1} Y {}}}
    mux2  {{sg13g2_mux2_1  {S S A0 A0 A1 A1} X {}}}
    xor2  {{sg13g2_xor2_1  {A A B B} X {}}}
    flop  {{sg13g2_sdfrbpq_1 {D D} Q {}}}
}

# free spares: every spare_* cell of a spare master whose output is unused
set free {}
foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
        dict set free [$inst getName] $inst
    }
}

# The spare nearest each entry's anchor, a second choice costing
# METAL_ALTERNATE_COST um; beyond METAL_REACH um from the anchor it fails.
set chosen {}
set report [open $::env(METAL_REPORT) w]
puts $report [format "%-22s %-6s %-34s %-16s %9s %9s %8s" signal kind spare cell x y distance]
# An anchor is a place {x y} in um, or "near" and a list of sources whose
# cells' middles it averages: registers, the drivers of existing nets, and
# entries already placed.
proc place_of {source} {
    if {[string match reg:* $source]} {
        return [center_of [register_of [string range $source 4 end]]]
    } elseif {[string match net:* $source]} {
        foreach iterm [[existing_net [string range $source 4 end]] getITerms] {
            if {[$iterm isOutputSignal]} {
                return [center_of [$iterm getInst]]
            }
        }
    } elseif {[dict exists $::chosen $source]} {
        return [center_of [lindex [dict get $::chosen $source] 0]]
    }
    error "METAL: no place for $source"
}

foreach entry $::metal_edit {
    lassign $entry signal kind anchor pins
    if {[lindex $anchor 0] eq "near"} {
        set sum_x 0.0
        set sum_y 0.0
        foreach source [lrange $anchor 1 end] {
            lassign [place_of $source] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [expr {[llength $anchor] - 1}]
        set anchor [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set best {}
    set best_cost 1e12
    set choice 0
    foreach option [dict get $serves $kind] {
        set master [lindex $option 0]
        dict for {name inst} $free {
            if {[[$inst getMaster] getName] ne $master} {
                continue
            }
            lassign [center_of $inst] x y
            set distance [expr {abs($x - [lindex $anchor 0]) + abs($y - [lindex $anchor 1])}]
            set cost [expr {$distance + $choice * $::env(METAL_ALTERNATE_COST)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $inst $option $distance]
            }
        }
        incr choice
    }
    if {![llength $best]} {
        error "METAL: no free spare serves $kind for $signal"
    }
    lassign $best inst option distance
    lassign [center_of $inst] x y
    puts $report [format "%-22s %-6s %-34s %-16s %9.1f %9.1f %8.1f" $signal $kind [$inst getName] \
        [lindex $option 0] $x $y $distance]
    flush $report
    if {$distance > $::env(METAL_REACH)} {
        close $report
        error "METAL: the spare for $signal lies [format %.0f $distance] um from its anchor, beyond the reach of $::env(METAL_REACH) um"
    }
    dict unset free [$inst getName]
    dict set chosen $signal [list $inst $option $pins $kind]
}

global_route -start_incremental

# signals: a flop's Q net, a new net for a gate's output, and the start nets
# that the rewired register pins leave
set signals {}
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}
foreach entry $::metal_rewire {
    lassign $entry source pin new old
    set iterm [[register_of [string range $source 4 end]] findITerm $pin]
    set net [$iterm getNet]
    dict set signals $old $net
}
dict for {signal choice} $chosen {
    lassign $choice inst option pins kind
    set output [$inst findITerm [lindex $option 2]]
    if {$kind eq "flop"} {
        set net [$output getNet]
        if {$net eq "NULL"} {
            error "METAL: spare flop [$inst getName] has no output net"
        }
    } else {
        if {[$output getNet] ne "NULL"} {
            error "METAL: spare [$inst getName] already drives [[$output getNet] getName]"
        }
        set net [odb::dbNet_create $block metal_$signal]
        $output connect $net
    }
    dict set signals $signal $net
    touch $net
}

proc source_net {source} {
    if {[string match reg:* $source]} {
        set net [[[register_of [string range $source 4 end]] findITerm Q] getNet]
    } elseif {[string match net:* $source]} {
        set net [existing_net [string range $source 4 end]]
    } elseif {[dict exists $::signals $source]} {
        set net [dict get $::signals $source]
    } else {
        error "METAL: unknown source $source"
    }
    return $net
}

# inputs: each pin leaves its tie net for its source, or keeps its tie for lo
set rewired 0
dict for {signal choice} $chosen {
    lassign $choice inst option pins kind
    dict for {pin source} $pins {
        foreach cell_pin [dict get [lindex $option 1] $pin] {
            set iterm [$inst findITerm $cell_pin]
            set tie [$iterm getNet]
            if {$tie eq "NULL" || ![string match $::env(SPARE_PREFIX)*_tie_*_net [$tie getName]]} {
                error "METAL: [$inst getName]/$cell_pin is not on a tie net"
            }
            if {$source eq "lo"} {
                continue
            }
            $iterm disconnect
            touch $tie
            set net [source_net $source]
            $iterm connect $net
            touch $net
            incr rewired
        }
    }
    dict for {cell_pin source} [lindex $option 3] {
        if {$source eq "lo"} {
            continue
        }
        set iterm [$inst findITerm $cell_pin]
        set tie [$iterm getNet]
        $iterm disconnect
        touch $tie
        set net [source_net $source]
        $iterm connect $net
        touch $net
        incr rewired
    }
    # every input of the cell is now on a source or its tie
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "METAL: [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}
foreach entry $::metal_rewire {
    lassign $entry source pin new old
    set iterm [[register_of [string range $source 4 end]] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $signals $new]
    incr rewired
}
# The spare flops' output nets are named as the RTL's registers, with the
# escapes that the start's own bus bits have.
set escaped [[[register_of {u_deskew.in_valid[0]}] findITerm Q] getNet]
set bracket [string match {*\\\[0\\\]} [$escaped getName]]
dict for {signal register} $::metal_register_names {
    set name [expr {$bracket ? [string map {[ \\[ ] \\]} $register] : $register}]
    set net [dict get $signals $signal]
    if {[$block findNet $name] ne "NULL"} {
        error "METAL: a net $name is already in the start"
    }
    $net rename $name
    puts "METAL: [[lindex [dict get $chosen $signal] 0] getName] holds $signal on net [$net getName]"
}
puts "METAL: [dict size $chosen] spares rewired, $rewired pins moved, [dict size $touched] nets touched"

# Only the touched nets are routed again. A net whose wire would break the
# antenna rule takes the free spare diode nearest its sink.
proc metal_route {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    file delete $::drc_report
    detailed_route -output_drc $::drc_report \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

set drc_report $::env(REPORTS)/metal_drc.rpt
metal_route [dict values $touched]

set diodes 0
for {set round 0} {$round < 2} {incr round} {
    set antennas [check_antennas -report_file $::env(REPORTS)/metal_antennas.rpt]
    if {$antennas == 0} {
        break
    }
    set channel [open $::env(REPORTS)/metal_antennas.rpt]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {-> name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $text] {
        dict set nets $name 1
    }
    if {![dict size $nets]} {
        error "METAL: $antennas antenna violations, but no net read from the report"
    }
    global_route -start_incremental
    set routed {}
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        lassign [center_of [[lindex $sinks 0] getInst]] sx sy
        set best {}
        set best_distance 1e12
        dict for {cell inst} $free {
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                lassign [center_of $inst] x y
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best $inst
                }
            }
        }
        if {$best eq ""} {
            error "METAL: no free diode for $name"
        }
        dict unset free [$best getName]
        [$best findITerm A] connect $net
        incr diodes
        puts [format "METAL: diode %s on %s, %.0f um from its sink" [$best getName] $name $best_distance]
        lappend routed $net
    }
    metal_route $routed
}
set antennas [check_antennas -report_file $::env(REPORTS)/metal_antennas.rpt]
global_connect

extract_wires $::env(METAL_SPEF)
read_extracted_parasitics $::env(METAL_SPEF) $::scenes
set setup_routed [corner_slack max slow]
set hold_routed [corner_slack min fast]
puts [format "METAL routed: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
    $setup_routed $hold_routed]

# the new nets' paths at both corners
puts $report ""
foreach signal [dict keys $signals] {
    set net [dict get $signals $signal]
    puts $report [format "%-22s net %s" $signal [$net getName]]
}
close $report
set paths $::env(REPORTS)/metal_paths.rpt
file delete $paths
foreach scene $::scenes {
    foreach side {max min} {
        report_checks -scenes $scene -path_delay $side -through [get_nets metal_*] -group_path_count 3 \
            -fields {slew cap fanout} >> $paths
    }
    report_checks -scenes $scene -path_delay max -to [get_pins -of_objects [get_cells [list \
        [[register_of u_deskew.tick] getName]]] -filter "direction == input"] >> $paths
}

write_db $::env(METAL_DB)
write_def $::env(METAL_DEF)
stage_report metal

if {[info exists ::env(METAL_CASE)] && $::env(METAL_CASE) ne ""} {
    source $::env(METAL_CASE)
}

# results of the stage
set failed 0
proc result {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failed
    }
}

set added 0
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        lappend changed "$name added"
    } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "$name changed"
    }
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
result cells [expr {![llength $changed] && $removed == 0}] \
    "[llength $changed] cells added, moved or resized, $removed removed, fillers included [lrange $changed 0 3]"
if {![file exists $drc_report]} {
    result routing 0 "the router wrote no report"
} else {
    set lines [llength [regexp -all -inline -line {\S.*$} [read [set channel [open $drc_report]]]]]
    close $channel
    result routing [expr {$lines == 0}] "$lines lines of violations in metal_drc.rpt"
}
result antennas [expr {$antennas == 0}] "$antennas violations, $diodes spare diodes joined"
set channel [open $::env(REPORTS)/metal.electrical.rpt]
set electrical [llength [regexp -all -inline -line {VIOLATED} [read $channel]]]
close $channel
result electrical [expr {$electrical == 0}] "$electrical slew, capacitance or fanout violations in metal.electrical.rpt"
result setup [expr {$setup_routed >= 0}] [format "slow corner WNS %.3f ns, %.3f ns at the start" $setup_routed $setup_start]
result hold [expr {$hold_routed >= 0}] \
    [format "fast corner WNS %.3f ns, %.3f ns at the start; no cell can repair it" $hold_routed $hold_start]
if {$failed} {
    error "METAL: $failed results failed"
}
