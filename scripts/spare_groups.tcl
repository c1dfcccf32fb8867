# the spare groups of a final DEF against the bin rule and the group's contents
# (specification, Spare cells)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(GROUPS_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set failed 0

proc result {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failed
    }
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# the group's contents
set wanted {}
set group_size 0
foreach entry $::env(SPARE_GROUP) {
    lassign [split $entry :] master count
    dict set wanted $master $count
    incr group_size $count
}

# bins
set core [$block getCoreArea]
set bins_x [expr {int(ceil([$core dx] / double($::env(SPARE_BIN) * $dbu)))}]
set bins_y [expr {int(ceil([$core dy] / double($::env(SPARE_BIN) * $dbu)))}]
set bin_width [expr {[$core dx] / double($bins_x)}]
set bin_height [expr {[$core dy] / double($bins_y)}]

proc bin_of {x y} {
    set column [expr {min($::bins_x - 1, max(0, int(($x - [$::core xMin]) / $::bin_width)))}]
    set row [expr {min($::bins_y - 1, max(0, int(($y - [$::core yMin]) / $::bin_height)))}]
    return $column,$row
}

# standard cells, free sites and registers of each bin, the spares aside,
# and the spares by group
set cell_area {}
set registers {}
set groups {}
set spare_count {}
set ties {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set name [$inst getName]
    if {[regexp "^${prefix}(\\d+)_(\\d+)_(\\d+)_(.*)$" $name -> column row copy rest]} {
        if {[string match tie_* $rest]} {
            dict lappend ties $column,$row,$copy $inst
            continue
        }
        if {$rest eq "clock"} {
            continue
        }
        if {$rest eq "clock_gate"} {
            dict set gates $column,$row,$copy $inst
            continue
        }
        dict lappend groups $column,$row,$copy $inst
        dict incr spare_count [$master getName]
    } else {
        if {[string match sg13g2_sdf* [$master getName]]} {
            dict incr registers [bin_of $x $y]
        }
    }
    dict set cell_area [bin_of $x $y] [expr {([dict exists $cell_area [bin_of $x $y]] ? [dict get $cell_area [bin_of $x $y]] : 0.0) + \
        [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# every bin with rows gets its groups, each group whole and in its bin
set bin_area [expr {[microns $bin_width] * [microns $bin_height]}]
set margin [expr {20 * $dbu}]
set missing {}
set incomplete {}
set astray {}
set needed 0
set report [open $::env(GROUPS_REPORT) w]
for {set row [expr {$bins_y - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $bins_x} {incr column} {
        set bin $column,$row
        set area [expr {[dict exists $cell_area $bin] ? [dict get $cell_area $bin] : 0.0}]
        set dense [expr {[dict exists $registers $bin] && [dict get $registers $bin] >= $::env(SPARE_DENSE_REGISTERS)}]
        set want [expr {$area < $::env(SPARE_BIN_MIN_ROWS) * $bin_area ? 0 : ($dense ? 2 : 1)}]
        incr needed $want
        set whole 0
        for {set copy 0} {$copy < 2} {incr copy} {
            set key $column,$row,$copy
            if {![dict exists $groups $key]} {
                continue
            }
            set have {}
            foreach inst [dict get $groups $key] {
                dict incr have [[$inst getMaster] getName]
                set box [$inst getBBox]
                if {[$box xMax] < [$core xMin] + $column * $bin_width - $margin ||
                    [$box xMin] > [$core xMin] + ($column + 1) * $bin_width + $margin ||
                    [$box yMax] < [$core yMin] + $row * $bin_height - $margin ||
                    [$box yMin] > [$core yMin] + ($row + 1) * $bin_height + $margin} {
                    lappend astray [$inst getName]
                }
            }
            set ok 1
            dict for {master count} $wanted {
                if {![dict exists $have $master] || [dict get $have $master] != $count} {
                    set ok 0
                }
            }
            if {$ok} {
                incr whole
            } else {
                lappend incomplete $key
            }
        }
        if {$whole < $want} {
            lappend missing $bin
        }
        append line [format " %d/%d" $whole $want]
    }
    puts $report $line
}

# each tie drives at most the fanout limit, and every input of a group is tied
set overloaded 0
set open_inputs 0
dict for {key cells} $groups {
    foreach inst $cells {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK RESET_B SCE SCD}} {
                if {[$iterm getNet] eq "NULL"} {
                    incr open_inputs
                }
                continue
            }
            set net [$iterm getNet]
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [[$other getInst] getMaster]
                    }
                }
            }
            if {$driver eq "" || [$driver getName] ne $::env(SPARE_TIE)} {
                incr open_inputs
            } elseif {[llength [$net getITerms]] - 1 > $::env(SPARE_TIE_FANOUT)} {
                incr overloaded
            }
        }
    }
}

# where the flops sit behind a clock gate of the group's own, its enable is
# the group's first flop's output, which a tie holds at 0 through its data
# input, its test enable is connected and it clocks both flops
set gate_master [expr {[info exists ::env(SPARE_CLOCK_GATE)] ? $::env(SPARE_CLOCK_GATE) : ""}]
set bad_gates {}
dict for {key cells} $groups {
    set flops {}
    foreach inst $cells {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    if {$gate_master eq ""} {
        if {[dict exists $gates $key]} {
            lappend bad_gates $key
        }
        continue
    }
    if {![dict exists $gates $key]} {
        lappend bad_gates $key
        continue
    }
    set gate [dict get $gates $key]
    set enable [[$gate findITerm GATE] getNet]
    set first [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] 0]
    set tied 0
    if {$enable ne "NULL" && $first ne "" && $enable eq [[$first findITerm Q] getNet]} {
        set data [[$first findITerm D] getNet]
        if {$data ne "NULL"} {
            foreach other [$data getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::env(SPARE_TIE)} {
                    set tied 1
                }
            }
        }
    }
    set gated [[$gate findITerm GCLK] getNet]
    set clocked [expr {$gated ne "NULL"}]
    foreach flop $flops {
        if {[[$flop findITerm CLK] getNet] ne $gated} {
            set clocked 0
        }
    }
    if {[[$gate getMaster] getName] ne $gate_master || !$tied || !$clocked || [[$gate findITerm SCE] getNet] eq "NULL"} {
        lappend bad_gates $key
    }
}

set total 0
puts $report ""
dict for {master count} $spare_count {
    puts $report [format "%-20s %5d" $master $count]
    incr total $count
}
puts $report [format "%-20s %5d" total $total]
close $report

result groups [expr {[llength $missing] == 0 && [llength $incomplete] == 0}] \
    "[dict size $groups] groups for $needed wanted in ${bins_x} x ${bins_y} bins; [llength $incomplete] incomplete, bins short of a group: [lrange $missing 0 5]"
result places [expr {[llength $astray] == 0}] "[llength $astray] spare cells outside their bin: [lrange $astray 0 3]"
result ties [expr {$open_inputs == 0 && $overloaded == 0}] \
    "$open_inputs spare inputs neither tied nor connected, $overloaded tied over the fanout limit of $::env(SPARE_TIE_FANOUT)"
result gates [expr {[llength $bad_gates] == 0}] [expr {$gate_master eq "" ? \
    "no group has a clock gate, as asked, [llength $bad_gates] have one" : \
    "[expr {[dict size $groups] - [llength $bad_gates]}] of [dict size $groups] groups clock their flops through a $gate_master whose enable is their first flop, held at 0, and whose test enable is connected: [lrange $bad_gates 0 3]"}]
set counts {}
dict for {master count} $spare_count {
    lappend counts "$master $count"
}
result counts [expr {$total == [dict size $groups] * $group_size}] "$total spare cells in all: [join $counts {, }]"
if {$failed} {
    error "$failed results failed"
}
