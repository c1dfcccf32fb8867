# Registers that take a memory's read data straight from its outputs are
# clocked later than the memory where the read would miss setup: the access
# time at the slow corner leaves them short at the grade's period. Each round
# puts one clock buffer ahead of those registers on every leaf net that
# clocks them, until the reads meet MEMORY_READ_SLACK or the rounds run out.
set_mode func

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set outputs [get_pins -quiet "$name/*DOUT*"]
    if {![llength $outputs]} continue
    set registers [get_fanout -from $outputs -endpoints_only -only_cells]
    if {![llength $registers]} continue

    # the memory's own clock first comes earlier, from MEMORY_CLOCK_LEVELS
    # levels higher in the tree, which keeps the read registers inside the
    # insertion target
    estimate_parasitics -placement
    set paths [find_timing_paths -scenes func_slow -path_delay max -through $outputs -group_path_count 1]
    if {[get_property [lindex $paths 0] slack] < $::env(MEMORY_READ_SLACK)} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
            for {set level 0} {$level < $::env(MEMORY_CLOCK_LEVELS)} {incr level} {
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
                set parent [[[$driver getInst] findITerm A] getNet]
                if {$parent eq "NULL"} break
                $iterm disconnect
                $iterm connect $parent
            }
            puts "memory clock: $name/[[$iterm getMTerm] getName] up $level levels"
        }
    }

    for {set round 1} {$round <= $::env(MEMORY_READ_ROUNDS)} {incr round} {
        estimate_parasitics -placement
        set paths [find_timing_paths -scenes func_slow -path_delay max -through $outputs -group_path_count 1]
        set slack [get_property [lindex $paths 0] slack]
        if {$slack >= $::env(MEMORY_READ_SLACK)} break

        set leaves {}
        foreach register $registers {
            set iterm [$block findITerm "[get_full_name $register]/CLK"]
            dict lappend leaves [[$iterm getNet] getName] $iterm
        }
        set added 0
        dict for {net_name iterms} $leaves {
            set pins [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/CLK" }]
            insert_buffer -buffer_cell $::env(MEMORY_READ_BUFFER) -load_pins $pins -buffer_name read_clock \
                -net_name read_clock_net
            incr added
        }
        puts [format "read clock: %s round %d, reads at %.3f ns, %d buffers ahead of %d registers" \
            $name $round $slack $added [llength $registers]]
    }
}
estimate_parasitics -placement

# the new nets are clock nets, routed and repaired as such
foreach inst [$block getInsts] {
    if {[string match read_clock* [$inst getName]]} {
        [[$inst findITerm X] getNet] setSigType CLOCK
    }
}
