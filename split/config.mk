# settings of the split-memory derivative, over release 1.0's in flow/config.mk

# libraries and views: 256-word halves in place of the 512-word memories
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

# every stage
# Data slews are held to 1.0 ns, as in release 1.3 at the same period.
export MAX_TRANSITION = 1.0

# A driver's wire is held to 500 um. The trajectory pins' input buffers drove
# 850 um of wire to the parser unbuffered, and the timing models of three of
# those inputs then took setup 47 to 97 ps off the block's.
export MAX_WIRE_LENGTH = 500

# floorplan: the outline set at the derivative's RTL freeze from its
# synthesized cells, at 52% and 1.6:1 (specification, Release 1.4)
export DIE_AREA  = 0 0 2452.32 1546.02
export CORE_AREA = 10.08 11.34 2442.24 1534.68

# Each image's four tile halves stand as a 2 x 2 block around one channel,
# image 1 above image 0, with a strip for the flush logic east of them. The
# channel is wider than release 1.0's because it takes four halves' read
# registers and the image's merge and adders. At 150 um it overflowed one
# vertical track at one gcell of image 0's channel once the wire bound's
# repeaters were in. The limits halves and the
# field-correction cluster lie in the band below, the south pins between them.
export MACRO_PLACEMENT = split
export TILE_CHANNEL    = 170
export TILE_BANK_GAP   = 120
export TILE_IMAGE_GAP  = 120
export FLUSH_STRIP     = 120
export LIMITS_CHANNEL  = 150
export SOUTH_GAP       = 160

# Sign-off extracts at the slow corner with 1.12 times the capacitance that
# the flow estimates, so repair on the global routes keeps 15% of each
# capacitance limit in hand, as in release 1.3.
export REPAIR_CAP_MARGIN = 15

# placement
# With the deskew mend in the lane strip, the global route overflowed by one
# vertical track at two TopMetal1 strap gcells there and at one beside them.
# A keep-out of 2.4 um each side of a strap spans the strap's whole 7.2 um
# gcell, so no cell pins draw wires into the gcells whose tracks the via
# stacks have taken.
export STRAP_KEEPOUT = 2.4

# global routing
# With the lead hold in deskew, one vertical track stayed over at one gcell by
# the south-west corner of image 0's first tile half, where the channel's
# wires to the band below pass the macro. Weighted by slack, the ten nets
# there kept their short way through 50 rounds of rip-up. Unweighted, the
# router clears it in five, and the slow corner keeps 0.6 ns of setup slack
# on the global routes.
export GROUTE_TIMING_DRIVEN = 0
