source flow/setup.tcl
source flow/scan.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# tie cells count as the placement will share them, one for every few tied pins
proc tie_copies {inst} {
    set copies 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            set loads [llength [input_iterms [$iterm getNet]]]
            set copies [expr {($loads + $::env(TIE_FANOUT) - 1) / $::env(TIE_FANOUT)}]
        }
    }
    return $copies
}

# cell area as it will be placed: scan flops in place of plain ones, and the
# shared tie cells
set twins [scan_twins]
set start_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set copies 1
    if {[dict exists $twins [$master getName]]} {
        set master [dict get $twins [$master getName]]
    } elseif {[string match sg13g2_tie* [$master getName]]} {
        set copies [tie_copies $inst]
    }
    set start_area [expr {$start_area + $copies * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# The outline was frozen at RTL freeze, so a later netlist changes the
# utilization, never the die. The floorplan stops when the netlist no longer
# fits the core at the planned density.
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set start_utilization [expr {100.0 * $start_area / ($core_width * $core_height)}]
set utilization_limit [expr {$::env(CORE_UTILIZATION) + $::env(UTILIZATION_TOLERANCE)}]
if {$start_utilization > $utilization_limit} {
    puts [format "FLOORPLAN ERROR: the netlist needs %.0f um2, %.1f%% of the frozen core, over the planned %.1f%%" \
        $start_area $start_utilization $utilization_limit]
    exit 1
}

initialize_floorplan -site $::env(SITE) \
    -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
puts [format "frozen core %.2f x %.2f um, %d rows, start area %.0f um2, utilization %.1f%%" \
    $core_width $core_height [llength [$block getRows]] $start_area $start_utilization]

proc snap {value origin step direction} {
    expr {$origin + $step * ($direction eq "up" ? ceil(($value - $origin) / $step) : floor(($value - $origin) / $step))}
}

proc place_memory {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }

set halo $::env(MACRO_HALO)

set pitch $::env(PIN_PITCH)

# memories, by the arrangement that MACRO_PLACEMENT names
if {$::env(MACRO_PLACEMENT) eq "split"} {
    source flow/floorplan_split.tcl
} else {
    # macros, found by unit and numbered by the indices in their names
    set tile_banks {}
    set correction_banks {}
    set statistics_table {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set indices [regexp -all -inline {[0-9]+} $name]
        switch -glob -- $name {
            u_tile_accumulator.* { dict set tile_banks [lrange $indices 0 1] $inst }
            u_field_correction.* { dict set correction_banks [lindex $indices 0] $inst }
            u_vector_stats.*     { lappend statistics_table $inst }
            default              { error "macro $name has no place in the floorplan" }
        }
    }
    if {[dict size $tile_banks] != 4 || [dict size $correction_banks] != 4 || [llength $statistics_table] != 1} {
        error "expected four tile banks, four correction banks and one statistics table"
    }

    # tile banks: one column on the east edge, each image's banks face each other across a channel
    set tile_width [width_of [dict get $tile_banks {0 0}]]
    set tile_height [height_of [dict get $tile_banks {0 0}]]
    set tile_x [snap [expr {$core_x1 - $tile_width}] $core_x0 $site_width down]
    set channel $::env(TILE_CHANNEL)

    set image1_bank0_y [snap [expr {$core_y1 - $tile_height}] $core_y0 $row_height down]
    set image1_bank1_y [snap [expr {$image1_bank0_y - $channel - $tile_height}] $core_y0 $row_height down]
    set image0_bank0_y $core_y0
    set image0_bank1_y [snap [expr {$core_y0 + $tile_height + $channel}] $core_y0 $row_height up]
    place_memory [dict get $tile_banks {1 0}] $tile_x $image1_bank0_y R0
    place_memory [dict get $tile_banks {1 1}] $tile_x $image1_bank1_y MX
    place_memory [dict get $tile_banks {0 1}] $tile_x $image0_bank1_y R0
    place_memory [dict get $tile_banks {0 0}] $tile_x $image0_bank0_y MX

    set flush_gap_y0 [expr {$image0_bank1_y + $tile_height}]
    set flush_gap_y1 $image1_bank1_y
    if {$flush_gap_y1 - $flush_gap_y0 < 2 * $halo} {
        error "no room for the flush logic between the tile bank pairs"
    }

    # field-correction banks: 2 x 2 around a shared channel, upper pair facing down
    set correction_width [width_of [dict get $correction_banks 0]]
    set correction_height [height_of [dict get $correction_banks 0]]
    set cluster_width [expr {2 * $correction_width + $::env(CORRECTION_GAP)}]
    set cluster_height [expr {2 * $correction_height + $::env(CORRECTION_CHANNEL)}]
    set free_x0 [expr {$core_x0 + $::env(LANE_STRIP)}]
    set free_x1 [expr {$tile_x - $halo}]
    set cluster_x [snap [expr {($free_x0 + $free_x1 - $cluster_width) / 2}] $core_x0 $site_width down]
    set cluster_y [snap [expr {($core_y0 + $core_y1 - $cluster_height) / 2}] $core_y0 $row_height down]
    set east_x [snap [expr {$cluster_x + $correction_width + $::env(CORRECTION_GAP)}] $core_x0 $site_width up]
    set upper_y [snap [expr {$cluster_y + $correction_height + $::env(CORRECTION_CHANNEL)}] $core_y0 $row_height up]
    place_memory [dict get $correction_banks 0] $cluster_x $upper_y R0
    place_memory [dict get $correction_banks 1] $east_x $upper_y R0
    place_memory [dict get $correction_banks 2] $cluster_x $cluster_y MX
    place_memory [dict get $correction_banks 3] $east_x $cluster_y MX

    # statistics table on the south edge below the cluster, pins up
    set statistics_table [lindex $statistics_table 0]
    set statistics_width [width_of $statistics_table]
    set statistics_x [snap [expr {$cluster_x + ($cluster_width - $statistics_width) / 2}] $core_x0 $site_width down]
    place_memory $statistics_table $statistics_x $core_y0 MX
    if {$cluster_y - ($core_y0 + [height_of $statistics_table]) < 2 * $halo} {
        error "the statistics table reaches the field-correction cluster"
    }
}

cut_rows -halo_width_x $halo -halo_width_y $halo

# Rows inside the channels that ROW_CUTS names (x0 y0 x1 y1, um) are removed,
# and with them the rails and the via stacks down from the straps above,
# which leaves the channel's tracks to the wires that cross it.
foreach {x0 y0 x1 y1} $::env(ROW_CUTS) {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[microns [$box xMin]] >= $x0 && [microns [$box xMax]] <= $x1 &&
            [microns [$box yMin]] >= $y0 && [microns [$box yMax]] <= $y1} {
            odb::dbRow_destroy $row
        }
    }
}

# pins by interface
proc place_pin_group {pins side center pitch} {
    set die [[ord::get_db_block] getDieArea]
    set layer [expr {$side in {west east} ? $::env(PIN_LAYER_HORIZONTAL) : $::env(PIN_LAYER_VERTICAL)}]
    set first [expr {$center + ([llength $pins] - 1) * $pitch / 2.0}]
    if {$side in {north south}} {
        set first [expr {$center - ([llength $pins] - 1) * $pitch / 2.0}]
    }
    set index 0
    foreach pin $pins {
        switch $side {
            west  { set location [list [microns [$die xMin]] [expr {$first - $index * $pitch}]] }
            east  { set location [list [microns [$die xMax]] [expr {$first - $index * $pitch}]] }
            north { set location [list [expr {$first + $index * $pitch}] [microns [$die yMax]]] }
            south { set location [list [expr {$first + $index * $pitch}] [microns [$die yMin]]] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name first last} {
    set step [expr {$first <= $last ? 1 : -1}]
    set bits {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

if {$::env(MACRO_PLACEMENT) eq "split"} {
    place_split_pins
} else {
    # west: one group a lane, lane 0 at the top, each clock between its data nibbles
    for {set lane 0} {$lane < 4} {incr lane} {
        set pins [concat lane${lane}_rst_n [bus lane${lane}_data 7 4] lane${lane}_clk [bus lane${lane}_data 3 0] \
                         "scan_in\[$lane\]" "scan_out\[$lane\]"]
        set center [expr {$core_y1 - ($lane + 0.5) * $core_height / 4}]
        place_pin_group $pins west $center $pitch
    }

    # north: trajectory stream over the west half
    set pins [concat traj_valid traj_ready [bus traj_data 63 0]]
    place_pin_group $pins north [expr {$core_x0 + $core_width / 4}] $pitch

    # east: flush and correction between the tile bank pairs
    set pins [concat flush_valid flush_ready flush_last [bus flush_data 63 0] pwr_valid [bus pwr_data 15 0]]
    set gap [expr {$flush_gap_y1 - $flush_gap_y0}]
    set east_pitch [expr {min($pitch, $gap / ([llength $pins] + 1))}]
    place_pin_group $pins east [expr {($flush_gap_y0 + $flush_gap_y1) / 2}] $east_pitch

    # south: clock, reset, test controls and the core chains, between the statistics table and the tile column
    set pins [concat [bus scan_in 4 7] scan_en core_clk core_rst_n test_mode [bus scan_out 4 7]]
    set south_x0 [expr {$statistics_x + $statistics_width + $halo}]
    set south_x1 [expr {$tile_x - $halo}]
    place_pin_group $pins south [expr {($south_x0 + $south_x1) / 2}] $pitch
}

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}

# scan flops take the place of plain ones before the grid is built, and before the
# constraints are read, which would lose the cells that the swap replaces
scan_swap_flops
read_modes

source flow/pdn.tcl

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set copies [expr {[string match sg13g2_tie* [$master getName]] ? [tie_copies $inst] : 1}]
    set cell_area [expr {$cell_area + $copies * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start_utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "utilization at the start %.1f%%" $start_utilization]
odb::dbDoubleProperty_create $block start_utilization $start_utilization

write_db $::env(FLOOR_DB)
write_def $::env(FLOOR_DEF)
