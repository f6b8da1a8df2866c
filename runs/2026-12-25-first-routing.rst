First clock trees, scan chains and routing
==========================================

Both levels were taken past placement for the first time: clock trees,
scan stitching, timing repair, global and detailed routing, fill and GDS for
the partition, and the same stages for the top as far as the session
reached. This record gives the causes and fixes found on the way. The figures
are from the stage reports under ``build/LEVEL/reports`` and from the
sign-off runs named in the run table.

Clock trees
-----------

The trees are built from large LVT buffers on an M5 wire estimate. At the
top, the SRAM and partition clock pins are taken off ``mclk`` before the tree
is built, and each gets a branch of its own from the root afterwards.

======================================= ============ ============ ==============
tree                                    insertion    skew (ps)    source
======================================= ============ ============ ==============
partition ``pclk``, SS                  210.9 ps     20.0         sign-off, flow
partition ``mclk``, SS                  222.6 ps     29.9         sign-off, flow
top ``mclk`` registers, SS, late        611.3 ps     66.2         flow, tree
======================================= ============ ============ ==============

The partition's insertions are sign-off's mean clock arrival (``signoff.csv``),
within the plan's 350 ps for pclk; the skews are the flow's from the routed
database. Sign-off's clock-pin slew is 43.5 ps (limit 60).

The first balancing hung each SRAM on the register-tree net nearest to its
target. The long wires from there slowed the registers on those leaves, and
the top's register skew rose from 66 to 205 ps. With a branch of its own for
each SRAM and partition, and a trim round after legalization, the tree came
out with both levels' registers at 614.8 ps late (585.5 ps nominal, against
590 +/- 25), the partitions' registers 4 to 9 ps after the top's and the SRAMs
25 to 59 ps early. These figures are the flow's own placement estimates at the top, with the
partition's views from its placed and globally routed stages (222.5 ps of
``mclk`` insertion, which the routed partition's 222.6 ps at sign-off
matches).

Scan chains
-----------

The chains are stitched after the tree, leaf by leaf, so that consecutive
flip-flops share a clock leaf. That cut the partition's hold buffers after the
tree from 4,973 (chains in placement order, 7.2% more area) to 1,458 (2.6%).

The first order ran each chain through pclk, mclk and rclk. In ``func`` the
scan ports are timed on mclk, and the maximum delay on each crossing counts a
port's input delay from the mclk tree, so a chain that began on rclk or ended
on an rclk lockup missed by more than 100 ps at the top. The chains now start
and end on mclk, and every change of domain is to or from mclk: mclk, pclk,
mclk, rclk, mclk in the partition (no lockup at the end) and mclk, rclk, mclk
at the top, ahead of the partition chain.

The own scan shift check found that the top's ``scan_out[0]`` was driven both
by its chain and by a tie cell: synthesis had used the port's net as the
constant of 72 SRAM write-data bits, and the stitcher left that net under the
port's name. The stitcher now renames it. Sign-off then found the stitched
nets without parasitics, because their names carried bare brackets, which the
SPEF reads as bus bits. The final stage escapes them.

Routing
-------

The partition routes signals on M2 to M5 only, and its west edge carries a
MAC pin on every third M4 track. Global routing overflowed there with a
quarter and with a fifth of each layer kept back, and passed with 15%:

=================== ============ ============ ==============================
layer adjustment    overflow     M2 / M4 use  note
=================== ============ ============ ==============================
0.25                80 gcells    52% / 46%    all at x < 5 um, y > 50 um
0.20                1            48% / 41%    with timing loaded
0.15                0            47% / 40%    routed, 0 markers
=================== ============ ============ ==============================

An incremental global route after hold repair at the global-route stage
overflowed again (GRT-0232), so timing repair stays at the placed stage and
moves to an ECO on the routed database. An ECO with an incremental global
route left guides that missed the pins of untouched nets, and the router
crashed, so the ECO routes the whole block again.

At the top, setup repair after the tree had not finished its first 49 moves
on 1,154 endpoints in half an hour, with or without buffering moves, so the
top repairs only hold there. Hold repair inserted 25,974 buffers (2.9% more
area) and left -50 ps, and detailed placement then could not legalize them
(DPL-0036), so the top stops there. In ``shift`` alone, read on the stitched
database, 64 endpoints miss: the ring node's held request fields (rclk, about
270 ps of insertion) into the top's registers (mclk, about 610 ps). The rest
are short mclk paths across the top's 66 ps of register skew, with the flow's
5 ps margin on top of the 10 ps hold uncertainty.

Partition sign-off
------------------

``signoff run signoff/pbm_port.toml`` ran whole on the routed partition after
the ECO (commit 36a663c), in ``func`` and ``shift`` at SS, TT and FF. With the
two misses listed in ``signoff/pending`` its verdict is SIGNOFF OPEN: 25 checks
pass (``record`` among them), and ``slack`` and ``electrical`` are open.

============================== ===================== =========================
figure                         measured              limit
============================== ===================== =========================
setup, worst of all corners    +18.3 ps (func, SS)   0
hold, worst of all corners     -7.8 ps (func, FF)    0 (37 endpoints miss)
hold in shift                  -4.7 ps (FF)          0 (36 endpoints miss)
slew                           320.1 ps, one pin     320 ps
clock-pin slew                 43.5 ps               60 ps
static IR drop                 0.21%                 0.5%
power, ``workload`` run        8.19 mW               reported
utilization                    63.1%                 58% target
DRC, routing markers           0, 0                  0
lines / branches covered       99.3% / 97.7%         90%
mutants caught                 90% / 100% (control)  85% / 70%
============================== ===================== =========================

Before the ECO the same run failed hold by up to 25 ps at FF (103 endpoints,
MAC inputs and the scan inputs' first flip-flops), and found the stitched
nets without parasitics and three crossing entries that no longer matched the
netlist's names. The own checks gave Gray-pointer skew 26.8 ps at SS and
14.4 ps at FF (limit 150 ps, longest crossing 298.5 ps against 800), both
partition chains shifting intact with a lockup at each of their 8 domain
boundaries, hold buffers of 2.35% of the cell area (limit 8%) and SLVT at
2.6% of the cells. Those that read both levels could not judge the top.

FIFO reset found by the four-state check
----------------------------------------

The own four-state check of the synthesized netlists left 18 of 25 control
outputs unknown after every reset. The FIFO stop/clear state had no reset, and
a local reset kept CLEAR, so a side that powered up in CLEAR kept a random
pointer. A local reset now holds STOP from any state (design review, fault 21).

Not done
--------

* The top's own ``mclk`` registers spread over 66 ps, so the 100 ps window
  leaves little room, and on a 600 ps tree the 5% derates cost the top about
  60 ps of setup on paths between distant leaves.
* Flat, in ``shift``, the partitions' pclk-to-mclk paths see the top's mclk
  root delay on the capture side only, so they need about 390 ps more hold
  than the partition alone shows. No hold buffer covers that yet.
