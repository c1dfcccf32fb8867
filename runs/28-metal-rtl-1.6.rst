Run 28: release 1.6, RTL, bench and trial synthesis
===================================================

Release 1.6 puts deskew's timebase back on the joining lane's schedule after every ALIGNED lane is lost during a catch-up (specification, Releases 1.5 and 1.6). Its RTL, model and bench change is ``metal/release-1.6.patch``, applied after release 1.1's. This run built and tested it and measured what a metal edit on release 1.5 would need. The edit itself was not made.

Bench
-----

The run ``+test=catch_up_loss +seed=15`` makes the case: lane 1 rejoins one sample ahead of lanes 0, 2 and 3, whose marker word has bad parity, and their clocks stop 12.5 samples after lane 1's marker edge for 20 samples. The run then fits the slip of the tile after the loss, which must be 0, checks every tile and correction word against the model with no slip, and checks that a configuration packet and a vector after the loss are taken (DR-61, DR-63)::

    release 1.6: lane 1 joining at marker 2432 with aligned lanes 0 2 3 whose clocks stop: tags after the loss on schedule
                 configuration packet after the loss taken at board time 3141.0
                 checked 5 tiles and 32 correction words, 0 errors
    release 1.1: ERROR 113110665 ns: lane 1 joining at marker 2432 with aligned lanes 0 2 3 whose clocks stop: tags after the loss are 11 sets off

``make metal-shift`` passes on release 1.6's RTL and ``make metal-shift-base`` expects the failure on release 1.1's, both in CI. The step on release 1.1 runs with release 1.6's bench and model, because the bench calls a function that release 1.1's model does not have. Release 1.1's twelve runs pass on release 1.6's RTL (``make metal-test``), with ``+test=marker_parity`` now expecting the tags after each loss on a bad marker to be on schedule within one set (0 sets off, against 9 to 11 on release 1.1).

Sign-off's function checks of release 1.6 (``make metal-function``, both benches, partial because no layout exists):

=========  ==============================================================================
Check      Result
=========  ==============================================================================
bench      19 of 19 items, the twelve runs and ``catch_up_loss``, 40 MS/s, none dropped
coverage   lines 99.5%, branches 97.8%
mutants    100% of the general draw, 95% of the control draw; the one survivor is the
           known ``set_sample`` mutant of deskew, proved equal in functional mode
=========  ==============================================================================

Trial synthesis
---------------

Release 1.6's RTL synthesized to 31,127 cells against 31,078 for release 1.1's in the same run, 5 registers more (``slip_armed``, ``slip_sets[3:0]``). The other cell types move by up to 100 cells because the whole design is mapped again. The changed logic alone (``metal/slip_cone.v``) mapped onto the spare group's types with every other cell barred (``make metal-spare-map``)::

    === deskew_slip_cone ===
           42      342.922 cells
            8       72.576   sg13g2_a21oi_1
            5       27.216   sg13g2_inv_1
           10       72.576   sg13g2_nand2_1
           10       72.576   sg13g2_nor2_1
            6       54.432   sg13g2_o21ai_1
            3       43.546   sg13g2_xor2_1

Ten groups of release 1.5 lie within 400 um of the middle of deskew's control registers, five within 300 um and three within 200 um (run 27's layout). The mapping fits ten groups by count, with no NAND2 or NOR2 left. It reads ``any_settled``, ``lane_joining``, ``release_set``, ``timebase_tick``, ``refuse_start`` and ``marker_set_left``, and none of them is a net of release 1.1's synthesized or final netlist. Only the OR of ``release_set`` and ``timebase_tick``, the D input of ``u_deskew.tick``, is. Rebuilding the rest from lane states, FIFO levels, the refusal count and ``frame_position`` takes more than the ten groups, so the edit was not made (DR-66).

Not run
-------

No mapping onto release 1.5's netlist with its real spares, no equivalence of such a mapping with release 1.6's RTL, no timing of new nets, and no bench step for the residual cases of DR-69 (a noisy lane, two joining lanes). ``metal/slip_cone.v`` repeats the new statements of the patched ``deskew.v`` by hand, and no check holds the two together.

Correction
----------

Run 30 found the statement above about release 1.1's final netlist wrong: release 1.1's own change left ``any_settled``, ``lane_joining``, ``refuse_start``, ``refusing`` and the inverse of ``marker_set_left`` as nets of its layout, and the edit was made on them (DR-74).
