# Extraction takes the resistance of every cut layer from the technology LEF,
# as sign-off does. A saved database carries 2 ohm a cut against the LEF's 20,
# and the platform's wire settings sourced again leave 0.002 ohm, which read a
# memory data path 12 ps faster than sign-off.
proc extract_wires {spef} {
    set tech [ord::get_db_tech]
    set layer NULL
    set channel [open $::env(TECH_LEF)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {[regexp {^\s*END\s} $line]} {
            set layer NULL
        } elseif {$layer ne "NULL" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            $layer setResistance $ohms
        }
    }
    close $channel
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}
