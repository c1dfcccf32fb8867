source flow/setup.tcl
source flow/report.tcl

# failing setup endpoints of a layout at the slow corner, by class
read_db $::env(CLASS_DB)
read_modes slow
read_modes_after_tree
read_extracted_parasitics $::env(CLASS_SPEF) $::scenes
set_mode func
set block [ord::get_db_block]

proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(u_[a-z_]+|g_lane\[?[0-9]\]?\.u_[a-z_]+|g_lane_?[0-9]+)} $name unit]} {
        return $unit
    }
    if {[regexp {^([a-z_]+_data|[a-z_]+_valid|[a-z_]+_ready|[a-z_]+_last)} $name port]} {
        return port
    }
    return [lindex [split $name .] 0]
}

proc pin_xy {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return {} }
    set iterm [[ord::get_db_block] findITerm [string map {\\ ""} $pin_name]]
    if {$iterm eq "NULL"} { return {} }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return {} }
    list [microns $x] [microns $y]
}

set limit [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 0.0}]
set paths [find_timing_paths -scenes func_slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $limit]
puts "failing endpoints at or under $limit ns: [llength $paths]"

array set count {}
array set worst {}
array set slews {}
array set lengths {}
array set skews {}
set rows {}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_unit [unit_of $start]
    set end_unit [unit_of $end]
    set sram [expr {[regexp {u_bank|g_bank|sram|memory} $start] ? "sram read" : ([regexp {u_bank|g_bank|sram|memory} $end] ? "sram write" : "")}]
    set points [get_property $path points]
    set max_slew 0.0
    set slew_pin ""
    set length 0.0
    set last {}
    foreach point $points {
        set pin [get_property $point pin]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $max_slew} {
            set max_slew $slew
            set slew_pin [get_full_name $pin]
        }
        set xy [pin_xy [get_full_name $pin]]
        if {[llength $xy] && [llength $last]} {
            set length [expr {$length + abs([lindex $xy 0] - [lindex $last 0]) + abs([lindex $xy 1] - [lindex $last 1])}]
        }
        if {[llength $xy]} { set last $xy }
    }
    set class "$start_unit -> $end_unit"
    if {$sram ne ""} { append class " ($sram)" }
    incr count($class)
    if {![info exists worst($class)] || $slack < $worst($class)} {
        set worst($class) $slack
        set slews($class) [format "%.2f ns at %s" $max_slew $slew_pin]
        set lengths($class) [format "%.0f um" $length]
    }
    lappend rows [list $slack $max_slew $length $start $end]
}

puts "\nclass | endpoints | worst slack ns | worst path: largest slew, path length"
foreach class [lsort [array names count]] {
    puts [format "%s | %d | %.3f | %s, %s" $class $count($class) $worst($class) $slews($class) $lengths($class)]
}

set slow_slew 0
set long 0
foreach row $rows {
    lassign $row slack max_slew length
    if {$max_slew > 1.0} { incr slow_slew }
    if {$length > 1000.0} { incr long }
}
puts "\nendpoints whose path has a slew over 1.0 ns: $slow_slew"
puts "endpoints whose path runs over 1,000 um: $long"

puts "\nworst paths"
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    lassign $row slack max_slew length start end
    puts [format "%.3f ns, slew %.2f ns, %.0f um: %s -> %s" $slack $max_slew $length $start $end]
}
report_checks -scenes func_slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded
