# copy a timing model with the setup of traj_valid 0.2 ns longer than written
lassign $argv source target
set channel [open $source]
set lines [split [read -nonewline $channel] \n]
close $channel

set state pin
set shifted 0
set result {}
foreach line $lines {
    switch -- $state {
        pin {
            if {[string match {*pin("traj_valid")*} $line]} {
                set state setup
            }
        }
        setup {
            if {[string match {*timing_type : setup_rising;*} $line]} {
                set state table
            }
        }
        table {
            if {[string match {*values(*} $line]} {
                set state values
            }
        }
    }
    if {$state eq "values"} {
        set line [regsub -all {(-?[0-9]+\.[0-9]+)} $line {[expr {\1 + 0.2}]}]
        set line [subst -novariables -nobackslashes $line]
        incr shifted
        if {[string match {*);*} $line]} {
            set state done
        }
    }
    lappend result $line
}
if {!$shifted} {
    error "no setup arc of traj_valid in $source"
}
set channel [open $target w]
puts $channel [join $result \n]
close $channel
