==============================
Saar-PBM integration notes
==============================

Saar-PBM is the multicast packet buffer manager of one 400G quadrant. You place
one block for each quadrant. Its west edge faces the four 100GbE MACs, its
east edge the quadrant's memory controller, and the neighbour quadrant's
stream bus passes through it from north to south. The block is a hierarchy of
the top ``saar_pbm`` and four placements of the partition ``pbm_port``, and you
integrate it as one hard macro. The ports and registers are defined in the
Saar-PBM interface, and the numbers below are derived in the Saar-PBM
specification.


Views
=====

The repository's Makefile builds the views of both levels from a clean
checkout. You need the top's views to integrate the block, and the partition's
views to read the top's netlist and parasitics.

=================== =============================================================
view                content
=================== =============================================================
GDS                 ``saar_pbm`` with the four ``pbm_port`` placements and the
                    16 SRAMs, and ``pbm_port`` on its own
LEF                 abstract of each level, with pins, blockages on M1 to M9 and
                    power pins
Liberty             timing model of each level at the slow corner (SS, 0.63 V,
                    100 C) and the fast corner (FF)
netlists            Verilog of each level after routing, with scan stitched
SPEF                parasitics of each level, from the kit's one RC set
SDC                 constraints of each level for ``func`` and for ``shift``
hold report         hold-buffer area of each level by cause (crossing, macro,
                    scan)
=================== =============================================================

The SRAMs in the kit have typical-corner views only. The block's SS and FF
Liberty models therefore include SRAM paths that rest on a typical view with
a 10% derate, and their figures are estimates.


Clocks and modes
================

=========== ============ ===================================================
port        frequency    notes
=========== ============ ===================================================
``mclk``    1.0 GHz      from the PLL shared by the four quadrants, 1:4 of the
                         DDR5-8000 clock
``pclkN``   402.83 MHz   from the SerDes of MAC N, asynchronous to the others
``rclk``    100 MHz      register ring, asynchronous
=========== ============ ===================================================

In ``func`` the clocks are asynchronous to each other. In ``shift`` you drive
every clock port from your 100 MHz test clock and hold ``scan_en`` at 1. There
is no clock mux in the block. Hold ``scan_en`` at 0 in ``func``.

Drive every input, clocks included, with a buffer no weaker than
``BUFx4_ASAP7_75t_R``, and load every output with no more than 10 fF. The
block's constraints assume that drive and load.

mclk latency
------------

The mean insertion of the block's mclk registers is 590 ps from the ``mclk``
pin, within 25 ps, which matches the memory controller's tree. Balance your
mclk distribution so that the block's ``mclk`` pin and the root of the
controller's tree see the same edge. The ``mc_`` budgets (450 ps in, 500 ps
out) then hold as constrained. Every mclk sink of the block, SRAM clock
pins included, lies within one 100 ps window.

The pclk trees have an insertion of at most 350 ps and a skew of at most
80 ps. The MAC budgets of 1.1 ns on each side count from the mean clock
arrival at the block's registers, so the MAC's side of each path must fit in
1.1 ns measured the same way.


Resets
======

Each reset is synchronous and active low, and you provide it synchronous to
its own clock. ``mrst_n`` is shared with the memory controller, which must be
reset by the same signal, because the block relies on the controller dropping
its commands and responses during the reset.

The block registers ``mrst_n`` once at the top and once more in each
partition, so its logic enters and leaves reset one or two mclk cycles after
the pin. Connect the controller to the same pin signal, not to a delayed copy.
A command that the block offers in the first cycle of ``mrst_n`` is dropped by
the controller. The minimum lengths below already cover the two register
stages.

============= ========= ====================
reset         clock     minimum length
============= ========= ====================
``mrst_n``    mclk      32 cycles (32 ns)
``prstN_n``   pclkN     16 cycles (39.7 ns)
``rrst_n``    rclk      8 cycles (80 ns)
============= ========= ====================

At power-up, assert all of them. You may release them in any order, and you
may reset one domain alone at any time. A reset of one domain leaves the
others running. Bundles in flight through that domain are dropped or cut as
the Saar-PBM interface, section Resets at the ports, describes.


Register ring
=============

Connect your ring master, or the previous node of the chip's ring, to
``rring_in_*`` and take ``rring_out_*`` back to the master. Both groups sit on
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
later. Both pin groups lie in the stream-bus channel, 14 um wide, which starts
99 um from the west edge of the core, and the bits are in the same order on
both edges. The two register stages have no reset, so the bus keeps running
through this block's resets. Your driver and receiver each have 400 ps of the
mclk cycle, counted from the mean clock arrival at the block's registers.


Scan
====

The top has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]`` on the north
edge. Chain c passes through top registers and then through one of the two
chains of ``u_port(c/2)``. Each chain starts and ends on an mclk register, and
every change of clock domain is to or from mclk, with a DLLx1 lockup latch
after the last register of each domain piece. So you can shift all chains
from one test clock although the block's trees are not balanced against each
other. The order inside a chain is:

============ ==========================================================
level        segments, each followed by a lockup
============ ==========================================================
top          mclk, rclk, mclk
partition    mclk, pclk, mclk, rclk, mclk (the last without a lockup)
============ ==========================================================

The flip-flops are ``SDFHx1`` with only an inverted output, so the data is
inverted at every flip-flop and passes the lockups unchanged. The stitching
step writes each chain's order and length to ``reports/scan_chains.txt`` of
each level. Shift at 100 MHz with ``scan_en`` at 1.

In ``func`` the scan ports are timed on mclk with 500 ps on each side, and in
``shift`` every port of the block has 4 ns on each side of the 10 ns test
clock period.


Power
=====

The block's supply pins are ``VDD`` and ``VSS`` on its M8 and M9 mesh. Signals
use M1 to M7, and M8 and M9 carry only power, so the block leaves no layer free
for your routing over it. The stream bus is the way across.

Feed each rail from bumps at a 50 um pitch over the whole block. The static
drop limit of 3% per rail counts from the bumps. It is shared as 2.5% in the
top grid and 0.5% in the partitions, and the grid analysis assumes a source
at the M9 strap under every bump. A drop in the package and the bump layer is
yours.

The 16 SRAMs draw about 46.4 mW at 1 GHz. The block's logic power comes from
the activity of the sustained workload run and is not yet available.


Floorplan
=========

The core is 244.08 x 386.64 um (aspect 1.58), larger than the planned
200.5 x 321 um because the first synthesis gave far more cells than
estimated. The partitions (93.744 x 87.48 um cores) are stacked on
the west edge, ``u_port0`` at the north, behind a 4.32 um strip of rows that
holds a buffer for each MAC port. Each partition's MAC pins lie at the height
of that partition, each top pin on the M4 track of the partition pin that it
feeds. The memory-controller pins take the middle of
the east edge, with ``mclk`` and ``mrst_n`` at its centre. The ring, the
scan ports, ``rclk`` and ``rrst_n`` are on the north edge above ``u_port0``.


Estimates
=========

These figures are estimates and are derived again from the first synthesis and
the routed database:

* the cell counts, planned at 25,000 per partition and 18,000 at the top and
  measured at the first synthesis as 29,409 and 100,256,
* the outline and the core size,
* every timing and power figure that involves an SRAM, because the SRAM views
  are typical only,
* the SRAM power of 46.4 mW,
* the clock insertion and skew figures, until the trees are built and
  measured.

Only the partition has been measured on a routed database so far (pclk
insertion 210.9 ps at SS, static drop 0.21% of its share of 0.5%). The top's
figures are still flow estimates from its clock tree stage.
