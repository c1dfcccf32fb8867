# The spare groups' clock gates and flops, put in before the clock tree so
# that the tree builder balances the flops behind their gates as it does the
# RTL's. Their bins follow the spare stage's rule on the placed layout, where
# a bin's rows stand for its standard cells and free sites. The spare stage
# later gives each gate its enable and test enable, and the flops their
# data, reset, scan enable and chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bins_x [expr {int(ceil([$core dx] / double($::env(SPARE_BIN) * $dbu)))}]
set bins_y [expr {int(ceil([$core dy] / double($::env(SPARE_BIN) * $dbu)))}]
set bin_width [expr {[$core dx] / double($bins_x)}]
set bin_height [expr {[$core dy] / double($bins_y)}]

proc gate_bin_of {x y} {
    set column [expr {min($::bins_x - 1, max(0, int(($x - [$::core xMin]) / $::bin_width)))}]
    set row [expr {min($::bins_y - 1, max(0, int(($y - [$::core yMin]) / $::bin_height)))}]
    return $column,$row
}

# row area, its middle and the registers of each bin
set row_area {}
set row_x {}
set row_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set column 0} {$column < $bins_x} {incr column} {
        set x0 [expr {max([$box xMin], [$core xMin] + int($column * $bin_width))}]
        set x1 [expr {min([$box xMax], [$core xMin] + int(($column + 1) * $bin_width))}]
        if {$x1 <= $x0} {
            continue
        }
        set bin [gate_bin_of $x0 [$box yMin]]
        set area [expr {double($x1 - $x0) * [$box dy] / $dbu / $dbu}]
        dict set row_area $bin [expr {([dict exists $row_area $bin] ? [dict get $row_area $bin] : 0.0) + $area}]
        dict set row_x $bin [expr {([dict exists $row_x $bin] ? [dict get $row_x $bin] : 0.0) + $area * ($x0 + $x1) / 2.0}]
        dict set row_y $bin [expr {([dict exists $row_y $bin] ? [dict get $row_y $bin] : 0.0) + $area * [$box yMin]}]
    }
}
set registers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict incr registers [gate_bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

set master [[ord::get_db] findMaster $::env(SPARE_CLOCK_GATE)]
set flop_master sg13g2_sdfrbpq_1
set flop_master [[ord::get_db] findMaster $flop_master]
set root [[$block findBTerm core_clk] getNet]
set bin_area [expr {$bin_width * $bin_height / $dbu / $dbu}]
set gates 0
for {set row 0} {$row < $bins_y} {incr row} {
    for {set column 0} {$column < $bins_x} {incr column} {
        set bin $column,$row
        if {![dict exists $row_area $bin] || [dict get $row_area $bin] < $::env(SPARE_BIN_MIN_ROWS) * $bin_area} {
            continue
        }
        set count [expr {[dict exists $registers $bin] && [dict get $registers $bin] >= $::env(SPARE_DENSE_REGISTERS) ? 2 : 1}]
        set x [expr {round([dict get $row_x $bin] / [dict get $row_area $bin])}]
        set y [expr {round([dict get $row_y $bin] / [dict get $row_area $bin])}]
        for {set copy 0} {$copy < $count} {incr copy} {
            # the second group of a dense bin stands a quarter bin east of the first
            set gate_x [expr {$count > 1 ? $x + int($bin_width / 4) * ($copy == 0 ? -1 : 1) : $x}]
            set gate [odb::dbInst_create $block $master [format "%s%d_%d_%d_clock_gate" $::env(SPARE_PREFIX) $column $row $copy]]
            $gate setLocation $gate_x $y
            $gate setPlacementStatus PLACED
            [$gate findITerm CLK] connect $root
            set gated [odb::dbNet_create $block [format "%s%d_%d_%d_clock_net" $::env(SPARE_PREFIX) $column $row $copy]]
            $gated setSigType CLOCK
            [$gate findITerm GCLK] connect $gated
            foreach index {1 2} {
                set flop [odb::dbInst_create $block $flop_master \
                    [format "%s%d_%d_%d_%s_%d" $::env(SPARE_PREFIX) $column $row $copy [string map {sg13g2_ {}} [$flop_master getName]] $index]]
                $flop setLocation [expr {$gate_x + $index * [$master getWidth]}] $y
                $flop setPlacementStatus PLACED
                [$flop findITerm CLK] connect $gated
            }
            incr gates
        }
    }
}
puts "spare clock gates: $gates on the core clock ahead of its tree, each with two flops"
