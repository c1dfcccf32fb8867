Run 31: release 1.6
===================

Run 31 is the release run of release 1.6, the metal edit of release 1.5, and signs releases 1.0, 1.1, 1.3, 1.4 and 1.5 off again. It was made from clean checkouts with an empty build folder and an empty home folder, in three parts:

- ``make signoff SIGNOFF_FLAGS=--record RUN_NAME=31`` on commit ``4825791`` built all six layouts and ran every sign-off and own check in 8,373 s. Two of its sign-offs did not finish. Release 1.6's was stopped while it ran, because the same layout had just failed sign-off's electrical check in a working copy (run 30, attempt 6). Release 1.3's was killed by the kernel for want of memory, while the working copy's sign-off of release 1.6 ran beside the run's five.
- ``make grade-signoff SIGNOFF_FLAGS=--record RUN_NAME=31`` on the same checkout ran release 1.3's views, sign-off, own checks and tables again on the layout that part one had built, in 6,527 s.
- ``make metal-signoff SIGNOFF_FLAGS=--record RUN_NAME=31`` on commit ``3878f26``, in a second clean checkout whose build folder started from part one's layouts of releases 1.0, 1.1 and 1.5, built release 1.6's edit again from release 1.5's database and ran its views, sign-off, own checks, bench steps and tables in 4,675 s. The changes from ``4825791`` to ``3878f26`` touch release 1.6's edit and make rules alone (run 30, attempt 7, and the broken case's pattern).

Verdicts
--------

=======  ========================================  ======================================================
Release  Configuration                             Verdict
=======  ========================================  ======================================================
1.0      ``signoff/kangtega_mpm.toml``             SIGNOFF PASS, 30 checks passed
1.1      ``signoff/kangtega_mpm_eco.toml``         SIGNOFF PASS, 31 checks passed
1.3      ``signoff/kangtega_mpm_140.toml``         SIGNOFF PASS, 31 checks passed
1.4      ``signoff/kangtega_mpm_140_split.toml``   SIGNOFF PASS, 31 checks passed
1.5      ``signoff/kangtega_mpm_spare.toml``       SIGNOFF PASS, 31 checks passed
1.6      ``signoff/kangtega_mpm_metal.toml``       SIGNOFF PASS, 31 checks passed
=======  ========================================  ======================================================

Releases 1.0, 1.1, 1.3, 1.4 and 1.5 built the same DEF as in run 29, byte for byte, and their views rebuilt equal to the committed ones. Release 1.6's DEF equals that of run 30's last attempt. With ``--record`` the record check is not applicable, and ``runs/signoff.csv`` now holds this run's figures of all six releases, release 1.6 under ``kangtega_mpm_metal``.

Release 1.6 against releases 1.5 and 1.1
----------------------------------------

=========================================  ==================  ==================  ==================
Figure (sign-off unless named)             Release 1.1         Release 1.5         Release 1.6
=========================================  ==================  ==================  ==================
setup, func, slow / fast                   +1.038 / +1.786 ns  +1.026 / +1.786 ns  +1.026 / +1.786 ns
setup and recovery, shift, slow            +1.897 ns           +0.874 ns           +0.874 ns
hold, slow / fast                          +0.193 / +0.098 ns  +0.196 / +0.099 ns  +0.195 / +0.098 ns
``core_clk`` skew, own check, slow / fast  0.328 / 0.155 ns    0.425 / 0.171 ns    0.426 / 0.171 ns
``core_clk`` insertion, slow / fast        2.209 / 0.977 ns    2.309 / 0.993 ns    2.306 / 0.992 ns
sign-off ``clock_skew_ns``                 0.161 ns            0.237 ns            0.232 ns
placed cells, routed                       37,996              39,383              39,383
registers in the layout                    8,205               8,367               8,367
standard-cell area                         818,039 um2         841,731 um2         841,731 um2
utilization, routed                        54.2%               54.9%               54.9%
wire length                                2.350 m             2.408 m             2.420 m
power on the workload                      33.5 mW             35.2 mW             35.3 mW
clock power                                8.1 mW              8.9 mW              9.0 mW
static drop, worst rail                    0.034%              0.034%              0.034%
cells added, moved, nets routed again      174, 0, 373         1,306, 0, 1,005     0, 0, 95
frozen against the start                   placement, pins     placement, pins,    base layers, pins,
                                           and outline         outline, tree       pin order, outline
=========================================  ==================  ==================  ==================

Sign-off counts 8,210 registers in release 1.6's netlist, where releases 1.1 and 1.5 have 8,205 registers of their own: the five spare flops that the edit uses are registers of the function now, and equivalence pairs them with ``slip_armed`` and ``slip_sets[3:0]`` by their output nets. Release 1.6's function checks: 19 of 19 bench items with ``catch_up_loss``, lines 99.5% and branches 97.8%, mutants 100% and 95% with the known ``set_sample`` survivor, and gate-level simulation of the final netlist.

Own checks
----------

Every own check ran on every layout, and every broken case was rejected, on release 1.6 too: the stage's moved cell (``make metal-bad``), and the crossing, Gray, clock, utilization, scan shift, X and view checks with theirs. ``make metal-shift`` passed on release 1.6's RTL and ``make metal-shift-base`` rejected release 1.1's with tags 11 sets off. Release 1.3's own clock check fails on its skew of 0.719 ns, as listed in ``signoff/pending``.

Not run
-------

The stricter antenna deck, metal density and fill, and test pattern generation, on any release.
