Rossland-ESR interface
======================

Rossland-ESR (`rossland_esr`) receives photon events from four lanes, files
them by zone and coarse time into eight queue SRAMs, reads each shot back in
time order, scores every event against the laser's three-pulse code and sends
return and summary records to the point-cloud processor. This document gives
what you see at the ports and in the register ring, fully enough to verify the
block from it. The plan, with its floorplan and clocking, is in the
specification.

Ports
-----

Every input is driven by a ``sky130_fd_sc_hd__buf_4`` and every output carries
20 fF. Lane and ring budgets count from the clock's edge at its pin. Record
budgets count from the mean arrival of ``core_clk`` at the port registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Budget (min, max)
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 80 MHz (12.5 ns); 20 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - 10 ns maximum delay
     - Core reset, active low
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1 each
     -
     -
     - Recovered word clock of lane k, 20 MHz (50 ns)
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1 each
     - asynchronous
     - 10 ns maximum delay
     - Lane k reset, active low
   * - ``rx_data0`` to ``rx_data3``
     - in
     - 32 each
     - ``rx_clkk``
     - 0, 22 ns against the pin
     - Lane word
   * - ``rx_ctrl0`` to ``rx_ctrl3``
     - in
     - 4 each
     - ``rx_clkk``
     - 0, 22 ns against the pin
     - Control flag of each byte (bit b flags byte b)
   * - ``rec_valid``
     - out
     - 1
     - ``core_clk``
     - 0, 5.5 ns output delay
     - Record valid
   * - ``rec_data``
     - out
     - 64
     - ``core_clk``
     - 0, 5.5 ns output delay
     - Record
   * - ``rec_ready``
     - in
     - 1
     - ``core_clk``
     - 0, 6.0 ns input delay
     - Point-cloud processor accepts a record
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Register ring clock, 25 MHz (40 ns)
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - 10 ns maximum delay
     - Ring reset, active low
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - 1 each
     - ``ring_clk``
     - 0, 18 ns against the pin
     - Ring data and commands
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - 0, 18 ns against the pin
     - Ring data out
   * - ``test_mode``
     - in
     - 1
     - static
     - case analysis
     - 0 in ``func``, 1 in ``scan_shift``
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - 20% of the period
     - Scan enable; also opens every clock gate
   * - ``scan_in``
     - in
     - 12
     - ``core_clk``
     - 20% of the period
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - ``core_clk``
     - 20% of the period
     - Scan chain outputs (0 until the chains are stitched)

Clocks and modes
----------------

All six clocks are asynchronous to each other. In ``func`` (``test_mode`` = 0)
each domain runs on its own clock pin. In ``scan_shift`` (``test_mode`` = 1) a
clock mux in each lane and ring domain selects ``core_clk``, which then runs at
20 MHz, and each reset synchronizer passes its reset pin straight through, so
that shifting never resets a domain. ``test_mode`` is static in both modes.
In ``scan_shift`` the lane and ring inputs are sampled at the rising edge of
``core_clk``.

Lane words
----------

Each lane delivers one 32-bit word and four control flags on every rising
edge of its recovered clock.

.. list-table::
   :header-rows: 1

   * - Word
     - ``rx_ctrlk``
     - ``rx_datak``
   * - Event
     - ``0000``
     - [13:0] time in 125 ps bins, [23:14] pixel, [29:24] shot tag, [31:30] flags
   * - Idle
     - ``1111``
     - ``0xBCBCBCBC`` (K28.5 in every byte)
   * - Shot marker
     - ``1000``
     - [31:24] ``0x1C`` (K28.0), [5:0] shot tag, [23:6] ignored
   * - Code error
     - any other combination
     -

The front end sends each lane's events of a shot in non-decreasing time order
after that lane's marker of the shot. It also keeps to the send-order
condition: no event is later in time than an event sent two or more word
slots after it on any lane. With the word-step merge below, this bounds every
event to at most seven places late at the sorter. The shot tag counts up by
one per shot, modulo 64.

Receive path
------------

Lane buffer
~~~~~~~~~~~

Each lane registers its word on ``rx_clkk`` and writes it into a 16-entry
buffer. An event, a marker and a code error are always written while the
buffer has room. A code error is kept as a placeholder, so that it still
takes its word slot in the deskew. An idle is written only while the buffer,
as the lane side sees it, holds fewer words than the configured idle level
(``idle_level``, 12 after power-up) or fewer than 12, whichever is larger. The
lane takes ``idle_level`` through a two-flop synchronizer on ``rx_clkk``. A
word that finds the buffer full is dropped and counted as a lane overflow.

Deskew and merge
~~~~~~~~~~~~~~~~

The core keeps each lane in one of three states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - What the core does with the lane's words
   * - off
     - Lane disabled by ``lane_enable``, or the core's side of a flush of its
       buffer is in progress
     - A disabled lane's words are discarded without a count
   * - waiting
     - Not part of the current shot
     - Words are discarded, events counted as out-of-alignment drops, until
       a marker that is not behind the current shot reaches the head, where
       the lane stops and waits. While no shot is current the lane stops at
       any marker.
   * - live
     - Part of the current shot
     - Words are taken in word step

A lane becomes waiting when it is enabled, when the core's side of its flush
ends, and when it is left out of a shot. After a core reset every lane is off
until its flush ends and then waiting, and no shot is current.

**Shot order.** Shot tags count up by one modulo 64. A marker is behind the
current shot when its tag is the current tag or up to 16 less, and it belongs
to a following shot when its tag is 1 to 15 more (modulo 64). Likewise one
marker is ahead of another when its tag is 1 to 15 more.

**Word step.** While a shot is current, a round takes exactly one word from
every live lane whose head is not a marker, and only when every live lane
shows a word. Idles and code errors take their slot in the round and are then
discarded. Each code error is counted against its lane, also when a waiting
lane discards it. The events of a round
are merged in lane order, lane 0 first, one per core cycle. An event whose
shot tag differs from the current shot's is dropped and counted as a tag
mismatch.

**Shot boundary.** The candidates are the live lanes and the waiting lanes
that are not excused. A boundary is made when every candidate shows a marker
at its head and there is at least one candidate. A candidate whose marker is
ahead of another candidate's marker keeps it, counts no misalignment and is
waiting after the boundary, so it joins when the shots reach its tag. Four
tags can never each be ahead of another, so some candidate is always held
back by none. The new shot's tag is the tag of the lowest-numbered candidate
that is not held back. The candidates that are not held back
pop their markers together. Those with the new tag become live, and the others
become waiting and count one misalignment each. Excused lanes stay waiting and
lose their excuse. The boundary sends a shot token down the pipeline in place
of an event.

With tags in another order, a waiting lane also passes a marker whose tag
happens to lie up to 16 below the current one, and a candidate that does not
join pops its marker and counts a misalignment unless its marker happens to
be ahead of another candidate's.

**Eight-word rule.** A lane's words are counted as the core sees them, head
included. While some live lane does not show a marker, only live lanes are
judged. A live lane that holds no word is then excused when another live lane
holds nine words or more, or when a waiting lane whose head is a marker of a
following shot does, whether that lane is excused or not. Once every live lane waits at its marker, or no lane is live,
every candidate is judged, and a candidate that holds no word is excused when
another candidate holds nine words or more. A waiting lane is judged only
then, so that the backlog left by a boundary that was held up never excuses a
lane that has just rejoined.

An excused lane counts one misalignment, becomes waiting if it was live, and
stays excused until the next boundary or until its excuse is lifted. If the
excuses made at one edge would leave no candidate, every earlier excuse is
lifted at that edge, and the lanes excused earlier become candidates again to
form the next boundary. The
same holds when a ``lane_enable`` update disables the last candidate.

A lane whose clock stops therefore holds up the others by at most eight words,
also when it is the only live lane, and only its own events are lost. A lane
within six words of skew, in either direction, rejoins at its first marker
that is not behind the current shot when it is enabled or when its flush
ends, for shots of any length. Six words of skew and the nine words that a
held-up boundary can leave span at most 15 shots of one word, so they lie
within the windows of the shot order.

The floor of 12 on the idle level lies above six words of skew, the three
words of pointer lag and the nine words that a held-up boundary can leave, so
idles are dropped only when a lane runs beyond its skew allowance. Any
``idle_level`` from 0 to 31 keeps every event while the lanes are in step.

Filing
~~~~~~

The zone of an event is ``zone_map[pixel[9:5]]`` and its bucket is
``time[13:10]``. The zone map in use is the one in the configuration copy when
the shot's token passed the zone router, so a whole shot is filed under one
map.

Each zone's SRAM holds two halves of sixteen buckets of sixteen entries, at
address {half, bucket[3:0], entry[3:0]}. The shot token swaps the halves: the
half just written becomes the read half, and the other half is cleared and
written with the new shot. An event to a bucket that already holds sixteen
events of this shot is dropped and counted as a bucket overflow. Back-to-back
events to one bucket take consecutive entries, because the bucket count is
read, incremented and written back in one cycle. An event reaches its SRAM
write six core cycles after it leaves its lane buffer, with no contention.

Readout and scoring
~~~~~~~~~~~~~~~~~~~

Readout pipe p serves zones p and p + 4. When a shot's token arrives, the half
of that shot becomes readable and the pipe reads it as two streams, zone p
first, then zone p + 4, each bucket from 0 to 15 in entry order, skipping
empty buckets. At the start of each stream the pipe copies the read-side
configuration that was stored with the half (``s1``, ``s2``, ``tolerance``,
``separation`` and the zone's threshold), and that copy scores the whole
stream, whatever the ring does meanwhile.

An eight-entry insertion sorter restores time order within a stream. It
passes on the earliest of its eight entries and the new event, so an event
that arrives up to eight places after its sorted place is still put in order;
the send-order condition keeps every event within seven. Events of equal time
leave in arrival order. An event whose time is below the last time passed on
is passed on at once, in arrival order, and counted as an order fault. Such an
event does not move the last time passed on.

The correlator keeps a window of the last ``WINDOW`` events of the stream,
the new event not included. For an event at time t it counts the window
events w with |w - (t - s2)| <= tolerance (hits2) and those with
|w - (t - s1 - s2)| <= tolerance (hits12), in integer arithmetic without
wrap. Its score is hits2 + hits12. An event whose score is at least the zone's
threshold is a candidate, and the correlator keeps the two best candidates of
the stream:

1. If a kept return lies within ``separation`` of the candidate
   (|time difference| <= separation), the candidate replaces every such
   return if its score is higher than all of theirs, and is discarded
   otherwise.
2. Otherwise the candidate is kept if fewer than two returns are kept, or
   replaces the lower kept return if its score is strictly higher.
3. The two kept returns are ranked by score, and on equal scores the earlier
   candidate ranks first.

At the end of the stream the correlator sends its kept returns, rank 0 first,
then one summary record.

Late drops and lost summaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer never waits for a pipe. A shot's half can be read until the next
token, when the writer starts to overwrite it. A pipe that still has reads of
that half left abandons them: the rest of the current stream, and the whole
second stream if it has not started, are counted as late drops in their
summaries, and those summaries are still sent. A pipe starts no stream and retires no shot in the cycle in which it
sees a token, so a shot handed to the writer one cycle after it became
readable is read not at all and all its events are late. A pipe keeps at most
two shots
(the one it works on and the next). A shot is held until its last record has
been taken. If a token arrives while the pipe still holds two, the older shot
that has not started is dropped whole, with its summaries, and counted as a
lost shot in the status.

Records
~~~~~~~

A record is sent when ``rec_valid`` and ``rec_ready`` are both 1 at a rising
edge of ``core_clk``. ``rec_data`` and ``rec_valid`` hold until the record is
taken. The four pipes' records are merged round-robin; the records of one
stream are never interleaved with each other out of order, but records of
different pipes may interleave. The merge grants the next requesting
correlator after the one granted last, in pipe order 0 to 3, and a granted
record passes a four-entry FIFO and a two-entry skid buffer before the port.
While ``rec_ready`` is low the records wait;
the pipes stop at their next stream boundary, and the writer goes on, so a
long stall leads to late drops and then to lost summaries.

.. list-table:: Return record
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - ``01``
   * - [61:59]
     - zone
   * - [58:53]
     - shot tag (of the shot's markers)
   * - [52]
     - rank (0 best)
   * - [51:46]
     - score
   * - [45:41]
     - hits2
   * - [40:36]
     - hits12
   * - [35:32]
     - 0
   * - [31:0]
     - the event word as stored

.. list-table:: Summary record
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - ``10``
   * - [61:59]
     - zone
   * - [58:53]
     - shot tag
   * - [52:51]
     - returns sent before it (0 to 2)
   * - [50:41]
     - events read and scored
   * - [40:31]
     - late drops
   * - [30:21]
     - order faults
   * - [20:9]
     - bucket overflows, saturating at 4095
   * - [8:0]
     - 0

Register ring
-------------

The ring is a 344-bit shift segment on ``ring_clk``. A ring command is taken
at a rising edge of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Input
     - Action
   * - ``ring_capture``
     - The segment is loaded: [194:0] from the ring configuration register,
       [343:195] from the status shadow. Takes precedence over a shift in the
       same cycle.
   * - ``ring_shift``
     - The segment moves one bit towards ``ring_out``:
       segment = {``ring_in``, segment[343:1]}.
   * - ``ring_update``
     - segment[194:0] as it was before the edge is copied into the ring
       configuration register, and a transfer to the core is started. An
       update while a transfer is still in flight (``cfg_busy``) is ignored
       and counted.

``ring_out`` is segment[0], from a register. A shift may follow a capture in
the next ring cycle, because the status shadow is refreshed continuously
and the capture reads it in one cycle.

.. list-table:: Configuration part, segment[194:0]
   :header-rows: 1

   * - Bits
     - Field
     - Power-up value
     - Function
   * - [13:0]
     - ``s1``
     - 200
     - First pulse spacing, 125 ps bins
   * - [27:14]
     - ``s2``
     - 320
     - Second pulse spacing
   * - [31:28]
     - ``tolerance``
     - 2
     - Match tolerance
   * - [41:32]
     - ``separation``
     - 16
     - Return separation
   * - [137:42]
     - ``zone_map``
     - entry i is i mod 8
     - Zone of pixel group i (pixel[9:5]) in bits [44+3i:42+3i]
   * - [185:138]
     - ``threshold``
     - 2 each
     - Score threshold of zone z in bits [143+6z:138+6z]
   * - [189:186]
     - ``lane_enable``
     - 1111
     - Lane k takes part when bit k is 1
   * - [194:190]
     - ``idle_level``
     - 12
     - Idles are kept while a lane buffer holds fewer words than this level
       or fewer than 12. Values 0 to 12 all act as 12.

.. list-table:: Status part, segment[343:195]
   :header-rows: 1

   * - Bits
     - Field
     - Width
   * - [226:195]
     - code errors of lanes 0 to 3 (8 bits each, lane 0 lowest)
     - 4 x 8
   * - [258:227]
     - lane overflows of lanes 0 to 3
     - 4 x 8
   * - [290:259]
     - out-of-alignment drops of lanes 0 to 3
     - 4 x 8
   * - [298:291]
     - misalignments (all lanes)
     - 8
   * - [306:299]
     - tag mismatches
     - 8
   * - [314:307]
     - bucket overflows (all zones)
     - 8
   * - [322:315]
     - late drops (all pipes)
     - 8
   * - [330:323]
     - order faults (all pipes)
     - 8
   * - [334:331]
     - lost shots (all pipes)
     - 4
   * - [338:335]
     - ignored updates (ring domain)
     - 4
   * - [342:339]
     - live lanes, bit k for lane k
     - 4
   * - [343]
     - ``cfg_busy``
     - 1

Every counter saturates at all ones. The core counters clear on a core
reset and the ignored-update counter on a ring reset. Late drops add the late
drops of every summary sent, so a lost shot's events count only as the lost
shot. The other counters add one for each case.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

``ring_update`` copies the configuration part into the ring configuration
register and toggles a request, which the core synchronizes. The core then
copies the register into its configuration copy and toggles its
acknowledge. The ring shows ``cfg_busy`` from the update until the acknowledge
returns, at most eight ring cycles with the core clock running. The core
copy's fields take effect as follows.

.. list-table::
   :header-rows: 1

   * - Field
     - Takes effect
   * - ``zone_map``
     - at the next shot token, for the shot that the token starts
   * - ``s1``, ``s2``, ``tolerance``, ``separation``, ``threshold``
     - stored with the half at the next token, for the shot that it starts
   * - ``lane_enable``
     - at once in the deskew; a lane that is enabled rejoins at its first
       marker that is not behind the current shot
   * - ``idle_level``
     - in the lanes within three ``rx_clkk`` cycles

A ring update therefore never changes a shot in progress: every shot is filed
and scored under one configuration.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Does not clear
   * - ``core_rst_n``
     - 2 ``core_clk`` cycles
     - Deskew, router, slices, pipes, correlators, record unit, core status
       counters
     - Read pointers (cleared by the flush), configuration copy (reloaded at
       the end of the reset), handshake toggles
   * - ``rx_rst_nk``
     - 2 ``rx_clkk`` cycles, with ``rx_clkk`` running
     - Nothing directly; it starts the flush of lane k, which discards the
       lane's words until it ends
     - Write pointer (cleared by the flush), buffer contents
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles
     - Shift segment, ``ring_out``, status shadow, ignored-update counter
     - Ring configuration register, request toggles
   * - ``core_rst_n`` and ``ring_rst_n`` together
     - both of the above
     - also the ring configuration register, to its power-up values
     -
   * - Power-on: every reset together
     - 200 ns (four ``rx_clkk`` cycles) with every clock running
     - everything above, and the flush handshakes, whose acknowledge
       registers and core request have no reset, reach known values
     -

**Lane flush.** A lane reset or a core reset flushes every lane buffer that it
touches. The side that is reset raises a request and stops, the other side
stops, clears its own pointer and acknowledges, and the requester clears its
pointer and drops the request once its own reset has ended. ``rx_rst_nk`` is
sampled by ``rx_clkk`` at assertion and at release, so the flush of a lane
reset starts at the second ``rx_clkk`` edge after the pin falls, and a lane
reset is not seen while the lane clock is stopped.

A lane is off while the core's side of any flush of it is in progress. The
deskew takes the lane back as waiting up to three ``rx_clkk`` cycles before
its flush ends, so a boundary in that time waits for it and holds the other
lanes up by at most eight words. The lane joins that boundary if its marker
comes in time, and is otherwise excused with one misalignment. No other lane
loses an event, and the lane still rejoins at its first marker after the
flush that is not behind the current shot.

Words that arrive at a lane before its flush ends are discarded, and a flush
never ends before the fourth ``rx_clkk`` edge after its reset ends. With both
clocks running, a flush ends within sixteen ``rx_clkk`` cycles after the later
reset ends; a reset that is asserted again while a flush returns costs a
second handshake. A flush of a lane whose clock is stopped does not end, so
the lane stays off, and the other lanes go on.

**Record port.** ``core_rst_n`` is synchronized to ``core_clk`` on assertion
too for the record unit. ``rec_valid``, ``rec_data`` and the record buffers
work normally until the edge at which that synchronized reset clears them, so a
record taken at any edge is whole and taken once. From that edge until the
reset ends ``rec_valid`` is 0 and ``rec_ready`` is ignored. At power-on
``rec_valid`` can be 1 at the first two ``core_clk`` edges of the reset, so
hold ``rec_ready`` low until then.

**Ring.** ``ring_rst_n`` is synchronized to ``ring_clk`` on assertion and on
release, so that an update either completes whole or does not start. While the
ring is in reset, commands are ignored. The first command taken is the one at
the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises.

Meeting points
--------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Back-to-back events to one bucket
     - Consecutive entries, in merge order; the seventeenth and later are
       dropped and counted
   * - Writer reaches the half that a pipe still reads
     - The pipe abandons that half at the token; reads already issued
       complete, the rest are late drops
   * - Four correlators into the record merge
     - Round-robin from the pipe after the one granted last, one record a
       cycle; order within a stream is kept
   * - Ring update against a shot token
     - An update that reaches the core copy before the token applies to the
       shot that the token starts, otherwise to the one after; never to part
       of a shot
   * - Capture against a shift in the same cycle
     - Capture wins; the shift in the next cycle moves the captured value
   * - Update against capture or shift in the same cycle
     - The update copies the segment as it was before that edge, and a
       capture loads the configuration register as it was before that edge
   * - Status refresh against a capture
     - The capture takes the last whole snapshot; a snapshot is never torn
   * - Core reset against a record transfer
     - Every record taken is whole and taken once
   * - Lane or core reset against a pointer transfer
     - The flush clears both pointers only after both sides have stopped;
       no stale or repeated word is read
   * - Ring reset against an update
     - The update completes whole or not at all; the configuration register
       keeps its value
   * - Ring or core reset against a configuration transfer
     - No transfer is started by a reset; after a core reset the core copy is
       reloaded from the ring configuration register
   * - Lane reset against the shot boundary
     - While the core's side of the flush is in progress the lane is off and
       the other lanes form the boundary without it. For up to three
       ``rx_clkk`` cycles before the flush ends the lane is waiting, so a
       boundary in that time waits for it and holds the other lanes up by at
       most eight words. The lane joins it if its marker comes in time, and is
       otherwise excused with one misalignment. No other lane loses an event,
       and the lane rejoins at its first marker after the flush that is not
       behind the current shot.
   * - ``idle_level`` update against a lane write
     - The lane's synchronizer may show a mix of the old and new levels for
       one ``rx_clkk`` edge, which only decides whether an idle is kept
