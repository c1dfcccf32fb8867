# Release 1.6's change of deskew as gates on release 1.5's spare cells.
#
# Each entry: signal, function, anchor, and its inputs as pin-source pairs.
# An anchor is a place {x y} in um, or near and the sources whose cells'
# middles it averages. The stage takes for each entry the free spare nearest its
# anchor that can serve the function, and fails if it lies beyond reach.
#
# Sources: reg:NAME is the output of the register NAME of release 1.5, net:NAME
# an existing net, lo the spare pin's own tie to 0, and any other word the
# signal of an entry here. A flop's signal is its Q net; a gate's output gets a
# net of its own, metal_SIGNAL.
#
# Existing nets of release 1.1's deskew change: eco_orphan_any_settled_net
# (some lane ALIGNED), net2160 (its inverse, a repair inverter of release 1.0),
# eco_orphan_any_joining_net, eco_orphan_joining_N_net (lane N JOINING),
# eco_orphan_counting_net (refuse_count non-zero), eco_orphan_refuse_start_net,
# eco_orphan_refusing_net and eco_orphan_marker_set_kept_net (not
# marker_set_left), and for the inputs of lanes 2 and 3, whose registers drive
# eight pins already, eco_orphan_tap_5_net (a buffer of in_valid[2]) and
# _01532_ (the inverse of in_valid[3]). No source takes more than the
# library's fanout limit of 8, and refuse_start reaches the counter through a
# spare buffer for that reason.
#
#   parity_seen = |event_parity
#   slip_armed' = any_settled & (parity_seen | slip_armed & !marker_set_left)
#   withholding = !any_settled & refuse_count != 0 & slip_sets != 15
#   tick'       = withholding ? 0 : tick's old input (release_set | timebase_tick)
#   slip_step   = any_settled ? slip_armed & joining_word : withholding & tick's old input
#   slip_clear  = any_settled ? parity_seen | released & !any_joining : !refusing
#   slip_sets'  = slip_clear ? 0 : refuse_start ? ~slip_sets : slip_step ? slip_sets + 1 : slip_sets
#
# The count is a toggle counter: bit N toggles on refuse_start, or on slip_step
# with every lower bit 1, and D = !clear & (S ^ T), made as NOR2(clear, XOR2(S, !T)).

set ::metal_edit {
    {slip_armed          flop  {288 627}  {D slip_armed_next}}
    {slip_sets_0         flop  {288 627}  {D slip_sets_next_0}}
    {slip_sets_1         flop  {421 653}  {D slip_sets_next_1}}
    {slip_sets_2         flop  {424 789}  {D slip_sets_next_2}}
    {slip_sets_3         flop  {276 820}  {D slip_sets_next_3}}
    {one                 inv   {421 653}  {A lo}}
    {event_parity_3_east buf   {near reg:u_deskew.event_parity[3]} {A reg:u_deskew.event_parity[3]}}
    {tick_next           mux2  {near reg:u_deskew.tick} {S withholding A0 tick_input A1 lo}}
    {tick_input_west     buf   {near reg:u_deskew.tick} {A tick_input}}
    {withheld_tick_n     nand2 {421 653} {A withholding B tick_input_west}}
    {flip_n_0            xor2  {288 627} {A slip_sets_0 B toggle_0_n}}
    {flip_n_1            xor2  {421 653} {A slip_sets_1 B toggle_1_n}}
    {flip_n_2            xor2  {424 789} {A slip_sets_2 B toggle_2_n}}
    {flip_n_3            xor2  {276 820} {A slip_sets_3 B toggle_3_n}}
    {slip_sets_next_0    nor2  {288 627} {A slip_clear B flip_n_0}}
    {slip_sets_next_1    nor2  {421 653} {A slip_clear B flip_n_1}}
    {slip_sets_next_2    nor2  {424 789} {A slip_clear B flip_n_2}}
    {slip_sets_next_3    nor2  {276 820} {A slip_clear B flip_n_3}}
    {refuse_start_local  buf   {near net:eco_orphan_refuse_start_net slip_sets_0 slip_sets_1 slip_sets_2 slip_sets_3}
                               {A net:eco_orphan_refuse_start_net}}
    {toggle_0_n          nor2  {288 627} {A refuse_start_local B slip_step}}
    {toggle_1_n          a21oi {421 653}
                               {A1 slip_step A2 slip_sets_0 B1 refuse_start_local}}
    {toggle_2_n          nor2  {424 789} {A refuse_start_local B carry_2}}
    {toggle_3_n          a21oi {276 820}
                               {A1 carry_2 A2 slip_sets_2 B1 refuse_start_local}}
    {carry_2             nor2  {421 653} {A slip_step_n B sets_01_n}}
    {slip_step_n         mux2  {421 653}
                               {S net:eco_orphan_any_settled_net A0 withheld_tick_n A1 armed_word_n}}
    {slip_step           inv   {421 653} {A slip_step_n}}
    {slip_clear_n        mux2  {288 627}
                               {S net:eco_orphan_any_settled_net A0 net:eco_orphan_refusing_net A1 settled_clear_n}}
    {slip_clear          inv   {421 653} {A slip_clear_n}}
    {sets_01_n           nand2 {288 627} {A slip_sets_0 B slip_sets_1}}
    {sets_23_n           nand2 {424 789} {A slip_sets_2 B slip_sets_3}}
    {sets_full           nor2  {near sets_01_n sets_23_n} {A sets_01_n B sets_23_n}}
    {refusal_open        nor2  {near sets_full net:eco_orphan_any_settled_net}
                               {A net:eco_orphan_any_settled_net B sets_full}}
    {withholding         mux2  {424 789}
                               {S net:eco_orphan_counting_net A0 lo A1 refusal_open}}
    {joining_3_word      mux2  {near net:eco_orphan_joining_3_net net:_01532_}
                               {S net:_01532_ A0 net:eco_orphan_joining_3_net A1 lo}}
    {joining_2_word      mux2  {near joining_3_word net:eco_orphan_joining_2_net net:eco_orphan_tap_5_net}
                               {S net:eco_orphan_joining_2_net A0 joining_3_word A1 net:eco_orphan_tap_5_net}}
    {joining_1_word      mux2  {near joining_2_word net:eco_orphan_joining_1_net reg:u_deskew.in_valid[1]}
                               {S net:eco_orphan_joining_1_net A0 joining_2_word A1 reg:u_deskew.in_valid[1]}}
    {joining_word        mux2  {near joining_1_word net:eco_orphan_joining_0_net reg:u_deskew.in_valid[0]}
                               {S net:eco_orphan_joining_0_net A0 joining_1_word A1 reg:u_deskew.in_valid[0]}}
    {armed_word_n        nand2 {near slip_armed joining_word} {A slip_armed B joining_word}}
    {parity_01_n         nor2  {near reg:u_deskew.event_parity[0] reg:u_deskew.event_parity[1]}
                               {A reg:u_deskew.event_parity[0] B reg:u_deskew.event_parity[1]}}
    {parity_23_n         nor2  {near reg:u_deskew.event_parity[2] slip_armed}
                               {A reg:u_deskew.event_parity[2] B event_parity_3_east}}
    {parity_seen         nand2 {near parity_01_n parity_23_n slip_armed} {A parity_01_n B parity_23_n}}
    {armed_kept_n        a21oi {near slip_armed net:eco_orphan_marker_set_kept_net parity_seen}
                               {A1 slip_armed A2 net:eco_orphan_marker_set_kept_net B1 parity_seen}}
    {slip_armed_next     nor2  {near slip_armed armed_kept_n} {A armed_kept_n B net:net2160}}
    {none_joining        inv   {near net:eco_orphan_any_joining_net} {A net:eco_orphan_any_joining_net}}
    {settled_clear_n     a21oi {near reg:u_deskew.released none_joining parity_seen}
                               {A1 reg:u_deskew.released A2 none_joining B1 parity_seen}}
}

# The spare flops' output nets take the names of the RTL's registers, so that
# equivalence pairs each with its register.
set ::metal_register_names {
    slip_armed  u_deskew.slip_armed
    slip_sets_0 u_deskew.slip_sets[0]
    slip_sets_1 u_deskew.slip_sets[1]
    slip_sets_2 u_deskew.slip_sets[2]
    slip_sets_3 u_deskew.slip_sets[3]
}

# an existing register pin that the edit moves onto a new signal
set ::metal_rewire {
    {reg:u_deskew.tick D tick_next tick_input}
}
