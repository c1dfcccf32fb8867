source flow/setup.tcl
source flow/scan.tcl
source flow/ties.tcl
source flow/report.tcl

read_db $::env(FLOOR_DB)
read_modes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# The core rails reach each TopMetal1 strap through a stack of vias at every
# row, which takes a third of the vertical tracks of the gcell under the
# strap. In the lane strip, where the deskew and receiver registers pack
# tightest, soft blockages keep global placement off those stacks.
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_x1 [expr {[$core xMin] + round($::env(LANE_STRIP) * $units)}]
set keepout [expr {round($::env(STRAP_KEEPOUT) * $units)}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            if {[$wire xMin] > $strip_x1} continue
            set blockage [odb::dbBlockage_create $block [expr {[$wire xMin] - $keepout}] [$core yMin] \
                              [expr {[$wire xMax] + $keepout}] [$core yMax]]
            $blockage setSoft
        }
    }
}

# a first placement gives the chains their order
set tied [lift_tie_cells]
global_placement -density $::env(PLACE_DENSITY)
scan_stitch_chains

global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)
share_tie_cells $tied $::env(TIE_FANOUT) $::env(TIE_REACH)

# every port that switches meets a buffer first, not logic
buffer_ports -inputs -outputs

# the test controls are held by case analysis in both modes, so repair
# would leave them with all their loads
buffer_tree scan_en $::env(SCAN_ENABLE_FANOUT) $::env(SCAN_ENABLE_BUFFER)
buffer_tree test_mode $::env(SCAN_ENABLE_FANOUT) $::env(SCAN_ENABLE_BUFFER)
global_connect

estimate_parasitics -placement
repair_design {*}[wire_limit]
repair_timing -setup
detailed_placement
global_connect

write_db $::env(PLACE_DB)
write_def $::env(PLACE_DEF)
write_verilog $::env(PLACE_NETLIST)

estimate_parasitics -placement
stage_report place
