# setup and hold slack at every port and timing endpoint, a line each
proc write_timing_figures {file} {
    set memories [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13*"]
    set pins [concat [all_registers -edge_triggered -data_pins] \
                  [get_pins -quiet -of_objects $memories -filter "direction == input"]]
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]

    set channel [open $file w]
    foreach kind {input output endpoint} objects [list [all_inputs] [all_outputs] $pins] {
        foreach object $objects {
            set name [string map {\\ ""} [get_full_name $object]]
            if {$name ni $clock_ports} {
                puts $channel [list $name $kind [get_property $object slack_max] [get_property $object slack_min]]
            }
        }
    }
    close $channel
}
