# Logic mapped onto the cell types of a spare group alone, with every other
# cell of the library barred, to count what a metal-only change takes.
set_thread_count $::env(THREADS)

set library [lindex $::env(SLOW_LIB_FILES) 0]
read_liberty $library
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)

set stream [open $library]
set text [read $stream]
close $stream
set barred {}
foreach {match cell} [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
    if {[lsearch -exact $::env(SPARE_CELLS) $cell] < 0} {
        lappend barred $cell
    }
}
set_dont_use $barred

read_rtl -top $::env(SPARE_TOP) $::env(SPARE_RTL)
link_design $::env(SPARE_TOP)
synthesize
write_netlist $::env(SPARE_NETLIST)

report_design_area
report_cell_usage -flat
