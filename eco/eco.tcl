source flow/setup.tcl
source flow/report.tcl
source flow/extract.tcl

read_db $::env(ECO_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# timing of the start, as the hold stage reads it: fast scenes first, then slow
read_modes fast
read_extracted_parasitics $::env(ECO_START_SPEF) $::scenes
read_modes_after_tree
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    lappend ::scenes ${mode}_slow
}
read_extracted_parasitics $::env(ECO_START_SPEF) {func_slow shift_slow}
set_mode func

set setup_start [corner_slack max slow]
set hold_start [corner_slack min fast]
puts [format "start: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" $setup_start $hold_start]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# cells and connections of the start
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [$inst getLocation]
}

# registers by their RTL names, without escapes or the synthesis suffix
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first {$_} $name] > 0} {
        dict set registers [string map {\\ {}} [string range $name 0 [expr {[string first {$_} $name] - 1}]]] $inst
    }
}

set ::eco_cells {}
set ::eco_touched {}
set ::eco_taps {}
set ::eco_serial 0
set ::eco_clock_buffers {}
set ::eco_scan {}

proc eco_register {name} {
    if {![dict exists $::registers $name]} {
        error "ECO: no register $name in the start database"
    }
    dict get $::registers $name
}

# A register with an asynchronous set is a reset flop that holds the
# complement, so its output is taken only where the edit asks for that.
proc eco_set_type {name} {
    string match {*$_DFF*_?P1*} [[eco_register $name] getName]
}

proc eco_q {name} {
    if {[eco_set_type $name]} {
        error "ECO: $name has an asynchronous set and holds its complement"
    }
    [[eco_register $name] findITerm Q] getNet
}

proc eco_q_complement {name} {
    if {![eco_set_type $name]} {
        error "ECO: $name holds its true value"
    }
    [[eco_register $name] findITerm Q] getNet
}

proc eco_touch {net} {
    dict set ::eco_touched [$net getName] $net
}

# nets that the flow marked dont_touch (the scan enable tree) take the new
# load and keep the mark
proc eco_connect {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    eco_touch $net
}

proc eco_loads {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# A net at the fanout limit hands its scan load to a new buffer, and new loads
# join that buffer's output, so that no functional load of the start moves.
proc eco_source {net} {
    if {[dict exists $::eco_taps [$net getName]]} {
        return [dict get $::eco_taps [$net getName]]
    }
    if {[eco_loads $net] < $::env(ECO_MAX_FANOUT)} {
        return $net
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $iterm disconnect
            set tap [eco_gate tap_[incr ::eco_serial] $::env(ECO_TAP_BUFFER) A $net]
            $iterm connect $tap
            eco_touch $net
            dict set ::eco_taps [$net getName] $tap
            return $tap
        }
    }
    error "ECO: [$net getName] has [eco_loads $net] loads and no scan load to hand over"
}

# a new cell: its inputs are existing or new nets, and its output a new net
proc eco_gate {name master args} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $::env(ECO_PREFIX)$name]
    if {$cell eq "NULL"} {
        error "ECO: cannot create $name of $master"
    }
    lappend ::eco_cells $cell
    foreach {pin net} $args {
        set net [eco_source $net]
        [$cell findITerm $pin] connect $net
        eco_touch $net
    }
    foreach iterm [$cell getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
            set output [odb::dbNet_create $::block $::env(ECO_PREFIX)${name}_net]
            $iterm connect $output
            eco_touch $output
            return $output
        }
    }
    error "ECO: $master has no output"
}

# a register's next state passes through a new gate, whose first input takes
# the next state of the start
proc eco_next_state {register name master first_pin args} {
    set d [[eco_register $register] findITerm D]
    set before [$d getNet]
    $d disconnect
    set after [eco_gate $name $master $first_pin $before {*}$args]
    $d connect $after
    eco_touch $before
}

# A new register takes a clock leaf, reset and scan enable from registers near
# the reference, each net with a load to spare, and joins the scan chain right
# after the nearest register whose output drives its successor's scan input
# directly.
proc eco_nets_near {reference pin} {
    set center [$reference getLocation]
    set reach [expr {$::env(ECO_REACH) * [$::block getDbUnitsPerMicron]}]
    set found {}
    foreach inst [$::block getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set location [$inst getLocation]
        set distance [expr {abs([lindex $location 0] - [lindex $center 0]) + abs([lindex $location 1] - [lindex $center 1])}]
        if {$distance <= $reach} {
            lappend found [list $distance $inst [$iterm getNet]]
        }
    }
    lsort -integer -index 0 $found
}

proc eco_spare_net {reference pin} {
    set reference_net [[$reference findITerm $pin] getNet]
    regsub {^clknet_leaf_\d+_} [$reference_net getName] {} clock_tree
    foreach entry [eco_nets_near $reference $pin] {
        set net [lindex $entry 2]
        if {$pin eq "CLK" && ![string match "clknet_leaf_*_$clock_tree" [$net getName]]} {
            continue
        }
        if {[eco_loads $net] < $::env(ECO_MAX_FANOUT)} {
            return $net
        }
    }
    error "ECO: no $pin net with a load to spare within $::env(ECO_REACH) um of [$reference getName]"
}

# The new registers get a leaf buffer of their own on the branch that drives
# the reference's leaf, because the leaves near deskew are at the fanout limit.
proc eco_clock_leaf {name reference} {
    set leaf [[$reference findITerm CLK] getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "ECO: the clock leaf [$leaf getName] has no driver"
    }
    set branch [[$driver findITerm A] getNet]
    if {[eco_loads $branch] >= $::env(ECO_MAX_FANOUT)} {
        error "ECO: the clock branch [$branch getName] has no load to spare"
    }
    set buffer [odb::dbInst_create $::block [$driver getMaster] $::env(ECO_PREFIX)${name}_clock]
    lappend ::eco_cells $buffer
    eco_connect [$buffer findITerm A] $branch
    set clock [odb::dbNet_create $::block $::env(ECO_PREFIX)${name}_clock_net]
    $clock setSigType CLOCK
    eco_connect [$buffer findITerm X] $clock
    lappend ::eco_clock_buffers $buffer
    return $clock
}

# A new register takes the reset and scan enable of registers near the
# reference, each net with a load to spare, and joins the scan chain right
# after the nearest register whose output drives its successor's scan input
# directly. Its name is the one that synthesis gives it, in the database's
# escaped form, and its next state is connected later.
proc eco_flop {name suffix clock reference} {
    if {[eco_loads $clock] >= $::env(ECO_MAX_FANOUT)} {
        error "ECO: the new clock leaf [$clock getName] has no load to spare for $name"
    }
    set escaped [string map {[ \\[ ] \\]} $name]
    set reset [eco_spare_net $reference RESET_B]
    set enable [eco_spare_net $reference SCE]
    set flop [odb::dbInst_create $::block [$reference getMaster] "$escaped$suffix"]
    lappend ::eco_cells $flop
    dict set ::registers $name $flop
    foreach {pin net} [list CLK $clock RESET_B $reset SCE $enable] {
        eco_connect [$flop findITerm $pin] $net
    }
    set q [odb::dbNet_create $::block $escaped]
    [$flop findITerm Q] connect $q
    eco_touch $q

    foreach entry [eco_nets_near $reference CLK] {
        set previous [lindex $entry 1]
        set previous_q [[$previous findITerm Q] getNet]
        foreach iterm [$previous_q getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set held [$previous_q isDoNotTouch]
                $previous_q setDoNotTouch 0
                $iterm disconnect
                $previous_q setDoNotTouch $held
                eco_connect $iterm $q
                eco_connect [$flop findITerm SCD] $previous_q
                lappend ::eco_scan $flop
                puts "ECO: [$flop getName] on [$clock getName], in the scan chain after [$previous getName]"
                return $q
            }
        }
    }
    error "ECO: no scan neighbour for $name"
}

proc eco_set_d {name net} {
    eco_connect [[eco_register $name] findITerm D] [eco_source $net]
}

# The chain that a register is in, from its scan output forward to a port.
# Between two registers the scan path can pass buffers, delay cells and
# inverter pairs, which are searched breadth first.
proc eco_next_on_chain {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
        set next_frontier {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
                    return [list port $chain]
                }
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [list register [$iterm getInst]]
                }
            }
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate|inv_)} [[$cell getMaster] getName]]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next_frontier [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next_frontier
    }
    return {}
}

proc eco_chain_of {inst} {
    for {set step 0} {$step < 5000} {incr step} {
        set next [eco_next_on_chain [[$inst findITerm Q] getNet]]
        if {$next eq ""} {
            error "ECO: the scan path from [$inst getName] ends"
        }
        if {[lindex $next 0] eq "port"} {
            return [lindex $next 1]
        }
        set inst [lindex $next 1]
    }
    error "ECO: the scan path does not end"
}

global_route -start_incremental
source $::env(ECO_EDIT)
puts "ECO: [llength $::eco_cells] new cells, [dict size $::eco_touched] nets touched"

# chain lengths after the new registers
set added {}
foreach flop $::eco_scan {
    dict incr added [eco_chain_of $flop]
}
set channel [open $::env(ECO_CHAIN_START)]
set lines [regexp -all -inline -line {^scan chain \d+: \d+ flops.*$} [read $channel]]
close $channel
set channel [open $::env(ECO_CHAIN_REPORT) w]
foreach line $lines {
    regexp {^scan chain (\d+): (\d+) flops(.*)$} $line -> index length rest
    if {[dict exists $added $index]} {
        incr length [dict get $added $index]
    }
    puts $channel "scan chain $index: $length flops$rest"
}
close $channel
dict for {index more} $added {
    puts "ECO: chain $index is $more registers longer"
}

# Each new cell starts at the middle of the cells that it connects, new ones
# included, and is then legalized with every cell of the start locked.
proc eco_neighbours {cell} {
    set points {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $cell && [$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
                lappend points [$inst getLocation]
            }
        }
    }
    return $points
}

set pending $::eco_cells
for {set pass 0} {$pass < 4 && [llength $pending]} {incr pass} {
    set waiting {}
    foreach cell $pending {
        set points [eco_neighbours $cell]
        if {![llength $points]} {
            lappend waiting $cell
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        $cell setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $cell setPlacementStatus PLACED
    }
    set pending $waiting
}
if {[llength $pending]} {
    error "ECO: [llength $pending] new cells connect to nothing placed"
}
# a clock buffer stands among the registers that it drives
foreach buffer $::eco_clock_buffers {
    set x 0
    set y 0
    set sinks 0
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm getInst] ne $buffer} {
            set location [[$iterm getInst] getLocation]
            incr x [lindex $location 0]
            incr y [lindex $location 1]
            incr sinks
        }
    }
    $buffer setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
}

# free sites near the new cells: fillers within reach are taken out
set reach [expr {$::env(ECO_FILL_REACH) * [$block getDbUnitsPerMicron]}]
set removed_fillers 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    set location [$inst getLocation]
    foreach cell $::eco_cells {
        set target [$cell getLocation]
        if {abs([lindex $location 0] - [lindex $target 0]) < $reach && abs([lindex $location 1] - [lindex $target 1]) < $reach} {
            odb::dbInst_destroy $inst
            incr removed_fillers
            break
        }
    }
}

puts "ECO: $removed_fillers fillers taken out"

# The changed cells are legalized with every other cell locked, and only the
# nets that they touch are routed again, after which the wires are extracted.
proc eco_route {cells nets} {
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

    extract_wires $::env(ECO_SPEF)
    read_extracted_parasitics $::env(ECO_SPEF) $::scenes
}

set drc_report $::env(REPORTS)/eco_drc.rpt
eco_route $::eco_cells [dict values $::eco_touched]
puts [format "ECO routed: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
    [corner_slack max slow] [corner_slack min fast]]

# Timing repair, while setup or hold misses. Setup takes buffers alone and no
# cell moves, so that the cells of the start keep their places.
proc eco_misses {} {
    expr {[corner_slack max slow] < 0 || [corner_slack min fast] < $::env(HOLD_MARGIN)}
}

set repair_rounds 0
while {$repair_rounds < $::env(ECO_REPAIR_ROUNDS) && [eco_misses]} {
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
    if {[corner_slack max slow] < 0} {
        repair_timing -setup -sequence buffer -skip_cell_moves
    }
    if {[corner_slack min fast] < $::env(HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -skip_cell_moves
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    set touched {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $pins $name] ||
                [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]])} {
            lappend touched $net
        }
    }
    eco_route $changed $touched
    puts [format "ECO repair round %d: %d new or resized cells, %d nets routed again; setup WNS %.3f ns, hold WNS %.3f ns" \
        $repair_rounds [llength $changed] [llength $touched] [corner_slack max slow] [corner_slack min fast]]
}
puts "ECO: $repair_rounds repair rounds of at most $::env(ECO_REPAIR_ROUNDS)"

# the paths through the new cells at each scene
set eco_pins [get_pins -of_objects [get_cells $::env(ECO_PREFIX)*]]
foreach scene $::scenes {
    set late [lindex [find_timing_paths -scenes $scene -through $eco_pins -path_delay max] 0]
    set early [lindex [find_timing_paths -scenes $scene -through $eco_pins -path_delay min] 0]
    puts [format "ECO paths %s: setup %.3f ns, hold %.3f ns" $scene [get_property $late slack] [get_property $early slack]]
}

set setup_routed [corner_slack max slow]
set hold_routed [corner_slack min fast]
set antennas [check_antennas -report_file $::env(REPORTS)/eco_antennas.rpt]

write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
stage_report eco

if {[info exists ::env(ECO_CASE)] && $::env(ECO_CASE) ne ""} {
    source $::env(ECO_CASE)
}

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
foreach {name location} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match sg13g2_fill_* [dict get $start_masters $name]]} {
            incr removed
        }
    } elseif {[$inst getLocation] ne $location} {
        incr moved
    }
}
result placement [expr {$moved == 0 && $removed == 0}] "$moved cells of the start moved, $removed removed, fillers aside"
if {![file exists $drc_report]} {
    result routing 0 "the router wrote no report"
} else {
    set lines [llength [regexp -all -inline -line {\S.*$} [read [set channel [open $drc_report]]]]]
    close $channel
    result routing [expr {$lines == 0}] "$lines lines of violations in eco_drc.rpt"
}
result antennas [expr {$antennas == 0}] "$antennas violations"
result setup [expr {$setup_routed >= 0}] [format "slow corner WNS %.3f ns, %.3f ns at the start" $setup_routed $setup_start]
result hold [expr {$hold_routed >= $::env(HOLD_MARGIN)}] \
    [format "fast corner WNS %.3f ns against the margin of %.3f ns, %.3f ns at the start" $hold_routed $::env(HOLD_MARGIN) $hold_start]
if {$failed} {
    error "ECO: $failed results failed"
}
