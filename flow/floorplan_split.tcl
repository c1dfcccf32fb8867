# memories of the split derivative, found by unit and numbered by the indices in their names
set tile_halves {}
set correction_banks {}
set limits_halves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set indices [regexp -all -inline {[0-9]+} $name]
    switch -glob -- $name {
        u_tile_accumulator.* { dict set tile_halves [lrange $indices 0 2] $inst }
        u_field_correction.* { dict set correction_banks [lindex $indices 0] $inst }
        u_vector_stats.*     { dict set limits_halves [lindex $indices 0] $inst }
        default              { error "macro $name has no place in the floorplan" }
    }
}
if {[dict size $tile_halves] != 8 || [dict size $correction_banks] != 4 || [dict size $limits_halves] != 2} {
    error "expected eight tile halves, four correction banks and two limits halves"
}

# Tile halves: each image a 2 x 2 block around one channel, image 1 above
# image 0, with a strip for the flush logic east of them. The upper halves
# stand in R0 with their pins down and the lower ones in MX, bank 0 to the
# west, so that the channel takes every read register of the image and its
# merge, adders and write history where the two banks meet.
set tile_width [width_of [dict get $tile_halves {0 0 0}]]
set tile_height [height_of [dict get $tile_halves {0 0 0}]]
set channel $::env(TILE_CHANNEL)
set bank_x(1) [snap [expr {$core_x1 - $::env(FLUSH_STRIP) - $tile_width}] $core_x0 $site_width down]
set bank_x(0) [snap [expr {$bank_x(1) - $::env(TILE_BANK_GAP) - $tile_width}] $core_x0 $site_width down]

set upper_y(1) [snap [expr {$core_y1 - $tile_height}] $core_y0 $row_height down]
set lower_y(1) [snap [expr {$upper_y(1) - $channel - $tile_height}] $core_y0 $row_height down]
set upper_y(0) [snap [expr {$lower_y(1) - $::env(TILE_IMAGE_GAP) - $tile_height}] $core_y0 $row_height down]
set lower_y(0) [snap [expr {$upper_y(0) - $channel - $tile_height}] $core_y0 $row_height down]
foreach image {0 1} {
    foreach bank {0 1} {
        place_memory [dict get $tile_halves [list $image $bank 1]] $bank_x($bank) $upper_y($image) R0
        place_memory [dict get $tile_halves [list $image $bank 0]] $bank_x($bank) $lower_y($image) MX
    }
}
set tile_gap_y [expr {($upper_y(0) + $tile_height + $lower_y(1)) / 2}]

# limits halves east of the lane strip, facing across the statistics channel
set limits_width [width_of [dict get $limits_halves 0]]
set limits_height [height_of [dict get $limits_halves 0]]
set limits_x [snap [expr {$core_x0 + $::env(LANE_STRIP) + $halo}] $core_x0 $site_width up]
set limits_upper_y [snap [expr {$core_y0 + $limits_height + $::env(LIMITS_CHANNEL)}] $core_y0 $row_height up]
place_memory [dict get $limits_halves 1] $limits_x $limits_upper_y R0
place_memory [dict get $limits_halves 0] $limits_x $core_y0 MX

# field-correction banks: 2 x 2 around a shared channel under the tile
# blocks, with the south pins between them and the limits
set correction_width [width_of [dict get $correction_banks 0]]
set correction_height [height_of [dict get $correction_banks 0]]
set cluster_width [expr {2 * $correction_width + $::env(CORRECTION_GAP)}]
set cluster_x [snap [expr {$limits_x + $limits_width + $::env(SOUTH_GAP)}] $core_x0 $site_width up]
set east_x [snap [expr {$cluster_x + $correction_width + $::env(CORRECTION_GAP)}] $core_x0 $site_width up]
set upper_y_correction [snap [expr {$core_y0 + $correction_height + $::env(CORRECTION_CHANNEL)}] $core_y0 $row_height up]
place_memory [dict get $correction_banks 0] $cluster_x $upper_y_correction R0
place_memory [dict get $correction_banks 1] $east_x $upper_y_correction R0
place_memory [dict get $correction_banks 2] $cluster_x $core_y0 MX
place_memory [dict get $correction_banks 3] $east_x $core_y0 MX
set correction_y [expr {$core_y0 + $correction_height + $::env(CORRECTION_CHANNEL) / 2.0}]

if {$cluster_x + $cluster_width + $halo > $core_x1} {
    error "the field-correction cluster does not fit east of the limits"
}
if {$lower_y(0) - 2 * $halo < max($upper_y_correction, $limits_upper_y) + $correction_height} {
    error "the tile blocks reach the band of the field-correction cluster and the limits"
}

# pins by interface, on release 1.0's sides and in its order
proc place_split_pins {} {
    global core_x0 core_y1 core_width core_height pitch tile_gap_y correction_y cluster_x limits_x limits_width

    # west: one group a lane, lane 0 at the top, each clock between its data nibbles
    for {set lane 0} {$lane < 4} {incr lane} {
        set pins [concat lane${lane}_rst_n [bus lane${lane}_data 7 4] lane${lane}_clk [bus lane${lane}_data 3 0] \
                         "scan_in\[$lane\]" "scan_out\[$lane\]"]
        place_pin_group $pins west [expr {$core_y1 - ($lane + 0.5) * $core_height / 4}] $pitch
    }

    # north: trajectory stream over the west half
    set pins [concat traj_valid traj_ready [bus traj_data 63 0]]
    place_pin_group $pins north [expr {$core_x0 + $core_width / 4}] $pitch

    # east: flush at the gap between the tile blocks, correction below it
    place_pin_group [concat flush_valid flush_ready flush_last [bus flush_data 63 0]] east $tile_gap_y $pitch
    place_pin_group [concat pwr_valid [bus pwr_data 15 0]] east $correction_y $pitch

    # south: clock, reset, test controls and the core chains, between the limits and the correction cluster
    set pins [concat [bus scan_in 4 7] scan_en core_clk core_rst_n test_mode [bus scan_out 4 7]]
    place_pin_group $pins south [expr {($limits_x + $limits_width + $cluster_x) / 2}] $pitch
}
