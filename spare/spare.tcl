source flow/setup.tcl
source flow/report.tcl
source flow/extract.tcl

read_db $::env(SPARE_START_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing of the start, fast scenes first, then slow
read_modes fast
read_extracted_parasitics $::env(SPARE_START_SPEF) $::scenes
read_modes_after_tree
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    lappend ::scenes ${mode}_slow
}
read_extracted_parasitics $::env(SPARE_START_SPEF) {func_slow shift_slow}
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

# bins
set core [$block getCoreArea]
set bins_x [expr {int(ceil([$core dx] / double($::env(SPARE_BIN) * $dbu)))}]
set bins_y [expr {int(ceil([$core dy] / double($::env(SPARE_BIN) * $dbu)))}]
set bin_width [expr {[$core dx] / double($bins_x)}]
set bin_height [expr {[$core dy] / double($bins_y)}]
puts [format "SPARE: %d x %d bins of %.2f x %.2f um" $bins_x $bins_y [microns $bin_width] [microns $bin_height]]

proc bin_of {x y} {
    set column [expr {min($::bins_x - 1, max(0, int(($x - [$::core xMin]) / $::bin_width)))}]
    set row [expr {min($::bins_y - 1, max(0, int(($y - [$::core yMin]) / $::bin_height)))}]
    return $column,$row
}

proc is_filler {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# standard-cell area, free sites and registers of each bin
set cell_area {}
set registers {}
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lassign [center_of $inst] x y
    set bin [bin_of $x $y]
    if {![dict exists $cell_area $bin]} {
        dict set cell_area $bin 0.0
    }
    dict set cell_area $bin [expr {[dict get $cell_area $bin] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match sg13g2_sdf* [$master getName]]} {
        dict incr registers $bin
    }
    if {[is_filler $inst]} {
        dict lappend fillers $bin $inst
    }
}

# groups: one in every bin with enough standard-cell rows, two where registers are dense
set groups {}
set bin_area [expr {[microns $bin_width] * [microns $bin_height]}]
for {set row 0} {$row < $bins_y} {incr row} {
    for {set column 0} {$column < $bins_x} {incr column} {
        set bin $column,$row
        set area [expr {[dict exists $cell_area $bin] ? [dict get $cell_area $bin] : 0.0}]
        if {$area < $::env(SPARE_BIN_MIN_ROWS) * $bin_area || ![dict exists $fillers $bin]} {
            continue
        }
        set count [expr {[dict exists $registers $bin] && [dict get $registers $bin] >= $::env(SPARE_DENSE_REGISTERS) ? 2 : 1}]
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend groups [list $bin $copy $count]
        }
    }
}
# Where the flow put the groups' clock gates in ahead of the tree, it applied
# the rule on the placed layout, and its gates name the groups.
if {$::env(SPARE_CLOCK_GATE) ne ""} {
    set rule_groups [llength $groups]
    set groups {}
    set copies {}
    foreach inst [lsort [lmap inst [$block getInsts] {$inst getName}]] {
        if {[regexp "^$::env(SPARE_PREFIX)(\\d+)_(\\d+)_(\\d+)_clock_gate$" $inst -> column row copy]} {
            dict lappend copies $column,$row $copy
        }
    }
    dict for {bin bin_copies} $copies {
        foreach copy [lsort -integer $bin_copies] {
            lappend groups [list $bin $copy [llength $bin_copies]]
        }
    }
    puts "SPARE: [llength $groups] groups from the clock gates on the tree, $rule_groups by the rule on the routed layout"
}
puts "SPARE: [llength $groups] groups"
if {![llength $groups]} {
    error "SPARE: no bin takes a group"
}

set ::spare_cells {}
set ::spare_touched {}
set ::spare_scan {}
set ::spare_clock_buffers {}

proc spare_touch {net} {
    dict set ::spare_touched [$net getName] $net
}

proc loads {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# nets that the flow marked dont_touch (the scan enable tree) take the new
# load and keep the mark
proc spare_connect {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    spare_touch $net
}

proc spare_cell {name master} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $::env(SPARE_PREFIX)$name]
    if {$cell eq "NULL"} {
        error "SPARE: cannot create $name of $master"
    }
    lappend ::spare_cells $cell
    return $cell
}

# the clock port behind a clock net, through the tree's buffers and the clock gates
proc clock_root {net} {
    if {[info exists ::clock_roots([$net getName])]} {
        return $::clock_roots([$net getName])
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            foreach pin {A CLK} {
                set input [$cell findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set root [clock_root [$input getNet]]
                    break
                }
            }
        }
    }
    set ::clock_roots([$net getName]) $root
    return $root
}

# Registers of the core clock: those on its ungated leaves give the spare
# flops their clock branch, and all of them, gated ones too, a place in the
# core's scan chains.
set core_registers {}
set leaf_registers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [string match $::env(SPARE_PREFIX)* [$inst getName]] || [clock_root $clock] ne "core_clk"} {
        continue
    }
    lappend core_registers $inst
    if {[string match clknet_leaf_*_core_clk_* [$clock getName]]} {
        lappend leaf_registers $inst
    }
}
puts "SPARE: [llength $core_registers] registers on core_clk, [llength $leaf_registers] of them on its ungated leaves"

proc registers_near {x y} {
    set found {}
    foreach inst $::core_registers {
        lassign [center_of $inst] rx ry
        lappend found [list [expr {abs($rx - $x) + abs($ry - $y)}] $inst]
    }
    lsort -integer -index 0 $found
}

# The nets of a buffer tree that carry the root's value. Repair built the
# scan enable tree of inverter pairs, so inverters are followed too and the
# nets between the two of a pair are left out.
proc buffer_tree {root} {
    set nets [list $root]
    set frontier [list [list $root 0]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inverted
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                    continue
                }
                set output "NULL"
                foreach pin [$cell getITerms] {
                    if {[$pin isOutputSignal]} {
                        set output [$pin getNet]
                    }
                }
                if {$output eq "NULL"} {
                    continue
                }
                set polarity [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
                if {!$polarity} {
                    lappend nets $output
                }
                lappend next [list $output $polarity]
            }
        }
        set frontier $next
    }
    return $nets
}

# the core reset: the tree below the last cell ahead of the deskew
# timebase's reset that is neither a buffer nor an inverter

set reference ""
foreach inst $core_registers {
    if {[string match {u_deskew.timebase*} [$inst getName]]} {
        set reference $inst
        break
    }
}
if {$reference eq ""} {
    error "SPARE: no deskew timebase register to find the core reset by"
}
set net [[$reference findITerm RESET_B] getNet]
set inverted 0
set reset_root $net
while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$driver getMaster] getName]]} {
        break
    }
    if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
        set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
    if {!$inverted} {
        set reset_root $net
    }
}
set core_reset_nets [buffer_tree $reset_root]
puts "SPARE: core reset tree of [llength $core_reset_nets] nets from [$reset_root getName]"

# The nearest net of a buffer tree with room for the loads asked, by its
# nearest pin. The scan enable nets near registers are mostly full, and the
# core reset reaches only the registers that have one, so the search is over
# the whole tree and its distance is reported.
proc tree_net_near {tree what x y count} {
    set best ""
    set best_distance 0
    foreach net $tree {
        if {[loads $net] + $count > $::env(SPARE_TIE_FANOUT)} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [center_of [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "SPARE: no $what net with room for $count more loads"
    }
    lappend ::spare_distances($what) [microns $best_distance]
    return $best
}

# the scan enable: the buffer tree below the port
set scan_enable_nets [buffer_tree [[$block findBTerm scan_en] getNet]]
puts "SPARE: scan enable tree of [llength $scan_enable_nets] nets"


# the branches that drive the core clock's ungated leaf buffers, and a leaf buffer of each
set branches {}
foreach inst $leaf_registers {
    set leaf [[$inst findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            dict set branches [[[$driver findITerm A] getNet] getName] $driver
        }
    }
}
puts "SPARE: [dict size $branches] branches drive the core clock's ungated leaves"

# A leaf buffer of the group's own, of the same cell as the leaf buffers of
# the nearest such branch with a load to spare, by its nearest pin.
proc clock_leaf_near {name x y} {
    set best ""
    set best_distance 0
    dict for {branch_name driver} $::branches {
        set branch [$::block findNet $branch_name]
        if {[loads $branch] >= $::env(SPARE_TIE_FANOUT)} {
            continue
        }
        foreach iterm [$branch getITerms] {
            lassign [center_of [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $branch
                set best_driver $driver
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "SPARE: no clock branch with a load to spare"
    }
    lappend ::spare_distances(clock) [microns $best_distance]
    set buffer [spare_cell ${name}_clock [[$best_driver getMaster] getName]]
    spare_connect [$buffer findITerm A] $best
    set clock [odb::dbNet_create $::block $::env(SPARE_PREFIX)${name}_clock_net]
    $clock setSigType CLOCK
    spare_connect [$buffer findITerm X] $clock
    lappend ::spare_clock_buffers $buffer
    return $clock
}

# Where the flow put a clock gate for the group ahead of the tree, with the
# group's flops on it, its test enable takes the nearest net of the scan
# enable tree.
proc clock_gate_of {name x y gate} {
    lassign [center_of $gate] gx gy
    lappend ::spare_distances(clock) [microns [expr {abs($gx - $x) + abs($gy - $y)}]]

    set clock [[$gate findITerm GCLK] getNet]
    spare_connect [$gate findITerm SCE] [tree_net_near $::scan_enable_nets "scan enable" $x $y 1]
    dict unset ::tree_gates [$gate getName]
    return $clock
}

# Both flops of a group join the chain, one after the other, behind the
# nearest core register whose output drives its successor's scan input directly.
proc join_chain {flops x y} {
    foreach entry [registers_near $x $y] {
        lassign $entry distance previous
        set previous_q [[$previous findITerm Q] getNet]
        foreach iterm [$previous_q getITerms] {
            if {[[$iterm getMTerm] getName] ne "SCD" || [lsearch -exact $flops [$iterm getInst]] >= 0} {
                continue
            }
            set held [$previous_q isDoNotTouch]
            $previous_q setDoNotTouch 0
            $iterm disconnect
            $previous_q setDoNotTouch $held
            set source $previous_q
            foreach flop $flops {
                spare_connect [$flop findITerm SCD] $source
                set source [[$flop findITerm Q] getNet]
                lappend ::spare_scan $flop
            }
            spare_connect $iterm $source
            lappend ::spare_distances(scan) [microns $distance]
            return $previous
        }
    }
    error "SPARE: no scan neighbour on the core clock"
}

# the place of a group: the free site nearest the middle of its bin's free sites
proc group_place {bin} {
    set x 0
    set y 0
    set count 0
    foreach filler [dict get $::fillers $bin] {
        lassign [center_of $filler] fx fy
        incr x $fx
        incr y $fy
        incr count
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set best ""
    set best_distance 0
    foreach filler [dict get $::fillers $bin] {
        lassign [center_of $filler] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $filler
            set best_distance $distance
        }
    }
    center_of $best
}

global_route -start_incremental

# the groups
set group_masters {}
foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] master count
    for {set index 0} {$index < $count} {incr index} {
        lappend group_masters $master
    }
}

set group_width 0.0
foreach master $group_masters {
    set group_width [expr {$group_width + [microns [[$db findMaster $master] getWidth]]}]
}
puts [format "SPARE: a group is %d cells, %.1f um of row" [llength $group_masters] $group_width]

# clock gates that the flow put in for the groups ahead of the tree
set tree_gates {}
if {$::env(SPARE_CLOCK_GATE) ne ""} {
    foreach inst [$block getInsts] {
        if {[string match $::env(SPARE_PREFIX)*_clock_gate [$inst getName]]} {
            dict set tree_gates [$inst getName] $inst
        }
    }
    puts "SPARE: [dict size $tree_gates] clock gates on the tree"
}

set group_places {}
set group_cells {}
foreach group $groups {
    lassign $group bin copy count
    lassign [split $bin ,] column row
    set name [format "%d_%d_%d" $column $row $copy]
    lassign [group_place $bin] x y
    if {$::env(SPARE_CLOCK_GATE) ne ""} {
        # the group stands by its clock gate
        lassign [center_of [$block findInst $::env(SPARE_PREFIX)${name}_clock_gate]] x y
    } elseif {$count > 1} {
        # the second group of a dense bin stands a quarter bin east of the first
        set x [expr {$x + int($::bin_width / 4) * ($copy == 0 ? -1 : 1)}]
        set x [expr {min(max($x, [$core xMin] + int($column * $::bin_width)), [$core xMin] + int(($column + 1) * $::bin_width) - 1)}]
    }
    dict set group_places $name [list $x $y]

    set cells {}
    set flops {}
    set tied {}
    set type_index {}
    foreach master $group_masters {
        regsub {^sg13g2_} $master {} type
        dict incr type_index $type
        set index [dict get $type_index $type]
        if {[string match sg13g2_sdf* $master] && $::env(SPARE_CLOCK_GATE) ne ""} {
            set cell [$block findInst $::env(SPARE_PREFIX)${name}_${type}_$index]
            if {$cell eq "NULL"} {
                error "SPARE: group $name has no flop ${type}_$index from the tree"
            }
            lappend flops $cell
            lappend tied [$cell findITerm D]
            continue
        }
        set cell [spare_cell ${name}_${type}_$index $master]
        lappend cells $cell
        if {[string match sg13g2_sdf* $master]} {
            lappend flops $cell
            lappend tied [$cell findITerm D]
            continue
        }
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && $master ne "sg13g2_antennanp"} {
                lappend tied $iterm
            }
        }
    }

    # the group's clock gate from the tree
    set gate ""
    if {$::env(SPARE_CLOCK_GATE) ne ""} {
        set gate [$block findInst $::env(SPARE_PREFIX)${name}_clock_gate]
        if {$gate eq "NULL"} {
            error "SPARE: group $name has no clock gate from the tree"
        }
    }

    # tie cells, at most the fanout limit each
    set ties [expr {([llength $tied] + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set cell [spare_cell ${name}_tie_$tie $::env(SPARE_TIE)]
        lappend cells $cell
        set net [odb::dbNet_create $block $::env(SPARE_PREFIX)${name}_tie_${tie}_net]
        [$cell findITerm L_LO] connect $net
        spare_touch $net
        set share [expr {([llength $tied] + $ties - 1) / $ties}]
        foreach iterm [lrange $tied [expr {$tie * $share}] [expr {($tie + 1) * $share - 1}]] {
            $iterm connect $net
        }
    }

    # the flops: clock leaf, core reset, scan enable and chain
    set clock [expr {$gate eq "" ? [clock_leaf_near $name $x $y] : [clock_gate_of $name $x $y $gate]}]
    set reset [tree_net_near $core_reset_nets "core reset" $x $y [llength $flops]]
    foreach flop $flops {
        if {[[$flop findITerm CLK] getNet] ne $clock} {
            spare_connect [$flop findITerm CLK] $clock
        }
        spare_connect [$flop findITerm RESET_B] $reset
        spare_connect [$flop findITerm SCE] [tree_net_near $scan_enable_nets "scan enable" $x $y 1]
        set q [odb::dbNet_create $block [$flop getName]_q]
        [$flop findITerm Q] connect $q
        spare_touch $q
    }

    # The gate's enable is the first flop's output, which the core reset
    # clears and its tied data input keeps at 0, so the gate stays shut
    # outside shift. A tied enable would leave the timer no clock through
    # the gate in any mode, and the chain hops behind the flops untimed.
    if {$gate ne ""} {
        spare_connect [$gate findITerm GATE] [[[lindex $flops 0] findITerm Q] getNet]
    }
    set previous [join_chain $flops $x $y]
    puts [format "SPARE: group %s at %.1f, %.1f um, %d cells and %d ties, flops on %s after %s" $name \
        [microns $x] [microns $y] [llength $group_masters] $ties [$clock getName] [$previous getName]]

    dict set group_cells $name [concat $cells [expr {$gate eq "" ? [lindex $::spare_clock_buffers end] : {}}]]
}
if {[dict size $tree_gates]} {
    error "SPARE: clock gates without a group: [dict keys $tree_gates]"
}

puts "SPARE: [llength $::spare_cells] new cells, [dict size $::spare_touched] nets touched"
foreach what [lsort [array names ::spare_distances]] {
    set distances [lsort -real $::spare_distances($what)]
    puts [format "SPARE: %s nets at %.0f um from their group at most, %.0f um in the median" $what \
        [lindex $distances end] [lindex $distances [expr {[llength $distances] / 2}]]]
}

# the chain that a register is in, from its scan output forward to a port,
# through buffers, delay cells and inverter pairs on the way
proc next_on_chain {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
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

proc chain_of {inst} {
    for {set step 0} {$step < 10000} {incr step} {
        set next [next_on_chain [[$inst findITerm Q] getNet]]
        if {$next eq ""} {
            error "SPARE: the scan path from [$inst getName] ends"
        }
        if {[lindex $next 0] eq "port"} {
            return [lindex $next 1]
        }
        set inst [lindex $next 1]
    }
    error "SPARE: the scan path does not end"
}

# chain lengths after the spare flops
set added {}
foreach flop $::spare_scan {
    dict incr added [chain_of $flop]
}
set channel [open $::env(SPARE_CHAIN_START)]
set lines [regexp -all -inline -line {^scan chain \d+: \d+ flops.*$} [read $channel]]
close $channel
set channel [open $::env(SPARE_CHAIN_REPORT) w]
foreach line $lines {
    regexp {^scan chain (\d+): (\d+) flops(.*)$} $line -> index length rest
    if {[dict exists $added $index]} {
        incr length [dict get $added $index]
    }
    puts $channel "scan chain $index: $length flops$rest"
}
close $channel
dict for {index more} $added {
    puts "SPARE: chain $index is $more registers longer"
}

# Free sites for each group: the runs of abutting fillers in its bin, nearest
# first and the same row preferred, until the group's cells pack into them,
# widest first. The legalizer then only snaps them to the sites.
proc filler_runs {bin} {
    set rows {}
    foreach filler [dict get $::fillers $bin] {
        set box [$filler getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $filler]
    }
    set runs {}
    dict for {y entries} $rows {
        set run {}
        set end ""
        foreach entry [lsort -integer -index 0 $entries] {
            lassign $entry x0 x1 filler
            if {$end ne "" && $x0 != $end} {
                lappend runs [list $y $run]
                set run {}
            }
            lappend run $filler
            set end $x1
        }
        lappend runs [list $y $run]
    }
    return $runs
}

# first-fit packing of widths into runs, widest first: the run index of each, or nothing
proc pack {widths runs} {
    set used [lrepeat [llength $runs] 0]
    set places {}
    foreach width $widths {
        set placed 0
        for {set index 0} {$index < [llength $runs]} {incr index} {
            if {[lindex $used $index] + $width <= [lindex $runs $index]} {
                lappend places [list $index [lindex $used $index]]
                lset used $index [expr {[lindex $used $index] + $width}]
                set placed 1
                break
            }
        }
        if {!$placed} {
            return {}
        }
    }
    return $places
}

# the cells packed into the free sites of a bin nearest a point
proc place_near {cells x y what} {
    set bin [bin_of $x $y]
    set cells [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells]
    set widths [lmap cell $cells {[$cell getMaster] getWidth}]

    set candidates {}
    foreach run [filler_runs $bin] {
        lassign $run row_y run_fillers
        set first [[lindex $run_fillers 0] getBBox]
        set last [[lindex $run_fillers end] getBBox]
        set middle [expr {([$first xMin] + [$last xMax]) / 2}]
        lappend candidates [list [expr {abs($middle - $x) + 4 * abs($row_y - $y)}] [$first xMin] $row_y \
            [expr {[$last xMax] - [$first xMin]}] $run_fillers]
    }
    set chosen {}
    set places {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lappend chosen $candidate
        set places [pack $widths [lmap run $chosen {lindex $run 3}]]
        if {[llength $places]} {
            break
        }
    }
    if {![llength $places]} {
        error "SPARE: the free sites of bin $bin do not hold $what"
    }

    foreach run $chosen {
        foreach filler [lindex $run 4] {
            dict set ::fillers $bin [lsearch -all -inline -not -exact [dict get $::fillers $bin] $filler]
        }
    }
    foreach cell $cells place $places {
        lassign $place index offset
        lassign [lindex $chosen $index] distance run_x run_y width run_fillers
        $cell setOrient [[lindex $run_fillers 0] getOrient]
        $cell setLocation [expr {$run_x + $offset}] $run_y
        $cell setPlacementStatus PLACED
    }
    foreach run $chosen {
        foreach filler [lindex $run 4] {
            odb::dbInst_destroy $filler
            incr ::removed_fillers
        }
    }
}

set removed_fillers 0
dict for {name place} $group_places {
    lassign $place x y
    place_near [dict get $group_cells $name] $x $y "group $name"
}

puts "SPARE: $removed_fillers fillers taken out"

# The new cells are legalized with every cell of the start locked, and only
# the nets that they touch are routed again, after which the wires are extracted.
proc spare_route {cells nets} {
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

    extract_wires $::env(SPARE_SPEF)
    read_extracted_parasitics $::env(SPARE_SPEF) $::scenes
}

set drc_report $::env(REPORTS)/spare_drc.rpt
spare_route $::spare_cells [dict values $::spare_touched]
puts [format "SPARE routed: setup WNS %.3f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
    [corner_slack max slow] [corner_slack min fast]]

# Hold repair on the new scan hops while any misses, with buffers alone.
proc spare_misses {} {
    expr {[corner_slack max slow] < 0 || [corner_slack min fast] < $::env(HOLD_MARGIN)}
}

set repair_rounds 0
while {$repair_rounds < $::env(SPARE_REPAIR_ROUNDS) && [spare_misses]} {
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

    # cells of the start are held, so that repair neither resizes nor moves them
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_masters [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    if {[corner_slack max slow] < 0} {
        repair_timing -setup -sequence buffer -skip_cell_moves
    }
    if {[corner_slack min fast] < $::env(HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -skip_cell_moves
    }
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
    set touched {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $pins $name] ||
                [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]])} {
            lappend touched $net
        }
    }
    spare_route $changed $touched
    puts [format "SPARE repair round %d: %d new or resized cells, %d nets routed again; setup WNS %.3f ns, hold WNS %.3f ns" \
        $repair_rounds [llength $changed] [llength $touched] [corner_slack max slow] [corner_slack min fast]]
}
puts "SPARE: $repair_rounds repair rounds of at most $::env(SPARE_REPAIR_ROUNDS)"

set setup_routed [corner_slack max slow]
set hold_routed [corner_slack min fast]
set antennas [check_antennas -report_file $::env(REPORTS)/spare_antennas.rpt]

write_db $::env(SPARE_DB)
write_def $::env(SPARE_DEF)
stage_report spare

if {[info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne ""} {
    source $::env(SPARE_CASE)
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
set resized 0
set changed_names {}
foreach {name location} $start_places {
    if {[string match sg13g2_fill_* [dict get $start_masters $name]]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[$inst getLocation] ne $location} {
        incr moved
        lappend changed_names $name
    } elseif {[[$inst getMaster] getName] ne [dict get $start_masters $name]} {
        incr resized
        lappend changed_names $name
    }
}
result placement [expr {$moved == 0 && $removed == 0 && $resized == 0}] \
    "$moved cells of the start moved, $removed removed, $resized resized, fillers aside [lrange $changed_names 0 3]"
if {![file exists $drc_report]} {
    result routing 0 "the router wrote no report"
} else {
    set lines [llength [regexp -all -inline -line {\S.*$} [read [set channel [open $drc_report]]]]]
    close $channel
    result routing [expr {$lines == 0}] "$lines lines of violations in spare_drc.rpt"
}
result antennas [expr {$antennas == 0}] "$antennas violations"
result setup [expr {$setup_routed >= 0}] [format "slow corner WNS %.3f ns, %.3f ns at the start" $setup_routed $setup_start]
result hold [expr {$hold_routed >= $::env(HOLD_MARGIN)}] \
    [format "fast corner WNS %.3f ns against the margin of %.3f ns, %.3f ns at the start" $hold_routed $::env(HOLD_MARGIN) $hold_start]
if {$failed} {
    error "SPARE: $failed results failed"
}
