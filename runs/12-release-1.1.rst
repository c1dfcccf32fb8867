Run 12: release 1.1
===================

Run 12 is the release run of release 1.1, which changes deskew by an engineering change on the routed release 1.0 database. It was made on commit ``25f24ea`` from a clean checkout with an empty build folder and an empty home folder, as ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=12``, and took 87 minutes on eight threads. The flow rebuilt release 1.0 to GDS and signed it off, then made the change on its routed database, built the views of release 1.1 and signed it off under its own configuration, ``signoff/kangtega_mpm_eco.toml``. Every own check ran on both layouts, and every broken case was rejected.

The fault on release 1.0
------------------------

Specification, Known limitations, release 1.0: a marker with bad parity in every aligned lane, together with every aligned lane being lost during a rejoining lane's catch-up, lets the joining lane align alone and release again the sets that its catch-up sent early. The double fault became a step of ``+test=marker_parity``: lane 1 rejoins one sample ahead of lanes 0, 2 and 3, whose marker word has bad parity, and their clocks stop 12.5 samples after lane 1's marker edge. A search over the lead (1 to 12 samples) and the moment of the stop found at most 12 less the lead repeated sets, so the step takes a lead of one sample, where 11 sets repeat. On the release 1.0 RTL the run failed::

    ERROR 100354175 ns: 9 board instants came out in two sets, the first board sample 2433
    ERROR 100354175 ns: lane 1 joining at marker 2432 with aligned lanes 0 2 3 whose clocks stop: 37 of its samples in the frame of the bad marker reached image 1, the first set marker set + 11
    ERROR 100354175 ns: trailer of tile 2: 4 lost lanes and 6 parity errors, expected 5 and 6
    ERROR 100354175 ns: image 0: 741 of 1985 lane 0 samples wrong, the first board sample 2491 (holds board sample 2496, tagged 5 sets off); tag offsets seen: 5 sets (442 pixels) 15 sets (1 pixels)
    BENCH FAIL

Deskew released 11 sets twice. The first copy of the marker set carried no valid lane, so the images show 9 repeated instants.

The change
----------

A joining lane whose aligned lanes are all lost while none of them holds a marker is dropped in the next cycle and counted as a lost lane (``marker_was_missing``, one register). A reviewer who got only the specification and the change then showed that a third lane behind the aligned lanes could bring the same marker after the loss, align alone and repeat the early sets (DR-19, up to 10 instants). Deskew now also remembers a release while a lane joins and no aligned lane holds a marker (``early_risk``), and when every aligned lane is then lost it refuses first markers for 41 cycles and counts each refusal as a lost lane (``refuse_count``, six registers). Writing the bench for that case showed that the record of the early releases must outlive the joining lane (DR-25). The review's other findings were corrections of the specification and one limitation outside the lane budget (DR-20 to DR-23), and the bench work found that the tags of later sets stay shifted by the sets that left early (DR-24). The fault of release 1.0 and DR-19 each became steps of ``+test=marker_parity``, and without the refusal the DR-19 steps fail::

    ERROR 137755625 ns: 6 board instants came out in two sets: 3969 3970 3971 3972 3973 3974
    ERROR 137755625 ns: trailer of tile 5: 2 lost lanes and 1 parity errors, expected 3 and 1
    BENCH FAIL

The ECO
-------

The ECO stage (``eco/eco.tcl`` with the edit ``eco/deskew_orphan.tcl``) starts from the routed release 1.0 database after the hold stage. It adds the changed logic at the inputs of the registers that the change reaches, from the outputs of registers alone, so no gate of release 1.0 changes. The new cells start at the middle of the cells that they connect, the fillers within 12 um of them are taken out, and they are legalized with every other cell locked. Only the nets that the edit touched are routed again, and the router left no violation. No repair round was needed.

====================================  =====  ================================================================
Cells added                           Count  Use
====================================  =====  ================================================================
gates, four lanes                     124    orphan and refusal terms, and the flush of state, count and pointers
shared gates                          32     aligned and joining lanes, missing marker, early risk, refusal count
registers                             8      ``marker_was_missing``, ``early_risk``, ``refuse_count[5:0]``
clock leaf buffer                     1      a new leaf for the eight registers on an existing branch of the tree
buffers at the fanout limit           9      each takes over the scan load of a register output that had 8 loads
total                                 174
====================================  =====  ================================================================

The eight registers are scan flops stitched into chain 4, which grows from 1,738 to 1,746. The edit touched 317 nets, and sign-off counts 373 nets routed again against the start. No cell of the start moved or was removed.

Timing before and after the change, from the flow's own timer with the stage's extraction and from sign-off:

============================================  ====================  ========================
Figure                                        Release 1.0           Release 1.1
============================================  ====================  ========================
flow: setup WNS, slow corner                  +0.928 ns             +0.928 ns
flow: hold WNS, fast corner                   +0.100 ns             +0.100 ns
flow: paths through the new cells, setup      -                     +1.778 ns (func, slow)
flow: paths through the new cells, hold       -                     +0.279 ns (fast)
sign-off: setup, func, slow / fast            +1.038 / +1.786 ns    +1.038 / +1.786 ns
sign-off: setup, shift, slow                  +1.898 ns             +1.897 ns
sign-off: hold, worst (fast)                  +0.098 ns             +0.098 ns
============================================  ====================  ========================

The worst paths of the block do not pass the new cells, so both releases give the same worst slack, but for 1 ps less in shift mode.

Sign-off
--------

Both sign-off configurations passed. The closing lines of release 1.1's::

    PASS  frozen       7 of 7 items passed, 143 s
            note: clock_tree: frozen.except allows 9 changes
    PASS  equiv        6 of 6 items passed, 492 s
    PASS  mutants      2 of 2 items passed, 1744 s
    PASS  drc          3 of 3 items passed, 2044 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kangtega_mpm_eco: 31 passed; not applicable: levels, faults, record

and of release 1.0's::

    SIGNOFF PASS kangtega_mpm: 30 passed; not applicable: frozen, levels, faults, record

The frozen check compared release 1.1 with the routed release 1.0 DEF and kept ports, pin shapes, pin order, outline and the place of every start cell. Its clock tree differs only by the new leaf buffer and the eight registers that it drives, which the configuration names with its reason. Equivalence compared the layout with the changed RTL synthesized alone. Each configuration's committed views equalled the ones just built (rebuilt, 13 of 13).

======================================  ================  ================
Figure                                  Release 1.0       Release 1.1
======================================  ================  ================
synthesized cells                       31,075            31,069
placed cells, routed                    37,822            37,996
registers                               8,197             8,205
standard-cell area                      815,605 um2       818,039 um2
utilization, routed                     54.1%             54.2%
wire length                             2.333 m           2.350 m
static drop, worst rail                 0.034%            0.034%
power on the workload                   33.4 mW           33.5 mW
lines and branches covered              99.4% / 97.6%     99.4% / 97.6%
mutants caught, all / control           100% / 95%        100% / 95%
cells added, moved, removed, resized    -                 174, 0, 0, 0
nets routed again                       -                 373
======================================  ================  ================

The mutant check of release 1.1 caught the orphan term of lane 3 with its aligned-lane condition stuck, which an earlier draw on the same RTL had left (19 of 20 in control logic and 30 of 30 in all). Its one survivor is the ``set_sample`` mutant of release 1.0, which ``make mutant-proofs`` proves equal in functional mode on both releases.

Not checked
-----------

- The tag shift after a loss of every aligned lane during a catch-up (DR-24) is checked against the model, not removed. The repeats of a lane more than 12 samples behind (DR-20) are outside the lane budget and stay.
- DR-20, DR-21, DR-23 and DR-25 were shown by simulations of deskew alone or of a copy of the bench, and are not runs of the bench.
- What run 11 left out holds for both releases: metal density and fill, the inside of the SRAMs in DRC and LVS, the stricter antenna deck, and the chip's drop to the TopMetal1 straps.
