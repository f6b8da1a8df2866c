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

The top's detailed routing started from that global route (269 overflows)
and had 38,586 markers at 80% of its first pass after 22 minutes; it was
stopped there for the session, so the top has no routed database, GDS or
sign-off run yet.

Shift constraints: the scan flops' D input
------------------------------------------

The partition's sign-off run with the flow change above showed what the
flow's exception had hidden: sign-off's ``shift`` mode times the D input of
every scan flop too, since the cell's setup and hold checks on D carry no
condition on SE. Its shift hold then missed at 33 to 65 endpoints (-107 ps at
SS, ``u_ring.req`` into ``u_ring.u_req_sync.capture``: D inputs across the
trees). The ``shift`` constraints of both levels now make D a false path, with
its proof: SE at 1 selects SI, and the scan check traces every SE pin to
``scan_en`` and flushes the chains with it at 1. The first version, without a
guard for the netlist from before the scan swap, failed the ``exceptions``
check (the exception matched no path in that netlist); with the guard it
passes.

Partition sign-off, commit a56b0c8
----------------------------------

``signoff run signoff/pbm_port.toml --record`` (func and shift at SS, TT and
FF): SIGNOFF OPEN, 24 checks pass; open are ``slack`` and ``electrical``:

================================ ================================================
item                             figure
================================ ================================================
setup, worst                     +1.8 ps (func, SS)
hold, func FF                    -17.8 ps, 10 endpoints (MAC inputs), 69 ps in all
output hold, shift               -3.1 ps SS, -7.7 ps TT, -14.5 ps FF, 1 to 3 of
                                 680 ports (``rring_out_data``)
slew                             20 pins over 320 ps, worst 370.8 ps (SI of
                                 ``u_rx.in_data[2]``), behind weak HB cells
pclk insertion (sign-off)        218.1 ps SS, 127.2 ps FF
static IR drop                   0.17%
power                            8.47 mW
utilization                      66.6%
DRC, router markers, LVS trace   0, 0, pass
================================ ================================================

Own checks on the partition (the top's parts cannot judge without its final
database): Gray-pointer skew 67.4 ps and delay 162.2 ps at SS (33.0 and 82.0
ps at FF) against 150 and 800, pass; scan shift 2 of 2 chains with 8 lockups,
pass; hold buffers 3.54% of the cell area (1,882: scan 571, other 1,311),
against 8%; SLVT 2.85% of the cells; utilization 66.6% against 58% +/- 5,
listed.

What is open
------------

* The top's detailed routing, GDS, sign-off run, flat timing and the own
  checks that read its final database.
* The top's setup: -450 ps and -864 ns at global route, with no setup repair
  after the tree. The worst paths run from ``u_fanout.take_slot`` into the
  write decode of the matcher's 512-entry ``slot_count`` (188 endpoints at
  placement). An RTL change is called for: register the decoded write enables
  (or replicate ``take_slot`` beside each group of entries), so that no net
  fans out to all 512 entries in the cycle that writes them. The RTL is not
  frozen until then.
* The partition's last hold and slew misses: one more ECO round with slew
  repair after hold repair, so that no HB cell drives a loaded net.
* The top's utilization (55.0% against 52% +/- 3) and the partition's (66.6%
  against 58% +/- 5).
