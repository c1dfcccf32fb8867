Runs
====

Each row is one run of the flow on the full design. Timing is the slow corner (setup) and the fast corner (hold) at the last stage reached, from the flow's own analysis unless the row says sign-off. Area is standard-cell area; the nine SRAMs add 950,657 um2.

===  ===========================  ===========  ========  ======  ========  ========  =====  ==========  ==================================
Run  Stage reached                Depth        WNS (ns)  TNS     Hold      Overflow  DRC    Area (um2)  Record
===  ===========================  ===========  ========  ======  ========  ========  =====  ==========  ==================================
01   global placement             32           +0.950    0       -0.334    -         -      -           ``01-first-placement.rst``
02   global placement             32           +0.829    0       -0.358    -         -      -           ``02-shared-ties.rst``
03   sign-off, FAIL               32           +1.050    0       +0.031    0         0      -           ``03-first-signoff.rst``
04   sign-off, FAIL on list only  32           +0.948    0       +0.029    0         0      883,938     ``04-second-signoff.rst``
05   sign-off, PASS               16           +1.011    0       +0.048    0         0      818,245     ``05-depth-16-signoff.rst``
06   sign-off, PASS               16           +1.040    0       +0.047    0         0      812,182     ``06-final-signoff.rst``
07   sign-off slack, routing      16           +1.040    0       +0.100    0         0      812,574     ``07-hold-repair.rst``
08   sign-off function only       16           -         -       -         -         -      -           ``08-mutant-survivors.rst``
09   hand-off views               16           +0.991    0       +0.100    0         -      819,261     ``09-views-model-check.rst``
10   hand-off views               16           +0.928    0       +0.100    -         -      815,605     ``10-views-joint-inputs.rst``
11   sign-off, PASS, release 1.0  16           +1.038    0       +0.098    0         0      815,605     ``11-release.rst``
12   sign-off, PASS, 1.0 and 1.1  16           +1.038    0       +0.098    0         0      818,039     ``12-release-1.1.rst``
13   sign-off function only, 1.1  16           -         -       -         -         -      -           ``13-release-1.1-bench.rst``
14   testbench only, 7.143 ns     16           -         -       -         -         -      -           ``14-grade-bench.rst``
15   directed runs, 7.143 ns      16           -         -       -         -         -      -           ``15-grade-review.rst``
16   hold repair, release 1.2     16           +0.118    0       +0.101    0         0      835,259     ``16-grade-layout.rst``
17   sign-off, 1.0, 1.1 PASS,     16           +0.113    0       +0.098    0         0      835,259     ``17-release-1.2.rst``
     1.2 OPEN
18   testbench only, 1.3          16           -         -       -         -         -      -           ``18-grade-bench-1.3.rst``
19   directed runs, 1.3           16           -         -       -         -         -      -           ``19-grade-review-1.3.rst``
20   hold repair, release 1.3     16           +0.090    0       +0.101    0         -      833,049     ``20-grade-layout-1.3.rst``
21   sign-off, 1.0, 1.1, 1.3      16           +0.090    0       +0.094    0         0      833,049     ``21-release-1.3.rst``
     PASS
22   sign-off, 1.3 PASS           16           +0.090    0       +0.094    0         0      833,049     ``21-release-1.3.rst``
23   hold repair, release 1.4     16           +0.465    0       +0.101    0         -      866,312     ``23-split-layout-1.4.rst``
24   testbench only, 1.4          16           -         -       -         -         -      -           ``24-split-bench-1.4.rst``
25   sign-off, 1.0, 1.1, 1.3,     16           +0.494    0       +0.097    0         0      866,312     ``25-release-1.4.rst``
     1.4 PASS
26   CI only                      16           -         -       -         -         -      -           ``26-ci-time.rst``
27   spare stage, release 1.5     16           +0.823    0       +0.101    0         0      841,731     ``27-spare-layout-1.5.rst``
28   testbench and trial          16           -         -       -         -         -      -           ``28-metal-rtl-1.6.rst``
     synthesis, 1.6
29   sign-off, 1.0, 1.1, 1.3,     16           +0.874    0       +0.099    0         0      841,731     ``29-release-1.5.rst``
     1.4, 1.5 PASS
30   metal edit, release 1.6      16           +0.823    0       +0.100    0         0      841,731     ``30-metal-edit-1.6.rst``
31   sign-off, 1.0, 1.1, 1.3,     16           +0.874    0       +0.098    0         0      841,731     ``31-release-1.6.rst``
     1.4, 1.5, 1.6 PASS
32   sign-off, 1.0, 1.1, 1.3,     16           +0.874    0       +0.098    0         0      841,731     ``32-signoff-memory.rst``
     1.4, 1.5, 1.6 PASS
33   sign-off, 1.7 PASS           16           +0.694    0       +0.102    0         0      836,761     ``33-power-layout-1.7.rst``
34   sign-off, 1.4 and 1.7 PASS   16           +0.268    0       +0.098    0         0      870,339     ``34-mend-1.4-1.7.rst``
     (mended)                                  +0.298    0       +0.100    0         0      882,181
35   sign-off, 1.4 and 1.7 PASS   16           +0.653    0       +0.099    0         0      876,448     ``35-schedule-1.4-1.7.rst``
     (schedule lag)                            +0.664    0       +0.096    0         0      882,029
36   sign-off, 1.4 and 1.7 PASS   16           +0.644    0       +0.096    0         0      883,301     ``36-rejoin-1.4-1.7.rst``
     (lead hold)                               +0.615    0       +0.098    0         0      888,648
37   sign-off, 1.4 and 1.7 PASS   16           +0.391    0       +0.098    0         0      897,907     ``37-stopped-1.4-1.7.rst``
     (stopped lanes)                           +0.279    0       +0.101    0         0      909,570
38   sign-off, 1.4 and 1.7 PASS   16           +0.230    0       +0.099    0         0      903,858     ``38-trail-1.4-1.7.rst``
     (trails)                                  +0.575    0       +0.099    0         0      914,332
===  ===========================  ===========  ========  ======  ========  ========  =====  ==========  ==================================

Runs 01 and 02 report hold before the clock tree, which repairs it. Runs 03 to 05 give sign-off's figures with extracted parasitics. ``signoff.csv`` holds the figures that run 12 recorded for both releases (``kangtega_mpm`` and ``kangtega_mpm_eco``), against which every later sign-off run is compared. Row 12 gives release 1.1, the ECO on release 1.0's routed layout, whose own figures equal run 11's. Run 08 ran only sign-off's design, bench and mutant checks, after a test and a proof for the two surviving mutants of run 06. Run 13 ran only the function checks of both releases, after steps were added to release 1.1's bench. Runs 09 and 10 give the flow's own figures, with extracted wiring, for the layout whose views they checked. Run 14 ran only the testbench, on release 1.1's RTL with ``core_clk`` at 7.143 ns for release 1.2. Run 15 ran the directed simulations of the grade's review on the same RTL. Run 16 gives the flow's own figures of release 1.2's layout at 7.143 ns, after the baseline and the closure attempts that its record describes. Row 17 gives release 1.2's sign-off figures, and releases 1.0 and 1.1 repeat those of run 12. ``signoff.csv`` now also holds run 17's figures of release 1.2 (``kangtega_mpm_140``). Run 18 ran only sign-off's design and bench checks, with release 1.3's bench and model. Run 19 ran the directed simulations of the grade's review on release 1.3's RTL at both periods. Run 20 gives the flow's own figures of release 1.3's layout at 7.143 ns, after the attempts that its record describes. Row 21 gives release 1.3's sign-off figures, and releases 1.0 and 1.1 repeat those of run 12. Run 22 signed release 1.3 off again after a step was added to its bench, on the same layout. ``signoff.csv`` holds run 22's figures of release 1.3 under ``kangtega_mpm_140``, in place of release 1.2's. Run 23 gives the flow's own figures of release 1.4's layout, the derivative with 14 SRAMs (1,154,448 um2) in an outline of its own, after the floorplan trial and the attempts that its record describes. Run 24 wrote release 1.4's bench and ran it in the simulator only. Row 25 gives release 1.4's sign-off figures, and releases 1.0, 1.1 and 1.3 repeat those of runs 12 and 22. ``signoff.csv`` now also holds run 25's figures of release 1.4 (``kangtega_mpm_140_split``). Run 26 measured CI before and after its bench and job changes. Run 27 gives the flow's own figures of release 1.5's spare stage on release 1.1's routed layout. Run 28 built and tested release 1.6's RTL and bench and its trial synthesis, with no layout. Row 29 gives release 1.5's sign-off figures (its worst setup is the shift mode's), and releases 1.0, 1.1, 1.3 and 1.4 repeat those of run 25. ``signoff.csv`` now also holds run 29's figures of release 1.5 (``kangtega_mpm_spare``). Run 30 gives the flow's own figures of release 1.6's metal edit on release 1.5's routed layout. Row 31 gives release 1.6's sign-off figures (its worst setup is the shift mode's, as release 1.5's), and releases 1.0, 1.1, 1.3, 1.4 and 1.5 repeat those of runs 25 and 29. ``signoff.csv`` now also holds run 31's figures of release 1.6 (``kangtega_mpm_metal``). Row 32 repeats run 31's figures of release 1.6 after the measurement of each sign-off's time and peak memory, three side by side on run 31's layouts. Row 33 gives release 1.7's sign-off figures, signed off on its own, and ``signoff.csv`` now also holds them (``kangtega_mpm_power``). Row 34 gives the sign-off figures of releases 1.4 and 1.7 laid out anew from their mended RTL, each signed off on its own, release 1.4's on the first line and release 1.7's on the second, and ``signoff.csv`` now holds them in place of runs 31's and 33's. Row 35 gives the sign-off figures of releases 1.4 and 1.7 laid out anew with deskew's schedule lag, each signed off on its own, release 1.4's on the first line and release 1.7's on the second, and ``signoff.csv`` now holds them in place of run 34's. Row 36 gives the same for the layouts with deskew's lead hold, in place of run 35's. Row 37 gives the same for the layouts with the stopped lanes' leads, in place of run 36's. Row 38 gives the same for the layouts with the trails from the marker's entry, in place of run 37's; release 1.4's layout adds the port buffer ECO stage.
