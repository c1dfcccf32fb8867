# Release 1.1 in deskew: a joining lane whose aligned lanes were all lost while
# none of them held a marker is dropped. The logic is added at the registers
# that the change reaches, from their outputs and their present next state,
# so that no gate of release 1.0 changes.

set core_clock_reference [eco_register {u_deskew.marker_distance[0]}]

# aligned lanes, and the marker missing from all of them
foreach lane {0 1 2 3} {
    set state0 [eco_q "u_deskew.g_lane\[$lane\].state\[0\]"]
    set state1 [eco_q "u_deskew.g_lane\[$lane\].state\[1\]"]
    set settled($lane) [eco_gate settled_$lane sg13g2_nor2b_1 A $state0 B_N $state1]
    set holds($lane) [eco_gate holds_marker_$lane sg13g2_and2_1 A $settled($lane) \
        B [eco_q "u_deskew.g_lane\[$lane\].marker_held"]]
}
set any_settled [eco_gate any_settled sg13g2_or4_1 A $settled(0) B $settled(1) C $settled(2) D $settled(3)]
set none_held [eco_gate none_held sg13g2_nor4_1 A $holds(0) B $holds(1) C $holds(2) D $holds(3)]
set marker_missing [eco_gate marker_missing sg13g2_and2_1 A $any_settled B $none_held]
set marker_was_missing [eco_flop {u_deskew.marker_was_missing} $marker_missing $core_clock_reference]
set orphan_any [eco_gate orphan_any sg13g2_nor2b_1 A $any_settled B_N $marker_was_missing]

foreach lane {0 1 2 3} {
    set lane_name "u_deskew.g_lane\[$lane\]"

    # a live joining lane
    set joining [eco_gate joining_$lane sg13g2_nor2b_1 A [eco_q "$lane_name.state\[1\]"] B_N [eco_q "$lane_name.state\[0\]"]]
    set running_joining [eco_gate running_joining_$lane sg13g2_and2_1 A $joining \
        B [eco_q "g_lane\[$lane\].u_lane_rx.u_lane_reset_sync.stage2"]]
    set quiet [eco_gate quiet_$lane sg13g2_nor3_1 A [eco_q "$lane_name.silence\[3\]"] B [eco_q "$lane_name.silence\[1\]"] \
        C [eco_q "$lane_name.silence\[0\]"]]
    set fresh [eco_gate fresh_$lane sg13g2_nand2_1 A $quiet B [eco_q "$lane_name.silence\[2\]"]]
    set unflagged [eco_gate unflagged_$lane sg13g2_nand2_1 A [eco_q "u_deskew.in_valid\[$lane\]"] \
        B [eco_q "u_deskew.in_overflow\[$lane\]"]]
    set orphan [eco_gate orphan_$lane sg13g2_and4_1 A $running_joining B $orphan_any C $fresh D $unflagged]
    set orphan_read [eco_gate orphan_read_$lane sg13g2_and4_1 A $running_joining B $orphan_any C $fresh D $unflagged]
    set kept [eco_gate kept_$lane sg13g2_inv_1 A $orphan]

    # The flush of an orphan: unaligned, empty, read pointer at the write pointer, write pointer held.
    # A second copy of the orphan term drives the read pointer, within the fanout limit.
    foreach bit {0 1} {
        eco_next_state "$lane_name.state\[$bit\]" state${bit}_$lane sg13g2_and2_1 A B $kept
    }
    foreach bit {0 1 2 3 4} {
        eco_next_state "$lane_name.count\[$bit\]" count${bit}_$lane sg13g2_and2_1 A B $kept
    }
    foreach bit {0 1 2 3} {
        set write_pointer [eco_q "$lane_name.write_pointer\[$bit\]"]
        eco_next_state "$lane_name.write_pointer\[$bit\]" write_pointer${bit}_$lane sg13g2_mux2_1 A0 A1 $write_pointer S $orphan
        eco_next_state "$lane_name.read_pointer\[$bit\]" read_pointer${bit}_$lane sg13g2_mux2_1 A0 A1 $write_pointer S $orphan_read
    }
    eco_next_state "u_deskew.event_lost\[$lane\]" event_lost_$lane sg13g2_or2_1 A B $orphan
}
