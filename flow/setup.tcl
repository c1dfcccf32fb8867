set design $::env(DESIGN_NAME)
set_thread_count $::env(THREADS)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}

# a constraint that names nothing stops the flow, since it constrains nothing.
# The timer only warns of it: the name is not found, or a list stays empty and
# the command does nothing.
proc read_constraints {mode sdc} {
    utl::redirectStringBegin
    set failed [catch {read_sdc -mode $mode $sdc} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error $message
    }
    set unmatched [regexp -all -inline -line -nocase {^.*warning.*(not found|empty|does nothing).*$} $log]
    if {[llength $unmatched]} {
        error "[llength $unmatched] constraints of $mode match nothing, the first: [lindex $unmatched 0]"
    }
}

# both modes of the constraints, each a scene at every corner asked for, so that
# every repair keeps the shift paths as well as the functional ones
proc read_modes {{corners slow}} {
    source $::env(SETRC_TCL)
    if {"fast" in $corners} {
        foreach lib $::env(FAST_LIB_FILES) {
            read_liberty $lib
        }
    }
    foreach mode {func shift} sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
        read_constraints $mode $sdc
    }
    set ::scenes {}
    foreach mode {func shift} {
        set_mode $mode
        set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
        set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
        foreach corner $corners {
            set libs [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
            define_scene ${mode}_$corner -mode $mode -liberty $libs
            lappend ::scenes ${mode}_$corner
        }
    }
    set_mode func
    set_dont_use $::env(DONT_USE_CELLS)
    design_max_transition
}

# a bound on the wire (um) that one driver may take, which repair_design then
# buffers; none in the releases
proc wire_limit {} {
    if {$::env(MAX_WIRE_LENGTH) eq ""} {
        return {}
    }
    return [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}

# a speed grade's own bound on data slews, below the library's, which
# repair_design then keeps
proc design_max_transition {} {
    if {$::env(MAX_TRANSITION) eq ""} return
    foreach mode {func shift} {
        set_mode $mode
        set_max_transition $::env(MAX_TRANSITION) [current_design]
    }
    set_mode func
}

# port budgets count from the mean arrival once the tree stands, so the
# constraints are read again then
proc read_modes_after_tree {} {
    set ::clock_tree_built 1
    foreach mode {func shift} sdc [list $::env(SDC_FUNC) $::env(SDC_SHIFT)] {
        read_constraints $mode $sdc
    }
    set_mode func
    design_max_transition
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# extracted wires at the corner of each scene. The extraction rules are
# nominal, so each corner reads a copy of the SPEF whose capacitance unit
# carries the scale of its RC corner (max RC slow, min RC fast).
proc read_extracted_parasitics {spef scenes} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    foreach scene $scenes {
        set corner [lindex [split $scene _] end]
        set scale $::env([string toupper $corner]_CAPACITANCE)
        set copy [file rootname $spef].$corner.spef
        set scaled $text
        if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
            error "$spef has no C_UNIT line of 1 PF"
        }
        set channel [open $copy w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $scene $copy
        file delete $copy
    }
}

# worst slack over the scenes of one corner
proc corner_slack {side corner} {
    set slacks {}
    foreach scene $::scenes {
        if {[string match *_$corner $scene]} {
            lappend slacks [worst_slack -$side -scene $scene]
        }
    }
    tcl::mathfunc::min {*}$slacks
}
