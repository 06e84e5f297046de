Protocol models
===============

Two Murphi models check the ordering and replay rules of the segment buffer:
the message model (``model/wba_messages.m``) follows every message between
host, lanes, write path, transfer-ready generator, read engine and back end,
and the pipeline model (``model/wba_pipeline.m``) follows the write path, the
allocator and the link table cycle by cycle. Both are checked with rumur.
``make -C model`` generates, compiles and runs them, and ``make -C model bugs``
runs the variants described under `Variants`_. The generated C, the verifiers
and their logs are written to ``build/model``. Each verifier runs on four
threads and fails when it runs longer than 300 s.

Both models work in blocks of 32 bytes, the width of a beat, and give a
segment two blocks instead of four. Two segments of one tag are then enough
to make a burst end on a segment boundary, and a command of three blocks ends
inside a segment.

Message model
-------------

Each rule is one message or one internal step, taken atomically. A message
that a state does not expect fails an assertion.

============================ ======================================== ===============
Item                         Design                                   Model
============================ ======================================== ===============
tags                         128                                      2, on one port
segments                     256 in 4 banks                           3 in 1 bank
lanes                        8                                        2
command length               4 B to 16 MB                             1 to 3 blocks
``MAX_BURST``                1 KB                                     2 segments
open bursts of a port        12 before a next burst waits             1
merge and write path         several beats in flight                  1 beat
event queue                  not specified                            3 events
faults in one run            any                                      1
============================ ======================================== ===============

The host opens commands of any length, takes transfer-readies and sends the
frames of each burst on one lane, as one frame of the whole burst or as
frames of one block. A frame can be lost to a CRC error, after which the host
retransmits from it, and the host can repeat frames it has already sent. A
frame is read out of its lane as beats with their offsets, after a guard
context request that the top holds while a last beat of the same tag is on
its way to the update stage. Every command is treated as protected: the
running guard state is the offset that the guard CRC has covered, the lane
flags a guard error when its context does not match the frame's first
offset, and the top stores the returned state when it writes the last beat.

The write path judges each beat against the tag's expected offset and open
burst, allocates from the free chain, appends to the tag's chain and gives
READY, DONE and ERROR events in order. The generator issues a tag's first
burst when one segment is available and a later burst when the previous one
is written and no other burst of the port is open. The back end takes events,
asks only for segments made ready, receives each segment from the read
engine, and credits it. It can also credit a segment that is not out, and can
hold a credit or a read request across a core reset. The host can abort an
open or closed tag, and the whole core can be reset, after which the free
chain is built again.

The properties are:

* segment ownership: every segment is on the free chain, in the release queue,
  on exactly one tag's chain in data order, or out at the back end, and the
  link table, the free head and count, the tag table and the out flags agree
  with that;
* data: each block is written once, into the segment of its tag and index,
  and each segment is streamed once, in order, only when written, and never
  with data of an earlier command;
* order: per tag, READY counts grow, DONE follows the last READY with the
  command's length, nothing but an error follows DONE, and ABORTED follows an
  abort;
* reservations: available segments never go negative, and an open burst
  reserves exactly the segments it has yet to allocate;
* deadlock and hanging tags: a rule ``quiesce`` stops new commands and
  faults, and ``resume`` starts them again only when every tag is closed and
  everything is idle. rumur's deadlock check (stuttering)
  therefore fails any state from which the quiet system cannot move before it
  is idle. The quiet system has no cycle except through ``resume``, because
  every remaining step consumes a frame, a beat, an event, a request, a
  segment or the one pending retransmission, so every open burst completes or
  finishes its abort.

A rumur ``liveness`` property for the same goal is in each model but off
(``PROVE_LIVENESS``), because rumur's proof of it did not finish within
several minutes on either model (see `Results`_).

The model leaves out the frame contents, CRC and descrambling, the lane's ring
and elastic buffer (a lane holds one frame), frames that share a block and the
8-byte merge, the second wide port, command refusal with code 2, host data
with a wrong guard, counters and interrupts, APB, the 6-cycle and 3-cycle
latencies, bank rotation and read requests of 0 segments.

Pipeline model
--------------

One rule firing is one core cycle. Its parameters are the inputs of that
cycle: a command, a beat from the merge (the next block of a tag or a
duplicate of the last one), a read request and a credit. All segments are in
one bank, so that the free-head prefetch, the appends, the releases and the
read engine use the same link table. The write path has three stages.

=========== ==================================================================
Stage       Action
=========== ==================================================================
read        Reads the beat's tag-table entry.
check       Takes the entry from the update stage or from the write of the
            previous cycle when the tag matches, otherwise from the regfile.
            Judges the offset and pops a segment when the beat starts one.
update      Writes tail, expected offset and remaining length (and head for a
            new chain), writes the link of the old tail, or starts a new chain
            when the chain-empty flag is set, and writes the bank.
=========== ==================================================================

The tables are the tag table (head, tail, expected offset, remaining), the
link table, the free head with its prefetched next pointer and the free count,
a release queue, the chain-empty flags and the out flags. Both regfiles have
one read and one write port, read data one cycle later, and an undefined
result for a read of the entry written in the same cycle. rumur stops at the
first use of an undefined value, so a missing bypass shows as an error.

The ports are shared as follows.

================== ============================================================
Port               Users, in priority order
================== ============================================================
link table write   append at the update stage, then the release queue's push
link table read    free-head prefetch in a cycle with a pop or a push, then
                   the read engine
tag table write    update stage, then a command's new entry, then the read
                   engine's head advance
tag table read     read stage, then the read engine
================== ============================================================

A pop and a release in the same cycle hand the released segment to the
allocation without touching the link table. A push alone writes the old free
head into the released segment's link and takes that value as the next
pointer, because the prefetch read of that link in the same cycle is
undefined.

For each segment the read engine reads the tag entry, then the segment's next
pointer, and then tests for the tail. It streams the segment and sets
chain-empty when the segment is the tail, only when no beat of the tag that
can append is in the read, check or update stage and no append of the tag has
passed the update stage since its tag read. Otherwise it reads again. It also
reads again when its tag read met an update of the same entry or its link read
met a write of the same link. After streaming a segment that is not the tail,
it writes the new head into the tag table in a cycle in which no other write
of the tag table takes place and the read stage is not reading that tag.

The generator is cut down to bursts of one segment: a tag's next burst is
granted when its previous one is written and a segment is available. The
properties are ownership, data and reservations as in the message model, plus
a bound of 8 consecutive retries of the read engine for one segment, and the
same deadlock check with ``quiesce`` and ``resume``.

The model leaves out aborts, core reset, events, lanes and guard contexts,
bursts longer than one segment, bank data conflicts (the read engine streams a
segment in one cycle), stream backpressure, read requests of more than one
segment, duplicate credits, bank rotation and a full release queue (three
entries cannot fill).

Results
-------

============= =========== ============= ======= ======= ===============
Model         States      Rules fired   Time    Memory  Result
============= =========== ============= ======= ======= ===============
message       4,643,692   21,323,744    74 s    324 MB  No error found.
pipeline      1,631,332   12,886,227    142 s   125 MB  No error found.
============= =========== ============= ======= ======= ===============

The figures are from the verifier's summary on four threads::

    wba_messages: 4643692 states, 21323744 rules fired in 74s.
    wba_pipeline: 1631332 states, 12886227 rules fired in 142s.

A rumur liveness proof of the pipeline model was stopped after about
4.5 minutes, with 1,470,292 of 1,470,343 constraints still open, and is not
part of the runs.

Variants
--------

The constant ``BUG`` takes out one rule at a time. ``make -C model bugs``
builds each variant with ``sed`` from the committed model, runs it on one
thread so that it always gives the same shortest trace, and fails unless the
verifier reports an error. The whole set takes about 4.5 minutes. These are
the result lines.

=================== =============================== ============================================================
Variant             Rule taken out                  Result
=================== =============================== ============================================================
message, 1          chain-empty flag                invariant "segment ownership" failed (621,868 states, 31 s)
message, 2          guard context hold              guard error on good data (13,961 states, 0 s)
message, 3          credit refusal and out flags    invariant "segment ownership" failed (5 states, 0 s)
message, 4          host's wait before tag reuse    data of an earlier command written (23,465 states, 1 s)
pipeline, 1         tag-update forwarding           allocation without a reservation (788 states, 1 s)
pipeline, 2         prefetch bypass of a push       invariant "segment ownership" failed (44,277 states, 12 s)
pipeline, 3         append check of the tail test   invariant "segment ownership" failed (129,432 states, 36 s)
pipeline, 4         append watch after the tag read invariant "segment ownership" failed (49,789 states, 13 s)
pipeline, 5         read-port check of head advance read of undefined value in data.expected (173,813 states, 43 s)
=================== =============================== ============================================================

Findings
--------

Each finding below is a counterexample of a variant, or of an earlier state
of a model where noted, and each has a testbench test. Offsets in the tests
are in bytes of the full design.

Tail read and credited at a burst end
  Message variant 1. Tag 0 opens with three blocks while tag 1 holds two
  reserved segments, so the first burst of tag 0 covers blocks 0 and 1 only.
  The burst is written and READY(2) is given. The back end reads the tag's
  only segment, which is the tail. The second burst's first beat allocates a
  new segment and writes it into the link of the streamed segment, and the
  credit of that segment then pushes it on the free chain, which overwrites
  the link, so the new segment is lost from the tag's chain. With the credit
  first, the append writes into the free chain instead.

  Test: ``MAX_BURST`` = 1 and a command of 1,040 bytes. After READY with
  ``be_evt_bytes`` = 128, the back end reads 1 segment and credits it at
  once, before the host answers the second transfer-ready. Expected: DONE
  with 1,040, the later segments stream with the right bytes, every segment
  is credited once with no dropped credit, and FREE_SEGS reads 256 after the
  last credit. Repeat with the credit delayed by 0 to 20 cycles.

Guard context taken before the previous frame's update
  Message variant 2. A burst of two blocks is sent as two frames on lane 0.
  The first frame's last beat is still in the merge when the lane asks for
  the context of the second frame, gets the value from before the first
  frame, and the second frame's last beat returns a guard error although the
  data are good.

  Test: a protected command of 1,040 bytes whose first burst of 1,024 bytes
  is sent on one lane as frames of 1,000 and 24 bytes, back to back, while
  the other seven lanes keep the merge busy. Expected: no ERROR event,
  GUARD_ERR stays 0, and a frame with a corrupted guard in a later interval
  still gives ERROR code 1.

Credit across a core reset and duplicate credit
  Message variant 3. Without the out flags and the refusal, a credit for a
  free segment puts it in the release queue while it is still on the free
  chain. A run by hand with duplicate credits disabled gives the reset case:
  the back end offers the credit of an out segment, the core is reset and
  the free chain rebuilt, and the credit taken afterwards puts that segment
  on the free chain and in the release queue (95,499 states).

  Test: hold ``be_cred_valid`` with the id of an out segment, assert
  ``core_rst_n`` for 2 cycles and release it. Expected: ``be_cred_ready`` is
  0 until STATUS.CORE_READY is 1 and is 1 in the first cycle after, the
  credit is taken then and dropped, DROP_CRED reads 1, the dropped-credit
  interrupt is raised, and FREE_SEGS reads 256. Second test: credit one
  segment twice. Expected: the second credit is dropped and counted.

Frame of an earlier command written after a tag is reused
  Message variant 4. Tag 1 is aborted while the beat of a frame of it is in
  the merge. ABORTED is given, the host opens tag 1 again, and the old beat
  then reaches the write path with offset 0, which the new command expects,
  so it is written as new data. The block cannot tell the two commands
  apart, so the host must wait (see `Decisions`_).

  Test: abort a tag while lane 0 holds a committed frame of it and its merge
  input is stalled by the other lanes. Expected: ABORTED, then the frame's
  beats are dropped as late beats (LATE_BEATS grows by their number) with no
  event.

Events of one beat
  An earlier state of the message model kept two events in its queue, and
  the variant with the guard hold removed stalled there for ever: the last
  beat of a command with a guard error needs ERROR, READY and DONE at once.
  The event queue must take three events from one beat, or the update stage
  must give them over several cycles while it holds later beats.

  Test: a protected command whose last frame has a wrong guard, with
  ``be_evt_ready`` held at 0 for 50 cycles around its last beat. Expected:
  ERROR code 1, READY and DONE in that order, with no beat lost.

Back-to-back beats of one tag
  Pipeline variant 1. Tag 0 has one block, and a duplicate of its beat
  follows the original in the next cycle. Without forwarding, the duplicate
  is checked against the expected offset 0 read before the original's update,
  is judged as new data and allocates a second segment. A run on four threads
  found the other form first: block 1 of a two-block command, checked while
  block 0 is in the update stage, is dropped with an offset error.

  Test: one lane busy and the other seven idle, a 4 KB command sent as frames
  of 1,024 bytes, then frames of 32 bytes back to back, then one frame
  repeated at once. Expected: OFFSET_ERR stays 0, no ERROR event, the data
  stream back in order, and the repeated frame is dropped without an error.

Push and prefetch in one cycle
  Pipeline variant 2. A credited segment is pushed on a free chain of one
  segment. Without the bypass, the prefetch reads the link that the push
  writes in that cycle and gets an undefined next pointer, so the second pop
  after the push would take an undefined segment.

  Test: with the buffer almost full, credit one segment in a cycle with no
  append, and let two allocations of that bank follow on consecutive cycles.
  Expected: distinct segments, correct data, and no X on any output.

Tail test and append in the same cycle
  Pipeline variant 3. The only segment of tag 1 is complete and is the tail.
  The engine tests it while the first beat of the next burst is in the update
  stage, having allocated a segment through the same-cycle release bypass.
  The engine sets chain-empty in the cycle in which the append links the new
  segment behind the old tail, and the new segment is never read or
  credited.

  Test: a command of 1,040 bytes with ``MAX_BURST`` = 1. After READY(128)
  the back end offers ``be_rd_valid`` for 1 segment at every offset from 8
  cycles before to 8 cycles after the second burst's first beat reaches the
  top, one run per offset, crediting every segment at once. Expected: every
  segment streams once, DONE, and FREE_SEGS reads 256 after the last credit.

Append between the engine's tag read and its test
  Pipeline variant 4. The engine reads the entry of tag 0, whose only
  segment is the tail, while the next burst's first beat is in the check
  stage. The beat appends in the next cycle, while the engine latches the
  entry, so when the engine tests two cycles later no append is in the
  pipeline any more, but its copy of the tail is the old one. It sets
  chain-empty and the appended segment is lost. The tail test must
  therefore also cover appends that passed the update stage since the tag
  read. The test is the one above, whose sweep covers this window.

Head advance and a read of the same entry
  Pipeline variant 5. The engine writes a tag's new head in the cycle in
  which the read stage reads that tag's entry for its next beat. The regfile
  returns an undefined entry, which neither forwarding source covers, and the
  check stage uses it.

  Test: a tag with four ready segments read in one request while its next
  burst arrives on one lane with beats every cycle. Expected: no offset
  error, and the stream and the data are correct.

Decisions
---------

The specification is silent on these points, and the models take the
following decisions.

* The frames of one burst are sent on one lane, and a retransmitted frame
  has the offset and length of the frame it repeats.
* A tag is reused only when no frame of its previous command is in a lane
  or in the merge, and no read request of it is offered on ``be_rd``.
* An abort waits until the read engine has streamed the segments of a
  request of that tag that it has already taken, which are ready, so the
  wait is short, and until a transfer-ready of that tag that is already
  offered has been taken. A request taken while the tag is being aborted or
  is not open streams nothing. The back end of the model never asks for more
  than the ready segments, so the specification's rule for an abort of a
  request that waits for its segments is not exercised.
* ``be_cred_ready`` and ``be_rd_ready`` are 1 in the first cycle after the
  free-chain build, so a credit or request held across a core reset is taken
  then. The credit is dropped and the request streams nothing.
* The event queue holds at least three events, so one beat can give ERROR,
  READY and DONE.
* A pop and a release in one bank in one cycle hand the released segment to
  the allocation. A push alone takes the old free head as the next pointer
  instead of reading the link that it writes.
* The update stage decides between an append and a new chain from the
  chain-empty flag, and takes the old tail from the check stage's forwarded
  entry.
* A command's tag-table entry is written in a cycle in which the update stage
  does not write the tag table.
* The read engine reads head, tail and expected offset from the tag table
  through its read port when the read stage leaves it free, reads again after
  a collision, and watches appends from its tag read to its tail test, as
  described under `Pipeline model`_.
* The read engine's head advance uses the tag-table write port only when no
  other write takes it and the read stage is not reading that tag.
