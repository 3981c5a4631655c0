Protocol models
===============

Two Murphi models check the parts of Rossland-ESR in which one side reads
state that another side writes. ``model/esr_messages.m`` covers the receive
protocol as messages between clock domains: the lane buffers and their
flushes, the deskew, the half swap between a zone slice and its readout pipe,
and the ring configuration transfer. ``model/esr_pipeline.m`` follows the write
and read pipeline of one pipe cycle by cycle, from the broadcast register to
the read-face register. Both are kept at the smallest size at which the
requests they check can meet.

Running the models
------------------

Run ``make model`` from the top of the repository. For each model the target
generates a C verifier with ``rumur`` (Debian package ``rumur``), compiles it
with ``cc -O2 -mcx16``, and runs it with a time-out of five minutes. The
target fails if a property fails, if rumur finds a deadlock, if a case listed
as a ``cover`` is never reached, or if the time-out expires. The full output
of each run is in ``build/model/<model>.log``. The verifiers use four threads.

.. list-table:: Results with four threads
   :header-rows: 1

   * - Model
     - Start state
     - States
     - Rules fired
     - Time
   * - ``esr_messages``
     - lanes with resets
     - 2,617,325
     - 10,486,167
     -
   * -
     - lanes with skew
     - 78,420
     - 181,210
     -
   * -
     - zone halves
     - 14,741,414
     - 93,544,646
     -
   * -
     - all three
     - 17,437,159
     - 104,212,023
     - 87 s
   * - ``esr_pipeline``
     - power-up
     - 4,097,792
     - 32,031,798
     - 80 s

Messages model
--------------

The model has three start states, each with its own part of the protocol, so
that their state counts add instead of multiplying.

In *lanes with resets*, lane 0 runs with lane resets and core resets at any
time, and lane 1 has its clock stopped. Every crossing is sampled at the
destination's clock edge. A value that changed at the source's last edge can
be sampled old or new, and a pointer cleared by a flush can be sampled as any
mix of its old and new Gray bits. The core clock is at least as fast as the
lane clock.

In *lanes with skew*, both lanes run up to three words apart, lane 1 can be
reset, and the core settles between two lane edges. Samples are exact, and the
buffer pointers are renamed so that an idle lane's read pointer is 0.

In both lane start states the deskew follows the interface document, Deskew
and merge, without its shot order, which four tags cannot hold. A waiting
lane stops at any marker of another shot, and no candidate is held back. In a
shot, a live lane is judged against the live lanes alone, and once every live
lane waits at its marker, every candidate counts.

In *zone halves*, the broadcast register carries events and tokens in any
order to one zone slice and its pipe, the correlator takes a summary at any
later cycle, and the ring issues updates that cross to the core's
configuration copy. Core resets can occur at any time, and the ring clock is
slower than the core clock. Words are read one per core cycle, and the
pipeline timing is left to the pipeline model. The first token after a core
reset comes no earlier than the third core edge after the release, because
every lane is still flushing then.

.. list-table:: Sizes in the messages model
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Lanes
     - 4
     - 2
   * - Lane buffer entries, head register apart
     - 16
     - 2
   * - Words that excuse an empty lane (eight-word rule)
     - 9
     - 3
   * - Words per shot on a lane
     - any
     - marker and 2 events
   * - Shot tags
     - 64
     - 4
   * - Zones per pipe
     - 2
     - 1
   * - Entries per half
     - 256
     - 2 (one bucket)

With two entries and the rule at three words, a full buffer and the
eight-word rule meet. A lane that is ahead by more than the allowance both
drops words and excuses the other lane.

.. list-table:: Checks in the messages model
   :header-rows: 1

   * - Check
     - How
   * - The lane writes only free entries, and the core reads only written ones
     - Assertions at every write and every head load
   * - A pointer is cleared only while the other side has stopped
     - Assertions at each clear
   * - The core never sees more words than the buffer holds
     - Assertion on the synchronized write pointer
   * - No acknowledge arrives without its request
     - Assertions at each sample
   * - An aligned lane merges each event in its round and shot
     - Assertions in the word step; a lane that lost a word since its marker
       is exempt until its next marker
   * - The pipe reads only its own half, and reads the words of its shot
     - Assertions at each read
   * - A summary accounts for every event filed, as read or late
     - Assertion when the correlator takes it
   * - A stream is scored with the configuration its shot was filed under
     - Assertion when the correlator takes it
   * - A shot never takes a torn configuration copy
     - Assertion at the token
   * - A flush ends within 16 lane edges after the later reset ends
     - Invariant on a counter of lane edges
   * - A configuration transfer ends within eight ring cycles
     - Invariant on a counter of ring edges
   * - No deadlock
     - Rumur's deadlock check

Pipeline model
--------------

The pipeline model has one readout pipe with its two zones. Each zone has two
buckets of two entries in each half. A shot has at most three events in zone p
and one in zone p + 4, bucket 0. Each rule firing is one core clock cycle. The
router loads an event, a token or nothing into the broadcast register, and the
correlator may take the summary of a closed stream. The one broadcast register
of the model stands for the input registers of the slices and the pipe, which
load the same value in the same cycle.

The cycle follows the specification's data path. The slice reads, increments
and writes back a bucket count in one cycle, and loads the SRAM write port and
the notice together. The pipe adds a notice to its count copy one cycle later,
and registers the broadcast token once more before it acts on it. Its scan
issues one read a cycle and skips empty buckets. A read address is captured by
the SRAM at the next edge, and its word reaches the read-face register one
edge after that. The shot slots, the late drops and the lost shots follow the
interface document, Late drops and lost summaries. The pipe starts no stream
and retires no shot in the cycle in which it sees a token.

.. list-table:: Checks in the pipeline model
   :header-rows: 1

   * - Check
     - How
   * - No read and write of one address at one edge
     - Assertion at each SRAM edge
   * - No read of a half at or after the first write of the writer's next shot
     - Assertion at each SRAM edge
   * - Every word read is the word written for the shot
     - Assertion at the read-face register
   * - The pipe's count copy equals the slice's counts, less a notice in flight
     - Assertion in every cycle
   * - The copy and the overflow count of a shot equal the words written and
       dropped
     - Assertion when the shot is handed to the pipe
   * - Every word filed is read once or counted as late
     - Assertion when the correlator takes each summary
   * - A notice never meets the delayed token
     - Assertion in every cycle
   * - No deadlock
     - Rumur's deadlock check

Three changes to the pipe confirm that its margins are tight. With the
broadcast token acted on without the extra register, or through two
registers, a notice and the token meet in one cycle. With the pipe stopping its
reads one cycle later than the token's cycle, a read of the half meets the
first write of the next shot.

Covered cases
-------------

Each run must reach every case below at least once, or it fails.

.. list-table::
   :header-rows: 1

   * - Model
     - Cases
   * - ``esr_messages``
     - A shot formed by lane 0 alone while lane 1's clock is stopped. A lane
       reset while the lane is live. A lane flush and a core flush at once. A
       core request and a lane request held back by a returning acknowledge.
       Both lanes live and aligned in the last round. An early lane keeping
       its lead in its buffer. A lane excused for skew. A word lost to a full
       buffer. A lane waiting at a marker of another shot. A late drop. A
       lost shot. A bucket overflow. A torn copy after a core reset. A stream
       scored while an update is pending.
   * - ``esr_pipeline``
     - A read issued before a token that completes after it. Back-to-back
       events to one bucket. A bucket overflow. A late drop during a scan. A
       second stream dropped before it starts. A shot dropped before its first
       stream starts. A lost shot. An empty bucket skipped. A second stream
       read whole.

What the models leave out
-------------------------

The models check the protocol, not the RTL, and leave out the following.

- Lanes 2 and 3, idles, code errors, lane enables and the idle level. Every
  slot word is an event.
- The second flop of each synchronizer. It delays every crossing into a domain
  alike, so it changes no order between crossings.
- In the skew start state, samples across a changing edge and core resets.
  Both are checked with one lane in the reset start state.
- The ring reset, which changes neither the request toggle nor the ring
  configuration register.
- The lane's overflow toggle, which ``lane_req`` also waits for, and the
  earliest end of a flush.
- The cycle at which a configuration set changes after a token. The messages
  model takes the set at the token, and the pipeline model has no sets.
- In the messages model, the second zone of a pipe and the pipeline timing. In
  the pipeline model, resets, the lanes and the deskew.
- The sorter and the correlator's scoring. The correlator only takes summaries.
- Throughput. The merge of one event per cycle is not modelled.
- The deskew's shot order, the judging of a live lane against lanes that wait
  at a following shot's marker, and the lifting of excuses when no candidate
  would be left. The bench checks them.

Because of these limits, the numbers of edges in the bounded checks are model
figures. Measure the flush length and the transfer time on the bench.

Counterexamples
---------------

Every counterexample met while the models were written is listed below, with
the side that was wrong and the bench test that it calls for.

**Stale acknowledge after a repeated reset (specification).** A core reset
flushes lane 0, and ``core_req`` drops. The lane sees the drop and clears
``lane_ack``, so it writes again. A second core reset raises ``core_req``
before the core's synchronizer shows ``lane_ack`` low. The core takes the old
acknowledge as the answer to its new request and clears its read pointer while
the lane writes. A lane reset during the return of ``core_ack`` fails in the
same way on the lane side. In the models a reset now stops its own side at
once, and the request is raised only once the other side's acknowledge is seen
low. Bench test: re-assert each reset in every cycle of the return phase of
the previous flush, with traffic on the lane, and check that no word from
before the flush is read and no word after it is lost.

**Pointer cleared as the acknowledge drops (model).** An early version took
synchronizer samples as steps of their own, apart from the destination's
clock edges. The lane then saw ``core_req`` drop between two of its edges,
cleared its write pointer at the edge at which ``lane_ack`` dropped, and the
core sampled the old pointer with the new acknowledge. With samples taken at
the destination's edges, the pointer is cleared at least one edge before the
acknowledge drops, whether it is cleared while the acknowledge is high or
while the synchronized request is seen. Bench test: a core reset with the
lane clock as fast as the core clock, as in ``scan_shift``.

**Configuration check with reused shot numbers (model).** A summary waited
for the correlator through three tokens, and the shot number, kept modulo
three, came round to the shot being written. The check compared the stream's
configuration with the newer shot's. The slot now carries the configuration
its shot was filed under. Bench test: a record-port stall across three shots
with a ring update in each, checking the configuration of every summary that
is sent.

**Torn copy reported after a finished transfer (model).** The model kept a
ring update marked as changing until the next ring edge, so a core reset after
the transfer had finished reloaded a copy that the model called torn. An
update is now marked only until the next edge of either clock. Bench test: a
core reset released within one core cycle of a ring update, checking the copy
after the transfer's own copy.

**Transfer held by a core reset (specification).** A ring update while
``core_rst_n`` is held kept ``cfg_busy`` high for more than eight ring cycles,
because the model copied the register only out of reset. The copy and the
acknowledge toggle have no reset, so the models let the transfer finish during
a core reset, and the reload at the end of the reset is kept for power-up.
Bench test: a ring update at every ring cycle of a long core reset, checking
``cfg_busy`` and the copy after the reset.

**Flush longer than twelve lane cycles (specification).** A core reset is
asserted again while the previous core flush returns. The new request waits
for ``lane_ack`` to fall and then makes a second handshake, 16 lane edges after
the later reset ends, with the core clock only as fast as the lane clock. The
figure of twelve that the interface document gave did not cover this case,
and it now gives sixteen, which the messages model checks. An earlier counter
also missed a reset that began and ended between two lane edges (model).
Bench test: measure the flush length for resets in every cycle of a previous
flush, at the functional clock ratio.

**Filed count taken after the slice cleared it (model).** Two tokens in
consecutive cycles hand a half to the pipe and back to the writer. The model
read its record of the words written after the slice had cleared it for the
new shot, and the summary check failed. The model now takes that record at the
start of the cycle. Bench test: tokens in consecutive cycles with events
before them, checking each summary's event and late counts.

Decisions for the specification
-------------------------------

The models rest on these choices, which the specification and the interface
document do not state. Each is the smallest behaviour that passes the checks.

- A lane or core reset stops its own side at once and raises its request
  only once the other side's acknowledge is seen low (Lane flush).
- In a flush started by a core reset, the core drops the head word when it
  clears its read pointer, as it does for a lane reset.
- A pointer is held at 0 from the edge at which the synchronized request is
  first seen, as the Lane flush table now states. Clearing it while the
  registered acknowledge is high is also safe.
- A flush ends within 16 lane edges in the model, as the interface document,
  Resets, now states. The model does not bound it from below.
- The core copies the ring register and toggles its acknowledge during a core
  reset too (interface document, Configuration transfer).
- The reload at the end of a core reset can read the ring register while an
  update changes it. The transfer's own copy replaces it in time for a token
  at the third core edge after the release, and the model fails with a token
  at the second. The second synchronizer flop adds one edge. No token passes
  that early, because a lane flush needs at least one lane cycle after the
  core reset ends.
- The first token after a core reset hands no half to the pipe, because no
  shot was written before it.
- The pipe takes the event and overflow counts of both streams of a shot from
  its count copy no later than the token that abandons the shot, because that
  token clears the copy for the new shot. Counted when the second stream
  starts, its late drops are lost.
- The pipe's extra token register and the stop of reads in the token's cycle
  have no spare cycle. One register more or less, or one cycle later, fails.

Bench runs that follow the models
---------------------------------

The bench checks the stale acknowledge, the data path cycles and the flush
timing of the RTL itself, in runs that also run on both netlists.

**SRAM writes.** The queue SRAM's simulation model reports every write that
port 0 captures to the bench, through the package ``esr_bench``, when the
bench defines ``ESR_BENCH_PROBE``. The zone is read from the ``g_zone`` index
in the instance's name, which the RTL and both netlists keep. In every run each
write must go to its event's bucket, at the entry after the bucket's last one,
and each checked stream must have exactly its filed events written. A run in
which no write is reported fails.

**Six cycles and the bucket loop (run** ``skew`` **).** The bench can't see
the head register, so it counts from the first core edge that samples the
lane's write pointer after the word is written, two edges before cycle 0. The
events carry both flag bits set and arrive on a lane six words behind the
others, alone in their rounds, so that each meets an empty pipeline. All 64
must be captured no later than cycle 5, and all are captured in cycle 5. Twenty
events in step to one bucket must take entries 0 to 15 in sixteen consecutive
cycles, and the last four are dropped and counted.

**Stale acknowledge (runs** ``reset_lane`` **and** ``reset_core`` **).** Each
reset is asserted a second time while the acknowledge of the flush that the
first one ended is still returning: lane resets 150 to 337.5 ns apart, two
lanes a shot, and core resets 125 to 300 ns apart, each pair with an exact shot
before and after it. The lanes send idles alone around the resets, so a word
read stale or twice shows as an out-of-alignment drop or a tag mismatch in the
status, which must stay 0. Both cases pass. The core case failed on the RTL
before the fix of design review row DR16, for gaps of 225 and 250 ns: the
second core flush ended on the old ``lane_ack``, the lane wrote a word that the
core read, then the lane saw the new request and cleared its write pointer
while the core kept its read pointer. The core then saw 31 words, read stale
entries, and its word count excused two lanes, whose events of the next shot
were lost. The core now raises its request only once the old acknowledge is
seen low, as the message model checks.

**Rejoin after a flush (run** ``scan`` **).** In scan shift every lane runs on
``core_clk``, so the four lanes are exact copies of one another. Each lane in
turn is reset with its release swept in cycles against the other lanes' next
marker, and sends its own marker nine words late with four events behind it.
The lane joins that shot if its flush has ended when the boundary forms, and
misses it otherwise. Each step must end alike for all four lanes, and the sweep
must hold both outcomes. The ring sets the idle level to 2 for this part,
which acts as 12, so a held-up boundary leaves every lane a backlog, and where
the outcome turns depends on the flush length. The middle steps are therefore
checked as groups, all four lanes alike, and one step before and one after
them exactly.

**Stopped and rejoining lanes (runs** ``errors``, ``skew``, ``backpressure``,
``reset_lane``, ``reset_power`` **).** The only live lane's clock stops while
the other lanes wait at the next shot's markers, excused or not, and the last
candidate is disabled while the others are excused: eight summaries a shot
must go on. Lane 3, six words ahead or behind, is enabled between the lanes'
markers, or reset by its own or the core reset at each word of a 9-word shot
and before 13- and 14-word shots, and the long shot that follows must be
exact with lane 3 live. Its out-of-alignment drops in the reset sweeps are
not checked, because the model's timing variants do not bracket where in a
short shot the flush ends. Idle levels 1, 0 and 2 with one lane idle in
mid-shot must file every event.

**Lane 3 rejoining in short shots (runs** ``rejoin_enable_N``,
``rejoin_lane_N``, ``rejoin_core_N`` **of** ``make sweep`` **).** Lane 3 runs
six words ahead of the other lanes or six words behind them. At each word of
shots of 2 to 9 words it is enabled by a ring update, reset by ``rx_rst_n3``
for two to three lane cycles, or flushed with every lane by a core reset of
two to four core cycles. The event is timed on the late lane. Short shots
follow until the flush or the update is over and two more have passed, and
the 60-word shot after them must be exact with every event of lane 3 filed,
which the generator also asserts from the model's own filing under every
variant. The 88 cases of each event take 11, 13 and 14 runs, because a run
has 64 shot tags, so the sweep runs beside sign-off's twelve runs. After a
reset the short shots are checked only for form, since the deskew can take a
lane back up to three lane cycles before its flush ends and the model takes
it back only when the flush has ended. The flushed lanes' out-of-alignment
drops and the lost shots are not checked. Release 1.1.1 fails 15 of the 38
runs, 45 of the 264 cases.

**Sorter depth and stream timing (run** ``corners`` **).** An event eight
places late in every zone must be put in order, so the third photon of its
target still scores both partners. Four pipes read first streams of 40, 42, 44
and 46 events and are abandoned in their second streams by the next token, and
each must read two events fewer there than the pipe before it.

**Mutants no run can catch.** The readout's ``write_half`` and the deskew's
``tag_mismatch`` without their resets change no output, nor does the lane's
write permission without ``lane_ack`` while the core clock is no slower than
the lane clock. ``tests/formal`` holds the proofs, the logs of the first two
and a record of all three.
