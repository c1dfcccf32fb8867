# the placed design and the flow's settings against the floorplan and scan targets
# of the specification (Targets; plan, Floorplan and Scan)

set target_utilization 52.0
set target_aspect 1.6
# outlines frozen at RTL freeze: release 1.0's, which releases 1.1 and 1.3
# keep, and the split derivative's
if {$::env(MACRO_PLACEMENT) eq "split"} {
    set frozen_die {0 0 2452.32 1546.02}
    set frozen_core {10.08 11.34 2442.24 1534.68}
} else {
    set frozen_die {0 0 2303.52 1451.52}
    set frozen_core {10.08 11.34 2293.44 1440.18}
}
set target_halo 40.0
set target_chains 8
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layers {Metal1 Metal5 TopMetal1}
set max_fanout 8

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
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

proc um {dbu} {
    expr {double($dbu) / $::units}
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc same_box {box frozen} {
    foreach value $box target $frozen {
        if {![string is double -strict $value] || abs($value - $target) > 0.001} {
            return 0
        }
    }
    return 1
}

proc box_of {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# settings
result settings-utilization [expr {$::env(CORE_UTILIZATION) == $target_utilization}] "CORE_UTILIZATION $::env(CORE_UTILIZATION)"
result settings-die [same_box $::env(DIE_AREA) $frozen_die] "DIE_AREA $::env(DIE_AREA)"
result settings-core [same_box $::env(CORE_AREA) $frozen_core] "CORE_AREA $::env(CORE_AREA)"
result settings-halo [expr {$::env(MACRO_HALO) >= $target_halo}] "MACRO_HALO $::env(MACRO_HALO)"
result settings-chains [expr {$::env(SCAN_CHAINS) == $target_chains}] "SCAN_CHAINS $::env(SCAN_CHAINS)"
set low [lsearch $signal_layers $::env(MIN_ROUTING_LAYER)]
set high [lsearch $signal_layers $::env(MAX_ROUTING_LAYER)]
result settings-layers [expr {$low >= 0 && $high == [llength $signal_layers] - 1}] \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set low_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
result database-layers [expr {[$block getMinRoutingLayer] == $low_level && [$block getMaxRoutingLayer] == $high_level}] \
    "routing levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"

# outline and utilization
set core [$block getCoreArea]
set core_box [box_of $core]
set die_box [box_of [$block getDieArea]]
result outline-die [same_box [lmap value $die_box {um $value}] $frozen_die] \
    [format "die %.2f x %.2f um" [um [expr {[lindex $die_box 2] - [lindex $die_box 0]}]] \
        [um [expr {[lindex $die_box 3] - [lindex $die_box 1]}]]]
result outline-core [same_box [lmap value $core_box {um $value}] $frozen_core] \
    [format "core at %.2f %.2f to %.2f %.2f um" {*}[lmap value $core_box {um $value}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
result aspect [expr {abs($aspect - $target_aspect) < 0.01}] [format "core %.1f x %.1f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]

set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
    result start-utilization 0 "the floorplan recorded no utilization"
} else {
    set start [$property getValue]
    set band $::env(UTILIZATION_TOLERANCE)
    result start-utilization [expr {abs($start - $target_utilization) <= $band}] \
        [format "%.1f%% at the floorplan, within %.1f points" $start $band]
}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "NOTE placed utilization %.1f%%" [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]

# macros: orientation, inside the core, halos clear of cells and of other macros
set halo [expr {round($target_halo * $units)}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set bad_orientation {}
set outside {}
foreach macro $macros {
    if {[$macro getOrient] ni {R0 MX}} {
        lappend bad_orientation "[$macro getName] [$macro getOrient]"
    }
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
        lappend outside [$macro getName]
    }
}
result macro-orientation [expr {[llength $bad_orientation] == 0}] \
    [expr {[llength $bad_orientation] ? [join $bad_orientation ", "] : "[llength $macros] macros in R0 or MX"}]
result macro-inside [expr {[llength $outside] == 0}] [expr {[llength $outside] ? [join $outside ", "] : "all inside the core"}]

set intruders {}
foreach macro $macros {
    lassign [box_of [$macro getBBox]] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach other $macros {
        if {$other ne $macro && [overlaps $keepout [box_of [$other getBBox]]]} {
            lappend intruders "[$other getName] in the halo of [$macro getName]"
        }
    }
    foreach cell $cells {
        if {[overlaps $keepout [box_of [$cell getBBox]]]} {
            lappend intruders "[$cell getName] in the halo of [$macro getName]"
        }
    }
}
result macro-halo [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] intrusions, first [lindex $intruders 0]" : "halos of $target_halo um clear"}]

# pins by side
set die [$block getDieArea]
proc side_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}

proc pin_y {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name has no pin"
        continue
    }
    set side [side_of $bterm]
    if {[regexp {^lane[0-3]_} $name] || [regexp {^scan_(in|out)\[[0-3]\]$} $name]} {
        set expected west
    } elseif {[string match traj_* $name]} {
        set expected north
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$box xMax] > ([$die xMin] + [$die xMax]) / 2} {
            lappend misplaced "$name east of the middle"
        }
    } elseif {[string match flush_* $name] || [string match pwr_* $name]} {
        set expected east
    } elseif {$name in {core_clk core_rst_n scan_en test_mode} || [regexp {^scan_(in|out)\[[4-7]\]$} $name]} {
        set expected south
    } elseif {[$bterm getSigType] in {POWER GROUND}} {
        continue
    } else {
        set expected "no side"
    }
    if {$side ne $expected} {
        lappend misplaced "$name on $side, not $expected"
    }
}
result pin-sides [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "every port on its side"}]

set order_faults {}
set previous_top {}
for {set lane 0} {$lane < 4} {incr lane} {
    set data_y {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend data_y [pin_y "lane${lane}_data\[$bit\]"]
    }
    set data_y [lsort -integer $data_y]
    set clock_y [pin_y lane${lane}_clk]
    set below 0
    foreach y $data_y {
        if {$y < $clock_y} {
            incr below
        }
    }
    if {$below != 4} {
        lappend order_faults "lane${lane}_clk has $below data pins below it"
    }
    if {$previous_top ne "" && [lindex $data_y end] > $previous_top} {
        lappend order_faults "lane $lane above lane [expr {$lane - 1}]"
    }
    set previous_top [lindex $data_y 0]
}
result lane-pin-order [expr {[llength $order_faults] == 0}] \
    [expr {[llength $order_faults] ? [join $order_faults ", "] : "lane 0 at the top, each clock between its nibbles"}]

# scan chains, traced from each scan input through buffers to the scan output
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc clock_port {inst} {
    set inversions 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        switch -glob -- [[$cell getMaster] getName] {
            sg13g2_inv_*   { incr inversions; set net [[$cell findITerm A] getNet] }
            sg13g2_buf_*   { set net [[$cell findITerm A] getNet] }
            sg13g2_slgcp_* { set net [[$cell findITerm CLK] getNet] }
            default        { return [list none 0] }
        }
    }
    return [list none 0]
}

# the scan path from a net to the next scan input or to a scan output port
proc next_in_chain {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL" && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chain_faults {}
set chained 0
set seen [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set expected_clock [expr {$chain < 4 ? "lane${chain}_clk" : "core_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "chain $chain has no scan input"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last {}
    set rising_seen 0
    set ended {}
    while {1} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain forks or stops after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set ended $object
            break
        }
        if {[dict exists $seen $object]} {
            lappend chain_faults "chain $chain loops at [$object getName]"
            break
        }
        dict set seen $object $chain
        lassign [clock_port $object] port inversions
        if {$port ne $expected_clock} {
            lappend chain_faults "chain $chain holds [$object getName] on $port"
        }
        if {$inversions % 2 == 0} {
            set rising_seen 1
        } elseif {$rising_seen} {
            lappend chain_faults "chain $chain has falling-edge [$object getName] behind a rising-edge flop"
        }
        incr length
        set last $object
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain stops at [$object getName]"
            break
        }
    }
    if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $ended"
    }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
        lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
    }
    if {$length == 0} {
        lappend chain_faults "chain $chain is empty"
    }
    incr chained $length
    puts "NOTE chain $chain: $length flops on $expected_clock"
}
if {$chained != $scan_flops} {
    lappend chain_faults "[expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
}
result scan-chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] ", "] : "$target_chains chains, $chained flops, each in one domain"}]

# scan enable reaches every flop uninverted through buffers and inverter pairs,
# no net over the fanout limit
set enable_faults {}
set reached 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCE" && [$inst findITerm SCD] ne "NULL"} {
            incr reached
            if {$inversions % 2} {
                lappend enable_faults "[$inst getName] sees scan_en inverted"
            }
        } elseif {[string match sg13g2_buf_* $master]} {
            lappend pending [list [[$inst findITerm X] getNet] $inversions]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
    }
    if {$loads > $max_fanout} {
        lappend enable_faults "[$net getName] drives $loads pins"
    }
}
if {$reached != $scan_flops} {
    lappend enable_faults "scan_en reaches $reached of $scan_flops flops"
}
result scan-enable [expr {[llength $enable_faults] == 0}] \
    [expr {[llength $enable_faults] ? [join [lrange $enable_faults 0 2] ", "] : "buffered, at most $max_fanout loads a net"}]

# power grid: layers, pins on TopMetal1, Metal5 straps across every memory
set grid_faults {}
set straps {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend grid_faults "no net $name"
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                set via [expr {$via ne "NULL" ? $via : [$box getBlockVia]}]
                foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                    if {[$layer getName] eq "TopMetal2"} {
                        lappend grid_faults "$name via on TopMetal2"
                    }
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $grid_layers} {
                lappend grid_faults "$name wire on $layer"
            } elseif {$layer eq "Metal5" && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps [list $name [box_of $box]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend grid_faults "$name pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {[llength [$net getBTerms]] == 0} {
        lappend grid_faults "$name has no pin"
    }
}
foreach macro $macros {
    set box [box_of [$macro getBBox]]
    foreach name {VDD VSS} {
        set crossing 0
        foreach strap $straps {
            lassign $strap net strap_box
            if {$net eq $name && [overlaps $box $strap_box]} {
                incr crossing
            }
        }
        if {$crossing == 0} {
            lappend grid_faults "no $name strap on Metal5 across [$macro getName]"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni $signal_layers} {
                    lappend grid_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
result power-grid [expr {[llength $grid_faults] == 0}] \
    [expr {[llength $grid_faults] ? [join [lrange $grid_faults 0 4] ", "] : "rails, Metal5 across every memory, TopMetal1 straps and pins"}]

puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
