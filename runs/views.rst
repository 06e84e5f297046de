Hand-off views
==============

``make views`` on the layout of a20b5fd
---------------------------------------

``make views`` writes the views for chip integration of both levels into
``build/views/wba_lane/`` and ``build/views/wba_top/``, from the final
results that ``make signoff`` built on a20b5fd: a copy of the GDS, a LEF
abstract, Liberty at SS, TT and FF, the final netlist, the SPEF and an SDC
for each mode. Every Liberty corner and every SDC mode is written in an
openroad session of its own, on four threads, two sessions at a time. The
top's timing views read the lane's Liberty views of the same set, not those
of the top's own build. ``make views-check`` then reads each view back::

  make views          # 359 s
  make views-check    # 147 s

A missing input stops the target. With the lane's results pointed at a
folder that does not exist (``VIEWS_LANE_RESULTS``), ``make views`` ended
at once::

  make[1]: *** No rule to make target '/var/cache/wba/views_scratch/missing/6_final.gds',
  needed by '/var/cache/wba/views_scratch/v3/wba_lane/wba_lane.gds'.  Stop.

Where the views overlap the final stage's own results, they equal them. The
kit's extraction rules hold a single process corner, so one SPEF serves SS,
TT and FF; extracted again, it equals the final stage's SPEF of each level
in everything but its date line. The lane's abstract is byte for byte the
one that the top was built with, and its three Liberty views equal that
build's slow, typical and fast views apart from the library name.

Clock drivers in the top's models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's SDCs put a BUFx4 driver on every input, clocks included. Like the
lane's, they now leave the clock ports undriven when ``WBA_VIEWS`` is set,
which only the Liberty sessions do. Without it the drivers are as before:
the SDC views, written from that reading, drive the same 453 ports with
the same cell as sign-off's own reading of the old SDCs in both modes. With
the driver, the model counts it into every arc. One trial of the SS session
in a scratch folder with the driver kept:

=============================================== ============ ==============
``wba_top_ss``, ps                              clock driven clock undriven
=============================================== ============ ==============
apb_clk insertion, min, rise and fall           98.2, 108.4  81.9, 90.9
apb_clk insertion, max, rise and fall           113.8, 123.7 97.2, 105.8
apb_irq clock to output, rise, 1.44 fF load     1,055.8      1,039.2
=============================================== ============ ==============

Constraints
~~~~~~~~~~~

Each SDC view is written by ``write_sdc`` from the sign-off reading of the
project's SDC: the tree built, scan_en held by the mode, the plain port
budgets and drivers on every input. The file opens with
``set_units -time ps -capacitance fF``, since ``write_sdc`` states no units.
The make rule refuses a file with a ``source`` command, an ``env(``
reference or a path into ``build/``, ``/opt``, ``/work`` or ``/var``; none
of the four matched.

The port budgets refer to the register nearest the mean clock arrival. The
session loads SS, TT and FF, so that register is the nearest at all three
corners, where sign-off picks one for each corner. The lane's core_clk
budgets refer to ``u_frame_store.g_fifo[0].value[46]$_DFF_P_/CLK`` (244.6 ps
at SS), sign-off's SS reading to ``u_beat_packer.next_data[100]$_DFF_P_/CLK``
(243.4 ps), so the lane's worst setup path at SS, ``gctx_crc[6]`` to
``context_crc_q[6]``, reads +264.8 ps here and +265.9 ps in sign-off.

Read-back
---------

The lane's abstract and its three Liberty views were read in openroad with
the top's final netlist, as the top's build reads them::

  lef: wba_lane 48.006 x 138.240 um, 413 signal pins
  netlist: 8 wba_lane instances
  liberty: wba_lane_ss, 413 of 413 signal pins
  liberty: wba_lane_tt, 413 of 413 signal pins
  liberty: wba_lane_ff, 413 of 413 signal pins
  netlist: 0 lane pins without a Liberty port
  lef: wba_top 470.016 x 233.280 um, 930 signal pins
  netlist: wba_top 930 ports

Each level's netlist, SPEF and SDC were then read in one sta session for
each mode at SS, with the kit's SS libraries, the memories and, for the top,
the lane's SS view; each level's three Liberty views were read in the same
session and have every port of its netlist. The top in function mode::

  Startpoint: u_core.u_write_path.s3_fwd1$_DFF_P_
  Endpoint: u_core.u_write_path.ev_err$_SDFF_PN0_
  Path Group: core_clk
  Path Type: max
  ...
           -10.00   slack (VIOLATED)
  ...
  Endpoint: u_core.u_write_path.s3_data[170]$_DFF_P_
  Path Group: core_clk
  Path Type: min
  ...
            10.40   slack (MET)
  ...
  worst slack max -10.00
  worst slack min 10.40
  liberty: wba_top_ss, 930 of 930 ports

Against sign-off's own reading at SS in make signoff's run, in ps:

=========== ============== =========== ============= ==========
Level, mode Setup, signoff Setup, here Hold, signoff Hold, here
=========== ============== =========== ============= ==========
lane, func  +265.9         +264.8      +11.7         +11.7
lane, shift +746.6         +1,108.9    +11.7         +25.4
top, func   -10.0          -10.0       +10.4         +10.4
top, shift  +728.2         +728.2      +10.4         +30.0
=========== ============== =========== ============= ==========

Function mode agrees but for the lane's reference register above. In shift
mode sta times fewer paths with the kit's own sequential libraries: the
lane's crossing path ``g_entry[16].value[14]`` to ``out_entry[14]`` and its
hold path into ``g_entry[15].value[21]/SI`` give "No paths found". Sign-off
reads copies of those libraries that differ only in the clock gates' CLK to
GCLK arcs, whose ``when : "(ENA) + (!ENA * SE)"`` is removed. With
sign-off's copies the same check on the same views gives +746.6 and +11.7
ps for the lane and +728.2 and +10.4 ps for the top, sign-off's figures (two
scratch runs). Shift-mode timing of these views with the kit's libraries
unchanged is therefore short of paths.

sta finds 279 unannotated drivers in the lane and 741 in the top. None of
them drives a load: the lane's 279 and 493 of the top's are the clock
tree's dummy loads (``clkload*``), 226 are unused read-data outputs of the
top's memories and 22 are APB inputs that no register reads. A scratch sta
run found all 741 in the netlist, 515 without a net and the rest without a
load pin.

KLayout read each GDS with one top cell, its box equal to its abstract's
size (48.006 x 138.240 um and 470.016 x 233.280 um), and no empty cell but
the memories', which have no layout in the kit.

Sizes
-----

================ ============ ============
View             wba_lane (B) wba_top (B)
================ ============ ============
GDS              25,338,740   144,772,716
LEF              66,870       152,159
Liberty, SS      421,937      773,839
Liberty, TT      420,807      771,755
Liberty, FF      420,398      770,666
Netlist          2,490,382    10,281,319
SPEF             25,998,390   138,185,959
SDC, func        168,909      377,136
SDC, shift       1,531,524    4,165,440
================ ============ ============

Open and unchecked
------------------

- Shift-mode timing of the views with the kit's sequential libraries, as
  above.
- Timing was read back at SS only; the TT and FF Liberty views were read
  for their ports, not timed, and the SPEF was not read at TT or FF.
- No Liberty model was compared arc by arc with the timing of its netlist.
- The top's abstract was read for its size and pins, not placed in a
  floorplan; the GDS copies were not run through DRC or LVS again (they are
  the files that sign-off checked).
- The SDC sessions warn that the FF libraries have XOR, XNOR and half-adder
  arcs that the SS ones lack (STA-1111), and that each memory's library
  already exists when the next corner reads its one typical file
  (STA-1140). Each SDC view repeats the memories' derates three times.
- The Makefile and the top's SDCs are inputs of ``make signoff``'s rebuild
  keys, so its next run rebuilds both levels.

``make views`` on the release build
-----------------------------------

On the build of release 1.0 (lane of 2474b29, top of 09dd27d's flow),
with the machine otherwise idle::

  make views          # 173 s
  make views-check    # 61 s

The read-back gave:

- abstracts: ``wba_lane`` 48.006 x 146.340 um with 413 signal pins,
  ``wba_top`` 470.016 x 241.920 um with 930 signal pins; the top's netlist
  has 8 ``wba_lane`` instances and 930 ports, and no lane pin lacks a
  Liberty port; each Liberty view of either level holds all its ports.
- timing in sta at SS from each level's netlist, SPEF and SDC view:
  ``wba_lane`` function mode +246.31 ps setup and +8.70 ps hold, shift
  mode +1,103.67 and +22.66 ps; ``wba_top`` function mode -2.14 ps setup
  and +22.67 ps hold, shift mode +708.84 and +25.73 ps. The top's function
  mode figures equal sign-off's at SS (setup -2.139 ps, hold +22.665 ps).
- unannotated drivers: 283 in the lane and 760 in the top (279 and 741 on
  a20b5fd's views, where each was shown to drive no load); this set's were
  counted, not traced.
- GDS: one top cell each, boxes 48.006 x 146.340 um and 470.016 x 241.920
  um, equal to the abstracts; the only empty cells are the memories'.

The rx_clk pin-to-pin delay of the earlier set (44.66 to 45.93 ps) was not
read on this set.
