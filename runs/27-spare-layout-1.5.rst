Run 27: release 1.5, spare cells
================================

Release 1.5 adds spare groups to release 1.1's routed database as a scripted stage (``spare/spare.tcl``, ``make spare``), with the set and the bin rule of ``spare/config.mk`` (specification, Releases 1.5 and 1.6). The set was committed before the change of release 1.6 was chosen. The stage took about 4 minutes a try, so each fault below was found, fixed and run again in turn.

Attempts
--------

==  ===========================================================================  =======================================================================
#   What failed                                                                  Fix
==  ===========================================================================  =======================================================================
1   No bin took a group, and every result passed. A sum of areas was written     The sum written again, and the stage stops when no bin takes a group.
    so that it never added up.
2   No core reset net with a free load lay near the south-west group. Only the  The nearest net of the whole core reset tree with room for both flops,
    1,893 registers on ungated ``core_clk`` leaves have the core reset, and the  at any distance, with the distances reported.
    others near it are on lane resets or tied.
3   No scan enable net was found: the tree below ``scan_en`` is built of         The tree is followed through inverters, keeping the nets of the port's
    inverter pairs.                                                              polarity.
4   No clock branch with a free load within 250 um of a north-west group.        The nearest of the 58 branches that drive the ungated leaf buffers.
5   No scan neighbour on the core clock within 250 um of a north-west group,     Every register whose clock comes from ``core_clk``, gated or not, and
    where the lane receivers sit.                                                the nearest at any distance.
6   A chain's path from a spare flop to ``scan_out`` passed more than six        The search goes 16 cells deep.
    buffers and inverters.
7   The spare cells' names took a whole list where an index belonged, and the    The index read from the list.
    extracted SPEF could not be read back.
8   One start cell moved: hold repair resized it and the legalizer then moved    Every start cell is held as dont_touch during repair.
    it.
9   The group check found 56 spare cells outside their bin, the legalizer        Each group is packed into the runs of abutting fillers nearest its place,
    having carried flops from freed single sites to wider gaps.                  before legalizing.
10  Sign-off's netlist reader stopped on a net and a cell of the same name       Spare nets take the suffix ``_net``.
    (``spare_0_0_0_clock``).
==  ===========================================================================  =======================================================================

Result
------

::

    SPARE: 12 x 8 bins of 190.28 x 178.60 um
    SPARE: 81 groups
    SPARE: 1377 new cells, 786 nets touched
    SPARE: clock nets at 405 um from their group at most, 65 um in the median
    SPARE: core reset nets at 620 um from their group at most, 112 um in the median
    SPARE: scan nets at 382 um from their group at most, 10 um in the median
    SPARE: scan enable nets at 250 um from their group at most, 26 um in the median
    SPARE routed: setup WNS 0.823 ns at the slow corner, hold WNS 0.075 ns at the fast corner
    SPARE repair round 1: 10 new or resized cells, 20 nets routed again; setup WNS 0.823 ns, hold WNS 0.101 ns
    PASS placement: 0 cells of the start moved, 0 removed, 0 resized, fillers aside

The group check (``make spare-groups``) on the final DEF::

    PASS groups: 81 groups for 81 wanted in 12 x 8 bins; 0 incomplete
    PASS places: 0 spare cells outside their bin
    PASS ties: 0 spare inputs neither tied nor connected, 0 tied over the fanout limit of 8
    PASS counts: 1053 spare cells in all: sg13g2_a21oi_1 81, sg13g2_antennanp 81, sg13g2_buf_8 81, sg13g2_inv_1 162,
                 sg13g2_inv_8 81, sg13g2_mux2_1 81, sg13g2_nand2_1 81, sg13g2_nor2_1 81, sg13g2_o21ai_1 81,
                 sg13g2_sdfrbpq_1 162, sg13g2_xor2_1 81

Its broken case resizes one group's first inverter in a copy of the DEF, and the check rejects it (``FAIL groups: ... 1 incomplete, bins short of a group: 0,0``). The stage's own broken case moves one start cell by a site and is rejected on placement (``make spare-bad``).

=============================================  ==========  ==========
Figure (layout stage's own extraction)         Release 1.1 Release 1.5
=============================================  ==========  ==========
setup WNS, slow corner, func / shift           0.928 ns    0.915 / 0.823 ns
hold WNS, fast corner                          0.100 ns    0.101 ns
cells, fillers aside                           37,996      39,383
cell area                                      818,039     841,731 um2
utilization                                    54.2%       54.9%
=============================================  ==========  ==========

The worst setup path after the stage is in the shift mode, the recovery of ``core_rst_n`` at a far group's flops through the long reset branch. The own checks passed on the layout (``make spare-checks``): ``core_clk`` skew 0.425 ns and insertion 2.309 ns at the slow corner, 0.171 and 0.993 ns at the fast corner, port groups within 0.033 ns, and a scan shift of 8 chains and 8,367 flops. Sign-off of release 1.5 is run 29.

Clock arrival of the spare flops
--------------------------------

``make spare-clock-report`` gives each spare flop's clock arrival, midway between early and late, against the mean of the ``core_clk`` registers of its bin (DR-67)::

    spare flops, slow corner: 150 against their bin, arrival -0.085 to +0.145 ns from the bin mean, median -0.014 ns
    spare flops, fast corner: 150 against their bin, arrival -0.053 to +0.057 ns from the bin mean, median -0.007 ns

The other 12 spare flops stand in west bins with no ``core_clk`` register. The latest are the second group of the dense bin (5, 7), 0.113 ns after its mean at the slow corner. No bound was set on these arrivals, and the chains were not balanced again after they grew (DR-72).
