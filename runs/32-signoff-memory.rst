Run 32: sign-off memory and time
================================

Run 31 could not finish ``make signoff`` in one run. It started six sign-offs at three threads each, 18 threads on 15 cores, and the kernel killed release 1.3's for want of memory while a second sign-off of release 1.6 ran beside it. Run 32 measured each sign-off's peak memory and time, on run 31's layouts, to fix how many run side by side.

The measurement ran ``make signoff`` with three sign-offs side by side (``SIGNOFF_PARALLEL=3``) on commit ``9eaf992`` with the ``make signoff`` rule and the monitor that commit ``e282079`` holds, in a checkout whose build folder held run 31's layouts, so no layout was built again. ``scripts/peak_memory.py`` sampled every process every 5 s and summed the resident memory of each sign-off's processes. Release 1.7's trial layouts and their power-only sign-offs ran on the same machine at the same time, so the times are upper bounds. The figures below are the monitor's at 17:58, before CI's function runs started beside them, which the first version of the monitor counted under the same configurations. Release 1.5's, whose configuration CI does not run, is the monitor's last.

==============  =========================  ========  ==========  ===========
Release         Configuration              Start     Time (s)    Peak (GB)
==============  =========================  ========  ==========  ===========
1.3             ``kangtega_mpm_140``       15:36:56  4,795       11.64
1.4             ``kangtega_mpm_140_split`` 15:37:01  2,548       10.77
1.1             ``kangtega_mpm_eco``       15:38:11  4,457       9.55
1.0             ``kangtega_mpm``           16:29:28  3,631       11.90
1.5             ``kangtega_mpm_spare``     17:00:47  3,768       11.55
1.6             ``kangtega_mpm_metal``     17:05:39  2,480       13.13
==============  =========================  ========  ==========  ===========

The machine's memory in use peaked at 34.0 GB of 47 GB, with the three sign-offs and the trial layouts. Four sign-offs at their peaks would need up to 52 GB, so ``make signoff`` now runs three side by side (nine threads) after building the layouts one at a time (eight threads). All six sign-offs gave SIGNOFF PASS, with only release 1.3's skew row listed, as in run 31. Release 1.3's own clock check failed on that skew, so ``make signoff`` ended with an error after every check had run, as run 31 did, and every other own check passed and rejected its broken case. The whole run took 2 hours 37 minutes.

With release 1.7 the run holds seven sign-offs, about 25,000 s of sign-off time at this concurrency, so in three slots about 2.3 hours, and with the layouts (about 30 minutes), the views and the own checks the whole run takes about three and a half hours. The README states that figure.

The monitor's first version keyed the runs by configuration alone, so runs of one configuration from two checkouts added up. It now keeps each sign-off process apart and names it by configuration and output folder.
