source flow/setup.tcl
source flow/scan.tcl
source flow/report.tcl

read_db $::env(PLACE_DB)
read_modes {slow fast}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# sinks that a release adds to the core clock, so that the tree balances them
if {$::env(CLOCK_TREE_SINKS) ne ""} {
    source $::env(CLOCK_TREE_SINKS)
}

# core clock trunk: strong buffers placed from the south pin, north and then
# across to the middle of the clock's loads, so that the tree starts among
# its registers and not at the edge
set port [$block findBTerm core_clk]
set root [$port getNet]
set loads [input_iterms $root]
set sum_x 0
set sum_y 0
foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [center_of [$iterm getInst]] x y
    }
    incr sum_x $x
    incr sum_y $y
}
set end_x [expr {$sum_x / [llength $loads]}]
set end_y [expr {$sum_y / [llength $loads]}]

set pin [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set start_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set start_y [$core yMin]
set length [expr {abs($end_y - $start_y) + abs($end_x - $start_x)}]
set stages [expr {int(ceil(double($length) / ($::env(CLOCK_TRUNK_STEP) * $units)))}]

set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set net $root
for {set stage 0} {$stage <= $stages} {incr stage} {
    set way [expr {$length * $stage / $stages}]
    if {$way <= abs($end_y - $start_y)} {
        set x $start_x
        set y [expr {$start_y + ($end_y > $start_y ? $way : -$way)}]
    } else {
        set across [expr {$way - abs($end_y - $start_y)}]
        set x [expr {$start_x + ($end_x > $start_x ? $across : -$across)}]
        set y $end_y
    }
    set buffer [odb::dbInst_create $block $master core_clk_trunk_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block core_clk_trunk_net_$stage]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
global_connect
detailed_placement
puts [format "core clock trunk: %d %s from (%.0f, %.0f) to (%.0f, %.0f) um" [expr {$stages + 1}] \
    $::env(CLOCK_TRUNK_CELL) [microns $start_x] [microns $start_y] [microns $end_x] [microns $end_y]]

if {[llength $::env(MEMORY_READ_LEAD)]} {
    source flow/read_lead.tcl
}

# the tree builder keeps the trunk, which is dont_touch, and balances the
# gated branches against the free ones. Given the trunk end as the net to
# start from, it would leave every clock gate unbalanced.
clock_tree_synthesis -root_buf $::env(CLOCK_TRUNK_CELL) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_size $::env(TIE_FANOUT) {*}$::env(CLOCK_TREE_OPTIONS)
report_cts

if {$::env(MEMORY_READ_ROUNDS) > 0} {
    source flow/read_clock.tcl
}

# timing repair against the port budgets that the tree now sets, at both corners
read_modes_after_tree
estimate_parasitics -placement
repair_design {*}[wire_limit]
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect

write_db $::env(CTS_DB)
write_def $::env(CTS_DEF)

estimate_parasitics -placement
stage_report cts
