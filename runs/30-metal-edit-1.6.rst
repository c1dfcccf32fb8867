Run 30: release 1.6, the metal edit
===================================

Release 1.6's change of deskew (specification, Releases 1.5 and 1.6) was made in metal and via alone on release 1.5's routed database, by the scripted stage ``make metal`` (``metal/metal.tcl``) from the gate list ``metal/edit.tcl``. The stage started from run 29's release 1.5 database, copied into a working build, and the DEF of its last attempt is the one that run 31 built from a clean checkout.

Why the edit was possible after all
-----------------------------------

Run 28 judged the edit impossible, because the changed logic reads signals that release 1.1's synthesized netlist does not hold as nets. The layout that the edit changes is release 1.1's routed one, and release 1.1's own change added gates of its own on release 1.0's layout. ``make metal-nets`` simulates release 1.5's final netlist, cut at its registers, over 4,096 random patterns and lists the nets that carry each function of deskew's registers::

    any_settled            _01472_ eco_orphan_any_settled_net net6969 -net2160 -net5110
    any lane_joining       eco_orphan_any_joining_net
    refuse_count non-zero  eco_orphan_counting_net
    refuse_start           eco_orphan_refuse_start_net -eco_orphan_starting_not_net
    refusing               eco_orphan_refusing_net
    marker_set_left        -eco_orphan_marker_set_kept_net
    lane_joining[0]        eco_orphan_joining_0_net

(a minus sign is the inverse; lanes 1 to 3 likewise). ``release_set`` and the timebase tick are still not nets, but withholding a tick only while no lane is ALIGNED, when no set is released, lets the edit gate ``tick``'s existing input instead. That condition was added to release 1.6's RTL (commit ``676b8a6``); its bench, coverage and mutants passed again unchanged (19 of 19 items, 99.5% and 97.8%, 100% and 95% with the known ``set_sample`` survivor, ``make metal-function``).

Attempts
--------

All figures are the stage's own, with its own extraction, at 8.51 ns.

==  ==========================================================  =====================================================
#   Change                                                      Result
==  ==========================================================  =====================================================
1   each gate at the spare nearest a fixed anchor               stopped: a NOR2 for ``slip_sets[3]`` 412 um from its
                                                                anchor, beyond the reach of 400 um
2   anchors at the middle of the cells that each gate joins;    passed, setup +0.056 ns: ``tick``'s old input drove a
    NOR2 also as an AOI21 or an OAI21, NAND2 also as an OAI21   spare NAND2 600 um east of the counter, and a weak
    or an AOI21                                                 OAI21 then a 500 um hop
3   flops anchored at four groups, each bit's gates at its      setup -0.079 ns: the NAND2 beside ``tick`` drove the
    flop                                                        long wire west (0.90 ns)
4   ``tick``'s old input brought west by the strong buffer of   setup +0.823 ns (the start's), new nets +0.97 ns;
    the group beside ``tick``, the NAND2 at the counter         sign-off equiv: the five new registers had no partner
5   the spare flops' output nets named as the RTL's registers   equiv and rtl: ``slip_armed``'s next state differs
6   ``marker_set_left`` read from release 1.1's net; attempt 5  equiv and rtl pass; sign-off electrical: fanout 10 at
    had taken ``frame_position``'s outputs as its value, where  ``refuse_start``, 9 at ``in_valid[2]`` and
    synthesis keeps a register that resets to 1 inverted        ``in_valid[3]``, over the limit of 8
7   lanes 2 and 3 read from a buffer of ``in_valid[2]`` and     every result of the stage passes, electrical now among
    the inverse of ``in_valid[3]``, ``refuse_start`` through    them
    a spare buffer
==  ==========================================================  =====================================================

The last attempt
----------------

The stage's report (``build/kangtega_mpm_metal/reports/metal_edit.rpt``) lists each gate with its spare and its distance from its anchor. In short::

    METAL: 45 spares rewired, 94 pins moved, 89 nets touched
    PASS cells: 0 cells added, moved or resized, 0 removed, fillers included
    PASS routing: 0 lines of violations in metal_drc.rpt
    PASS antennas: 0 violations, 0 spare diodes joined
    PASS electrical: 0 slew, capacitance or fanout violations in metal.electrical.rpt
    PASS setup: slow corner WNS 0.823 ns, 0.823 ns at the start
    PASS hold: fast corner WNS 0.100 ns, 0.101 ns at the start; no cell can repair it

=============================================  ============================================
Figure                                         Value
=============================================  ============================================
spares used                                    45: 40 gates and 5 flops, in nine groups
                                               (10 each in ``spare_2_3_0`` and ``1_3_0``, 7
                                               each in ``2_4_0`` and ``1_4_0``, 5 in
                                               ``0_3_0``, 2 each in ``3_5_0`` and ``1_2_0``,
                                               1 each in ``8_3_0`` and ``1_5_0``)
farthest spare from its anchor                 248 um
setup WNS, slow corner, func / shift           +0.915 / +0.823 ns (the start's)
hold WNS, fast corner                          +0.100 ns (+0.101 ns at the start)
new nets' worst path, setup slow / hold fast   +0.99 ns (a lane state through
                                               ``joining_word`` into ``slip_sets[3]``) /
                                               +0.30 ns
``tick``'s input, setup slow                   +2.78 ns
layers rewired                                 Metal1 to Metal5, Via1 to Via4
=============================================  ============================================

``make metal-bad`` moves one register of the start in a copy and expects the stage's cell result to fail. Sign-off's frozen check holds base layers, ports, pins, pin order and outline against release 1.5's DEF. Run 31 signs the layout off.

Not run
-------

No spare diode was needed, so the diode path of the stage has not run. The residual cases of DR-69 have no bench step. ``metal/slip_cone.v``, the trial's hand copy of the change, was not brought up to the condition on the ALIGNED lanes; the edit is proven against the RTL itself.
