==============================
Saar-PBM integration notes
==============================

Saar-PBM is the multicast packet buffer manager of one 400G quadrant. You place
one block for each quadrant and integrate it as one hard macro, ``saar_pbm``.
Inside it the top holds the shared logic and 16 SRAMs, and the partition
``pbm_port`` is placed four times, once for each 100GbE port. The west edge faces
the four MACs, the east edge the quadrant's memory controller, and the
neighbour quadrant's stream bus passes through from north to south. The ports
and registers are defined in the Saar-PBM interface, and the sizes and budgets
are derived in the Saar-PBM specification.

The block is not signed off. The partition passes its sign-off, and the top's
sign-off fails on the items listed under Open items at the end of this document.
The views described here are those of the routed layouts of commit de59463, and
you should treat them as preliminary until the top passes. Both outlines became
smaller at the RTL freeze of commit 2759e6b (the outline below), and no views
have been written for them yet. ``make views`` was run
again on the top's layout of the flow at commit 024f253 (RTL of commit fa02db1)
and the partition's of commit da0ccda: every view was read back by its consumer
and passed (outline 242.784 x 390.96 um, 4,037 pin names agree between GDS and
LEF, 305,320 instances linked, Liberty and SPEF read at SS, TT and FF). The
other figures of this document have not been compared with those views yet.

Each figure below names the run that made it. Figures marked *views run* come
from ``make views`` (``views.mk``), run on the tree of commit bc6f4a3 together
with the view scripts, which read the layouts and sign-off runs of commit
de59463. The other figures come from the runs named in the README's results
table.


Instantiation
=============

Instantiate ``saar_pbm`` once in each quadrant, with the default
``WINDOW_DEPTH`` of 8, because the macro is built with that value. Place it
unrotated (R0), so that the MAC pins face west and the controller pins face
east.

============================ ==================================================
item                         value
============================ ==================================================
die outline                  232.848 x 390.96 um (the floorplan of the RTL
                             frozen at commit 2759e6b; the views of commit
                             de59463 were 246.672 um wide)
core                         230.256 x 386.64 um, its lower left corner at
                             (1.296, 2.16) um
partitions                   ``u_port0`` to ``u_port3`` at x 5.616 um and
                             y 300.24, 200.88, 101.52 and 2.16 um, R0
                             (80.784 x 87.48 um cores, 81.648 x 88.56 um dies)
routing blockage             every layer from M1 to M9 over the whole outline,
                             apart from the pins
============================ ==================================================

Because the abstract blocks M1 to M9, you cannot route over the block. The
stream bus is the way across the quadrant (see Stream bus below).

The rows of the top reach west of the partitions. A strip of 1,336 rows, each of
61 sites (3.294 um), runs from x 1.296 to 4.590 um over the height of the
partitions. It holds the port buffers of the MAC pins (2,340 buffers), each
between a top pin and the partition pin on the same M4 track. The figures come
from the top's ``6_final.def`` of commit de59463.


Pins
====

The table lists the signal pins of the top's abstract by edge and layer. It is
read from the *views run*'s ``saar_pbm.lef``, which ``write_abstract_lef`` wrote
from the top's final database. Coordinates are in um from the die's lower left
corner, along the edge.

======== ======== ================================ ======= =========================
edge     layer    pins                             count   span (um)
======== ======== ================================ ======= =========================
west     M4       ``mac0_*``                       584     y 300.7 to 388.3
west     M4       ``mac1_*``                       584     y 201.4 to 288.9
west     M4       ``mac2_*``                       584     y 102.0 to 189.6
west     M4       ``mac3_*``                       584     y 2.7 to 90.2
west     M4       ``pclkN``, ``prstN_n``           8       y 344.7, 245.3, 146.0 and
                                                           46.6 (``pclk0`` to ``pclk3``)
east     M4, M6   ``mc_*``                         1,064   y 132.2 to 258.8, the
                                                           two layers alternating
east     M4       ``mclk``, ``mrst_n``             2       y 195.7 and 195.3
north    M5       ``rring_in_*``                   46      x 71.8 to 80.5
north    M5       ``rring_out_*``                  46      x 118.2 to 126.9
north    M5       ``rclk``, ``rrst_n``             2       x 127.3 and 127.5
north    M5       ``scan_en``, ``scan_in[7:0]``,   17      x 127.8 to 130.9
                  ``scan_out[7:0]``
north    M5, M7   ``sbus_in_*``                    257     x 96.2 to 118.2
south    M5, M7   ``sbus_out_*``                   257     x 96.2 to 118.2
======== ======== ================================ ======= =========================

Each group of MAC pins lies at the height of its partition, and each pin sits on
the M4 track of the partition pin that it feeds. The stream-bus pins keep the
same order on both edges.

The partition's own pins matter only if you read the top's netlist with the
partition's views. Its 584 MAC pins, ``pclk`` and ``prst_n`` are on M4 at the
west edge (y 0.5 to 88.0 um). Its east edge holds 673 pins on M4 between
y 0.5 and 88.0 um, south to north ``scan_*``, ``egr_*``, ``head_*``,
``qram_*`` with ``mclk`` and ``mrst_n`` among them, ``rel_*``, ``enq_*`` and
``ing_*``. The
ring and ``rclk`` and ``rrst_n`` are on M5 at the north edge and
``rring_out_*`` on M5 at the south edge. These figures come from
``pbm_port.lef`` of the partition's final stage (commit de59463).


Clocks and modes
================

=========== ============ ========== ================================================
port        frequency    edge       notes
=========== ============ ========== ================================================
``mclk``    1.0 GHz      east       from the PLL shared by the four quadrants, 1:4 of
                                    the DDR5-8000 clock
``pclkN``   402.83 MHz   west       from the SerDes of MAC N, asynchronous to the
                                    other clocks
``rclk``    100 MHz      north      register ring, asynchronous
=========== ============ ========== ================================================

The block has two modes and no clock mux. In ``func`` the clocks are
asynchronous to each other and you hold ``scan_en`` at 0. Every clock must
run while the block is in use. A MAC whose link is down keeps its ``pclkN``
running and may hold ``prstN_n``. In ``shift`` you drive every clock port from
your 100 MHz test clock and hold ``scan_en`` at 1. The trees keep their own
insertion in ``shift`` and are not balanced against each other.

Drive every input, clocks included, from a buffer no weaker than
``BUFx4_ASAP7_75t_R``, and load every output with no more than 10 fF. The
block's constraints assume that drive and load.

mclk insertion
--------------

The memory controller's clock tree has an insertion of 590 ps. The block's
mclk tree is built to the same mean insertion from its ``mclk`` pin, within
25 ps, so that the controller's registers and the block's registers see the
same edge. Balance your mclk distribution so that the block's ``mclk`` pin and
the root of the controller's tree are driven at the same time. The ``mc_``
budgets below then hold as constrained.

============================== ======================== =====================================
figure                         target                   measured
============================== ======================== =====================================
mclk mean insertion, registers 590 +/- 25 ps at SS      596.7 ps over 38,168 registers
of both levels                                          (560.8 to 656.7 ps)
SRAM clock pins                about 40 ps early        37.0 ps early
mclk window over every sink    100 ps                   121.2 ps at SS, 105.2 ps at FF (open)
pclk insertion and skew        at most 350 ps and 80 ps 219.4 ps mean, 236.0 ps latest,
                                                        skew 49.9 ps (SS)
============================== ======================== =====================================

All four measurements are flat across both levels at the slow corner, by
``checks/clock_tree.tcl`` on the netlists and parasitics of the sign-off runs of
commit de59463 (README's run).


Port budgets
============

A budget is the external delay outside the pin. It is measured from the mean
clock arrival at the block's registers of the port's clock, not from the clock
pin, so your side of each path must fit in the budget counted the same way. The
constraints take that mean arrival at every corner once the tree is built.
Every minimum delay is 0.

============================== ======= ========== =========== ========== ===========
ports                          clock   func in    func out    shift in   shift out
============================== ======= ========== =========== ========== ===========
``macN_rx_*``, ``macN_tx_*``   pclkN   1.1 ns     1.1 ns      4 ns       4 ns
``prstN_n``                    pclkN   1.1 ns                 4 ns
``mc_cmd_*``, ``mc_rsp_*``     mclk    450 ps     500 ps      4 ns       4 ns
``mrst_n``                     mclk    450 ps                 4 ns
``sbus_*``                     mclk    400 ps     400 ps      4 ns       4 ns
``rring_*``                    rclk    4 ns       4 ns        4 ns       4 ns
``rrst_n``                     rclk    4 ns                   4 ns
``scan_in``, ``scan_out``      mclk    500 ps     500 ps      4 ns       4 ns
``scan_en``                            held at 0              held at 1
============================== ======= ========== =========== ========== ===========

In ``shift`` every port is timed against the 10 ns test clock, and each side
keeps 40% of the period, because the registers on the two sides hang on trees
that are not balanced against each other. The ring's crossings into mclk are
bounded by an 800 ps maximum delay.


Resets
======

Each reset is synchronous and active low, one for each domain, and you provide
each one synchronous to its own clock. ``mrst_n`` is shared with the memory
controller, which must be reset by the same signal, because the block relies on
the controller dropping its commands and responses during the reset.

============= ========= ============================ ===========================
reset         clock     minimum length               registered inside
============= ========= ============================ ===========================
``mrst_n``    mclk      32 cycles (32 ns)            once at the top, once more
                                                     in each partition
``prstN_n``   pclkN     16 cycles (39.7 ns)          once
``rrst_n``    rclk      8 cycles (80 ns)             once
============= ========= ============================ ===========================

The sequence is the same for every domain:

#. Assert the reset synchronous to its clock, with the clock running.
#. Hold it for at least its minimum length. The lengths cover the stop and
   clear handshake of every FIFO and of the ring node with the slowest partner
   domain, and the register stages inside.
#. Release it synchronous to its clock.

At power-up, assert all of them with every clock running. You may release them
in any order, and you may reset one domain alone at any time while the others
run. Bundles in flight through that domain are dropped or cut as the Saar-PBM
interface, section Resets at the ports, describes.

The top logic leaves reset one mclk cycle after ``mrst_n`` rises and the
partition logic two cycles after it. Connect the controller to the same pin
signal, not to a delayed copy. A command that the block offers in the first
cycle of ``mrst_n`` is dropped by the controller.


Register ring
=============

Connect your ring master, or the previous node of the chip's ring, to
``rring_in_*`` and take ``rring_out_*`` back to the master. Both groups are on
the north edge. Inside the block the ring passes ``u_port0`` to ``u_port3`` and
then the top node, so the block uses node numbers 0 to 4, and each node takes
one rclk cycle to pass a frame on. The master must send one access at a time
and wait for the frame to come back.

The node field is 3 bits wide and every node reduces it by one. A frame
addressed to node 5 to 7 leaves the block with ``ack`` 0 and the node number
reduced by 5, so a following block can be reached only at its nodes 0 to 2. If
you chain several blocks on one ring, give each block its own master or plan
the node numbers with this in mind.


Stream bus
==========

The neighbour quadrant's 256-bit stream bus enters on ``sbus_in_*`` at the
north edge and leaves on ``sbus_out_*`` at the south edge, two mclk cycles
later. Both pin groups lie in the stream-bus channel (x 96.2 to 118.2 um of the
die), on M5 and M7, with the bits in the same order on both edges. The two
register stages have no reset, so the bus keeps running through this block's
resets. After power-up the outputs are unknown until two mclk edges have passed.


Scan
====

The top has eight chains, from ``scan_in[7:0]`` to ``scan_out[7:0]`` on the
north edge, and ``scan_en`` selects shifting in every scan flip-flop of both
levels. Chain c passes through top registers and then through chain c mod 2 of
``u_port(c/2)``. Each chain starts and ends on an mclk register, and every change
of clock domain is to or from mclk. A ``DLLx1`` lockup latch, clocked by the
domain it follows, stands after the last register of each domain piece, so you
can shift all chains from one test clock although the trees are not balanced.

============ ==========================================================
level        domain pieces in chain order, each followed by a lockup
============ ==========================================================
top          mclk, rclk, mclk, then the partition's chain
partition    mclk, pclk, mclk, rclk, mclk (the last without a lockup)
============ ==========================================================

============= ============= ========= ==================================================
chains        flip-flops    lockups   shift (*views run*)
============= ============= ========= ==================================================
0, 4          6,226         7 each    6,226 cycles, every lockup seen holding its bit
2, 6          6,227         7 each    6,227 cycles, every lockup seen holding its bit
1, 3, 5, 7    6,230         7 each    6,230 cycles, every lockup seen holding its bit
============= ============= ========= ==================================================

The flip-flop counts are those of the stitching step's chain files of commit
de59463, and the shift column is the delay from ``scan_in`` to ``scan_out``
that the simulation measured. A chain of 2,325 to 2,327 top flip-flops runs into
a partition chain of 3,901 (chain 0) or 3,903 (chain 1) flip-flops. The shift
report lists 64 domain boundaries over the eight top chains and the partition's
two chains, each with its lockup (*views run*). The flip-flops are ``SDFHx1``
with only an inverted output, so the data is inverted at every flip-flop and
passes the lockups unchanged. Shift at 100 MHz with ``scan_en`` at 1 and every
clock port on the test clock.

``make views`` simulates every chain of both final netlists with the check
``checks/scan_shift.py`` and writes the shift report beside the views. For every
chain it lists each clock-domain boundary, the lockup at it, the two domains and
the first shift cycle in which the lockup was seen to hold its bit with its clock
high. A boundary without a lockup fails the report. The simulation drives all
clocks from one test clock with no delays, so it shows the order and behaviour
of the chain, not the margin that the lockups give. That margin is timed in the
``shift`` mode by sign-off.


Power
=====

The block's supply pins are ``VDD`` and ``VSS``. Each is five M9 straps
1.6 um wide running the full height (y 2.151 to 388.809 um): ``VDD`` at
x 28.8, 78.8, 128.8, 178.8 and 228.8 um, ``VSS`` at x 3.8, 53.8, 103.8,
153.8 and 203.8 um (strap centres). The top's grid adds straps on M6 and M7 and
the mesh on M8 and M9, joined to each partition's M5 pins and each SRAM's M4
pins.

Feed each rail from bumps at a 50 um pitch over the whole block. The grid
analysis of sign-off takes one source under each bump, on the M9 strap of its
rail, 40 for each rail: at the strap centres above and y 25, 75, 125, 175, 225,
275, 325 and 375 um. If your bump map differs, the drop figures below do not
apply.

The static drop limit of 3% per rail counts from the bumps and is shared
between the levels. A drop in the package and the bump layer is yours.

============= ========= ===================================== ==========================
level         share     measured                              run
============= ========= ===================================== ==========================
``pbm_port``  0.5%      0.19%                                 partition sign-off run,
                                                              da0ccda (README)
``saar_pbm``  2.5%      VDD 4.89%, VSS 12.20% (open)          top sign-off run,
                                                              de59463 (README)
============= ========= ===================================== ==========================

The flow of commit bc6f4a3 pairs the top's M8 straps under every bump row, and
an ``analyze_power_grid`` estimate with sign-off's currents gives 1.81% (VDD)
and 1.75% (VSS) on that grid. No layout or sign-off run has been made with it,
and the views describe the grid of commit de59463.

The 16 SRAMs are assumed to draw about 46.4 mW at 1 GHz, an estimate from their
typical views (the specification, section Power). The partition draws 8.54 mW
at TT with the workload activity (partition sign-off run, da0ccda).


Timing models
=============

The Liberty models of both levels are extracted timing models, one file for
each corner: SS (0.63 V, 100 C), TT and FF. Each was written in a session with
only its own corner loaded, from the ``func`` constraints without
``set_driving_cell``, with the clocks propagated and the extracted wires read.
The partition's models come from its final stage. The top's come from
``flow/views/timing_model.tcl``, which reads the top's final database, the
partition's models of the same corner and the top sign-off run's extraction.

The models are valid for these uses:

* timing the block's boundary in ``func`` at its own pins, with your drive and
  load applied by your constraints (the models carry no driving cell),
* the corner that each file names, with the kit's single RC set,
* the layout of commit de59463 as routed.

They are not valid for these:

* ``shift``. The models carry only the functional clocks, so time the test
  clock paths with the netlist and SPEF.
* paths inside the block. The top's internal setup and hold misses are listed
  under Open items and are not visible in the model.
* an accurate SRAM figure. The SRAMs in the kit have typical views only, and
  their paths in the SS and FF models rest on the typical view with a 10%
  derate.

To check the block flat, read both levels' netlists, link the top, and read each
level's SPEF with the partition's under its instance path.


Views
=====

``make views`` builds the hand-off views of both levels under
``build/views/pbm_port`` and ``build/views/saar_pbm``. It reads the final
databases and the sign-off runs' parasitics and never rebuilds a flow stage.
Run it from the repository root after ``make all`` and both sign-off runs.

===================== ===========================================================
file                  content
===================== ===========================================================
``LEVEL.gds``         layout, for the top with the four partitions and empty
                      SRAM cells (the kit has no SRAM layout)
``LEVEL.lef``         abstract with pins, supply pins and blockages. The top's is
                      written by ``write_abstract_lef`` from its final database
``LEVEL_SS.lib``,     timing models, see above
``_TT``, ``_FF``
``LEVEL.v``           final netlist, scan stitched
``LEVEL_pg.v``        final netlist with supply pins, for LVS
``LEVEL_SS.spef``,    parasitics of each corner, from the sign-off run's
``_TT``, ``_FF``      extraction (the kit has one RC set, so the three agree)
``sdc/``              ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc`` with the files
                      they source, as sign-off reads them
``LEVEL_hold.txt``    hold buffers by cause with the worst hold slack of each
                      cause at FF
``LEVEL_scan.txt``    shift report with the lockup at every domain boundary
``read_back.txt``     results of reading each view back
``MANIFEST.txt``      every file with its size, SHA-256 and commit
===================== ===========================================================

The port budgets' constraint files source ``/opt/signoff/sdc.tcl`` for the
mean-arrival helper, which is installed with the sign-off tools and is not
copied into the views.

Each view is read back once by the tool that uses it, and a view that does not
load fails the target:

* KLayout reads the GDS and the LEF and compares the cell name, the outline
  and the pin names.
* OpenROAD links the netlist with supply pins against the LEF views and counts
  the supply pins left open.
* OpenSTA reads every corner's Liberty model, links the final netlist (the top
  with the partition's models and the SRAMs), checks that every port is in the
  models, reads every corner's SPEF and reports the annotation, and runs a short
  ``report_checks``.

The hold report holds each cause (cross-domain, macro, scan and other) and the
total to the level's limit, 8% of the cell area in the partition and 10% at the
top. The worst slack of each cause is reported and is not judged there.

============= ============= ========= ======== ======== ========== ===========
level         cause         buffers   area     share    worst hold below 0
============= ============= ========= ======== ======== ========== ===========
``pbm_port``  cross-domain  0         0.00     0.00%
``pbm_port``  macro         0         0.00     0.00%
``pbm_port``  scan          694       70.83    1.29%    25.3 ps    0
``pbm_port``  other         1,617     164.59   3.00%    12.2 ps    0
``pbm_port``  total         2,311     235.42   4.29%
``saar_pbm``  cross-domain  0         0.00     0.00%
``saar_pbm``  macro         100       10.21    0.06%    10.3 ps    0
``saar_pbm``  scan          669       68.28    0.40%    -20.8 ps   10
``saar_pbm``  other         1,130     115.33   0.68%    -8.0 ps    75
``saar_pbm``  total         1,899     193.81   1.14%
============= ============= ========= ======== ======== ========== ===========

Areas are in um2 and shares are of the level's cell area (5,489.4 um2 in the
partition and 16,959.2 um2 at the top, fill, decap and taps left out). The worst
hold is that of any path through a buffer of the cause, in ``func`` at FF with
the sign-off run's extraction, and the last column counts the buffers with a
negative slack. All figures are from the *views run*. The negative slacks at the
top are the hold misses listed under Open items.


Open items
==========

These items stand in ``signoff/pending`` as of the top's sign-off run of
commit 4d1a243, on the layout of the flow at commit ac7c964 and the RTL of
commit 292fb91. Each figure names its run.

=================== ==============================================================
item                state
=================== ==============================================================
routing             2 markers in sign-off's routing check, M4 spacing where two
                    stacked queue-entry SRAMs abut (top sign-off run of commit
                    4d1a243)
slack               top setup -136.0 ps (func, SS, 517 endpoints), hold -14.1 ps
                    (func, FF) at scan-in hops, shift output hold -184.2 ps at
                    the MAC outputs (top sign-off run of commit 4d1a243)
electrical          slew over 320 ps at 1,234 top pins at SS (same run)
flat timing         setup -136.0 ps (func, SS), hold -14.1 ps (func, FF), -188.3 ps
                    (shift, SS), by ``checks/flat_timing.tcl`` on the netlists
                    and parasitics of that run
clock tree          mclk window 102.9 ps at FF against 100 ps (99.6 ps at SS), by
                    ``checks/clock_tree.tcl`` on the same netlists
utilization         the top starts at 48.8% against 52% +/- 3 at the floorplan
                    stage (``make check-floorplan``)
throughput goal     999 bursts per 1000 cycles against at least 1000 in the short
                    bursts bench (same sign-off run)
=================== ==============================================================

The same run found the top's DRC and LVS trace clean and its static drop at
1.74% (VDD) and 1.72% (VSS). ``make views`` has been run on that layout too
(on the tree of commit ff45789): every view read back, the top's hold buffers
are 1.03% of its cell area (scan 0.36%, macro 0.05%, other 0.63%; worst hold
-7.9 ps through a scan buffer and -7.8 ps through another), and the shift
simulation saw a lockup hold its bit at all 64 domain boundaries. The figures
and the pin table above are still those of the layout of commit de59463. In the
layout of commit 4d1a243 ``mc_cmd_valid``
comes straight from the command register, the queue-entry SRAMs stand at the
west ends of the return-buffer rows, and the scan outputs of ``u_port0`` to
``u_port2``'s chains are on the west edge in the channel below each partition
(M4), those of ``u_port3``'s chains on the south edge just east of it (M5).
