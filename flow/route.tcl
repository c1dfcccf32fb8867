source flow/setup.tcl
source flow/report.tcl
source flow/extract.tcl

read_db $::env(GROUTE_DB)
set ::clock_tree_built 1
read_modes {slow fast}

detailed_route -output_drc $::env(REPORTS)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $::env(REPORTS)/route_antennas.rpt
global_connect

write_db $::env(ROUTE_DB)
write_def $::env(ROUTE_DEF)

# the timer sees the extracted wires only once they are read back
extract_wires $::env(ROUTE_SPEF)
read_extracted_parasitics $::env(ROUTE_SPEF) $::scenes
stage_report route
