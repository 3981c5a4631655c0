Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second set of cases was worked later from the
plan and the requirements alone. A third set, on the region sizes and the
broadcast hop, was worked after the first full pass, from the requirements,
the revised plan and the figures of the first full layout. Each finding below
gives its failing case, its severity, the fix taken and the test or run that
covers it. Where the coverage is still open, the table says so. Rows DR18 to
DR23 are defects of release 1.1, found after its sign-off and mended
after it, and row DR24 is a defect of release 1.1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Lane 3 runs six words behind lanes 0 to 2. Without word step the
       early lanes drain their backlog after the marker, and an event of an
       in-step bucket reaches the sorter nine places late.
     - serious
     - Lanes move in word step for the whole shot, the idle level sits above
       six words plus the synchronizer lag, and the interface states the
       send-order condition that bounds lateness to seven places.
     - Bench run ``skew`` (six words apart in either order, clocks at
       different phases and rates, full in-step buckets); run ``errors``
       (traffic that breaks the send-order condition, order faults counted)
   * - DR2
     - A ring update during shot 10 changes the zone map, spacings and a
       threshold; shot 10 is filed under the old map and scored under the
       new spacings.
     - serious
     - The read-side fields are stored with the half at the token, and each
       stream copies them at its start.
     - Bench run ``ring`` (updates in every phase of a shot); message model
   * - DR3
     - Photons at 1000/1001, 1200/1201, 1520/1521 give events 1520 and 1521
       a score of 4, so both kept slots hold one target and a weaker second
       target is lost.
     - serious
     - A candidate within the return separation of a kept return replaces it
       only if it scores higher.
     - Bench run ``multiphoton``
   * - DR4
     - A lane reset clears a Gray write pointer from 01010 to 00000 at once;
       the core sees a torn pointer and pops a stale word.
     - serious
     - Crossing pointers are cleared only by the four-phase flush, each in its
       own domain, after both sides have stopped.
     - Bench runs ``reset_lane``, ``reset_core`` and ``reset_power``;
       pipeline and message models
   * - DR5
     - A lone ring reset clears the request toggle and the configuration
       register; the core sees a toggle edge and loads an all-zero
       configuration.
     - serious
     - Toggles and the ring configuration register are not cleared by one
       domain's reset alone; the core takes the synchronized toggle as its
       previous value on leaving reset and reloads its copy.
     - Bench runs ``reset_ring`` and ``reset_core`` (ring and core resets
       swept over a configuration and a status transfer)
   * - DR6
     - With the rows flush with the east core edge, the east SRAMs' read
       address pins are on the core edge and can't be reached.
     - serious
     - Each row ends 40 um short of the east core edge.
     - The floorplan check in CI; a routed run with no open SRAM pin (open)
   * - DR7
     - A clkbuf_16 every millimetre makes the core tree 3.7 ns before branch
       loading, against the 3.8 ns cap.
     - serious
     - Paired clkbuf_16 trunk drivers, at most two cluster levels, a plan of
       3.5 ns, and a trial tree on the outline before RTL freeze.
     - The trial tree run in runs/; insertion and skew on every routed run
       (open until routing)
   * - DR8
     - An asynchronous clear of the record port inside the receiver's setup
       window gives a torn record.
     - minor
     - The record unit uses a core reset synchronized on both edges; the
       record buffers work normally until the edge at which they clear.
     - Bench run ``reset_core`` (core resets during record output)
   * - DR9
     - Shifting a 0 through a reset synchronizer resets a domain in
       mid-shift.
     - minor
     - Each reset synchronizer passes its pin straight through in
       ``scan_shift``.
     - The scan shift simulation through every chain (open until the chains
       are stitched)
   * - DR10
     - A capture followed by a shift from the next cycle shifts out status
       bits before the snapshot lands.
     - minor
     - A status shadow refreshed continuously, loaded by a capture in one
       cycle.
     - Bench run ``ring`` (shift in the cycle after a capture)
   * - DR11
     - The flop count of the plan and the scan chain lengths disagree.
     - minor
     - About 12,000 flops, the core sized for them, core flops spread evenly
       over chains 5 to 11.
     - The first synthesis count in runs/; the scan check in CI
   * - R2-1
     - Ten code errors on lane 3 in mid-shot, if dropped, stall word step and
       overflow lane 0; a stopped lane clock hangs the receiver.
     - serious
     - Code errors are buffered as placeholders that keep their word slot;
       the eight-word rule applies throughout the shot, so a stalled lane is
       left out until its next marker.
     - Bench run ``errors`` (code error burst, stopped lane clock)
   * - R2-2
     - A shot's last events are still in the sorter and correlator when the
       token of the shot after next overwrites its configuration set.
     - serious
     - The pipe copies the read-side configuration at the start of each
       stream and holds it until the stream's summary is sent.
     - Bench run ``backpressure`` with a ring update during the stall
   * - R2-3
     - A core reset between edges clears the skid buffer's selection at once
       while ``rec_valid`` falls an edge later, so a changing or repeated
       record can be taken.
     - minor
     - The whole record unit runs on the reset synchronized on both edges.
     - Bench run ``reset_core`` (core resets against record transfers)
   * - R2-4
     - A ring reset just before the update edge clears the shift segment
       while the configuration register captures it, leaving a mixture.
     - minor
     - The ring domain's reset is synchronized on assertion too; an update
       completes whole or does not start.
     - Bench run ``reset_ring`` (ring reset just before the update edge)
   * - DR12
     - Cycle 3 belongs to ``esr_zone_router``, so with every unit held to its
       region all copies of the broadcast register sit in the north strip.
       The hop to zone 7's slice grows from about 1.13 mm to 1.9 mm north to
       south, about 0.43 ns more at ss, and the -0.184 ns miss of the last
       routed run becomes about -0.6 ns. A single copy in the middle of the
       south strip is still 1.1 mm from slices 4 and 7, inside the count
       loop.
     - serious
     - Cycle 3 moves into its loads. Each slice has its own input register
       and each pipe its own copy of the token, in the hierarchy of the unit
       it feeds, and the router's cycle 2 registers drive them across a
       whole cycle of wire.
     - Setup at ss in ``func`` on the routed run, bench run ``skew`` (every
       event captured by its SRAM in cycle 5, and an in-step full bucket back
       to back taking consecutive entries), and the floorplan check of
       regions
   * - DR13
     - Strips sized from cell area alone lack east-west tracks. The south
       strip comes to 17 to 24 um, or 25 to 35 met3 tracks, against a south
       broadcast of at least 37 bits that runs 1.1 mm each way. A north strip
       of 70 to 98 um has 103 to 144 tracks against the 109 needed at the cut
       between lane 1 and the router.
     - serious
     - The height of each strip is the larger of its cell area at the stated
       density and its east-west track demand at about 50% of met3. The north
       strip is at least 150 um, the south strip about 60 um and the channel
       about 900 um.
     - Global route with no overflow, and the congestion map of the placed
       run
   * - DR14
     - The hop from the router to a south slice is about 1.9 mm north to
       south plus up to 1.45 mm east to west, not 1.5 mm. As a whole cycle of
       wire it still fits, with about 1.1 ns of wire, 1.0 ns of skew and
       0.4 ns of uncertainty.
     - minor
     - Figure corrected in the plan.
     - Setup at ss on the routed run (open until the next routed run)
   * - DR15
     - The west margin is 3158.36 - 40 - 4 x 683.1 - 3 x 60 = 206 um, not
       about 180 um.
     - minor
     - Figure corrected.
     - The floorplan check
   * - DR16
     - A core reset is asserted again 225 or 250 ns after a first one, within
       the synchronizer delay after its flush ends. The second flush ends on
       the old ``lane_ack``, the lane clears its write pointer for the late
       request after the core has read a word, and the core reads stale
       words. The wrong word count excuses two lanes, whose events of the
       next shot are lost.
     - serious
     - The core raises its flush request only once the old acknowledge is
       seen low, and stops reading from the reset on.
     - Bench run ``reset_core`` (core resets 125 to 300 ns apart); message
       model
   * - DR17
     - A long core reset is released at or just after a lane edge, and the
       lane acknowledged during the reset. The core drops its request at the
       first core edges after the release, the lane's acknowledge falls at
       the third lane edge, and the flush ends there, before the fourth lane
       edge that the interface promises (Resets, Lane flush). Found by the
       lane flush check in 4 of 102 core-reset flushes (run r16).
     - minor
     - The lane stays stopped for one more lane edge after its acknowledge
       falls, so every core flush ends one lane edge later.
     - The lane flush check (shortest flush 4 lane edges, longest 15)
   * - DR18
     - ``lane_enable`` 0001, then 1111 in shot 3; lanes 1 to 3 stop at their
       markers of shot 4, and ``rx_clk0`` stops in shot 3. A live lane was
       judged only against the live lanes in a shot, and a waiting lane only
       once every live lane showed a marker, so the lone live lane was never
       excused and no record came out until ``rx_clk0`` returned. The same
       with lanes 1 to 3 excused before lane 0 stopped.
     - serious
     - In a shot a live lane is also judged against waiting lanes, excused or
       not, at the next shot's marker.
     - Bench run ``errors`` (lone live lane stopped, with the others waiting
       and with them excused)
   * - DR19
     - Lanes 1 to 3 excused, then ``lane_enable`` 1110. Excuses were lifted
       only at a boundary, which needs a candidate, so lanes 1 to 3 never
       rejoined.
     - serious
     - When the excuses of a cycle would leave no candidate, the earlier
       excuses are lifted.
     - Bench run ``errors`` (last candidate disabled)
   * - DR20
     - Lane 3 six words ahead in shots of 13 words or fewer, enabled or out
       of a lane or core flush between its marker and lane 0's. It stopped
       at the following shot's marker, whose tag did not match the new shot,
       lost it at the boundary and repeated this at every boundary, never
       live again.
     - serious
     - A candidate whose marker tag is one more than another candidate's is
       ahead: it keeps its marker through the boundary and joins at the next
       one, and the new tag comes from a candidate that is not ahead. DR24
       widens the rule.
     - Bench runs ``skew`` (enable), ``backpressure`` and ``reset_lane``
       (lane resets at each word), ``reset_power`` (core resets at each word)
   * - DR21
     - ``idle_level`` below 3: a lane that sends idles drops them while the
       lane side sees its own pointer lag as held words, runs empty in word
       step and is excused, losing the rest of the shot and the next one.
     - serious
     - Idles are kept below the larger of ``idle_level`` and 12.
     - Bench run ``skew`` (idle levels 1, 0 and 2 with idles in mid-shot)
   * - DR22
     - ``idle_level`` was compared unregistered in each lane domain, so one
       update inside an ``rx_clk`` edge's settling window could tear the write
       decision between the binary and Gray write pointers, the overflow
       toggle and the entry gates. The lane reset's asynchronous assertion
       reached the same registers through ``lane_req``.
     - serious
     - A two-flop synchronizer carries ``idle_level`` into each lane, and the
       lane reset synchronizer samples the pin at assertion too.
     - Sign-off's crossing check (the level is now a synchronized crossing);
       ``make check-lane-reset`` (the lane registers' asynchronous reset must
       come from registers of the lane clock with none of their own; it fails
       on release 1.1, naming both synchronizer stages and ``lane_req`` of each
       lane); bench runs ``reset_lane`` and ``reset_power``
   * - DR23
     - The idle-level hold exception ended at every cell of the lane units,
       core-clocked registers included, so a scan chain link from the copy
       to such a register would have been a shift path without a hold check,
       and the scan check did not read that exception.
     - minor
     - The exception ends at the synchronizer's first stage, and the scan
       check reads every ``scan_shift`` exception from the constraints.
     - ``make check-scan``
   * - DR24
     - Lane 3 six words ahead or behind in shots of 2 to 5 words, enabled or
       out of a lane or core flush. Ahead, its markers of the next two shots
       had gone by, so it stopped at a marker two shots after the others'.
       Behind, it stopped at the marker of a shot older than the current one.
       Only a tag one more than another candidate's was held back, so the
       lane lost its marker at the boundary and stopped as far off at every
       later boundary while the shots stayed short.
     - serious
     - A waiting lane passes markers from 16 shots behind the current shot up
       to it. A candidate whose marker is 1 to 15 shots ahead of another's
       keeps it through the boundary and joins when the shots reach its tag,
       and a waiting lane at a following shot's marker counts in the
       eight-word rule.
     - The bench sweep of ``make sweep``: 38 runs ``rejoin_enable_N``,
       ``rejoin_lane_N`` and ``rejoin_core_N`` (shots of 2 to 9 words, lane 3
       six words ahead and behind, the event at every word). 15 of the runs,
       45 of the 264 cases, fail on release 1.1.1.
