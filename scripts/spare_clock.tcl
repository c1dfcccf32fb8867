# clock arrival of each spare flop against the registers of its own bin
# (design review DR-67), a report with no verdict

set corner $::env(CHECK_CORNER)
set mode func
source scripts/load_corner.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set bins_x [expr {int(ceil([$core dx] / double($::env(SPARE_BIN) * [$block getDbUnitsPerMicron])))}]
set bins_y [expr {int(ceil([$core dy] / double($::env(SPARE_BIN) * [$block getDbUnitsPerMicron])))}]
set bin_width [expr {[$core dx] / double($bins_x)}]
set bin_height [expr {[$core dy] / double($bins_y)}]

# midway arrival of every core_clk register, by bin
set bins {}
set spares {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [clock_latency $pin] clock edge early late
    set box [$inst getBBox]
    set column [expr {min($bins_x - 1, int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin_width))}]
    set row [expr {min($bins_y - 1, int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin_height))}]
    set arrival [expr {($early + $late) / 2.0}]
    if {[string match $::env(SPARE_PREFIX)* $name]} {
        lappend spares [list $name $column,$row $arrival]
    } else {
        dict lappend bins $column,$row $arrival
    }
}

set report [open $::env(CHECK_REPORT) w]
set differences {}
foreach entry $spares {
    lassign $entry name bin arrival
    if {![dict exists $bins $bin]} {
        puts $report [format "%-36s %-6s %7.3f ns, no core_clk register in its bin" $name $bin $arrival]
        continue
    }
    set values [dict get $bins $bin]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set difference [expr {$arrival - $mean}]
    lappend differences $difference
    puts $report [format "%-36s %-6s %7.3f ns, bin mean %7.3f ns over %4d registers, %+7.3f ns" \
        $name $bin $arrival $mean [llength $values] $difference]
}
set sorted [lsort -real $differences]
set line [format "spare flops, %s corner: %d against their bin, arrival %+.3f to %+.3f ns from the bin mean, median %+.3f ns" \
    $corner [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
puts $report $line
puts $line
close $report
