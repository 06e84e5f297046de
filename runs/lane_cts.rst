Lane clock tree
===============

The lane's tree was built on the placed lane of this session (``EB_DEPTH``
48, four threads) in scratch runs of the flow's ``cts.tcl`` steps, each read
at SS and FF with placement parasitics and propagated clocks.

Stock tree
----------

The stock ``clock_tree_synthesis`` put the frame store and the 34 clock gates
on a tree of their own and delayed the register tree by four root buffers to
match it. The lane's flops then came 229 to 317 ps after the ``core_clk`` pin
at SS (88 ps of skew) and 137 to 205 ps at FF. The hold repair that followed
stopped the run::

  [INFO RSZ-0046] Found 5490 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 3578 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

Of the endpoints within 10 ps of their hold limit, 3,345 were scan inputs
(QN to SI with no cell between) and 418 data inputs. At a margin of 0 the
counts fall to 695 and 22. Every scan input sits within a few ps of its hold
limit, whatever the skew.

In the same runs ``scan_en`` showed 202 ps of negative setup slack into the
``rx_clk`` flops: the flow leaves it free for hold repair, so it was timed as
a ``core_clk`` input at 800 MHz. Its setup is a shift-mode path, so the flow's
SDC now leaves setup from ``scan_en`` to that mode.

Variants
--------

=========================================== ============== ========= ===============
Tree (clock wires on M5 from v1 on)          SS latency     SS skew   FF latency
=========================================== ============== ========= ===============
v1 stock arguments                          229 - 317 ps   88 ps     137 - 205 ps
v2 clusters of 30 within 60 um              233 - 333 ps   100 ps    138 - 214 ps
v3 as v2, BUFx12f and BUFx16f only          205 - 298 ps   93 ps     119 - 189 ps
v4 as v3, no insertion delay for the gates  119 - 287 ps   168 ps    70 - 166 ps
v5 as v3, balanced levels                   205 - 298 ps   93 ps     119 - 189 ps
=========================================== ============== ========= ===============

In each, the latest pin was the frame store's clock, hung on a register
leaf. Without the insertion delay of the gates (v4) the free registers come
160 ps ahead of the gated ones, and balanced levels change nothing. v3 was
kept, with the frame store driven by a buffer of its own from the net that
feeds its nearest leaf (``flow/scripts/hang_macros.tcl``).

The lane's share of the insertion in the plan is 180 ps at SS. The tree
reaches the gated registers through the gate and two levels below it, and
the free registers wait for them, so the lane takes about 205 to 260 ps. The
flat insertion and skew are judged from flat timing.

Hold repair
-----------

The hold margin was lowered from 20 to 0 ps past the SDC's 10 ps of
uncertainty. The tree step then inserted 1,025 hold buffers (831 endpoints)
and global routing's repair another 395.
