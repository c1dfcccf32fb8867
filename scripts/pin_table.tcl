source scripts/rst_table.tcl

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc um {value} { format %.2f $value }

# one figure, or the range of several
proc span {values} {
    set values [lsort -real -unique [lmap value $values { um $value }]]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    return "[lindex $values 0] to [lindex $values end]"
}

proc centre {shape} { um [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}] }

proc steps {positions} {
    lmap a [lrange $positions 0 end-1] b [lrange $positions 1 end] { expr {abs($b - $a)} }
}

# bits of one bus in a row of pins become name[first:last]
proc compress {names} {
    set runs {}
    foreach name $names {
        if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            lappend runs [list $name "" ""]
            continue
        }
        if {[llength $runs]} {
            lassign [lindex $runs end] last_bus first last
            if {$last_bus eq $bus && $last ne ""} {
                set step [expr {$bit - $last}]
                if {abs($step) == 1 && ($first == $last || $step == ($last > $first ? 1 : -1))} {
                    lset runs end 2 $bit
                    continue
                }
            }
        }
        lappend runs [list $bus $bit $bit]
    }
    join [lmap run $runs {
        lassign $run bus first last
        if {$first eq ""} {
            string cat ``$bus``
        } elseif {$first == $last} {
            string cat ``$bus\[$first\]``
        } else {
            string cat ``$bus\[$first:$last\]``
        }
    }] ", "
}

if {[catch {
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_x0 [microns [$die xMin]]
    set die_y0 [microns [$die yMin]]
    set die_x1 [microns [$die xMax]]
    set die_y1 [microns [$die yMax]]
    set core_height [microns [$core dy]]

    # every pin shape, signal pins by side
    set pins {}
    set supplies {}
    foreach bterm [$block getBTerms] {
        set type [[$bterm getNet] getSigType]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set x0 [microns [$box xMin]]
                set y0 [microns [$box yMin]]
                set x1 [microns [$box xMax]]
                set y1 [microns [$box yMax]]
                if {$type in {POWER GROUND}} {
                    dict lappend supplies [list [$bterm getName] $layer] [list $x0 $y0 $x1 $y1]
                    continue
                }
                if {$x0 <= $die_x0 || $x1 >= $die_x1} {
                    set side [expr {$x0 <= $die_x0 ? "west" : "east"}]
                    set position [expr {($y0 + $y1) / 2}]
                    set size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
                } elseif {$y0 <= $die_y0 || $y1 >= $die_y1} {
                    set side [expr {$y0 <= $die_y0 ? "south" : "north"}]
                    set position [expr {($x0 + $x1) / 2}]
                    set size [list [expr {$y1 - $y0}] [expr {$x1 - $x0}]]
                } else {
                    error "pin [$bterm getName] is not on the block's edge"
                }
                dict lappend pins $side [list [$bterm getName] $layer $position $size]
            }
        }
    }
    if {![dict size $pins] || ![dict size $supplies]} {
        error "the layout has [dict size $pins] sides with signal pins and [dict size $supplies] supply pin groups"
    }

    # west and east from the top, north and south from the west end. A gap of
    # more than twice the closest spacing starts a new group.
    set rows [list {Side Pins Layer {Pitch (um)} {From (um)} {To (um)} {Order, first to last}}]
    set total 0
    set sizes {}
    foreach side {west north east south} {
        if {![dict exists $pins $side]} continue
        set order [expr {$side in {west east} ? "-decreasing" : "-increasing"}]
        set sorted [lsort -real -index 2 $order [dict get $pins $side]]
        set pitch [tcl::mathfunc::min {*}[steps [lmap pin $sorted { lindex $pin 2 }]]]
        set groups [list [list [lindex $sorted 0]]]
        foreach previous [lrange $sorted 0 end-1] pin [lrange $sorted 1 end] {
            if {abs([lindex $pin 2] - [lindex $previous 2]) > 2 * $pitch} {
                lappend groups [list $pin]
            } else {
                lset groups end [concat [lindex $groups end] [list $pin]]
            }
        }
        foreach group $groups {
            set positions [lmap pin $group { lindex $pin 2 }]
            lappend rows [list [string totitle $side] [llength $group] \
                [join [lsort -unique [lmap pin $group { lindex $pin 1 }]] ", "] [span [steps $positions]] \
                [um [lindex $positions 0]] [um [lindex $positions end]] [compress [lmap pin $group { lindex $pin 0 }]]]
            foreach pin $group {
                dict set sizes [format "%.2f x %.2f" {*}[lindex $pin 3]] 1
            }
            incr total [llength $group]
        }
    }

    # supply pins: straps over the core height, and any shorter shapes apart
    set supply_rows [list {Net Layer Straps {Width (um)} {Pitch (um)} {First centre x (um)} {Last centre x (um)} {From y (um)} {To y (um)}}]
    set short_shapes {}
    dict for {key shapes} $supplies {
        lassign $key net layer
        set straps {}
        foreach shape [lsort -real -index 0 $shapes] {
            lassign $shape x0 y0 x1 y1
            if {$y1 - $y0 >= 0.99 * $core_height} {
                lappend straps $shape
            } else {
                lappend short_shapes [format "%s on %s, centre at x %s um, from y %s to %s um" $net $layer [centre $shape] [um $y0] [um $y1]]
            }
        }
        if {![llength $straps]} {
            error "$net has no strap over the core on $layer"
        }
        lappend supply_rows [list $net $layer [llength $straps] \
            [span [lmap shape $straps { expr {[lindex $shape 2] - [lindex $shape 0]} }]] \
            [span [steps [lmap shape $straps { lindex $shape 0 }]]] [centre [lindex $straps 0]] [centre [lindex $straps end]] \
            [span [lmap shape $straps { lindex $shape 1 }]] [span [lmap shape $straps { lindex $shape 3 }]]]
    }

    if {$::env(RUN_NAME) eq ""} {
        set source "the final layout of commit ``$::env(LAYOUT_COMMIT)``, in a build that is not a recorded run"
    } else {
        set source "the final layout of commit ``$::env(LAYOUT_COMMIT)``, run $::env(RUN_NAME)"
    }
    set channel [open $::env(PIN_TABLE) w]
    puts $channel ".. Generated from the final layout by scripts/pin_table.tcl (make doc/generated/pins.rst). Do not edit."
    puts $channel ""
    puts $channel "These figures come from $source."
    puts $channel [format "The outline is %s x %s um with its origin at the lower left corner, and the core area runs from (%s, %s) to (%s, %s) um." \
        [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]] \
        [um [microns [$core xMin]]] [um [microns [$core yMin]]] [um [microns [$core xMax]]] [um [microns [$core yMax]]]]
    puts $channel [format "Each of the %d signal pins is a shape of %s um (depth into the block x width) on the edge. Positions are the pin centres, y on the west and east edges and x on the north and south edges." \
        $total [join [dict keys $sizes] " or "]]
    puts $channel ""
    puts $channel [rst_table $rows]
    puts $channel ""
    puts $channel [rst_table $supply_rows]
    if {[llength $short_shapes]} {
        puts $channel ""
        puts $channel "The supply pins also hold [llength $short_shapes] shorter shapes:"
        puts $channel ""
        foreach shape $short_shapes {
            puts $channel "- $shape"
        }
    }
    close $channel
    puts "PASS pin table: $::env(PIN_TABLE), $total signal pins, [dict size $supplies] supply pin groups"
} message]} {
    puts "FAIL pin table: cannot run: $message"
    exit 1
}
