# release 1.5: spare cells on the routed release 1.1 database

SPARE_NAME  = $(DESIGN_NAME)_spare
SPARE_BUILD = build/$(SPARE_NAME)

# The core is cut into equal bins of at most 200 um a side (12 x 8 bins of
# 190.28 x 178.61 um on this outline). A bin whose standard cells and free
# sites cover 15% of it or more gets a group, and a bin of 250 registers or
# more a second one. The set is generic and was fixed before any change was
# chosen for it.
export SPARE_BIN             = 200
export SPARE_BIN_MIN_ROWS    = 0.15
export SPARE_DENSE_REGISTERS = 250

# cells of a group, as master:count
export SPARE_GROUP = sg13g2_nand2_1:1 sg13g2_nor2_1:1 sg13g2_inv_1:2 sg13g2_a21oi_1:1 sg13g2_o21ai_1:1 \
                     sg13g2_mux2_1:1 sg13g2_xor2_1:1 sg13g2_buf_8:1 sg13g2_inv_8:1 sg13g2_antennanp:1 \
                     sg13g2_sdfrbpq_1:2

# Every logic input and each flop's data input is tied low, at most eight pins
# to a tie cell of the group. The diode stays open until an edit needs it.
export SPARE_TIE        = sg13g2_tielo
export SPARE_TIE_FANOUT = 8

# New cells take this prefix. The flops' clock comes from a leaf buffer of
# the group's own, on the nearest branch of the core clock's leaf buffers that
# has a load to spare.
export SPARE_PREFIX = spare_

# The spare flops hang on a leaf buffer of their own in release 1.5. Where a
# release names a clock gate, the flow puts one for each group on the core
# clock ahead of its tree (spare/clock_gates.tcl), and the flops hang on it.
export SPARE_CLOCK_GATE ?=

# rounds of hold repair on the new scan hops, each on the wires that the one
# before routed
export SPARE_REPAIR_ROUNDS = 3
