# Release 1.1 in deskew. A joining lane whose aligned lanes were all lost while
# none of them held a marker is dropped, and after a catch-up that released
# sets while no aligned lane held a marker, the loss of every aligned lane
# makes first markers refused for 41 cycles, the cycle of the loss and the 40
# that the count runs down from its load value. The logic is added at the
# registers that the change reaches, from their outputs and their present
# next state, so that no gate of release 1.0 changes.

set reference [eco_register {u_deskew.marker_distance[0]}]
set clock [eco_clock_leaf deskew $reference]

# aligned and joining lanes, and the marker missing from every aligned lane
foreach lane {0 1 2 3} {
    set state0 [eco_q "u_deskew.g_lane\[$lane\].state\[0\]"]
    set state1 [eco_q "u_deskew.g_lane\[$lane\].state\[1\]"]
    set settled($lane) [eco_gate settled_$lane sg13g2_nor2b_1 A $state0 B_N $state1]
    set joining($lane) [eco_gate joining_$lane sg13g2_nor2b_1 A $state1 B_N $state0]
    set idle($lane) [eco_gate idle_$lane sg13g2_nor2_1 A $state0 B $state1]
    set holds($lane) [eco_gate holds_marker_$lane sg13g2_and2_1 A $settled($lane) \
        B [eco_q "u_deskew.g_lane\[$lane\].marker_held"]]
}
set any_settled [eco_gate any_settled sg13g2_or4_1 A $settled(0) B $settled(1) C $settled(2) D $settled(3)]
set any_joining [eco_gate any_joining sg13g2_or4_1 A $joining(0) B $joining(1) C $joining(2) D $joining(3)]
set none_held [eco_gate none_held sg13g2_nor4_1 A $holds(0) B $holds(1) C $holds(2) D $holds(3)]
set marker_missing [eco_gate marker_missing sg13g2_and2_1 A $any_settled B $none_held]
set marker_was_missing [eco_flop {u_deskew.marker_was_missing} {$_DFF_PP0_} $clock $reference]
eco_set_d {u_deskew.marker_was_missing} $marker_missing
set orphan_any [eco_gate orphan_any sg13g2_nor2b_1 A $any_settled B_N $marker_was_missing]

# a release while a lane joins and no aligned lane holds a marker, kept until a marker set has left
set early_risk [eco_flop {u_deskew.early_risk} {$_DFF_PP0_} $clock $reference]
set released [eco_q {u_deskew.released}]
set first_position [eco_gate first_position sg13g2_and4_1 A [eco_q_complement {u_deskew.frame_position[0]}] \
    B [eco_q_complement {u_deskew.frame_position[1]}] C [eco_q_complement {u_deskew.frame_position[2]}] \
    D [eco_q_complement {u_deskew.frame_position[3]}]]
set marker_set_kept [eco_gate marker_set_kept sg13g2_nand2_1 A $released B $first_position]
set risk_new [eco_gate risk_new sg13g2_and3_1 A $any_joining B $released C $marker_was_missing]
set risk [eco_gate risk sg13g2_or2_1 A $risk_new B $early_risk]
eco_set_d {u_deskew.early_risk} [eco_gate early_risk sg13g2_and3_1 A $any_settled B $marker_set_kept C $risk]

# refusal count, loaded with 40 and counted down to 0
set refuse_ready [eco_gate refuse_ready sg13g2_nor2b_1 A $any_settled B_N $marker_was_missing]
set refuse_start [eco_gate refuse_start sg13g2_and2_1 A $refuse_ready B $early_risk]
foreach bit {0 1 2 3 4 5} {
    set count($bit) [eco_flop "u_deskew.refuse_count\[$bit\]" {$_DFFE_PP0P_} $clock $reference]
}
set counting_low [eco_gate counting_low sg13g2_or4_1 A $count(0) B $count(1) C $count(2) D $count(3)]
set counting [eco_gate counting sg13g2_or3_1 A $counting_low B $count(4) C $count(5)]
set refusing [eco_gate refusing sg13g2_or2_1 A $refuse_start B $counting]
set starting_not [eco_gate starting_not sg13g2_inv_1 A $refuse_start]

set less(0) [eco_gate less_0 sg13g2_inv_1 A $count(0)]
set less(1) [eco_gate less_1 sg13g2_xnor2_1 A $count(1) B $count(0)]
set borrow(2) [eco_gate borrow_2 sg13g2_nor2_1 A $count(0) B $count(1)]
set less(2) [eco_gate less_2 sg13g2_xor2_1 A $count(2) B $borrow(2)]
set borrow(3) [eco_gate borrow_3 sg13g2_nor3_1 A $count(0) B $count(1) C $count(2)]
set less(3) [eco_gate less_3 sg13g2_xor2_1 A $count(3) B $borrow(3)]
set borrow(4) [eco_gate borrow_4 sg13g2_nor4_1 A $count(0) B $count(1) C $count(2) D $count(3)]
set less(4) [eco_gate less_4 sg13g2_xor2_1 A $count(4) B $borrow(4)]
set borrow(5) [eco_gate borrow_5 sg13g2_nor2b_1 A $count(4) B_N $borrow(4)]
set less(5) [eco_gate less_5 sg13g2_xor2_1 A $count(5) B $borrow(5)]

# bits 3 and 5 are the ones of 40
foreach bit {0 1 2 4} {
    eco_set_d "u_deskew.refuse_count\[$bit\]" \
        [eco_gate next_count_$bit sg13g2_and3_1 A $less($bit) B $counting C $starting_not]
}
foreach bit {3 5} {
    eco_set_d "u_deskew.refuse_count\[$bit\]" \
        [eco_gate next_count_$bit sg13g2_a21o_1 A1 $less($bit) A2 $counting B1 $refuse_start]
}

foreach lane {0 1 2 3} {
    set lane_name "u_deskew.g_lane\[$lane\]"

    # a live joining lane, orphaned
    set running [eco_q "g_lane\[$lane\].u_lane_rx.u_lane_reset_sync.stage2"]
    set running_joining [eco_gate running_joining_$lane sg13g2_and2_1 A $joining($lane) B $running]
    set quiet [eco_gate quiet_$lane sg13g2_nor3_1 A [eco_q "$lane_name.silence\[3\]"] B [eco_q "$lane_name.silence\[1\]"] \
        C [eco_q "$lane_name.silence\[0\]"]]
    set fresh [eco_gate fresh_$lane sg13g2_nand2_1 A $quiet B [eco_q "$lane_name.silence\[2\]"]]
    set valid [eco_q "u_deskew.in_valid\[$lane\]"]
    set unflagged [eco_gate unflagged_$lane sg13g2_nand2_1 A $valid B [eco_q "u_deskew.in_overflow\[$lane\]"]]
    set orphan [eco_gate orphan_$lane sg13g2_and4_1 A $running_joining B $orphan_any C $fresh D $unflagged]
    set orphan_read [eco_gate orphan_read_$lane sg13g2_and4_1 A $running_joining B $orphan_any C $fresh D $unflagged]

    # an unaligned lane's first marker while markers are refused
    set idle_ready [eco_gate idle_ready_$lane sg13g2_and4_1 A $idle($lane) B $running C $fresh D $refusing]
    set refused [eco_gate refused_$lane sg13g2_and4_1 A $idle_ready B $valid C [eco_q "u_deskew.in_good\[$lane\]"] \
        D [eco_q "u_deskew.in_marker\[$lane\]"]]

    # The flush of a dropped lane: unaligned, empty, read pointer at the write pointer, write
    # pointer held. A second copy of the drop term drives the read pointer, within the fanout limit.
    set drop [eco_gate drop_$lane sg13g2_or2_1 A $orphan B $refused]
    set drop_read [eco_gate drop_read_$lane sg13g2_or2_1 A $orphan_read B $refused]
    set kept [eco_gate kept_$lane sg13g2_inv_1 A $drop]
    foreach bit {0 1} {
        eco_next_state "$lane_name.state\[$bit\]" state${bit}_$lane sg13g2_and2_1 A B $kept
    }
    foreach bit {0 1 2 3 4} {
        eco_next_state "$lane_name.count\[$bit\]" count${bit}_$lane sg13g2_and2_1 A B $kept
    }
    foreach bit {0 1 2 3} {
        set write_pointer [eco_q "$lane_name.write_pointer\[$bit\]"]
        eco_next_state "$lane_name.write_pointer\[$bit\]" write_pointer${bit}_$lane sg13g2_mux2_1 A0 A1 $write_pointer S $drop
        eco_next_state "$lane_name.read_pointer\[$bit\]" read_pointer${bit}_$lane sg13g2_mux2_1 A0 A1 $write_pointer S $drop_read
    }
    eco_next_state "u_deskew.event_lost\[$lane\]" event_lost_$lane sg13g2_or3_1 A B $orphan C $refused
}
