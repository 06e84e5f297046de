Khujand-WBA implementation plan
===============================

Khujand-WBA is the write-data buffer allocator and transfer-ready generator of
a 24G SAS SSD controller. It takes SSP DATA frames from eight SAS lanes (two x4
wide ports), checks them, and writes their payload into a 32 KB buffer of
128-byte segments, from which the back end reads each command's data in order.
The transfer-ready generator asks the host only for data that already has
buffer space. The block is built in ASAP7 at 800 MHz with
OpenROAD-flow-scripts, as about 178,000 placed cells and 29 SRAM macros.

Ports, protocols and registers are given in the Khujand-WBA interface
specification. This document gives the units, memories, budgets, clocking and
floorplan.

Levels and units
----------------

The block has two levels. The lane partition is hardened once and placed eight
times, and the top holds everything that the lanes share.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 12 30 18

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
     - Clocks
   * - lane partition
     - ``wba_lane``
     - ``u_lane0`` to ``u_lane7``
     - 32,000 each
     - 1 ``fakeram_256x64`` (frame store)
     - ``rx_clk``, ``core_clk``
   * - top
     - ``wba_top``
     - top
     - 110,000 own
     - 16 ``fakeram_256x64`` (banks), 4 ``fakeregfile_64x64`` (link tables),
       1 ``fakeregfile_128x64`` (tag table)
     - ``core_clk``, ``apb_clk``, ``scan_clk``

The planned cells are the size limits of the two levels, twice each level's
own cells at first synthesis, rounded: 15,893 for the lane with ``EB_DEPTH`` at 48 and
54,840 logic cells for the top (60,080 with buffers and ties). The statement of
work estimated 178,000 placed cells for the block (8 x 20,000 + 18,000). At
first synthesis the block has 8 x 14,954 + 54,840 = 174,472 logic cells, and
the routed levels place 8 x 17,990 + 79,490 = 223,410 cells, clock tree, hold
and repair buffers, taps and scan included. The macro count is 8 + 21 = 29.

The top is three times its estimate because most of its state is in flops.
It has 13,180 registers, of which 3,456 are per-tag state (27 bits for each of
128 tags: flags, the running guard CRC and the open burst), since the tag
table's 64 bits are already full with head, tail, offset and length. The four
pair merges and the centre merge hold 3,358 more in their merge and skid
registers, the write pipeline's data stages 768 and its staging FIFOs 632, the
statistics counters and snapshots 1,228 and the read engine 1,130 (register
counts of the final netlist of ``make signoff`` on a20b5fd).

Lane units
~~~~~~~~~~

The lane's units are listed in data order.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Unit
     - Clock
     - Function
   * - rx capture
     - ``rx_clk``
     - Registers ``phy_data``, ``phy_prim`` and ``phy_valid`` in flops placed
       at the pins.
   * - elastic buffer
     - ``rx_clk`` to ``core_clk``
     - Drops ALIGN primitives on the write side and carries the data and
       primitive flag into ``core_clk`` in ``EB_DEPTH`` flop entries (32
       planned, 16 to 48 allowed). The pointers are Gray coded and pass
       through ``wba_sync``. Overflows are counted. After any reset of the
       write side, it stays in reset through the 15th ``rx_clk`` edge, by
       which the reset read pointer has come back across the crossing.
   * - primitive decoder and framer
     - ``core_clk``
     - Finds SOF and EOF, counts other primitives and marks the dwords of a
       frame. It stops reading the elastic buffer while the frame store is
       full.
   * - descrambler
     - ``core_clk``
     - Removes the scrambling sequence from frame dwords and restarts at every
       SOF.
   * - CRC-32 checker
     - ``core_clk``
     - Checks the frame CRC over header and payload at EOF.
   * - SSP header parser
     - ``core_clk``
     - Takes frame type, tag and data offset from the header. Frames other
       than DATA are counted and dropped.
   * - frame store
     - ``core_clk``
     - Writes the payload into a 2 KB ring in the lane's SRAM and keeps up to
       24 frame descriptors. A frame is committed when its CRC passes. A frame
       that fails is removed by moving the write pointer back.
   * - guard checker
     - ``core_clk``
     - Checks the T10 guard of a protected tag while a frame is read out. The
       tag's protect bit and running CRC are fetched from the top on
       ``gctx_*`` before the first beat, and the updated CRC goes back with the
       last beat.
   * - beat packer
     - ``core_clk``
     - Reads a committed frame 64 bits a cycle and sends 256-bit beats aligned
       to 32-byte blocks of the command, with tag, block and byte mask.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Clock
     - Function
   * - merge
     - ``core_clk``
     - Four pair arbiters above lanes (0,1), (2,3), (4,5) and (6,7) feed a
       4-to-1 arbiter at the centre. Each is a registered level with round
       robin by beat, and the merge passes one beat a cycle. Each level drives
       its ready from a flop as a grant for the current cycle, and the sender
       advances in that same cycle. No beat is taken twice at a registered
       boundary.
   * - write path
     - ``core_clk``
     - Looks up the beat's tag, checks its offset, allocates a segment when the
       beat opens one, writes the bank row, appends the link and updates the
       tag. Updates still in the pipeline are forwarded to the check stage by
       tag compare. A bank macro is written only where its 8-byte word holds
       valid bytes, and a word shared with bytes already in the buffer is read,
       merged and written back.
   * - allocator
     - ``core_clk``
     - One for each bank. Keeps the free head and free count, pops one segment
       a cycle and pushes released segments. A release in the same cycle is
       bypassed to the free head.
   * - segment buffer
     - ``core_clk``
     - Four banks of four macros, 256 bits wide. A segment is four consecutive
       rows of one bank. Its 8-bit id carries the bank in bits 7:6.
   * - tag table
     - ``core_clk``
     - Head, tail, expected offset and remaining length of each of 128 tags
       (8 + 8 + 24 + 24 = 64 bits) in the 128x64 regfile. Valid, chain empty,
       protect, error flags, running guard CRC and the open burst are in
       flops.
   * - transfer-ready generator
     - ``core_clk``
     - Takes commands and aborts, reserves a tag's first burst at once, sizes
       each burst by the space available and issues a tag's next burst when
       the previous one is written.
   * - read engine
     - ``core_clk``
     - Follows a tag's chain for each back-end request and streams its
       segments over AXI4-Stream. The tail test and the setting of the
       chain-empty flag are made at the write path's update stage.
   * - release path
     - ``core_clk``
     - Returns credited segments to their bank's free chain through a queue of
       four entries a bank. A credit for a segment that is not out is dropped
       and counted.
   * - registers
     - ``apb_clk``
     - APB4 slave. Configuration crosses to ``core_clk`` by handshake, and
       counters are read by snapshot.

Every kit cell that the RTL names is behind a wrapper shared by both levels:
``wba_sram_256x64``, ``wba_rf_64x64``, ``wba_rf_128x64``, ``wba_sync``
(two-flop synchronizer), ``wba_reset_sync``, ``wba_clock_gate`` and
``wba_clock_mux``.

Lane boundary
~~~~~~~~~~~~~

Every lane output is driven by a flop and every lane input is captured by a
flop. A path across the boundary gets 60% of the 1.25 ns period outside the
lane (750 ps) and 40% inside (500 ps). The one exception is
``beat_ready``, which the top drives from a flop and the lane uses in the same
cycle to load its next beat. Its path inside the lane must fit in the same
500 ps.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 13 19 12 11 20 25

   * - Memory
     - Kit macro
     - Size (um)
     - Count
     - Ports
     - Use
   * - frame store
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 8, one a lane
     - one read or write a cycle
     - 2 KB ring of payload words
   * - bank slice
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 16
     - one read or write a cycle
     - 64 bits of a bank row
   * - link table
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 4, one a bank
     - one read and one write a cycle, bit write mask
     - next pointer and state of each segment of the bank
   * - tag table
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1
     - one read and one write a cycle, bit write mask
     - chain and length state of each tag

Reads are synchronous with one cycle of latency. A regfile read of the address
written in the same cycle is undefined, and the project's simulation models
return X for it, so that a missing bypass fails the testbench. Every macro pin
is on the macro's west edge in R0.

The Liberty views of these macros are typical-only. Their timing therefore
carries a 10% derate, and every figure that depends on them (macro timing,
macro power and the IR drop that follows from it) is an estimate and is marked
as one wherever it is reported.

Data flow and budgets
---------------------

Each lane carries 600 M dwords a second. At 4 bytes a dword and 800 M core
cycles a second that is 2.4 GB/s, or 3 bytes per core cycle, and the eight
lanes bring 24 bytes per core cycle. The back end drains up to 32. The table
gives the load on each shared resource at line rate.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Resource
     - Capacity
     - Load at line rate
     - Arithmetic
   * - lane elastic buffer, read side
     - 1 dword a cycle
     - 0.75
     - 600 / 800
   * - lane SRAM (one port)
     - 1 access a cycle
     - 0.375 writes and 0.375 reads
     - 3 / 8 bytes a word, each way
   * - merge and write path
     - 1 beat a cycle
     - 0.75
     - 24 / 32 bytes a beat
   * - segment buffer
     - 4 bank accesses a cycle
     - 0.75 writes and up to 1 read
     - a beat is one row of one bank
   * - allocation
     - 1 pop a cycle a bank
     - 0.19 in total
     - 24 / 128 bytes a segment
   * - back end
     - 32 bytes a cycle
     - 24 sustained
     -

Partial beats raise the write path's load a little. A 1 KB frame that does not
start on a 32-byte block takes 33 beats instead of 32, which gives 0.77. A
read-modify-write costs one extra bank read, at most once for each frame that
starts off an 8-byte boundary.

On a bank conflict the write path wins and the read engine waits a cycle. A
bank's link-table read port serves the allocator's free-head prefetch whenever
a pop or push has changed the free head, and the read engine in every other
cycle. Its write port serves chain appends first and releases second, and the
release queue of four entries absorbs the wait.

Buffer space
~~~~~~~~~~~~

The buffer holds 256 segments of 128 bytes, 32 KB in total. A bank is 64
segments of four 256-bit rows, and its link table has one entry for each of
them. At full load each lane has 32 / 8 = 4 KB.

A burst's space is held from the issue of its transfer-ready until the back end
credits its segments. It is reserved until each segment is allocated and is
allocated from then on. Data on the line, in a lane's frame store or in the
buffer always has a place. A burst is no longer than ``MAX_BURST`` (8 segments
after reset, 1 KB) and no longer than the available segments allow.

After a tag's burst is written, its next transfer-ready is made and the host
starts the next burst about 15 core cycles later (an estimate). A 1 KB burst is
one frame of 265 dwords (SOF, six header dwords, 256 payload dwords, CRC and
EOF), which is 265 / 0.75 = 353 core cycles on the line. With one open burst a
lane, every lane would idle 15 of each 368 cycles, about 4%, and the line
figure would fall by about 1.0 to 23.0. A burst also stays open until its
last byte is written, which is one frame read-out (224 to 256 cycles, since
the frame store holds a frame until its CRC passes) after its last dword. A
lane's next transfer-ready must be issued about 21 cycles before its current
burst ends (15 for the host and about 6 for the generator), and after a burst
shorter than about 280 cycles, such as a command's last, the lane's previous
burst is still open then. The generator therefore allows three open bursts
for each lane of a busy port, for different tags. Three 1 KB bursts for each
of the eight lanes reserve 24 KB, and the other 8 KB holds written data until
the back end reads and credits it.

The limit is twelve open bursts for each wide port, three for each of its four
lanes. It holds back only a tag's second and later bursts. A first burst
whose segment is available at its command's handshake is issued at once, so
that the first transfer-ready keeps its fixed latency; one that waits for a
segment takes its port's turn with the next bursts. First bursts count among
the open bursts. The Khujand-WBA interface specification, section
Transfer-ready generator, gives the order of bursts and the two fixed
latencies.

Line throughput
~~~~~~~~~~~~~~~

Throughput is measured by the top testbench's sustained run. All eight lanes
receive DATA frames back to back whenever their host model holds an open
transfer-ready, and the back end drains with ``be_axis_tready`` high. Over a
window of at least 20,000 core cycles the bench counts every dword that its
PHY models deliver, except idle dwords that a lane sends only because no
transfer-ready is open. It prints ``FIGURE line_bytes_per_cycle`` as four times
that count divided by the core cycles in the window, and it fails on any
elastic-buffer overflow, lost beat or wrong byte.

Every PHY model delivers one dword on each ``rx_clk`` edge, which makes the
ideal figure 8 x 4 x 600 / 800 = 24.0. Because primitives, headers and CRC
dwords are counted, the only loss that the figure shows is lane time spent
waiting for a transfer-ready. The specification's limit of 23.9 leaves 0.1
byte a cycle, about 0.4%, which is about 1.5 cycles of waiting in each
368-cycle burst. The elastic buffer's depth does not enter the figure.

The back end must be able to drain what arrives, 0.72 beats of payload a
cycle, with requests of one burst each. The read engine reads the next
request's tag while the current request streams, so a request of two or more
segments costs at most one set-up cycle when the engine is busy (the
interface specification, section Reads and stream, gives each case), and it
loses the cycles in which the write path takes its bank, about 14% at line
rate. After its window the sustained
run measures again with a back end that asks for every ready segment of a tag
at each READY or DONE, keeps 64 commands of 8 to 16 KB open, and checks three
windows of 20,000 cycles, each at 23.9 or more. The figure it prints is the
least of its four windows.

Frame store
~~~~~~~~~~~

The lane's SRAM is used as a ring of 256 words of 8 bytes, 2 KB. Because a
frame is read out only after its CRC has passed, a 1 KB frame must lie wholly
in the ring, in 128 words. Words are freed as they are read. The single port
gives read-out 8 bytes a cycle when no word is written, and at least
0.625 x 8 = 5 bytes a cycle while a frame arrives. The merge grants a busy lane
at least one beat in eight cycles, which is 4 bytes a cycle (3.9 for a frame of
33 beats). Both are above the 3 bytes a cycle that arrive, so the ring holds at
most one 1 KB frame and the words that arrive while its read-out starts.

The descriptor count follows from the shortest good frame. With one payload
dword it is 10 dwords on the line (SOF, six header dwords, payload, CRC and
EOF), 13.3 core cycles. A 1 KB frame of 33 beats can take 8 x 33 = 264 cycles
to read out when all eight lanes are busy, and in that time at most
264 / 13.3 = 20 of the shortest frames arrive. With the frame being read out
and the one being received, 22 descriptors are in use, and 24 leave two spare.

A long run of the shortest frames is the hard case for read-out. The lane keeps
up only while a one-beat frame's read-out, with its guard-context exchange, any
hold for an earlier last beat of the same tag and the wait for a grant, takes
less than 13.3 cycles on average. The wait for a grant alone can take 8 of
them.

Two fixed 1 KB slots are not enough. After a 1 KB frame commits, its slot is
busy for the 128 to 256 cycles of its read-out. A 16-byte frame behind it is 13
dwords and fills the second slot about 17 cycles later, and the payload of the
next frame starts near cycle 27 with no slot free. Stalling the framer does not
help. The elastic buffer fills at 0.75 dword a cycle, and 32 entries last
32 / 0.75 = 43 cycles and 48 entries 64. The third frame would be lost
although its space was reserved.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 32 16

   * - Clock
     - Period
     - Pin
     - Reaches
     - Setup uncertainty
   * - ``core_clk``
     - 1.250 ns
     - north edge, centre
     - top flops, the 21 top macros, each lane's ``core_clk`` pin
     - 25 ps
   * - ``rx_clk0`` to ``rx_clk7``
     - 1.667 ns
     - south edge, below each lane
     - lane N's ``rx_clk`` pin
     - 40 ps
   * - ``apb_clk``
     - 10 ns
     - west edge
     - register flops
     - 25 ps
   * - ``scan_clk``
     - 10 ns
     - north edge
     - every flop in shift mode
     - 25 ps

Hold uncertainty is 10 ps on every clock, and OCV is 5% early and late on cells
and nets. Setup and hold must be met at SS (0.63 V, 100 C), and hold also at FF.
SLVT cells are at most 32% of the cells at each level and over the whole
block.

``wba_clock_mux`` at the top selects ``scan_clk`` for each of the ten
functional clock roots (``core_clk``, ``rx_clk0`` to ``rx_clk7`` and
``apb_clk``) when ``scan_mode`` is 1. A lane sees ``scan_clk`` on its own
clock pins and has no mux. The test enable of every ``wba_clock_gate`` is
``scan_en``, so gated clocks run during shift.

Crossings
~~~~~~~~~

The clocks are asynchronous to each other in function mode. Every crossing goes
through ``wba_sync`` or through a Gray-pointer or handshake scheme built on it.
Each crossing path is bounded by ``set_max_delay -ignore_clock_latency 1.25``
with ``set_false_path -hold`` on the same paths. The bound is one ``core_clk``
period, the shortest period on either side of any crossing, and keeps the
bits of a Gray pointer within one period of the receiving clock. OpenSTA has no
``-datapath_only`` option, and ``-ignore_clock_latency`` takes its place. Each
exception carries its reason in the constraints.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Interface
     - Clock
     - Delay outside the block
     - Left inside
   * - PHY lane N
     - ``rx_clkN``
     - data valid from 0.75 ns (max) and 0.20 ns (min) after the edge at the
       pin
     - 1.667 - 0.75 = 0.917 ns
   * - commands and transfer-readies
     - ``core_clk``
     - 500 ps
     - 750 ps
   * - back end
     - ``core_clk``
     - 625 ps
     - 625 ps
   * - APB
     - ``apb_clk``
     - 5 ns
     - 5 ns

The PHY budget holds at the lane's pins and at the top's. Every port is driven
by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. Hold at the rx capture flops
leaves 0.20 - 0.010 = 190 ps by which the ``rx_clk`` insertion to those flops
may exceed the data's own path, less the flop's hold time. The capture flops
are therefore placed at the pins and their clock is kept short.

Resets
~~~~~~

The resets are ``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n7`` and
``apb_rst_n``. They are active low, asserted asynchronously and released
through ``wba_reset_sync`` in their own domain. ``core_rst_n`` and
``apb_rst_n`` are synchronized in the top, and the top drives each lane's
``core_rst_n`` from a flop. ``rx_rst_nN`` goes to lane N's ``rx_rst_n`` pin
and is synchronized inside the lane on ``rx_clk``.

Every functional flop uses a synchronous reset, so that it can become an ASAP7
scan flop, which has no reset pin. Each reset synchronizer is followed by two
plain retiming flops in its domain. Without them the asynchronous assertion
would reach the D inputs of the flops behind it at any point in the cycle, and
near an edge some flops would take reset and others not (for example
``xrdy_valid`` still 1 with its fields partly cleared), or go metastable. With
them, assertion is synchronous as well and the reset net is timed as an
ordinary single-cycle path. The retiming delays both assertion and release by
two cycles.

After a core reset the free chains are built with one link-table write a cycle
in each bank, the four banks in parallel, which takes 64 cycles and the
pipeline, within the 70 cycles that the specification allows. What a reset of
each domain alone does is given in the Khujand-WBA interface specification,
section Resets.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional clocks as above
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at every flop, 100 MHz

Floorplan
---------

The die is a rectangle about 470 um wide and 240 um tall, close to twice as
wide as tall. The lanes sit in a row on the south edge, facing the PHYs, with
the top logic above them and the macro row along the north edge.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - south
     - PHY group, ``rx_clkN`` and ``rx_rst_nN`` of each lane, below that lane
   * - west
     - commands, transfer-readies, APB
   * - east
     - back-end events, reads, stream and credits
   * - north
     - ``core_clk`` (centre), ``core_rst_n``, ``scan_clk``, ``scan_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``

Utilization is the standard-cell area, taps included, over the core area that
macros and their keep-outs leave free. It is 53% in the lanes. No top channel
is wider than 12 um.

Lane
~~~~

A lane of 20,000 cells is about 2,700 um2 of cells with scan flops (an
estimate, with the platform's ``*xp*`` cells barred). At 53% this needs
2,700 / 0.53 = 5,100 um2 of core. The SRAM is 16.72 x 42 = 702 um2, and a 5 um
keep-out along its 42 um pin side adds 210 um2, about 1,000 um2 in all after
rounding to rows. The lane needs about 6,100 um2 in all, and an outline of
48 x 140 um (6,720 um2) leaves about 600 um2 for the core margin and the port
buffers.

The capture flops and the elastic buffer sit at the south edge by the PHY
pins. The SRAM is placed R0 at the north-east corner, with its pins facing
west, and the beat packer runs along the north edge by the beat pins. The clock
pins are at the centre of the north edge (``core_clk``) and of the south edge
(``rx_clk``). The north edge carries about 380 pins, of which the beat bus
takes 335. West of the SRAM that edge is 48 - 16.72 = 31 um long, which is
about 12 pins a um and needs both M3 and M5 tracks (36 nm and 48 nm pitch).

Die
~~~

Eight lanes of 48 um with 10 um between them take 8 x 48 + 7 x 10 = 454 um,
and a margin of 8 um at each end gives the width of 470 um. Lane 0 is at the
west. Every lane is placed R0 on the placement grid, 5 um above the die edge,
which leaves room for the port buffers.

The macro row holds 16 bank macros, 16 x 16.72 = 267.5 um wide, and five
regfiles, 5 x 8.36 = 41.8 um wide. The tag table and the four link tables are
at the west, followed by four slice groups. Slice group j holds bits 64j to
64j+63 of banks 0 to 3 as two pairs placed back to back, and each pair's pins
face a 10 um channel, so the write fan-out and the 4-to-1 read mux of a slice
stay local. The four groups need eight channels (80 um), and the regfiles,
paired in the same way, need three (30 um). The row takes
309.3 + 80 + 30 = 419 um, which leaves about 50 um for the gaps between groups
and the ends of the row, each under 12 um.

The logic band between the lane row and the macro row is about 45 um tall.
The pair merges sit above each lane pair, the final merge and write path at the
centre, the generator and registers at the west, and the read engine and
stream output at the east. The top's 18,000 cells are about 2,400 um2 at the
lane's density, a small part of the band's 470 x 45 = 21,150 um2. The band's
height is set by wiring (an estimate). A vertical cut beside the centre is
crossed by two pair-merge outputs of about 340 bits, 128 bits of write data and
128 bits of read data, about 940 wires, against about 1,640 horizontal tracks
on M4 and M6 in 45 um (45 / 0.048 + 45 / 0.064).

The height adds up as 5 um below the lanes, 140 um of lanes, 45 um of logic
band and 42 um of macro row, 232 um, with 8 um at the north edge for the clock,
reset and scan ports, which gives 240 um.

Layers
~~~~~~

The lane routes signals and power on M1 to M5, with its supply pins on M5
straps. The top routes signals up to M7, joins the lanes and macros from M5 and
M6 straps, and carries its main grid on M8 and M9. M8 and M9 straps are closer
over the macro row.

Clock tree and power budgets
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget
     - Value at SS
   * - ``core_clk``, top pin to the lanes' ``core_clk`` pins
     - 350 ps at most
   * - ``core_clk``, lane pin to every lane flop and macro
     - 180 ps at most
   * - ``core_clk``, top pin to every flop and macro, flat
     - 595 ps at most, target 530 ps
   * - ``core_clk`` skew, flat, over all flops and macros
     - 100 ps at most
   * - ``rx_clkN``, top pin to lane pin
     - 60 ps at most
   * - ``rx_clk`` skew at one lane's capture flops
     - 40 ps at most, target 25 ps, on all eight instances
   * - static IR drop, top grid to the lane pins and macros
     - 2.6% of supply
   * - static IR drop, inside a lane
     - 0.4% of supply

Clock tree
~~~~~~~~~~

The ``core_clk`` insertion is split 350 ps in the top and 180 ps inside a lane,
350 + 180 = 530 ps, which leaves 65 ps under the specification's 595 ps for the
final routing and OCV. The top's tree is the project's own trunk from the
centre of the logic band, with taps at each lane's ``core_clk`` pin and at the
slice groups. The top's flops and its macros are built to the same 530 ps as
the lane flops, so that the flat skew stays within 100 ps. The macros are hung
on the register tree after it is built, so that they meet the same insertion
as the flops.

Each lane sits 5 um above its ``rx_clkN`` pin, and the 60 ps from the top pin
to the lane pin covers a short wire and a buffer. The lane's own tree gives the
capture-flop skew, which is reported for each of the eight instances from flat
timing, together with each lane's ``core_clk`` insertion.

Tree as built
~~~~~~~~~~~~~

The trunk is two H-trees of BUFx16f from one root at the centre of the logic
band: one for the eight lane taps alone, so that every lane pin sees the same
wire and load, and one for the register and gate taps of the eight columns
above the lanes. Each column's registers hang on a chain of BUFx4f delay
stages, which the balance step lengthens until the column's mean arrival
meets the latest group. Clock gates of more than 60 registers have taps of
their own, and one that ends more than a stage late moves up to the half
node. Memories hang on the input net of the nearest register leaf, one level
further up for each stage that they end late.

The stage arrivals of the committed tree at SS, with placement parasitics
(tree stage of make signoff at 09dd27d, rising edge from the ``core_clk``
port, 5% late derate):

.. list-table::
   :header-rows: 1

   * - Point
     - Arrival (ps)
   * - root input, after the scan clock mux and 60 um of wire
     - 84.8
   * - half nodes, input
     - 177.6 to 178.5
   * - pair nodes, input
     - 248.0 to 256.4
   * - lane pins
     - 357.4 to 359.1
   * - register tap outputs, at the head of their tool-built trees
     - 428.3 to 469.1
   * - balance target, mean of each group's flops
     - 566.1

The top reaches the lane pins 7 to 9 ps over its 350 ps share. The lane's
slow view gives its own tree as 178.7 to 224.1 ps from the pin, 44 ps over
the 180 ps share at its far end, so the lanes' flops come at about 536 to
583 ps, and the balance brings each register group's mean to 566.1 ps,
inside that range. The latest lane flop then keeps 12 ps under the 595 ps
limit for routing and OCV. The fourth routed top (a20b5fd's tree) read 486.9 to 608.2 ps flat
at SS, so routing moved single taps by up to 40 ps. The committed tree,
routed in the release build, read 478.3 to 623.7 ps: its lane pins came up
to 59 ps apart and its registers spread over 145.4 ps, both already visible
at global route (run record Top clock tree), so these budgets were not met
as built.

The block's insertion at its ``core_clk`` pin, as chip integration will see
it, is taken from ``make clock-report`` on the final layout. On the release
build it is 478.3 to 623.7 ps at SS and 287.4 to 397.0 ps at FF
(``runs/clock_report.txt``).

Power grid
~~~~~~~~~~

The specification's static IR limit is 3% per rail for the whole block. The
drops of the two levels add, and the limit is shared as 2.6% for the top grid
to the lane pins and macros and 0.4% inside a lane, 2.6 + 0.4 = 3.0%. The lane
is small and is fed at its M5 supply pins from the top's straps close by, and
a small share covers it. The top carries the long path from the bumps and the
macro row. The macro row draws 16 x 4 + 5 x 3 = 79 mW (4 mW for each 256x64
macro and 3 mW for each two-port macro) in about 470 x 42 = 19,700 um2, about
4 uW/um2, four times the block's mean density (an estimate). Fed at single
points every 40 um, the top grid was estimated to drop about 4.5% there.

The chip's bump array feeds M9 through 16 um pads every 40 um in both
directions for each rail, about 11 columns by 6 rows of each rail over the
die. The top's IR analysis feeds each rail along its M9 straps under those
pads, and the closer M8 and M9 straps over the macro row spread its current.
Each pad column carries four M9 straps of its rail, 2.4 and 7.2 um either
side of its centre, so that a pad lands on its rail over its whole width.
With two straps at 4 um, the second routed top's sign-off read 3.05% on VDD
at the west end of the macro row; with four, the third routed top's read
1.74% on VDD and 1.36% on VSS (``runs/top_route.rst``).

Scan
----

Every functional flop is replaced by an ``SDFHx*`` scan flop by the project's
own odb script. Because the platform keeps ``SDF*`` cells out of synthesis,
the swap is made on the database after synthesis. The script keeps one clock
domain in each chain and stitches by location. In shift mode every root
carries ``scan_clk`` through its own tree, and a chain that stays in one domain
has no shift path between two trees.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - ``rx_clk`` chains
     - ``core_clk`` chains
     - ``apb_clk`` chains
   * - each lane
     - 1 (bit 0)
     - 3 (bits 3:1)
     - 0
   * - top
     - 0
     - 8
     - 1

The block has 8 x 4 + 9 = 41 chains. Their numbering on ``scan_in`` and
``scan_out`` is given in the Khujand-WBA interface specification, section
Top-level ports. The lane's ``rx_clk`` chain holds the capture flops and the elastic buffer's
storage, 32 x 33 = 1,056 flops at ``EB_DEPTH`` 32. The lane declares its scan
ports in the RTL with the outputs tied low, so that its RTL and LEF agree.

No chain ends on a synchronizer's first stage. The last flop of a chain drives
the scan output and its wire, and a first stage must keep a light load to
resolve within its cycle. The two asynchronous stages of each
``wba_reset_sync`` have a clear pin. They are not scan flops and stay out of
the chains.

Test and verification
---------------------

The reference model (Python) and the self-checking top testbench are written
from the specification, not from the RTL, by someone other than the RTL's
author. The lanes are tested where they stand in the top testbench. The bench
scoreboard fails on any lost, duplicated or wrong byte in every run. The twelve
runs take about 100 s together, of which ``workload`` alone takes about 25 s,
more than the 40 s that gate simulation and mutant testing are meant to
repeat. A run's later parts each start with the bench drained, every tag free
and the random numbers restarted from the run's seed and the part's number.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cases
   * - ``workload +seed=1``
     - The sustained run of section Line throughput, its first window and then
       three with a back end that reads burst by burst. It prints the least
       window as ``FIGURE line_bytes_per_cycle`` and gives the activity for
       the power analysis. It fails on any window under 23.9, elastic-buffer
       overflow, lost beat or wrong byte.
   * - ``random +seed=2``
     - Random traffic with CRC, guard and offset errors, retransmitted and
       duplicate frames, refused commands, aborts and changes of MAX_BURST.
   * - ``backpressure +seed=3``
     - The back end holds ``be_axis_tready`` low part of the time and delays
       its credits, so that bursts are sized by the space available.
   * - ``resets +seed=4``
     - ``rx_rst_n0`` to ``rx_rst_n7``, ``apb_rst_n`` and ``core_rst_n``, each
       alone in mid-traffic, with an access offered in the first cycle after
       each reset ends and a credit held across the core reset.
   * - ``apb +seed=5``
     - Every register, byte strobes, unlisted addresses, lane enables,
       descrambling off, and accesses while the core domain is in reset. Each
       IRQ_STATUS bit is raised alone by its event, cleared by a write of 1 and
       masked by IRQ_ENABLE. A SNAPSHOT write adds wait states, and its copy
       matches the counts at that write. Snapshot registers read with their
       setup edge 0.5 to 30 ns after ``core_rst_n`` falls give 0 with
       ``apb_pslverr`` or the whole value from before the reset.
   * - ``latency +seed=6``
     - The first transfer-ready within 6 cycles, a command on a port that holds
       its limit of open bursts, and a credit that becomes available within 3
       cycles. Then sixteen 64 KB commands on one port at MAX_BURST 8, and 24
       of 3 KB at MAX_BURST 1: no tag whose previous burst is written waits
       through more than 128 next bursts of other tags of its port. Then a
       full buffer at MAX_BURST 1 with four tags of each port and three first
       bursts of port 0 waiting, and 40 segments freed one at a time: the
       ports take them in turn, at most two in a row while the other port
       waits, and the three first bursts come within 14 freed segments.
   * - ``errors``
     - Model-checked scenario: discarded frames of open bursts on one port,
       aborts, late frames, duplicate and same-cycle credits, with the events
       and counters of the reference model. Then aborts of a tag whose
       transfer-ready is offered and of tags queued behind it, each tag used
       again at once; 24 aborts while a read request of the tag streams at a
       tenth of the rate, with no beat after its ABORTED; and a second abort
       two cycles after the first, then a command, giving two ABORTED events
       and the command refused or taken as section Abort gives. Then read
       requests that must stream nothing: one taken while its tag is not open
       and held behind a slow request while a command opens the tag, one
       offered before its tag's abort and taken after ABORTED with the tag
       used again at once, and the rest of a request past its command's end
       while a new command opens the tag; each new command is then read
       whole. Last, a request kept on offer through a core reset is taken at
       the same edge as a new command for its tag and streams nothing, and the
       new command is read whole by a request of its own after its DONE.
   * - ``guard``
     - Protected and unprotected tags on one lane, intervals across frames,
       bursts and lanes, one burst as frames of 1,000 and 24 bytes, injected
       guard errors, and guard-context requests from all eight lanes at once.
   * - ``lanes``
     - One lane busy and the others idle, back-to-back beats of one tag, frame
       ends on every dword position from different lanes, a 1 KB, a 16-byte
       and a 1 KB frame back to back on one lane, last beats on all eight
       lanes in the same cycles, runs of short frames on every lane, offsets
       one bit away from a valid one, and frames whose payload runs past
       offset 2^24 ahead of the host's frame at 0, each such beat an offset
       error.
   * - ``tail``
     - 128-byte bursts whose tails are read and credited before the next burst
       starts, over a sweep of host and read delays.
   * - ``models``
     - The protocol models' counterexamples (``doc/models.rst``), and reads
       that arrive before any data or wait on an empty chain.
   * - ``overflow``
     - Floods of 4-byte frames on every lane, two lanes at a time, until their
       elastic buffers overflow, with the counters, the interrupt, the other
       lanes and each lane's recovery checked.

Two Murphi models, run by ``make model`` outside CI, check segment ownership,
data, order and deadlock before the allocator's RTL is written.
``model/wba_messages.m`` models the messages between host, lanes, write path,
generator and back end with two tags and three segments, and a message that a
state does not expect is an error. ``model/wba_pipeline.m`` models the write
path, allocator and link-table pipeline cycle by cycle, with the free-head
prefetch, the same-cycle release bypass, the tag-update forwarding, appends,
chain reads and the chain-empty flag. Every counterexample becomes a test case
in ``tests/cases/``.

Mutant testing starts with the first landing whose testbench passes, and
coverage is measured from RTL freeze, both in CI. The project's own scripts add a scan
shift simulation through every chain, a four-state simulation in Icarus in
which no control output is unknown after reset, flat timing across the
hierarchy with the per-lane ``rx_clk`` skew and ``core_clk`` insertion, and a
check of the placed design against the floorplan and scan targets of this
document.

Figures from the first synthesis
--------------------------------

The first synthesis of each level set these figures. The runs are recorded in
the project's run records.

* ``EB_DEPTH`` is 48. The lane synthesized to 12,424 cells at 16, 14,225 at 32
  and 15,893 at 48, so no allowed depth reaches the 20,000 of the estimate and
  48 comes nearest. The estimate was high. The lane's logic is smaller than
  planned, and the elastic buffer was never meant to be sized to fit it.
* The lane outline is 48.006 x 138.24 um, which gives 52.9% utilization with
  ``EB_DEPTH`` at 48.
* The top's own logic is well over its 18,000-cell estimate, mostly per-tag
  state held in flops and the merge registers. The die height follows the lane
  height, the logic band and the macro row, as derived above.
* Every timing, power and IR figure that rests on the macros' typical-only
  views stays an estimate.

RTL freeze
----------

The RTL is frozen at commit 249020d, the last change to ``rtl/``. Every later
change to the RTL needs a reason from a report, a review or a failing test,
named in its commit message. Coverage runs in CI from the freeze: the twelve
runs reach 98.9% of the lines and 98.4% of the branches of the top, with no
exclusion.
