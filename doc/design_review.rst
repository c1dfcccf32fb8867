Kangtega-MPM design review
==========================

Each row is a case that an earlier form of the design failed, with its severity, the fix that *Kangtega-MPM specification* now carries or the reason for none, and the testbench run or flow run that covers it. Testbench runs are named by their plusargs.

Architecture
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Vectors V1 to V4 are queued and a write of ``latency`` from 24 to 20 follows, so the write lands under V1 to V4, history entries are skipped, a last-sample flag is lost and the limits queue slips by one vector for good.
     - high
     - The parser holds each configuration packet with ``traj_ready`` low until every earlier vector has left the sample path, and only then applies it. Pixel shift comes only from tile packets.
     - ``+test=config``
   * - DR-2
     - At HISTORY_DEPTH 32 and ``latency`` 31 with back-to-back 4-sample checked vectors, nine vectors lie between the position generator and the tag point, and a two-entry limits queue read ahead from the parser checks vector k + 2 against a later vector's limits.
     - high
     - The position generator pushes each checked vector's region into a region FIFO of ceil(HISTORY_DEPTH / 4) + 2 entries, and the limits queue reads from its head. Tile descriptors are popped where the tagged tile toggle changes.
     - ``+test=vectors``
   * - DR-3
     - A 40,000-sample vector from X 10,000 to 11,000 needs a step of 6.4/256 per sample, and the nearest 16.8 step ends 62.5 units off, 7.8 pixels at shift 3.
     - high
     - The step is signed 8.16 and the position is accumulated as 16.16, which keeps the end of a 65,535-sample vector within one unit.
     - ``+test=vectors``
   * - DR-4
     - With ``latency`` from 0 to HISTORY_DEPTH - 1, a depth of 32 compensates at most 0.775 us against the required 0.8 us, and the entry's fields did not add up to its stated width.
     - medium
     - The slot is read before it is overwritten, so ``latency`` runs from 1 to HISTORY_DEPTH. The entry is 37 bits with a tag-valid bit, and the region moved to the region FIFO.
     - ``+test=config``
   * - DR-5
     - X = 64,000 gives gx = 31 with a fraction of 64/256, and the far corner's address wraps to column 0 with a weight of 25%, while clamping that corner instead breaks the one-corner-per-bank rule.
     - medium
     - In the last cell of an axis that axis's fraction is forced to 0.
     - ``+test=vectors``
   * - DR-6
     - When ``lane3_clk`` stops with its reset high, every set waits for lane 3, the other lanes overflow and no tick is issued, so the position falls behind the scan head for good, and a reset of all four lanes for 1 us does the same.
     - high
     - An aligned lane that holds up a set beyond what another lane's deskew FIFO can wait for is declared lost, counted and realigned at its next marker. While no lane is aligned, ticks come from a core-clock timebase at 16 every 47 cycles.
     - ``+test=outage``
   * - DR-7
     - After reset both tile banks hold unknown data that the first two tiles add onto, and with ``flush_ready`` low tiles A to D take banks 0, 1, 0 and 1, so D lands on B's unflushed bank and B's flush carries both.
     - high
     - Each bank pair is clean, accumulating, full or flushing, and a tile takes a pair only when it is clean, else its updates are dropped and counted. All four banks are cleared after every core reset (512 cycles) with ``traj_ready`` low.
     - ``+test=tiles``
   * - DR-8
     - 300 updates of 8,000 to one pixel give {255, 2,400,000}, a mean of 9,412.
     - medium
     - Once the count reaches 255 the pixel is left unchanged, in the merge path too.
     - ``+test=tiles``
   * - DR-9
     - About 5,700 scan flip-flops at 63.5 um2 take 0.36 mm2, so an average of 16 um2 over 31,000 cells leaves 5.3 um2 for each other cell, less than an inverter, and at a plausible 0.61 mm2 of standard cells the first 2,110 x 1,320 um core is 56% full against the 52% target.
     - high
     - The first outline is about 3.0 mm2 (2,195 x 1,372 um), derived bottom up, and it is set again from the measured area at RTL freeze.
     - runs 01 and 05, utilization against 52% (52.7% placed); ``make check-utilization``
   * - DR-10
     - A 110 um channel between two tile banks, less two 40 um halos, holds about 13,400 um2 at 0.65 density against 24,500 um2 of read registers, hold cells, ties and accumulate logic, and a read register pushed 683 um from its pin misses the 1.0 ns left after the SRAM's clock-to-output.
     - high
     - Channels of about 135 um hold only the read registers, input hold cells and shared tie cells, and the merge, adders and write-history registers sit at the channel's west mouth.
     - run 06, slow-corner slack of every SRAM read path at placement (tile banks +1.00 ns) and each channel's density between the halos (0.47 and 0.48)
   * - DR-11
     - With the root mid-south, the trajectory registers are about 2,300 um away and the flush registers about 1,600 um, so a tree that meets 0.6 ns skew can still put the north group 0.336 ns from the port registers' mean, over sign-off's 300 ps.
     - medium
     - The ``core_clk`` port register groups get matched branches that hold them within 0.25 ns of their mean at both corners.
     - run 06, ``make check-clocks``: each port group within 0.045 ns of the mean at both corners

Lanes, tiles and resets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - All four lane clocks stop together, so no lane ever holds up a set that another lane's FIFO cannot wait for, none is declared lost, ticks stop and a configuration packet waits for the sample path for ever.
     - high
     - An aligned lane that delivers no word for 4 core cycles is declared lost. Once no lane is aligned, the timebase issues every tick owed since the last release, one per cycle, and then continues at the nominal rate.
     - ``+test=outage``
   * - DR-13
     - Lane 1 runs 12 samples behind lane 0 and is reset, and while lane 0 alone is aligned each set leaves as soon as lane 0's sample arrives, so lane 1's marker comes 12 samples after its set has left and lane 1 never rejoins.
     - high
     - A set is released when at least one lane is aligned and any aligned or joining lane holds 14 entries, so the release stays 13 samples behind the earliest lane whatever the mask.
     - ``+test=lane_resets`` and ``+test=lanes``
   * - DR-14
     - A lane reset in mid-traffic clears the elastic buffer's read side asynchronously in the core domain, and its release meets ``core_clk`` at any phase, so the read pointer and the synchronized write pointer can leave reset in different cycles and the core reads stale entries.
     - high
     - The lane reset is synchronized into the core domain and applied there synchronously, blocking the buffer's output. The write pointer passes three stages, so its jump is seen only after the output is blocked.
     - ``+test=lane_resets``
   * - DR-15
     - Two tile packets between the same two ticks toggle the tile flag twice, so no tile edge reaches the pixel map, and a job's last tile is never flushed because no tile packet follows it.
     - medium
     - Each tile packet takes one tick of its own, at most one per tick, and a close packet ends the current tile and starts none.
     - ``+test=tiles``
   * - DR-16
     - A core reset in mid-job leaves the field-correction grid and the limits table with old or unknown contents, and the next vector is corrected and checked against them.
     - medium
     - None in hardware. Both tables depend on the job, so cleared tables would be no more correct than undefined ones. The specification requires both to be reloaded after every core reset, before the next vector.
     - ``+test=core_resets``

Deskew rejoin
-------------

The deskew change that followed DR-17 was reviewed by a reviewer who had no part in it and got only the specification and the change. DR-18 is the one fault that the review showed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - Lane 0 rejoins 10 samples ahead of every aligned lane after its own reset. It reaches 14 entries before the aligned lanes show the marker and triggers one release per cycle until its marker set leaves, 12 or 13 releases in a row, while 3 or 4 words arrive into the 2 free entries of its FIFO. The marker and, at 11 and 12 samples ahead, the sample after it are pushed out, the lane joins late and no event counts the loss.
     - high
     - Each lane counts its entries ahead of its marker. The least count over the aligned lanes, registered and lowered by the release of its cycle, bounds the sets still to leave before the marker set, and a joining lane whose entries plus that bound reach 14 triggers a release in the next cycle. Releases then never run ahead of the joining lane's own 13-sample point and its FIFO holds at most 14 entries. A joining lane that is still full when a word arrives, which needs the marker to be missing from every aligned lane, is flushed and counted as lost.
     - ``+test=rejoin``
   * - DR-18
     - Lane 0 is the only aligned lane, lane 3 rejoins 6 samples ahead and lane 0's marker word of that frame has a parity error. The catch-up bound stays at lane 0's whole entry count, 12 sets leave early, lane 0 runs dry and is lost, and lane 3 joins and releases its marker set again, so instants come out twice and the position tags slip by 9 sets. With three aligned lanes carrying the bad marker, three lanes are lost.
     - medium
     - A joining lane that holds 14 entries, counting a word that arrives, while no aligned lane holds a marker is dropped and counted as lost, and it triggers no release. The aligned lanes keep their pace and the dropped lane rejoins at its next marker.
     - ``+test=marker_parity``

Deskew double fault (release 1.1)
---------------------------------

After release 1.0, a marker with bad parity in every aligned lane, together with every aligned lane being lost during a rejoining lane's catch-up, was found to let that lane align alone and release again the sets that the catch-up had sent early (11 instants at a lead of one sample in ``+test=marker_parity``). Release 1.1 drops such a joining lane instead. The change was reviewed by a reviewer who had no part in it and got only the specification and the change, and who simulated deskew alone over about 300,000 rejoin and loss cases. DR-19 to DR-23 are the faults that the review showed. DR-24 and DR-25 were found while the bench was written for the change. In release 1.1's bench the two DR-18 steps of ``+test=marker_parity`` run with the joining lane one sample ahead instead of six, because the lanes' skews hold for a whole run and the double fault repeats most at one sample. The RTL before DR-18 still fails them there. The later steps of ``+test=marker_parity`` make the double fault with lane 0 joining, the DR-19 case with the lanes in three orders so that every lane is refused in one of them, DR-21, DR-25, and a marker in the last cycle of the refusal. A marker in the first cycle after the refusal is not a step (see DR-19).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 34 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - Lane 0 is aligned with bad parity on its marker, lane 1 rejoins one sample ahead and its catch-up releases sets 192 to 200 early, and lane 0 is then reset. Lane 1 is dropped as intended, but lane 2, 11 samples behind lane 0, brings the same marker after the loss, aligns alone and releases 192 to 200 again. With lanes 0 and 1 reset together no event is counted at all. Release 1.0 has the same fault.
     - high
     - A release while a lane joins and no aligned lane holds a marker sets ``early_risk``. When every aligned lane is then lost with none holding a marker, first markers are refused for 41 cycles and each refusal is counted as a lost lane. The review's third-lane sweep (76,320 cases) then showed no repeat, where release 1.0 repeated in 35,637.
     - ``+test=marker_parity``, with every lane refused in one of its steps, and a lane 16 samples behind whose marker comes in the last refused cycle. The refusal's end cannot be reached within the lane budget, and at the ports a synchronizer moves it by a cycle (specification, Deskew). A marker in the first cycle after it is not checked, so a load value of 41 passes the bench.
   * - DR-20
     - Lane 2 is 15 samples behind lane 0 and never joins. Lane 0 is reset, and lane 2's marker arrives just after, finds no aligned lane, and lane 2 releases its two sets that had already left a second time. The repeats grow to 13 at 25 samples behind. Release 1.0 has the same fault.
     - medium
     - None. Lanes more than 12 samples apart are outside the specification, and the case is written in its Known limitations.
     - the review's directed case only, not in the bench
   * - DR-21
     - With no parity error, lane 3 rejoins 4 samples behind lane 0 and 6 ahead of lane 1. Lane 0, holding the marker, is reset, and then lane 1 before its marker arrives. Lane 3 is dropped, where release 1.0 aligned it with nothing repeated. Known limitations described the drop for lanes rejoining ahead only.
     - low
     - The specification's Known limitations now give the rule as it is: the drop applies whenever no aligned lane holds the marker when the last of them is lost.
     - ``+test=marker_parity``, the step with clean markers
   * - DR-22
     - Release 1.0 repeated up to 24 instants in the double fault, with a lane rejoining 12 samples behind, and the Deskew section said that a lane behind the aligned lanes adds no release, which is false in the parity case.
     - low
     - Both statements are corrected in the specification.
     - the specification
   * - DR-23
     - A lane exactly 13 samples behind joins when one of its synchronizers resolves a cycle late, and is lost two cycles later with one event, where the specification said it never joins.
     - low
     - The specification now says so. Nothing is repeated and the loss is counted.
     - the review's directed case only, not in the bench
   * - DR-24
     - Lane 1 rejoins one sample ahead of three aligned lanes whose marker has bad parity, and their clocks stop while it catches up. No set leaves twice, but the timebase counts the ticks owed from the last early release, so the tags of every later set are 11 sets off until the next core reset, and by as many sets as left early in other cases (the review saw up to 24 leave early with a lane 12 samples behind). A catch-up cut short with a good marker shifts them by the sets not yet caught up. Release 1.0 has the same shift.
     - medium
     - None. Deskew cannot tell how many sets left early without the marker in an aligned lane. The shift is written in the specification's Known limitations, and the bench checks it against the model.
     - ``+test=marker_parity``
   * - DR-25
     - As DR-19, but the joining lanes are reset one core cycle before the aligned lane. The register that remembered the early releases was cleared when no lane was joining any more, so no refusal started, lane 1 aligned alone and five instants left twice with no lost lane counted.
     - high
     - ``early_risk`` is kept until a marker set has left or no lane is aligned, whatever happens to the joining lane.
     - ``+test=marker_parity``, the DR-19 step with the joining lanes reset one core cycle before the aligned lane
