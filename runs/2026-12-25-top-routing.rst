Top routed: hold repair, clock estimate and the MAC nets
=======================================================

The first routing pass stopped at the top: hold repair after the tree inserted
25,974 buffers that detailed placement could not legalize (DPL-0036). This
record gives the causes found in that database and in the runs that followed,
the fixes, and the figures before and after. Stage figures are the flow's own
reports under ``build/LEVEL/reports`` and ``build/LEVEL/logs``; sign-off figures
name their run in the run table.

Hold at the top, by cause
-------------------------

The database of the failed repair (``4_scan.odb`` of commit aa8dcd0) was timed
again in a scratch session with the flow's constraints. The worst hold paths,
and the fix for each cause:

================================= ================ ===============================================
cause                             worst, endpoints fix
================================= ================ ===============================================
scan flops' D input timed in      -334 ps, most of D under ``test_clk`` is a capture path that
``test_clk``                      4,441            neither mode has: false path in the flow's
                                                   constraints only
skew from the clock-wire          -90 ps, 1,081    the tree was built on an M5 wire estimate and
estimate                          (SI hops)        every later stage used the platform's 51 ohm/um:
                                                   the gated branches read 95 ps late. Every stage
                                                   now estimates clock wires on M5; the gated
                                                   branches then read within 15 ps (one gate was
                                                   hung earlier, +21 to +12 ps)
MAC inputs at the partition pins  -90 ps, 1,225    the top sees the partition through its model and
                                                   has no pclk register, so its MAC budgets count
                                                   from pclkN at the pin; the partition now takes
                                                   its own insertion off its MAC inputs' minimum
                                                   delay and repairs that hold itself
MAC outputs in ``shift``          -261 ps, about   the shift budgets count from the mean test-clock
                                  1,200            arrival, which mclk sets about 400 ps after the
                                                   partitions' pclk registers; no rows to hold them
                                                   at the partitions' west edge: left to sign-off
                                                   and listed
================================= ================ ===============================================

With these, the top's hold repair after the tree found 1,773 endpoints (worst
-101 ps, total -33.5 ns, against 4,441 and -287 ns) and inserted 2,059
buffers (+0.3% of the area), which legalized.

The partition's hold buffers
----------------------------

Taking the whole pclk insertion into the partition's MAC-input hold put 3,169
to 3,732 buffers into the partition at its repair stage, most of them at the
west edge, and global routing overflowed there (6,679 overflows, M2 and M4).
Two changes took it to none:

* the kit's HB delay cells (HB1xp67 to HB4xp67), which the platform's ``*xp*``
  rule bars, are freed for hold repair only. HB4xp67 gives about 34 ps at the
  fast corner against 13 ps for BUFx2, at 1.4 times the area;
* the partition's placement density target went from 0.70 to 0.62, so that
  its cells spread near evenly and leave room at the edge.

The repair stage then inserted 1,471 hold buffers.

The ECO stage read the constraints before the routed wires, so the MAC inputs'
minimum delay took a pclk insertion estimated without wires and the repair left
them 24 ps short; it now reads the constraints again after extraction. The
extraction in the ECO, final and view stages also carries the kit's via
resistance from its ``setRC.tcl``, as sign-off's does; without it the flow's
hold slack read up to 11 ps better than sign-off's.

Placement of the top
--------------------

In a clean build the top's timing-driven global placement diverged (GPL-0307)
right after its first timing-driven repair, which it kept: 7,937 buffers
(+4.4%) at an overflow of 0.64, after which the fenced groups' overflow rose.
With the timing-driven repairs kept virtual
(``-keep_resize_below_overflow 0``) the placement converged. Its worst setup
path at placement is the fan-out of ``u_fanout.take_slot`` to the matcher's
512-entry ``slot_count`` write decode (188 endpoints, -240 ps with ideal
clocks): slew repair strung 30 buffers in a line along the spread loads.

Global routing of the top
-------------------------

The first global route of the top overflowed 119,076 times, 90% of it in the
partitions' column (M6 50,275, M5 28,186). Every MAC net had a port buffer
placed east of its partition, because there are no rows west of the
partitions, so each crossed its partition twice. A top-only stage
(``flow/saar_pbm/direct_mac_ports.tcl``) now takes the 2,340 buffers off and
joins each MAC port straight to its partition pin, on the track that the
floorplan lines them up on. A trial global route then came down to 240
overflows in five rounds, and went on at two minutes a round; the top's global
route stops there and leaves the rest to the detailed router.
