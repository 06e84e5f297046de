Khujand-WBA interface specification
===================================

Khujand-WBA takes SSP DATA frames from eight SAS lanes and writes their payload
into a 32 KB segment buffer, from which the back end reads each command's data
in order. Its transfer-ready generator asks the host only for data that already
has buffer space. This document specifies what is seen at the ports and
registers of the top level ``wba_top`` and of the lane partition ``wba_lane``.
Floorplan, clocking and budgets are in the plan.

Conventions
-----------

All handshakes are valid/ready. A transfer takes place on a rising edge of the
interface clock at which both valid and ready are 1. A sender that raises valid
holds valid and every field stable until the transfer. A receiver can raise or
drop ready at any time.

Offsets and lengths are in bytes. A command's data is a stream of bytes numbered
from 0. Multi-byte fields on the beat bus and the AXI4-Stream put the byte with
the lowest offset in bits 7:0.

Resets are active low, asserted asynchronously and released synchronously to
their own clock. A domain is *in reset* from the assertion of its reset pin
until the logic behind it is ready again, which for the core domain includes
the free-chain build.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

========================= ====== ============================================================
Port                      Dir    Description
========================= ====== ============================================================
``core_clk``              in     Core clock, 800 MHz.
``core_rst_n``            in     Core domain reset.
``rx_clk0`` .. ``rx_clk7`` in    Forwarded PHY clock of lane N, 600 MHz, spread spectrum.
``rx_rst_n0`` .. ``7``    in     Reset of lane N's receive domain.
``apb_clk``               in     Register clock, 100 MHz.
``apb_rst_n``             in     Register domain reset.
``scan_clk``              in     Shift clock, 100 MHz.
``scan_mode``             in     1 selects ``scan_clk`` for every clock root.
``scan_en``               in     1 shifts the scan chains.
``scan_in[40:0]``         in     Chain inputs. Bits 8:0 are the top's own chains, bits 9+4N to 12+4N lane N's.
``scan_out[40:0]``        out    Chain outputs, numbered as ``scan_in``.
========================= ====== ============================================================

In functional use ``scan_mode`` and ``scan_en`` are 0.

PHY lanes
~~~~~~~~~

Each lane N has its own group, timed by ``rx_clkN``.

==================== ====== ===========================================================
Port                 Dir    Description
==================== ====== ===========================================================
``phyN_valid``       in     ``phyN_data`` and ``phyN_prim`` hold a decoded dword.
``phyN_prim``        in     The dword is a primitive (K28.5 in bits 31:24).
``phyN_data[31:0]``  in     Decoded dword. The first transmitted byte is in bits 31:24.
==================== ====== ===========================================================

The PHY has no flow control. A dword is taken on every ``rx_clkN`` edge with
``phyN_valid`` at 1.

Commands
~~~~~~~~

==================== ====== ===========================================================
Port                 Dir    Description
==================== ====== ===========================================================
``cmd_valid``        in     A command is offered.
``cmd_ready``        out    The block takes it.
``cmd_abort``        in     0 opens a write command, 1 aborts tag ``cmd_tag``.
``cmd_tag[6:0]``     in     Tag of the write command.
``cmd_length[23:0]`` in     Bytes to be written, a multiple of 4, at least 4.
``cmd_port``         in     Wide port that carries the command (0 or 1).
``cmd_protect``      in     The data carries T10 protection information.
==================== ====== ===========================================================

Transfer-readies
~~~~~~~~~~~~~~~~

===================== ====== ===========================================================
Port                  Dir    Description
===================== ====== ===========================================================
``xrdy_valid``        out    A transfer-ready is offered.
``xrdy_ready``        in     The SSP transport takes it.
``xrdy_tag[6:0]``     out    Tag.
``xrdy_port``         out    Wide port of the tag's command.
``xrdy_offset[23:0]`` out    Offset of the first byte asked for.
``xrdy_length[23:0]`` out    Bytes asked for.
===================== ====== ===========================================================

APB
~~~

APB4 slave on ``apb_clk``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``,
``apb_pprot[2:0]`` (in), and ``apb_prdata[31:0]``, ``apb_pready``,
``apb_pslverr`` (out). ``apb_irq`` (out) is a level interrupt from a flop.
The registers are listed under `Registers`_.

Back-end events
~~~~~~~~~~~~~~~

===================== ====== ===========================================================
Port                  Dir    Description
===================== ====== ===========================================================
``be_evt_valid``      out    An event is offered.
``be_evt_ready``      in     The back end takes it.
``be_evt_tag[6:0]``   out    Tag.
``be_evt_kind[1:0]``  out    0 READY, 1 DONE, 2 ERROR, 3 ABORTED.
``be_evt_code[1:0]``  out    With ERROR: 0 offset, 1 guard, 2 command. Otherwise 0.
``be_evt_bytes[23:0]`` out   Bytes of the tag written so far, counted from offset 0.
===================== ====== ===========================================================

Back-end reads
~~~~~~~~~~~~~~

===================== ====== ===========================================================
Port                  Dir    Description
===================== ====== ===========================================================
``be_rd_valid``       in     A read request is offered.
``be_rd_ready``       out    The read engine takes it.
``be_rd_tag[6:0]``    in     Tag to read.
``be_rd_segs[7:0]``   in     Number of segments to stream, 0 to 255.
===================== ====== ===========================================================

Back-end stream
~~~~~~~~~~~~~~~

AXI4-Stream master: ``be_axis_tvalid``, ``be_axis_tready`` (in),
``be_axis_tdata[255:0]``, ``be_axis_tkeep[31:0]``, ``be_axis_tlast``,
``be_axis_tid[6:0]`` (tag) and ``be_axis_tuser[7:0]`` (segment id).

Back-end credits
~~~~~~~~~~~~~~~~

===================== ====== ===========================================================
Port                  Dir    Description
===================== ====== ===========================================================
``be_cred_valid``     in     A segment is returned.
``be_cred_ready``     out    The release path takes it.
``be_cred_seg[7:0]``  in     Segment id, as given in ``be_axis_tuser``.
===================== ====== ===========================================================

Lane frames
-----------

Primitives
~~~~~~~~~~

A dword with ``phyN_prim`` at 1 is a primitive. The lane knows these values.
Any other primitive is counted as *other* and otherwise ignored.

============ ================ ===============================================
Primitive    Value            Action
============ ================ ===============================================
ALIGN (0)    ``BC4A4A7B``     Dropped before the elastic buffer.
ALIGN (1)    ``BC070707``     Dropped before the elastic buffer.
ALIGN (2)    ``BC616161``     Dropped before the elastic buffer.
ALIGN (3)    ``BC7B7B7B``     Dropped before the elastic buffer.
SOF          ``BC171717``     Starts a frame.
EOF          ``BCD5D5D5``     Ends a frame.
============ ================ ===============================================

Other primitives inside a frame are ignored and do not end it. A data dword
(``phyN_prim`` at 0) outside a frame is ignored. A SOF inside a frame ends that
frame as bad and starts a new one.

Frame format
~~~~~~~~~~~~

A frame is the run of data dwords between SOF and EOF. Its first six dwords are
the SSP header, its last dword is the CRC, and the dwords between them are the
payload. Every dword of a frame, the CRC included, is scrambled.

Descrambling XORs each frame dword with the next 32 bits of a 16-bit Galois
LFSR with polynomial x^16 + x^15 + x^13 + x^4 + 1. The register is set to
``FFFF`` at each SOF. For each of the 32 bits, from bit 0 to bit 31 of the
word, the output bit is register bit 15, the register shifts left by one, and
it is XORed with ``A011`` when the output bit was 1. The first two words after
SOF are ``C2D2768D`` and ``1F26B368``. The CTRL register can turn descrambling
off.

The header fields used are below. The byte numbers count from the first byte
of the header, which is bits 31:24 of its first dword.

============== ========== =====================================================
Field          Bytes      Use
============== ========== =====================================================
FRAME TYPE     0          ``01`` is DATA. Other types are counted and dropped.
TAG            16 to 17   Big-endian. Bits 6:0 give the tag. Bits 15:7 are ignored.
DATA OFFSET    20 to 23   Big-endian. Bits 23:0 give the offset. Bits 31:24 are ignored.
============== ========== =====================================================

The CRC dword equals the CRC-32 of IEEE 802.3 (as computed by zlib's
``crc32``) over the header and payload bytes in transmission order, each
dword's bits 31:24 first.

A DATA frame is *good* when its CRC matches and its payload is 4 to 1024 bytes.
A DATA frame with a good CRC but a payload outside that range is dropped and
counted. A frame whose CRC fails is discarded and counted, whatever its type.
A frame of fewer than seven dwords is counted as a CRC error.
DATA OFFSET must be a multiple of 4; its bits 1:0 are ignored.

Payload byte ``k`` of a frame has command offset ``DATA OFFSET + k``, which is
not taken modulo 2^24, so a frame's bytes can reach offset 2^24 + 1,019.

Frame store
~~~~~~~~~~~

Each lane keeps received payload in its 2 KB SRAM, used as a ring of 64-bit
words, with a queue of 24 frame descriptors. A frame's payload is written as it
arrives and becomes visible to read-out only when its CRC has passed. A frame
that fails is removed by moving the write pointer back, so it never reaches the
top. Words are freed as they are read. When the ring or the descriptor queue is
full, the framer stops taking dwords from the elastic buffer. The elastic
buffer then fills, and a dword that finds it full is lost and counted as an
overflow. Read-out runs at up to 8 bytes a cycle against 3 arriving, so the
ring does not fill at line rate with frames of 64 bytes or more. A long run of
shorter frames can fill the descriptor queue, because each frame's read-out
also waits for its guard context and its grant. The host does not send such
runs (only a burst's last frame is short).

T10 protection
~~~~~~~~~~~~~~

A protected command's data is a sequence of 520-byte intervals, each with 512
bytes of data followed by 8 bytes of protection information. The first two of
those bytes are the guard, big-endian, which must equal the CRC-16 with
polynomial ``8BB7``, initial value 0, no reflection and no final XOR, of the
interval's 512 data bytes. The other six bytes are not checked. A protected
command's length must be a multiple of 520.

The lane checks the guard as it reads a frame out of its store. Before the
first beat of each frame it fetches the tag's protect bit and running guard CRC
from the top, and with the frame's last beat it returns the updated CRC and a
guard-error flag. The position within an interval follows from the offset
(offset mod 520). The top stores the returned CRC only when it accepts the
frame's last beat, so a frame that is dropped leaves the tag's guard state as
it was.

Write path
----------

Beats
~~~~~

A lane sends each frame as 256-bit beats aligned to 32-byte blocks of the
command: beat byte ``i`` of block ``b`` holds command offset ``32b + i``, and
``beat_mask`` marks the bytes that the frame carries. A frame's first and last
beats can be partial. Two frames can share a block, each sending its own beat.

The write path judges each beat by the first and last valid byte, ``s`` and
``e`` (one past the last), against the tag's expected offset ``x``, which is
the number of bytes of the tag written so far:

========================================= =====================================================
Beat                                      Outcome
========================================= =====================================================
``s == x`` and within the open burst      Written. ``x`` becomes ``e``.
``e <= x``                                Dropped as a duplicate (a retransmitted frame). No error.
any other, or beyond the open burst       Dropped. The tag gets an offset error.
tag not open or aborted                   Dropped and counted as a late beat. No event.
========================================= =====================================================

A guard error returned with a written last beat gives the tag a guard error. A
tag reports each kind of error once, as an ERROR event.

Segments
~~~~~~~~

Segment ``k`` of a tag holds command bytes ``128k`` to ``128k+127``. A segment
is allocated when the first byte written into it arrives, from the bank whose
turn it is among those with a free segment, banks taken in rotation. It joins
the end of the tag's chain. A bank macro is written only where its 8-byte word
holds valid bytes of the beat, and a word that already holds bytes of the
buffer is read, merged and written back, so bytes already written are never
changed.

Transfer-ready generator
------------------------

Buffer space is counted in segments. *Free* segments are on a free chain or in
a release queue. *Reserved* segments are promised to open bursts but not yet
allocated. *Available* segments are free and not reserved.

A command is checked when it is taken. A command for a tag that is open, with a
length that is 0 or not a multiple of 4, or protected with a length that is not
a multiple of 520, is refused with an ERROR event of code 2, and leaves the
tag's state as it was. Every refused command gives its own event, with
``be_evt_bytes`` the tag's count if it is open and 0 otherwise. Otherwise the tag opens.

Bursts are sized and issued by these rules.

* A burst starts at the first byte not yet asked for. Its length is the least
  of the command's remaining bytes, the MAX_BURST register and the available
  segments times 128. All bursts but a command's last are multiples of 128
  bytes. The burst reserves ``ceil(length / 128)`` segments.
* A tag's first burst is issued as soon as one segment is available, and its
  transfer-ready is offered within 6 core cycles of the command handshake when
  a segment is available at the handshake and ``xrdy_ready`` stays 1 from then
  on. A first burst that waits for a segment, when no other tag can take a
  burst, has its transfer-ready offered within 9 core cycles of the credit
  handshake that frees a segment.
* A tag's next burst is issued only when every byte of its previous burst has
  been written, and when fewer than twelve bursts of the tag's port are open.
  Bursts count as open from the issue of their transfer-ready until their last
  byte is written. A first burst counts too, but is not held back by the limit.
* When several tags can take a burst, each port serves its tags in turn, from
  the tag after the last one that was given a next burst. A tag whose previous
  burst has been written gets its next burst before 128 next bursts of other
  tags of its port are issued. A first burst whose segment is available at its
  command's handshake goes ahead. One that waits for a segment takes its turn
  with the next bursts of its port. First bursts are not counted.
* The two ports share the available segments. While fewer than 16 are
  available, bursts are sized one at a time, and the two ports take freed
  segments in turn while both have a tag that can take a burst.

A burst's reservation drops by one at each allocation for the tag. A segment
returned by the back end is free again within 3 core cycles of the credit
handshake, and is counted as available from then on.

Events and completion
---------------------

Each tag gives these events in order.

========== ==========================================================================
Event      When
========== ==========================================================================
READY      A burst has been written in full. ``be_evt_bytes`` is the tag's new count.
DONE       The command's last byte has been written, after the last burst's READY.
ERROR      The first error of each code. ``be_evt_bytes`` is the count at that time.
ABORTED    An abort has finished. Each abort gives one, and the tag can be used
           again after the last. ``be_evt_bytes`` is the tag's count when the
           abort reaches the update stage, 0 if the tag is no longer open then,
           or the closed command's count when its last request is still
           streaming.
========== ==========================================================================

Events of one tag keep their order. Events of different tags are in the order
that their causes reached the write path's update stage. While the event queue
is full, ``cmd_ready`` is 0 and no transfer-ready is issued.

After DONE, the tag stays open until the read engine starts to read its last
segment; it can then be used again, and the beats of that segment come before
any beat of the new command. A tag with an error stays open until the
command completes or is aborted.

Reads and stream
----------------

The back end reads a tag's data in order by requests of whole segments. It must
ask only for segments made ready by READY and DONE events: ``floor(bytes /
128)`` after READY and ``ceil(bytes / 128)`` after DONE, less those already
asked for. For a larger count the read engine waits until the segments are
written.

Requests are served one at a time, in order. A request for a tag that is not
open at its handshake ends at once and streams nothing, and so does the rest of
a request whose tag opens for a new command before the request has finished. An abort of the tag ends a request
that is waiting for its segments; the beats already streamed stay valid and no
beat of that request carries ``be_axis_tlast``. For each segment the stream gives
its beats in offset order, four for a full segment and, for a command's last
segment, only the beats that hold bytes of the command. ``be_axis_tkeep`` marks
the command's bytes. ``be_axis_tuser`` is the segment id on every beat of the
segment, and ``be_axis_tlast`` marks the last beat of the request. A request of
0 segments streams nothing.

A request taken while the read engine is idle gives its first beat 8 core
cycles after its handshake, or later when write-path operations come first.
While a request streams, the read engine reads the tag of the next request, so
that the next request's first beat follows the last beat with no gap when the
next request is for the same tag, or when the current request is of two or
more segments and ends on the last written segment of its tag, and one cycle
later after any other request of two or more segments. After a request of one
segment, the next request of another tag starts two cycles later when that
request was taken while the read engine was idle, and three cycles later
otherwise. Within a request
the stream gives a beat a cycle, and a beat waits a cycle whenever the write
path uses its segment's bank.

A segment is *out* from its last beat's transfer until its credit. The back end
credits every segment once it no longer needs it, in any order. A credit for a
segment that is not out is dropped and counted, and raises the dropped-credit
interrupt.

Abort
~~~~~

An abort of an open tag closes its open burst, returns its reservation, drops
every later beat of the tag and every transfer-ready of the tag that is queued
but not yet offered, releases every segment of the tag that has not been
streamed, and then gives ABORTED. The ABORTED waits until a transfer-ready of
the tag that is offered has been taken, and until the last beat of the tag's
read requests has been transferred. Segments already out are credited as usual.

An abort of a tag that is not open gives ABORTED at once, or after the last
beat of the tag's last request while that request is still streaming. Until
its ABORTED the tag counts as open: a command for it is refused, and that ERROR
can come before the ABORTED. An abort of a tag whose abort is under way gives
its own ABORTED, after the ABORTED of the abort before it. A beat of the tag
that reaches the update stage after the abort is a late beat.

Host rules
----------

The block relies on these rules of the SSP transport and the host. Their
breach can corrupt a command's data, and the block does not detect it.

* The frames of one burst arrive on one lane, in offset order. A retransmitted
  frame has the same offset and length as the frame it replaces.
* A tag is used again only when no frame of its previous command can still
  arrive. After ABORTED, a late frame of the old command would be taken as the
  new command's data, because the frames carry nothing that tells the two
  commands apart.
* The back end asks only for segments made ready, as described under
  `Reads and stream`_.

Resets
------

========================= ==================================================================
Reset                     Effect
========================= ==================================================================
``core_rst_n``            Every tag closes, every open burst and reservation is forgotten, all
                          buffer contents and every segment held by the back end are void, and
                          every lane's core side empties its frame store and elastic buffer.
                          Each lane ignores its PHY, as at its own receive reset, until its
                          elastic buffer's write side leaves reset (see ``rx_rst_nN``).
                          After release the free chains are built, which takes 70 core cycles
                          or fewer, and the ports take transfers from the 71st ``core_clk``
                          edge after the release (the 72nd when the release falls just before
                          an edge). The APB side keeps its registers.
``rx_rst_nN``             Lane N's capture and elastic buffer empty, and a frame in progress is
                          discarded. Frames already committed in the lane's store are still
                          sent. The top and the other lanes are not affected. The lane takes
                          PHY dwords again from the fourth ``rx_clkN`` edge after the release,
                          or the fifth when the release falls just before an edge, when
                          ``rx_rst_nN`` was held for 16 ``rx_clkN`` cycles or more. After a
                          shorter assertion, and after a core reset, the elastic buffer's
                          write side stays in reset through the 15th ``rx_clkN`` edge after
                          the lane's receive reset reaches it (the second or third edge after
                          the assertion), until its reset read pointer has come back across
                          the crossing, and the lane ignores its PHY until then.
``apb_rst_n``             The registers return to their reset values. The core side takes the
                          reset configuration within 16 ``apb_clk`` cycles of the release.
                          Counters and traffic are not affected.
========================= ==================================================================

No port takes a transfer while the logic behind it is in reset:

* ``cmd_ready``, ``be_rd_ready`` and ``be_cred_ready`` are 0, and ``xrdy_valid``,
  ``be_evt_valid`` and ``be_axis_tvalid`` are 0, from the third ``core_clk``
  edge after the assertion of ``core_rst_n`` until the free chains are built.
  The two cycles come from the retiming flops behind the reset synchronizer,
  which make the assertion synchronous. A transfer in those two cycles is
  void, like everything else in flight at the reset.
* A lane ignores its PHY while its receive domain is in reset.
* ``apb_pready`` is 0 from the third ``apb_clk`` edge after the assertion of
  ``apb_rst_n`` until the APB side has left reset, for the same reason.
* The APB side sees a core reset through its own synchronizer on ``apb_clk``.
  An access to a core register sampled at the third ``apb_clk`` edge after the
  assertion of ``core_rst_n`` or later (the fourth when the assertion falls
  just before an edge), until STATUS.CORE_READY reads 1 again, is refused: a
  read gives 0, a write is ignored, and ``apb_pslverr`` is 1. An access
  sampled at an earlier edge completes normally.

A transfer offered in the first cycle after a domain leaves reset is taken
normally.

The bench run ``+test=resets +seed=4`` applies each reset alone while the other
domains carry traffic.

============================== =====================================================================
Reset                          Applied and checked
============================== =====================================================================
``rx_rst_n0`` .. ``rx_rst_n7`` Each lane in turn, inside a frame while the frame before it is committed
                               and not yet read out. During the reset the PHY carries a good DATA frame
                               with wrong data, a frame of another type and a frame with a bad CRC;
                               none of them is written or counted. The committed frame arrives, and the
                               cut frame, offered again from the eighth ``rx_clkN`` edge after the
                               release, is taken. The lane's counters over its reset are checked, and
                               so are every lane's totals once the traffic has drained (lane 5's as a
                               bound only, since it is also reset once under random traffic).
``apb_rst_n``                  An access on offer through the reset does not complete, and an ID read
                               offered at the release does. The registers read their reset values,
                               every transfer-ready first offered more than 16 ``apb_clk`` cycles and
                               6 ``core_clk`` cycles after the release keeps to the reset MAX_BURST,
                               and no counter is lower than before the reset.
``core_rst_n``                 A transfer-ready is pending at the assertion. A credit, a read request
                               and a command for the pending tag are offered through the reset, and
                               each is taken in the first ready cycle. CTRL, MAX_BURST and IRQ_ENABLE
                               read unchanged during and after the reset, MAX_BURST still limits the
                               bursts, and the tags of the voided commands are used again at once.
                               Three one-cycle pulses of ``core_rst_n`` and three of ``rx_rst_n4``
                               follow, each while lane 4 receives a dword on every ``rx_clk4`` edge,
                               49 to 52 dwords after its elastic buffer was emptied, and after each
                               every lane's LANE_OVF reads 0 and IRQ_STATUS bit 3 is clear.
============================== =====================================================================

Requests on one resource
------------------------

=============================================== =========================================================
Case                                            Outcome
=============================================== =========================================================
Allocation and release in one bank, one cycle   Both take place. The released segment can be the one
                                                allocated (same-cycle release bypass).
A segment's last beat streamed and its credit   The credit finds the segment not out and is dropped.
in one cycle
Tail read by the read engine and an append to   Ordered at the write path's update stage. If the append
the same tag                                    comes first, the engine follows the new link. Otherwise
                                                the chain is marked empty and the append starts a new
                                                chain. No segment is lost or read twice.
A credit during the free-chain build            Not taken (``be_cred_ready`` is 0).
A read and a write on one bank, one cycle       The write path goes first. The read engine waits a cycle.
Two beats of one tag in flight                  The second is checked against the first one's update,
                                                forwarded by tag.
Two lanes' beats for one tag                    Served in merge order. Each is judged as above.
A guard context request while a last beat of    Held until that beat has updated the tag's guard state.
that tag is between the lane and the top
A command and an abort for one tag              Taken in order at the command port.
An abort and a beat of that tag in one cycle    Ordered at the update stage as above.
APB access to a core register while the core    Refused, as given under `Resets`_.
domain is in reset
APB write of a configuration register while     Taken. The core side gets it when it leaves reset.
the core domain is in reset
=============================================== =========================================================

Registers
---------

The APB side answers every access with ``apb_pready`` at 1 in the access
phase, except SNAPSHOT. An address that is not listed reads 0 and gives
``apb_pslverr``. Writes honour ``apb_pstrb``. ``apb_pprot`` is not used.
Writes to read-only registers are ignored without an error. Bits outside the
listed fields read 0 and ignore writes.

========= ============ ====== =========== ============================================================
Address   Name         Access Reset       Fields
========= ============ ====== =========== ============================================================
``000``   ID           RO     ``57424101`` Block identity.
``004``   CTRL         RW     ``0000FF01`` Bit 0 DESCRAMBLE. Bits 15:8 LANE_ENABLE, one bit a lane.
``008``   MAX_BURST    RW     ``00000008`` Bits 6:0, burst limit in segments. 0 acts as 1, over 64 as 64.
``00C``   IRQ_STATUS   RW1C   0           Bit 0 CRC error, 1 guard error, 2 offset error,
                                          3 elastic-buffer overflow, 4 dropped credit, 5 command error.
``010``   IRQ_ENABLE   RW     0           Bits 5:0 as IRQ_STATUS.
``014``   STATUS       RO     0           Bit 0 CORE_READY: the core domain is out of reset with the
                                          free chains built. Kept on the APB side and never an error.
                                          Reads 0 from the edge at which core registers are refused
                                          after the assertion of ``core_rst_n`` (see `Resets`_).
``018``   SNAPSHOT     WO     n/a         A write copies every counter into the snapshot registers,
                                          whatever its strobes. ``apb_pready`` stays 0 until the copy
                                          is complete. A read gives 0. A write still waiting when
                                          ``core_rst_n`` is asserted ends with ``apb_pslverr`` 1
                                          unless its copy is complete.
``020``   FREE_SEGS    RO     0           Snapshot: available segments, bits 8:0.
``024``   DROP_CRED    RO     0           Snapshot: dropped credits, bits 15:0.
``028``   OFFSET_ERR   RO     0           Snapshot: beats dropped for offset errors, bits 15:0.
``02C``   GUARD_ERR    RO     0           Snapshot: frames whose written last beat carries a guard
                                          error, bits 15:0.
``030``   LATE_BEATS   RO     0           Snapshot: late beats, bits 15:0.
``100``   LANE_FRAMES  RO     0           Snapshot: good DATA frames of lane N at ``100 + 10h * N``.
``104``   LANE_CRC     RO     0           Snapshot: frames with a CRC error, at ``104 + 10h * N``.
``108``   LANE_DROP    RO     0           Snapshot: other frames dropped, at ``108 + 10h * N``.
``10C``   LANE_OVF     RO     0           Snapshot: elastic-buffer overflows, at ``10C + 10h * N``.
========= ============ ====== =========== ============================================================

The counters are 16 bits wide, wrap, and are cleared by a core reset. The
snapshot registers live in the core domain. At either reset they keep their
values until the APB side has stopped reading them, and are then cleared, so
a read never meets them changing. STATUS is a synchronized copy on the APB
side. An IRQ_STATUS bit is set
when its event occurs and ``apb_irq`` is 1 while any bit set in IRQ_STATUS is
also set in IRQ_ENABLE. An event reaches IRQ_STATUS within 8 ``apb_clk``
cycles. A lane whose LANE_ENABLE bit is 0 discards every frame it receives.
The bit at a frame's SOF decides for the whole frame, and a discarded frame is
counted nowhere.

Lane partition ports
--------------------

The lane's south-edge ports are ``rx_clk``, ``rx_rst_n``, ``phy_valid``,
``phy_prim`` and ``phy_data[31:0]``, as for the top's PHY group. Its other
ports are on the north edge, all on ``core_clk``. Every output is driven by a
flop and every input is captured by a flop, except ``beat_ready``.

===================== ====== ===================================================================
Port                  Dir    Description
===================== ====== ===================================================================
``core_clk``          in     Core clock (``scan_clk`` in shift mode, selected in the top).
``core_rst_n``        in     Core reset, synchronous to ``core_clk``, driven by the top.
``beat_valid``        out    A beat is offered.
``beat_ready``        in     Grant for the current cycle, from a flop in the top.
``beat_data[255:0]``  out    Beat data.
``beat_mask[31:0]``   out    Valid bytes.
``beat_tag[6:0]``     out    Tag.
``beat_block[19:0]``  out    Block number, command offset divided by 32.
``beat_first``        out    First beat of a frame.
``beat_last``         out    Last beat of a frame.
``beat_gcrc[15:0]``   out    With the last beat: the tag's running guard CRC after the frame.
``beat_gerr``         out    With the last beat: a guard mismatch was found in the frame.
``gctx_req``          out    Guard context request, four-phase.
``gctx_tag[6:0]``     out    Tag of the request.
``gctx_ack``          in     Acknowledge.
``gctx_protect``      in     With ``gctx_ack``: the tag's protect bit.
``gctx_crc[15:0]``    in     With ``gctx_ack``: the tag's running guard CRC.
``lsts_frame``        out    One-cycle pulse: a good DATA frame was committed.
``lsts_crc_err``      out    One-cycle pulse: a frame failed its CRC.
``lsts_drop``         out    One-cycle pulse: a frame was dropped for its type or length.
``lsts_eb_ovf``       out    One-cycle pulse: an elastic-buffer overflow.
``lcfg_enable``       in     Lane enable (LANE_ENABLE bit).
``lcfg_descramble``   in     Descrambling on (CTRL bit 0).
``scan_mode``         in     Scan mode.
``scan_en``           in     Scan shift enable.
``scan_in[3:0]``      in     Chain inputs: bit 0 the ``rx_clk`` chain, bits 3:1 ``core_clk`` chains.
``scan_out[3:0]``     out    Chain outputs. Low in the RTL; driven by the chains after scan insertion.
===================== ====== ===================================================================

The beat bus follows the handshake rule, with one difference: ``beat_ready``
is a grant that the top computes a cycle ahead, and the lane loads its next
beat in the same cycle as a transfer. The top may grant a lane that has no beat
ready; nothing is transferred then.

The guard context exchange is four-phase. The lane raises ``gctx_req`` with
``gctx_tag``. The top raises ``gctx_ack`` with ``gctx_protect`` and
``gctx_crc`` and holds them while ``gctx_req`` is 1. The lane then drops
``gctx_req``, and the top drops ``gctx_ack``. A lane starts a request only with
``gctx_ack`` at 0, and only after every beat of its previous frame has been
transferred.
