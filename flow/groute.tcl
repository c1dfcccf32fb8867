source flow/setup.tcl
source flow/report.tcl

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_modes {slow fast}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the global router is given fewer tracks on Metal2 and Metal3, which the
# pin access of the cells crowds, so that detailed routing finds room there
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# detailed routing starts only from a global route without overflow, judged
# by the congestion markers that the router leaves in the database
proc global_route_without_overflow {} {
    set weights [expr {$::env(GROUTE_TIMING_DRIVEN) ? {} : {-critical_nets_percentage 0}}]
    global_route {*}$weights -congestion_report_file $::env(REPORTS)/groute_congestion.rpt
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL" && [$markers getMarkerCount]} {
        error "global route overflows at [$markers getMarkerCount] places, see groute_congestion.rpt"
    }
}

global_route_without_overflow

# repair on routed wires, with the routes kept up to date, then a full
# route again for the guides of detailed routing
estimate_parasitics -global_routing
global_route -start_incremental
set cap_margin [expr {$::env(REPAIR_CAP_MARGIN) > 0 ? [list -cap_margin $::env(REPAIR_CAP_MARGIN)] : {}}]
repair_design {*}$cap_margin {*}[wire_limit]
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
global_route_without_overflow

repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement

# fillers close the rows before detailed routing, which then routes around them
filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(GROUTE_DB)

estimate_parasitics -global_routing
stage_report groute
