Khujand-WBA integration guide
=============================

Khujand-WBA, the write-data buffer allocator and transfer-ready generator of
the 24G SAS SSD controller, is delivered as one hard block, ``wba_top``. The
block holds eight instances of the lane partition ``wba_lane`` (``u_lane0`` to
``u_lane7``) in a row along its south edge, facing the PHYs, with the shared
logic above them and 21 SRAM macros along its north edge. It is built in ASAP7
for 800 MHz. Ports, protocols and registers are specified in the Khujand-WBA
interface specification, and floorplan, clocking and budgets are planned in
the Khujand-WBA implementation plan.

Unless a table or paragraph names another run, the figures below come from
``make signoff`` on the committed flow of 09dd27d: the lane built at 2474b29
and the top built at 09dd27d and finished by the next ``make signoff`` (run
record Top of the committed flow). Release 1.0 is made from this build
at commit de27a37 (run record Release 1.0). Release 1.1 is the same build
with the top's last swap stage of 0e39a72 (8 threshold-voltage swaps of
registers and drivers; run record Last swaps on the routed top), which
changes the top's setup, hold and slew figures named in section Open items
and nothing else in this guide. The lane is signed off (SIGNOFF PASS at the
release bars). The top is not: it reads SIGNOFF OPEN with 27 checks passing
and the clock port skew open (section Open items), and SIGNOFF FAIL at the
release bars, where that check fails. ``make views``, ``make views-check``
and ``make clock-report`` were run on the release 1.1 build (218 s, 89 s
and 307 s); the clock report's figures equal release 1.0's.
Every timing, power and IR figure that rests on the memories is an estimate
(section Memories).

The RTL was repaired after release 1.1. The lane of the current RTL is
signed off (``make signoff`` at cfd76d4, ``signoff run`` at cb5ef1d). The top
of the current RTL has not reached GDS yet. The last top that did holds the
RTL of 99a4375, without the last two mends (a read request taken at the same
edge as a command for its tag, and a lane's elastic buffer after a short
reset). It is laid out to GDS with the committed flow (``make signoff`` at
e27996e, rebuilt the same at a035835) but not signed off: ``signoff run``
reads SIGNOFF FAIL
on signal slew (9, 19 and 30 pins over 320 ps at SS, TT and FF, up to 340.4
ps) and one clock pin's slew at TT (74.6 ps against 60 ps). Its timing is met
at every corner in sign-off (setup +0.9 ps at SS, hold +5.2 ps at FF), the
``core_clk`` port skew passes (31.95 ps at SS, at acf6372), IR drop is 2.27%
(VSS) and 1.74% (VDD) at TT, and power 257.3 mW at TT. ``make views``
and ``make views-check`` wrote and read back both levels' views of that
build (517 and 193 s), and ``make clock-report`` wrote its clock report
(``runs/clock_report.txt``); the tables below, section Open items among them,
are not yet written from them and stay those of release 1.1.

The block at a glance
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Value
   * - Outline
     - 470.016 x 241.92 um (113,706 um2). The core spans 0.864 to 469.152 um
       in x and 1.08 to 240.84 um in y.
   * - Lane partition
     - ``wba_lane``, 48.006 x 146.34 um, placed R0 at x = 8.208 + 57.888 N um
       and y = 5.13 um for lane N (gaps of 9.882 um), lane 0 at the west
       (floorplan log of the same run).
   * - Macros
     - 21 in the top (16 ``fakeram_256x64``, 4 ``fakeregfile_64x64``, 1
       ``fakeregfile_128x64``) and one ``fakeram_256x64`` in each lane.
   * - Cells
     - 71,919 in the top and 16,872 in each lane, fill, tap and decap cells
       left out (``make check-slvt`` on the final netlists); 60,080 and
       15,892 at synthesis (sign-off's count).
   * - Signal pins
     - 930 (453 inputs, 477 outputs), all on the die edge.
   * - Supply pins
     - ``VDD`` and ``VSS``, 48 M9 straps each, 1.6 um wide, over the full core
       height.
   * - Layers
     - Signals on M2 to M7 in the top and M1 to M5 in the lanes, supply up to
       M9. The abstract blocks M1 to M9 over the whole outline, so a chip
       router that reads it routes no wire over the block.
   * - Clocks
     - ``core_clk`` (800 MHz), ``rx_clk0`` to ``rx_clk7`` (600 MHz),
       ``apb_clk`` (100 MHz) and, in shift mode only, ``scan_clk`` (100 MHz).
   * - Supply
     - One domain. The static IR analysis at TT takes 0.7 V.
   * - Power at TT
     - 253.98 mW on the bench's workload run, an estimate (section Power).

Pins
----

Every signal pin is a rectangle 0.3 um deep on the die edge, as wide as the
minimum wire of its layer (0.024 um on M4 and M5, 0.032 um on M6 and M7). The
pins of a group are spread evenly along their stretch of edge and take the
group's layers in turn. Each PHY pin lies straight below the lane pin that it
feeds, on that pin's layer. The west and east groups lie above the lane row,
beside the logic band and the macro row. The north edge carries ``core_clk``
at its centre, with the core reset, test inputs and chain inputs to its west
and the chain outputs to its east.

Positions are pin centres along the edge, read from the top's LEF abstract
(``make views`` on the release build). The placement rules are those of the
top's floorplan script.

.. list-table::
   :header-rows: 1
   :widths: 18 28 7 8 9 30

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layers
     - Position (um)
   * - PHY lane N
     - ``phyN_valid``, ``phyN_prim``, ``phyN_data[31:0]``
     - 272
     - south
     - M5
     - under lane N, x 12.83 to 455.87 over all eight
   * - Lane clocks and resets
     - ``rx_clkN``, ``rx_rst_nN``
     - 16
     - south
     - M5
     - ``rx_clkN`` at the lane's centre, x = 32.22 + 57.888 N, and
       ``rx_rst_nN`` at x = 51.71 + 57.888 N
   * - Commands
     - ``cmd_*``
     - 36
     - west
     - M4, M6
     - y 152.70 to 169.36
   * - Transfer-readies
     - ``xrdy_*``
     - 58
     - west
     - M4, M6
     - y 169.79 to 196.88
   * - APB
     - ``apb_clk``, ``apb_irq``, ``apb_p*``, ``apb_rst_n``
     - 91
     - west
     - M4, M6
     - y 197.34 (``apb_clk``, M4) to 240.11
   * - Back-end events
     - ``be_evt_*``
     - 37
     - east
     - M4, M6
     - y 152.60 to 161.15
   * - Back-end reads
     - ``be_rd_*``
     - 17
     - east
     - M4, M6
     - y 161.36 to 165.20
   * - Back-end credits
     - ``be_cred_*``
     - 10
     - east
     - M4, M6
     - y 165.42 to 167.57
   * - Back-end stream
     - ``be_axis_*``
     - 306
     - east
     - M4, M6
     - y 167.77 to 240.21
   * - Core clock
     - ``core_clk``
     - 1
     - north
     - M7
     - x 235.02, the die's centre
   * - Core reset and test controls
     - ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``
     - 4
     - north
     - M5, M7
     - x 175.64 to 179.60 (``scan_clk`` on M7 at 176.98)
   * - Chain inputs
     - ``scan_in[40:0]``
     - 41
     - north
     - M5, M7
     - x 180.92 to 233.34
   * - Chain outputs
     - ``scan_out[40:0]``
     - 41
     - north
     - M5, M7
     - x 236.75 to 294.30
   * - Supply
     - ``VDD``, ``VSS``
     - 48 each
     - top face
     - M9
     - straps over the core height (section Power)

Clocks
------

The clocks are asynchronous to each other in function mode. In shift mode
``scan_mode`` selects ``scan_clk`` at each of the ten functional clock roots,
and ``scan_clk`` then reaches every flop and macro.

.. list-table::
   :header-rows: 1
   :widths: 18 12 13 13 22 22

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
     - Pin
     - Reaches
   * - ``core_clk``
     - 1,250
     - 25
     - 10
     - north, M7, x 235.02
     - top registers, the 21 top macros, each lane's ``core_clk`` pin
   * - ``rx_clk0`` to ``rx_clk7``
     - 1,667
     - 40
     - 10
     - south, M5, below lane N
     - lane N's ``rx_clk`` pin only
   * - ``apb_clk``
     - 10,000
     - 25
     - 10
     - west, M4, y 188.99
     - register flops
   * - ``scan_clk``
     - 10,000
     - 25
     - 10
     - north, M7, x 176.98
     - every flop and macro in shift mode

The constraints derate cell and net delays by 5% early and late, and the
memories' cell delays by 10%. Sign-off times setup and hold at SS, TT and FF,
and takes power and clock slew at TT. Its clock slew at TT is 48.6 ps at most
against 60 ps.

core_clk insertion
~~~~~~~~~~~~~~~~~~

The table gives the ``core_clk`` arrival from the block's pin at every clock
pin, from ``make clock-report`` on the final netlists of the release build
(``runs/clock_report.txt``), with every net across a lane pin joined from
both levels' SPEF files. An arrival is the late propagated arrival of the
rising edge, with the constraints' 5% late derate and a
``BUFx4_ASAP7_75t_R`` driving the port (5.2 ps to the port's first loads at
SS, 2.6 ps at FF). These are the project's own flat figures, not sign-off
figures, and the rows with memory clock pins are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 12 12 12

   * - Clock pins
     - Count
     - SS min, max (ps)
     - SS skew (ps)
     - FF min, max (ps)
     - FF skew (ps)
   * - whole block
     - 38,532 flops, 29 macros
     - 478.3, 623.7
     - 145.4
     - 287.4, 397.0
     - 109.6
   * - top registers
     - 13,108 flops
     - 478.3, 623.7
     - 145.4
     - 287.4, 396.7
     - 109.3
   * - top memories
     - 21 macros
     - 485.1, 590.3
     - 105.2
     - 297.7, 376.4
     - 78.6
   * - lanes, over all eight
     - 3,178 flops and 1 macro a lane
     - 529.4, 617.5
     - 29.1 in each lane
     - 324.1, 397.0
     - 22.4 in each lane

The lanes differ from each other by up to 59 ps at SS (lanes 6 and 7
earliest, 2 and 3 latest). The plan's limits are 595 ps of insertion and
100 ps of skew at SS, which the whole block misses (section Open items). A
neighbour that exchanges ``core_clk`` data with the block is balanced
against this insertion. The port budgets count from the mean clock arrival
at the block's registers, which sign-off measured as follows (late and
early arrival averaged).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean arrival at the registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``, function mode
     - 525.3
     - 398.1
     - 327.1
   * - ``apb_clk``, function mode
     - 111.2
     - 82.3
     - 67.0
   * - ``scan_clk``, shift mode
     - 795.8
     - 613.1
     - 509.6

In function mode the registers on port paths lie within 80.1 ps of the
``core_clk`` mean at SS (``be_axis_tdata[44]``'s register at 445.2 ps), over
the 62.5 ps that sign-off allows (96 of 791 registers over; 63.8 ps at TT,
53.7 ps at FF), and within 3.7 ps of the ``apb_clk`` mean.

rx_clk at the lanes
~~~~~~~~~~~~~~~~~~~

Each ``rx_clkN`` runs from its pin to lane N's ``rx_clk`` pin about 5 um above
it, and inside the lane to the flops that first sample the PHY inputs. The PHY
budget counts from the ``rx_clkN`` edge at the block's pin, so the chip must
meet the PHY window of section Port timing at the block's pins.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 14 20

   * - Figure
     - SS
     - FF
     - Limit at SS
     - Run
   * - ``rx_clkN``, block pin to lane pin
     - not read on the release build (44.66 to 45.93 ps on a20b5fd's)
     - not read
     - 60 ps
     - views read-back of a20b5fd's layout
   * - ``rx_clkN``, block pin to the capture flops
     - 223.0 to 232.3 ps
     - 133.1 to 141.1 ps
     -
     - ``make clock-report`` on the release build
   * - Capture-flop skew in each lane
     - 7.5 ps
     - 7.0 ps
     - 40 ps, target 25 ps
     - same
   * - Worst hold slack of the ``rx_clkN`` paths, flat
     - 26.5 ps
     - 5.4 ps
     - 0 ps
     - ``make check-flat`` on the release build

Resets
------

The resets ``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n7`` and ``apb_rst_n``
are active low. Each is asserted asynchronously and released through a
``wba_reset_sync`` and two retiming flops in its own clock domain. The
functional flops reset synchronously, so a reset reaches them at the third
edge of its clock after assertion, and each clock must run while its reset is
asserted. The domains are independent. Each reset can be applied and released
alone, in any order, while the other domains carry traffic.

.. list-table::
   :header-rows: 1
   :widths: 14 24 31 31

   * - Reset
     - Synchronized
     - While in reset
     - After release
   * - ``core_rst_n``
     - in the top, on ``core_clk``. The top drives each lane's ``core_rst_n``
       from a flop.
     - ``cmd_ready``, ``be_rd_ready``, ``be_cred_ready``, ``xrdy_valid``,
       ``be_evt_valid`` and ``be_axis_tvalid`` are 0 from the third
       ``core_clk`` edge after assertion. Tags, bursts, buffer contents and
       the lanes' core sides are cleared. The APB registers are kept.
     - The free chains are built within 70 core cycles, and the ports take
       transfers from the 71st ``core_clk`` edge after the release.
       STATUS.CORE_READY reads 1.
   * - ``rx_rst_nN``
     - inside lane N, on ``rx_clkN``
     - Lane N ignores its PHY and discards a frame in progress. Frames
       already committed are still sent. The other lanes are not affected.
     - Lane N takes PHY dwords from the fourth ``rx_clkN`` edge after the
       release, or the fifth when the release falls just before an edge,
       once ``rx_rst_nN`` was held for 16 ``rx_clkN`` cycles. After a
       shorter assertion or a core reset, the lane's elastic buffer keeps
       its write side in reset through the 15th ``rx_clkN`` edge after the
       lane's receive reset, until its reset read pointer is back.
   * - ``apb_rst_n``
     - in the top, on ``apb_clk``
     - ``apb_pready`` is 0 from the third ``apb_clk`` edge after assertion.
       Counters and traffic are not affected.
     - The registers hold their reset values, and the core side takes the
       reset configuration within 16 ``apb_clk`` cycles.

The reset ports carry no input delay. Their paths to the synchronizers are
bounded by a 1,250 ps maximum delay with clock latency ignored, and no hold is
checked on them. After a reset, ``xrdy_port`` and ``be_axis_tlast`` are
unknown until the first transfer of their interface, and their valids qualify
them. In functional use ``scan_mode`` and ``scan_en`` must be 0. The full
rules are given in the interface specification, section Resets.

Port timing
-----------

Input delays are the time that the outside takes after the clock edge, and
output delays the time that the outside needs before the next edge. The
budgets of the ``core_clk`` and ``apb_clk`` ports count from the mean clock
arrival at the block's registers (section Clocks). The PHY ports and the lanes'
``rx_clk`` chains count from the ``rx_clkN`` edge at the block's pin, since no
top register is clocked by ``rx_clkN``.

The project's constraints compute the reference at run time. The self-contained
SDC views name it as the clock pin of the register nearest the mean at SS, TT
and FF: ``u_core.u_write_path.g_fifo[1].entry[96]$_DFF_P_/CLK`` for
``core_clk`` and ``u_regs.cfg_value[3]$_SDFFE_PN1P_/CLK`` for ``apb_clk`` in
function mode, and ``u_core.u_read_engine.re_op_head[4]$_DFFE_PP_/CLK`` for
``scan_clk`` in shift mode. In the views' read-back at SS the late arrival is
116.15 ps at the ``apb_clk`` reference and 865.88 ps at the ``scan_clk``
reference. The arrival at the ``core_clk`` reference does not appear in the
views' logs. The views hold the plain budgets that sign-off reads, which the
table gives. The flow's own runs move some hold budgets to repair shift-mode
hold and are not part of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 20 20

   * - Interface, function mode
     - Ports
     - Clock
     - Input max, min (ps)
     - Output max, min (ps)
   * - PHY lane N
     - ``phyN_*``
     - ``rx_clkN``
     - 750, 200
     -
   * - Commands and transfer-readies
     - ``cmd_*``, ``xrdy_*``
     - ``core_clk``
     - 500, 0
     - 500, 0
   * - Back end
     - ``be_*``
     - ``core_clk``
     - 625, 0
     - 625, 0
   * - APB
     - ``apb_*``
     - ``apb_clk``
     - 5,000, 0
     - 5,000, 0
   * - Top ``core_clk`` chains
     - ``scan_in``, ``scan_out`` bits 7:0
     - ``core_clk``
     - 125, 0
     - 125, 0
   * - Top ``apb_clk`` chain
     - bit 8
     - ``apb_clk``
     - 1,000, 0
     - 1,000, 0
   * - Lane ``rx_clk`` chains
     - bit 9 + 4N
     - ``rx_clkN``
     - 166.7, 0
     - 166.7, 0
   * - Lane ``core_clk`` chains
     - bits 10 + 4N to 12 + 4N
     - ``core_clk``
     - 125, 0
     - 125, 0
   * - Test controls
     - ``scan_mode``, ``scan_en``
     - ``core_clk``
     - 750, 0
     -
   * - Resets
     - ``core_rst_n``, ``rx_rst_nN``, ``apb_rst_n``
     - none
     - 1,250 maximum delay, no hold
     -

In function mode ``scan_mode`` and ``scan_en`` are held at 0 by case analysis,
and the scan ports carry no data. In shift mode every port is timed on
``scan_clk``. The scan ports, ``scan_mode`` and ``scan_en`` then leave
6,000 ps, 60% of the period, to the outside (minimum 0 ps), and the
functional ports keep their function-mode windows.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output is loaded
with 10 fF, in sign-off and in the SDC views (453 inputs with the 11 clock
ports among them, and 477 outputs). The Liberty views are written without the
driver on the clock ports, since the model would count it into every arc (run
record Hand-off views).

Scan
----

The functional flops are scan flops (``SDFHx*``) on 41 chains, and each chain
stays within one functional clock domain. The first stages of the
synchronizers and the asynchronous stages of the reset synchronizers are plain
flops and stay off the chains.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clock at every flop
   * - ``func``
     - 0
     - 0
     - the functional clocks
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``, 10,000 ps

``scan_mode`` selects ``scan_clk`` at the top's ten clock muxes (``core_clk``,
``rx_clk0`` to ``rx_clk7`` and ``apb_clk``), and each lane receives it on its
own clock pins. ``scan_en`` drives the scan enable of every scan flop and the
test enable of every clock gate, so gated clocks run during shift. The
constraints define these two modes only.

The chains below are those of the final databases of the release build
(``make scan-sim`` in its ``make signoff``).

.. list-table::
   :header-rows: 1
   :widths: 26 14 18 12 14 16

   * - ``scan_in``, ``scan_out`` bits
     - Level
     - Domain
     - Chains
     - Flops each
     - Flops
   * - 0 to 7
     - top
     - ``core_clk``
     - 8
     - 1,637
     - 13,096
   * - 8
     - top
     - ``apb_clk``
     - 1
     - 84
     - 84
   * - 9 + 4N
     - lane N
     - ``rx_clkN``
     - 8
     - 1,695
     - 13,560
   * - 10 + 4N to 12 + 4N
     - lane N
     - ``core_clk``
     - 24
     - 1,056
     - 25,344
   * - all
     -
     -
     - 41
     -
     - 52,084

The longest chain has 1,695 flops, so a full load takes 1,695 ``scan_clk``
cycles. Each ``scan_out`` repeats its ``scan_in`` without inversion after as
many cycles as its chain has flops, since an odd chain ends in an inverter.
``make scan-sim`` on the final netlists of the release build shifted
through all 41 chains and found each at its listed length with this polarity
(SCAN PASS). Sign-off in shift mode reads setup +708.8 ps at SS and hold
+22.7 ps at SS and +4.0 ps at FF.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, fed by the chip at the M9
straps that are its supply pins.

.. list-table::
   :header-rows: 1
   :widths: 18 42 16 24

   * - Layer
     - Straps
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - ``VDD`` and ``VSS`` pairs, 0.072 um apart
     - 0.12
     - 5.4
   * - M5 over each memory
     - pairs of the memory's own grid
     - 0.12
     - 1.08
   * - M6
     - pairs, 0.096 um apart
     - 0.288
     - 5.4
   * - M7
     - pairs, 2.156 um apart
     - 0.544
     - 5.4
   * - M8
     - single straps, rails alternating
     - 1.6
     - 4 over the lane row and the macro row, 8 over the logic band
   * - M9
     - four of each rail under each pad column, 2.4 and 7.2 um to each side of
       its centre, 48 of each rail in all
     - 1.6
     - columns 40 apart for each rail

The memories' supply pins are M4 bars, joined through their own M5 straps to
the M6 straps. Each lane's supply pins are its own M5 straps (0.12 um wide,
2.976 um pitch, 16 of each rail), which the top's M6 straps cross and join.

The block's IR analysis assumes the chip's bump array of 16 um pads, each rail
on a 40 um pitch in both directions. Pad columns alternate between ``VDD`` and
``VSS`` every 20 um and are centred on the die. The top pad row lies 21 um
below the north edge, so that it sits over the middle of the macro row. Each
rail has 12 columns by 6 rows:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Pad column centres, x (um)
     - Pad row centres, y (um)
   * - ``VDD``
     - 25.008 + 40k, k = 0 to 11
     - 20.92 + 40k, k = 0 to 5
   * - ``VSS``
     - 5.008 + 40k, k = 0 to 11
     - 20.92 + 40k, k = 0 to 5

Sign-off feeds each rail at 846 points, three on each M9 strap under each pad,
so the top's IR figures hold for this pattern. The specification's static IR
limit of 3% per rail is shared as 2.6% for the top and 0.4% inside a lane, and
the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 12 24

   * - Level
     - Rail
     - Static drop at TT
     - Limit
     - Fed at
   * - top
     - ``VDD``
     - 1.75% (12.3 mV), at the clock buffer of the memory in the macro
       row's west end (``clk_core_memory17``)
     - 2.6%
     - the 846 points of each rail
   * - top
     - ``VSS``
     - 1.52% (10.6 mV)
     - 2.6%
     - same
   * - lane
     - ``VDD``
     - 0.152% (1.06 mV)
     - 0.4%
     - its 16 M5 pins of each rail
   * - lane
     - ``VSS``
     - 0.151% (1.06 mV)
     - 0.4%
     - same

Added, the two levels drop 1.91% on ``VDD`` against the 3% limit.

Power is taken at TT over the bench's workload run (``test=workload``,
``seed=1``, 30,205 ns of activity from a simulation without cell delays, so
glitch power is left out).

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Level
     - Power at TT
     - Notes
   * - top, whole block
     - 253.98 mW
     - The eight lanes count with their own run's 10.97 mW each, and the
       memories with their Liberty power and the 4.0 or 3.0 mW that sign-off
       adds to each (section Memories). Leakage of the top's own cells and
       memories as the timer reads them: 2.86 mW.
   * - lane
     - 10.97 mW
     - Leakage 0.16 mW.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 16 26

   * - Macro
     - Use
     - Count
     - Size (um)
     - Ports
   * - ``fakeram_256x64``
     - segment buffer, four banks of four slices
     - 16 in the top
     - 16.72 x 42.0
     - one read or write a cycle
   * - ``fakeram_256x64``
     - frame store
     - 1 in each lane
     - 16.72 x 42.0
     - one read or write a cycle
   * - ``fakeregfile_64x64``
     - link tables, one a bank
     - 4 in the top
     - 8.36 x 28.0
     - one read and one write a cycle
   * - ``fakeregfile_128x64``
     - tag table
     - 1 in the top
     - 8.36 x 33.6
     - one read and one write a cycle

The macros are those of the ASAP7 platform of OpenROAD-flow-scripts. Each has a
single Liberty view, at typical (``tt_1.0_25.0``, 0.7 V, 25 C), which the flow,
sign-off and the hand-off views read at SS, TT and FF alike. The constraints
therefore derate the memories' cell delays by 10% early and late, twice the
derate of the other cells. Sign-off counts each ``fakeram_256x64`` at 4.0 mW
and each regfile at 3.0 mW besides what its Liberty view states. The kit holds
no layout for them, so their cells in the GDS are empty, and DRC and LVS take
them as black boxes with their LEF pins.

Every timing, power and IR figure that rests on the memories is an estimate.
Among them are the hold slack at the memories' inputs, the memory clock
arrivals, the power of the macros and the IR drop.

Views
-----

The hand-off views of both levels are written from their final databases. The
top's netlist and SPEF instantiate ``wba_lane``, so the lane's views are needed
beside the top's, and the top's timing views read the lane's Liberty views of
the same set.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - Files in ``build/views/wba_top/`` (``wba_lane`` alike)
     - Content
   * - GDS
     - ``wba_top.gds``
     - The final layout, lanes included, with the memories' cells empty.
   * - LEF abstract
     - ``wba_top.lef``
     - Outline, pins and obstructions, as in section Pins.
   * - Liberty
     - ``wba_top_ss.lib``, ``wba_top_tt.lib``, ``wba_top_ff.lib``
     - Timing model at each corner, each written in a session of its own,
       with the clock ports undriven.
   * - Netlist
     - ``wba_top.v``
     - The final netlist.
   * - SPEF
     - ``wba_top.spef``
     - Parasitics of the final layout. The kit's extraction rules hold a single
       corner, so one file serves SS, TT and FF.
   * - SDC
     - ``wba_top.func.sdc``, ``wba_top.shift.sdc``
     - Self-contained constraints of each mode, written by ``write_sdc`` from
       sign-off's reading, in ps and fF, with no ``source`` command and no
       path into the build.

.. list-table::
   :header-rows: 1
   :widths: 24 54 22

   * - Command
     - What it does
     - Time on the release build
   * - ``make views``
     - Writes all views of both levels into ``build/views/``, two sessions at
       a time, with logs in ``build/views/logs/``.
     - 173 s
   * - ``make views-check``
     - Reads each view back: both abstracts and the lane's Liberty views in
       openroad with the top's netlist, each level's netlist, SPEF and SDC in
       sta at SS in each mode, and each GDS in KLayout against its abstract.
     - 61 s
   * - ``make clock-report``
     - Flat ``rx_clk`` and ``core_clk`` arrivals per lane, top registers,
       memories and the whole block at SS and FF, as in section Clocks.
     - 336 s (SS) and 410 s (FF), beside other runs

The views stay in ``build/``, which is never committed. ``make`` writes them
again from the committed files and the final databases. In the read-back of
the release build's views the top's abstract measured 470.016 x 241.920 um
with 930 signal pins, each Liberty view held all 930 ports, and
function-mode timing at SS read setup -2.14 ps and hold +22.67 ps, equal to
sign-off. The views leave these points open (run record Hand-off views):

- With the kit's sequential libraries unchanged, sta finds fewer shift-mode
  paths in the views than sign-off, which reads copies whose clock-gate arcs
  lack their ``when`` condition.
- Timing was read back at SS only. The TT and FF Liberty views were read for
  their ports, and no model was compared arc by arc with its netlist.
- The top's abstract has not been placed in a floorplan, and the GDS copies
  were not run through DRC or LVS again.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Best figure
     - Run
   * - Top sign-off
     - SIGNOFF OPEN, 27 checks pass (setup +0.18 ps at SS, hold +4.0 ps at
       FF, slew within 320 ps); the clock port skew open
     - ``signoff run --record`` on the release 1.1 build
   * - ``core_clk`` port skew
     - 80.1 ps at SS and 63.8 ps at TT against 62.5 ps over the registers
       that face a port (FF passes): the read engine's ``be_axis_tdata``
       registers are clocked at 445.2 ps against a mean of 525.3 ps. The
       earlier tree of a20b5fd passed.
     - same
   * - ``core_clk`` insertion, flat
     - 478.3 to 623.7 ps with 145.4 ps of skew at SS on the release build,
       against 595 ps and 100 ps. The best so far is a20b5fd's tree, 486.9 to
       608.2 ps (121.3 ps).
     - ``make clock-report``; run records Top clock tree and Top of the
       committed flow
   * - Flat timing
     - Every mode and corner passes its slack (function mode at SS setup
       +0.2 ps, hold +22.3 ps); ``make check-flat`` fails on ``core_clk``
       insertion and skew alone.
     - ``make check-flat`` on the release 1.1 build
   * - ``scan_en`` transition
     - ``scan_en`` reaches the lanes' SE pins about 4.5 ns after the port at
       SS, and no mode times its change between shift and capture. The tester
       must leave that time between a change of ``scan_en`` and the next
       ``scan_clk`` edge.
     - run record Flat timing across the hierarchy
   * - Routing ECO
     - A routing ECO that keeps the routed wires stops on a pin without an
       access point, so the top's repair stage routes the whole top again
       (1 h 28 min on the release build).
     - run records Top ECO and Top of the committed flow
   * - Outputs after reset
     - ``xrdy_port`` and ``be_axis_tlast`` unknown until the first transfer
       of their interface
     - ``make reset-xcheck``
   * - Bench tolerances
     - An overflow run may count one more CRC or drop error, and the overflow
       interrupt is checked to set but not timed.
     - stated in the testbench
   * - Hand-off views
     - The points listed in section Views.
     - ``make views`` on the release build
   * - Run time
     - ``make signoff`` from an empty build takes about 6 h: the lane
       1 h 49 min, then the top about 3 h 50 min (the sum of its stages'
       logs, with two detailed routings of 1 h 23 min each on fourteen
       threads), then the top's sign-off (24 min) beside the own checks. The
       release build was made in two runs, the second resuming the top at
       its repair stage.
     - make signoff at 2474b29 (lane) and at 09dd27d (top)
