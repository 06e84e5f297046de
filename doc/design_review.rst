Design review
=============

The Khujand-WBA implementation plan was reviewed by working concrete cases
through it, and each row below is a case that failed, with the fix that the
plan and the Khujand-WBA interface specification now carry. Rows 1 to 10 come
from the review before design work and rows 11 to 16 from a second review of
the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A burst ends on a segment boundary, and the back end reads and credits
       the tag's tail before the next burst starts. The next beat appends to
       the freed tail's link entry, so the free chain runs into live data and
       one segment is given to two tags.
     - high
     - The read engine reads a segment's next pointer before streaming it and
       follows it only when the segment is not the tail. Streaming the tail
       sets the tag's chain-empty flag, and the next beat starts a new chain
       without a link write.
     - ``model/wba_messages.m``, ``+test=tail``, ``+test=models``
   * - 2
     - Protection is set per command but the guard check was enabled per lane,
       so a protected and an unprotected tag on one lane give false guard
       errors or miss real ones. A 520-byte interval can also span frames,
       bursts and lanes.
     - high
     - The top keeps each tag's protect bit and running guard CRC. The lane
       fetches them on ``gctx_*`` before each frame's read-out and returns the
       updated CRC with the last beat. A tag's bursts never overlap.
     - ``+test=guard``, ``+test=random``
   * - 3
     - Two beats of one tag reach the write path one or two cycles apart. The
       second reads the tag table before the first has written it back, sees
       an old offset or X, and good data fails the offset check.
     - medium
     - Tag updates still in the pipeline are forwarded to the check stage by
       tag compare.
     - ``model/wba_pipeline.m``, ``+test=lanes``, ``+test=models``
   * - 4
     - With valid driven from a flop and ready captured in a flop, a beat
       taken in one cycle is still valid in the next, and the merge takes it
       twice.
     - medium
     - Each merge level drives ready from a flop as a grant for the current
       cycle, and the sender advances in that cycle. ``beat_ready`` is the one
       lane input without a capture flop.
     - The scoreboard of every run, ``+test=lanes`` with one lane busy, the merge unit test in ``tests/shell``
   * - 5
     - With one open transfer-ready a lane, every burst end leaves the lane
       idle for about 15 cycles while the next one is made. With 2 KB bursts
       the line figure comes out near 23.5, under the limit of 23.9.
     - medium
     - Three bursts are kept open for each lane of a busy port, for different
       tags, because a burst stays open through its last frame's read-out.
       ``MAX_BURST`` is 1 KB after reset, so the open bursts of eight lanes
       reserve 24 KB.
     - ``+test=workload +seed=1`` (``FIGURE line_bytes_per_cycle``), both of
       its measurements
   * - 6
     - A bank macro's smallest write is an 8-byte word. A frame that ends at
       offset 1020 and the next one, which starts there, share a word, and the
       second write destroys bytes 1016 to 1019.
     - high
     - A macro is written only where its word holds valid bytes of the beat. A
       word that already holds bytes in the buffer is read, merged and written
       back.
     - ``+test=lanes`` with frame ends at every dword position, from different lanes
   * - 7
     - The credit port could not refuse a credit. A credit offered in the
       first cycle after a core reset collides with the free-chain build or
       puts a segment on a free chain twice.
     - high
     - ``be_cred_ready`` is low in reset and during the build. A core reset
       voids every segment that the back end holds, and a credit for a
       segment that is not out is dropped and counted.
     - ``+test=resets`` and ``+test=models`` with a credit held across the reset, ``+test=errors`` and ``+test=tail`` with duplicate and same-cycle credits
   * - 8
     - Crossings bounded by ``set_max_delay -datapath_only`` leave every mode
       untimed, because OpenSTA rejects the option.
     - medium
     - ``set_max_delay -ignore_clock_latency 1.25`` with ``set_false_path
       -hold`` on the same paths, each with its written reason.
     - ``signoff run --early`` on both levels in CI
   * - 9
     - The macro row draws 79 mW in about 470 x 42 um, four times the mean
       density. Fed at single points every 40 um, the top grid drops about
       4.5% there, over the whole 3% limit.
     - high
     - The limit is split 2.6% for the top and 0.4% for a lane. The top's IR
       analysis feeds each rail along the M9 straps under the 16 um pads. The
       M8 straps are closer over the macro row and the lane row, whose
       density is as high, and M9 has two straps of each rail under every pad
       column.
     - ``make top-ir`` on the placed top (``runs/top_place.rst``); the full ``signoff run --only ir`` after routing
   * - 10
     - A lane of 20,000 cells needs about 2,700 um2 of cells, so 5,100 um2 of
       core at 53%, and about 1,000 um2 more for the SRAM and its keep-out.
       The 46 x 130 um lane first planned (5,980 um2) is smaller than that.
     - medium
     - The lane is planned at about 48 x 140 um with a 5 um keep-out on the
       SRAM's pin side, and the die at about 470 x 240 um. The outlines are
       set again from the first synthesis, and ``EB_DEPTH`` follows the cell
       count, never the outline.
     - ``make lane-report`` and the floorplan check in CI (52.9% at 48.0 x 138.2 um)
   * - 11
     - A 1 KB frame commits and its slot stays busy for the 128 to 256 cycles
       of its read-out. A 16-byte frame fills the second slot about 17 cycles
       later, and the next frame's payload starts near cycle 27 with no slot
       free. The elastic buffer holds a stalled framer for only 43 cycles, so
       that frame is lost although its space was reserved.
     - high
     - The frame store is a 2 KB ring of 64-bit words with 24 frame
       descriptors. Words are freed as they are read, and a frame that fails
       its CRC is removed by moving the write pointer back.
     - ``+test=lanes``, ``+test=workload``, and the lane unit test in ``tests/lane``
   * - 12
     - A DATA frame of an open burst fails its CRC and is discarded. The burst
       is never written, so its reservation and its open transfer-ready are
       held for ever, and after eight such errors a port issues no
       transfer-ready until a core reset.
     - high
     - Abort by tag on the command port (``cmd_abort``). It closes the open
       burst, returns the reservation, drops later beats of the tag, releases
       its segments that have not been streamed and ends with an ABORTED
       event.
     - ``+test=errors`` with nine discarded frames on one port and then aborts, ``model/wba_messages.m``
   * - 13
     - A tag's only segment is its tail. The read engine streams it while the
       write path links a new segment behind it, and then follows a stale next
       pointer. Or it sets chain-empty after a beat has passed the check stage,
       and the new segment is never read or credited.
     - high
     - The tail test and the setting of chain-empty are made together at the
       write path's update stage, and only when no append for that tag is in
       flight. Otherwise the read engine waits and reads the tag and the next
       pointer again.
     - ``model/wba_pipeline.m``, ``+test=tail``, ``+test=models``, the core unit test in ``tests/core``
   * - 14
     - A protected burst comes on one lane as frames of 1,000 and 24 bytes.
       The second frame asks for the guard CRC while the first frame's last
       beat, which carries the updated CRC, is still in the merge, so it
       starts from the old value and good data gives a guard error.
     - medium
     - A guard-context request is held while a last beat of that tag is in
       the merge or the write path, until that beat has updated the tag's
       guard state.
     - ``model/wba_messages.m``, ``+test=guard``
   * - 15
     - A port has twelve open bursts and 160 free segments when a thirteenth command
       arrives. The open limit holds its first transfer-ready until a burst is
       written, more than 300 cycles, against the fixed latency of 6 cycles.
     - medium
     - The open limit applies only to a tag's second and later bursts. A first
       burst is issued whenever a segment is available and counts as open, so
       that later bursts wait.
     - ``+test=latency``, ``+test=workload``
   * - 16
     - The reset synchronizer asserts asynchronously, but the flops behind it
       take reset through D. A ``core_rst_n`` that falls just before an edge
       while ``xrdy_valid`` waits clears some ``xrdy_*`` fields and leaves the
       valid set, and static timing and RTL simulation both miss it.
     - medium
     - Two plain retiming flops follow every reset synchronizer, so that
       assertion is synchronous too and the reset net is timed as an ordinary
       single-cycle path.
     - ``+test=resets`` and ``+test=models``; the reset nets are timed in ``signoff run --early`` and in the full run
