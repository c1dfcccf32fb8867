set stage $::env(CHECK_STAGE)

# the core is sized for the starting target from the synthesized cells, and
# placement only adds port and repair buffers, so the placed design must lie
# within a point more than the floorplan's band of it. Later stages are
# reported against it and not judged.
set target 52.0
set tolerance [expr {$::env(UTILIZATION_TOLERANCE) + 1.0}]

if {[catch {
    read_db $::env(CHECK_DB)
    if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
        source $::env(CHECK_CASE)
    }

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    if {$core_area <= 0.0} {
        error "the layout has no core area"
    }

    set cells 0
    set unplaced 0
    set fill 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master getType] eq "CORE_SPACER"} {
            incr fill
            continue
        }
        if {![$inst isPlaced]} {
            incr unplaced
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    if {$cells == 0} {
        error "the layout holds no standard cells"
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set line [format "%s: %d cells placed (%d fill left out), cell area %.0f um2, memory area %.0f um2, core %.0f um2, utilization %.1f%% (%+.1f points on the %.0f%% target)" \
        $stage $cells $fill $cell_area $macro_area $core_area $utilization [expr {$utilization - $target}] $target]
} message]} {
    puts "FAIL utilization, $stage: cannot run: $message"
    exit 1
}

if {$unplaced} {
    puts "FAIL utilization, $line; $unplaced instances are not placed"
    exit 1
}
if {$stage ne "placed"} {
    puts "NOTE utilization, $line"
} elseif {abs($utilization - $target) > $tolerance} {
    puts "FAIL utilization, $line, more than $tolerance points off"
    exit 1
} else {
    puts "PASS utilization, $line"
}
