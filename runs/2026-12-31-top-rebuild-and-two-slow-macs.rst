Top rebuild of the freeze of 2d3c60a, its hold repair and two slow MACs
=======================================================================

Both levels of the RTL frozen at commit 2d3c60a were built again from an
empty build folder on commit c924507 (flow as there, 8 threads). The top
reached its setup stage; no stage past it ran, so the top's layout of this RTL
still has no routed figures and no sign-off run. This record gives what the
rebuild repeated, why the hold repair after the setup stage stops, and the
probes of the egress rate beside two slow MACs, which no RTL change in the
tree mends.

Rebuild
-------

The partition ran from synthesis through detailed routing and its views for
the top's plan (``views_plan``), then through its routed ECO rounds, final
stage and views. Its final report reads setup +5.8 ps and hold +4.5 ps
(28,970 cells, 4,754.9 um2), as in the build that was signed off. Its sign-off
was not run again on this build (the run of commit 1972050 stands, with the
same partition files and flow).

The top repeated the earlier build of commit 096627e exactly where it reached:

================================== =========================== ============================
stage                              build of 096627e            this build (c924507)
================================== =========================== ============================
global placement                   GPL-0998, back to iteration same, iteration 375,
                                   375 (overflow 0.139)        overflow 0.139
placement report, ideal clocks     -56.9 ps, TNS -1.71 ns      -56.9 ps, TNS -1,705.6 ps,
                                                               hold +23.3 ps
clock lag behind ``mc_*`` inputs   599 found, 552 lagged       599 found, 47 left, 185
                                                               behind one buffer, 367 behind
                                                               two (628.7 to 688.2 ps)
mclk at SS / FF, top registers     mean 622.9 ps               mean 622.9 ps (564.5 to
                                                               716.4); FF mean 325.0 ps
setup stage start                  -141.7 ps, 2,174 endpoints  -141.7 ps, 2,174 endpoints
================================== =========================== ============================

The setup stage was still running 85 minutes after it started, when work
stopped, so neither it nor any later stage has figures from this build.

The first attempt ran the partition's stages from two ``make`` commands at
once (``make scan-top`` also builds the partition's plan views), so the
partition's folder was removed and built again from one command alone.

Hold repair after the tree
--------------------------

On commit 096627e the repair stage, which starts from the setup stage's
database, added 86 hold buffers and stopped at -33.7 ps (report: hold -34.1 ps
at FF, setup -0.6 ps), with the worst endpoints in ``u_sched.mc_cmd_wdata``.
The worst hold path of this build's tree database (``4_scan.odb``, both
corners, flow constraints), with each pin's worst hold and setup slack in ps:

========================================================= ============ ======= =======
pin                                                       cell         hold    setup
========================================================= ============ ======= =======
``u_desc.g_port[1].u_gather.g_slot[0].high_q[244]/QN``    SDFHx1       -44.2   827.0
``_156821_/Y``                                            NAND2x1      -44.2   537.1
``_156822_/Y``                                            OA211x2      -44.2   52.9
``_156826_/Y``                                            OR3x1        -44.2   52.9
``_156827_/Y``                                            AO32x1       -44.2   9.7
``u_sched.mc_cmd_wdata[500]/D``                           SDFHx1       -44.2   9.7
========================================================= ============ ======= =======

The ``mc_cmd_ready`` path, which the tree's lag serves, shares the last gate
and the D pin (9.7 ps of setup), so a delay there costs that input's setup.
The repair needs setup slack above the miss and its margin (54.2 ps) where it
inserts a cell, which only the first two nets give.

Run from that same tree database in a scratch session (``repair_timing
-hold -hold_margin 10 -max_buffer_percent 30``, both corners, delay cells
freed as in the flow), the repair stayed at -43.9 ps on
``mc_cmd_wdata[500]`` for about 2,000 of its steps, then cleared every
endpoint:

.. code-block:: text

        final |       8 |    3742 |            0 |    +0.7% |  10.008 |   0.000 | u_fanout.g_egress[1].word[47]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 3742 hold buffers.

There setup stood at -192.7 ps, as the tree left it. After the setup stage
setup is near zero (+4.1 ps at the stage's end, -0.6 ps after the repair
stage's slew repair), and the repair took 86 buffers and stopped. The repair
backs out a buffer whenever the design's worst setup slack falls and is under
its setup margin (0 ps), and it also refuses a buffer that raises its
driver's slew; which of the two stopped it was not established. The next step
is to read that with the repair's own trace (``set_debug_level RSZ
repair_hold 3``) on the setup stage's database, which this build did not reach;
repairing hold before the setup stage, which clears it here, is the other
choice. Neither is in the flow yet.

Beside two slow MACs
--------------------

The case: ingress ports 0 and 1 send 65 to 96-byte bundles back to back to
one queue of every port, two egress MACs take a beat in 97% of their pclk
cycles and the other two in every cycle, and the controller answers reads in
8 to 40 mclk cycles. After 4,000 mclk cycles the fast ports are measured over
6,000, where no 500-cycle span of the channel reached 475 commands (near that,
every port falls with the channel).

A probe bench (``two_slow_macs``, after the slow-MAC part of ``multicast``,
ports 0 and 3 slow) fails on the RTL of 2d3c60a at the bench's seed:

.. code-block:: text

   BENCH FAIL ... two_slow_macs ...: mac1_tx sent 985 beats per 1000 pclk cycles, below 990
   BENCH FAIL ... two_slow_macs ...: mac2_tx sent 984 beats per 1000 pclk cycles, below 990

Counters in the fan-out (WINDOW_DEPTH 8, seed 9, ports 1 and 2 slow) gave one
fast port, over 6,000 mclk cycles, 1,590 takes and these lost cycles: 450
without a credit, 402 to a response write in its front slot's bank, 114 for a
partner and 263 while the fan-out served another port. About 0.53 responses
arrive per cycle, since both slow ports read their own copies, and 1,703 of
3,194 were held, each written in the next cycle and so taking a read cycle of
its bank.

Trial: a held response waits until no eligible port's front slot is in its
bank or the next response forces it out, only that forced write keeps the
fan-out out of the bank, and the fan-out does not serve the held slot itself.
Fast-port beats per 1000 pclk cycles over seeds 1 to 16, judged windows only:

=============== ================================ ================================
build           slow ports 0 and 3               slow ports 1 and 2
=============== ================================ ================================
2d3c60a, depth  996, 984, 987                    993, 987, 988, 992
8
trial, depth 8  991 to 995 (5 windows)           993, 997
2d3c60a, depth  978 to 994 (12 windows, 8 below  978 to 995 (7 windows, 4 below
32              990)                             990)
trial, depth 32 987, 987, and 991 to 995         986, 988, 988, and 990 to 995
                (12 windows)                     (9 windows)
=============== ================================ ================================

The trial passes the twelve bench runs in a probe build at depth 8 (slow-MAC
figure 998) but still misses 990 in 5 of 21 windows at depth 32, and at the
bench's seed its two-slow window is near saturation and not judged. Serving
ports with three or more credits first, with the trial, left 2 of 19 windows
at depth 32 below (988, 986). Both were left out of the RTL: neither meets the
target, and the second adds a priority level in front of the SRAM address
select. Not tried: a take every two cycles in place of three, and a deeper
egress FIFO, which the partition's outline goal does not allow. The probe test
is not in the bench, since it fails on the frozen RTL and no mend passes it;
the miss stands in the README.
