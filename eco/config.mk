# release 1.1: deskew drops a joining lane whose aligned lanes were all lost
# while none of them held a marker, as an engineering change on the routed
# release 1.0 database

ECO_NAME  = $(DESIGN_NAME)_eco
ECO_BUILD = build/$(ECO_NAME)

# new cells take this prefix, and the new register its RTL name
export ECO_PREFIX = eco_orphan_

# the library's fanout limit, and the buffer that takes over the scan load
# of a net that is at it
export ECO_MAX_FANOUT = 8
export ECO_TAP_BUFFER = sg13g2_buf_1

# reach (um) of the search for the new register's clock leaf, reset and scan
# enable, and of the fillers taken out round each new cell
export ECO_REACH      = 250
export ECO_FILL_REACH = 12

# rounds of timing repair on the routed change, each on the wires that the
# one before routed
export ECO_REPAIR_ROUNDS = 3
