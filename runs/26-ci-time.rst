Run 26: CI time
===============

CI took 6,729 s (112 minutes) on a clean checkout of ``f334309`` with an empty home folder, run alone when release 1.4 landed, and 106 minutes beside run 25. Its limit is 30 minutes.

Cause
-----

The simulator turns an initial block of the testbench, with every task that it calls, into one C++ routine. In the derivative's bench that routine was 177,584 lines, a file of 15 MB, and the C++ compiler took 22 minutes on it alone, against about 4 for release 1.3's 12 MB. The compiler's time on one routine grows much faster than the routine's size, and the three runs that release 1.4 added pushed it over. Sign-off builds the bench once for each of bench, coverage and mutants, and the mutant check's builds took 41 and over 50 minutes in the CI run of ``f334309``.

The same holds, less steeply, for the testbench of releases 1.0, 1.1 and 1.3, which is locked. In CI run ``ci28`` below, sign-off's three builds of release 1.0's bench took 11, 7.5 and 8 minutes one after the other (coverage, mutants, bench), and the two builds of releases 1.1 and 1.3 took about 11 minutes each.

Fix
---

- The derivative's bench starts each run from an initial block of its own (``split/release-1.4.patch``), so the simulator builds fourteen routines in place of one. The bench and coverage of release 1.4 then took 272 s together, builds and runs, on an otherwise quiet machine. Release 1.6's bench, which is release 1.1's with one run added, is written the same way.
- The locked testbench cannot change. CI builds it once for releases 1.1 and 1.3 (bench) and twice for release 1.0 (bench and coverage). The coverage of releases 1.1 and 1.3 and the mutants of releases 1.0, 1.1 and 1.3 run in ``make signoff``, which runs every check of every release. The derivative's bench, coverage and mutants stay in CI.

No check left the project. Release 1.6's step and its failure on release 1.1's RTL joined CI (``ci-metal``).

Times
-----

=======  =========  =======================================================  =========
CI run   Commit     Conditions                                               Time
=======  =========  =======================================================  =========
landing  f334309    alone, before the change                                 6,729 s
ci28     b9804e8    derivative's bench in initial blocks; the release 1.5     1,810 s
                    layout stage ran beside it
ci29     564772d    and the CI split above; the release 1.5 sign-off run      1,708 s
                    and release 1.6's function checks ran beside it
ci30     c8f558e    the landing's content, alone on a quiet machine           1,040 s
=======  =========  =======================================================  =========

In ``ci29`` the longest job was release 1.0's bench and coverage (1,704 s), which built the locked bench twice while two sign-off runs shared the machine. Its release 1.4 function checks took 1,256 s with the mutants, and releases 1.1 and 1.3 took 1,152 and 1,173 s for one build and the runs each. Run alone after run 29 (``ci30``), CI took 1,040 s, 17 minutes, against 6,729 s before.
