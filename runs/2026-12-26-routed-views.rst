Routed partition views, merged registers and the top's congestion
=================================================================

The top's sign-off run on commit 742595a missed hold at FF by 25 ps at the
partitions' ``ing_data`` outputs, measured an mclk window of 110 ps, and its RTL
comparison left 966 registers unproved. This pass found a common cause for the
first two and a design-side cause for the third, and moved the top's logic and
port buffers to relieve its routing. Stage figures come from the flow's reports
under ``build/LEVEL/reports``; sign-off figures name their run in the run table.

Partition views written before routing
--------------------------------------

The top was placed, balanced and repaired against the partition's views written
from its repair stage (``4_repair``), where the partition's clock tree and wires
are estimates. Written again from the routed partition (commit 41c76eb), the
same views gave:

======================== ============== ============== ============== ==============
figure                   repaired, SS   routed, SS     repaired, FF   routed, FF
======================== ============== ============== ============== ==============
mclk mean insertion      210.0 ps       160.2 ps       109.0 ps       81.2 ps
``ing_data[0]`` out      373.2 ps       265.5 ps       200.4 ps       144.1 ps
``ing_valid`` out        512.4 ps       275.7 ps       272.4 ps       152.2 ps
``scan_out[0]`` out      494.3 ps       253.9 ps       264.9 ps       140.3 ps
======================== ============== ============== ============== ==============

The top balanced its tree to the partitions' registers 50 ps later than they
are, and repaired hold on the partitions' outputs 56 ps later than they
arrive, which matches the 25 ps hold miss at FF and the 110 ps mclk window in
sign-off. The ``ing_valid`` class of setup misses at the top's global route
(-219 ps into the gather buffers' clock-gate enables) was mostly the same
error. The top now plans against views written from the routed partition
(``TOP_PLAN_STAGE = 5_route``), which the partition's ECO changes only by its
hold buffers, and its final stage and sign-off read the final views. A build
for the landing checks still writes them from the repair stage.

Correction, from ``2026-12-26-extraction-and-setup.rst``: the routed columns
above were written without wires. The views extracted the routed partition but
never read the extraction into the timer, so they timed pin loads only; read
back as a SPEF, the routed partition's mclk insertion is 217.8 ps at SS.

Registers that synthesis merged
-------------------------------

The RTL comparison pairs the RTL's registers with the netlist's by name. Seven
RTL registers had an equal twin that synthesis kept instead, or were constant,
and every register whose next state reads them could not be proved:

============================================= ====================================================
RTL register                                  what synthesis did, and what failed with it
============================================= ====================================================
gather ``open_slot_q``, ``close_slot_q``      merged into ``reserve_slot_q``; ``record_closed_q``,
                                              ``record_bad_q``, ``record_length_q``,
                                              ``record_bytes_q``
gather ``record_*_q`` arrays                  inferred as memories with an unnamed copy of
                                              ``record_head_q`` in their read ports; the commit
                                              registers downstream
matcher ``free_slot``                         merged into ``take_wr_slot``; the 512-bit free map
matcher ``spare_slot[1][0]``                  constant 1; the slot fields downstream
fan-out ``front_same``                        each pair held twice and a constant diagonal;
                                              ``rd_en``, hence the return buffer's SRAM ``ce_in``
descriptor manager ``drop_q``                 merged into ``drop_free_valid_q``
reference count bank 3 ``ram_wdata[8]``       merged into bit 9
============================================= ====================================================

Each is now written once in the RTL (commit 9121d34). The old and new RTL were
proved equal unit by unit with Yosys ``equiv_induct`` (see the later record
``2026-12-26-extraction-and-setup.rst`` on what such a proof shows for the
gather), and the top's bench,
coverage and mutants pass. The partitions' ``scan_in`` pins, which the stitched
chains drive from the top's lockup latches, are now ANDed with ``scan_en`` in the
RTL and in the stitched netlist, so both hold them at 0 in ``func``.

The top's floorplan
-------------------

* MAC port buffers: sign-off's port-buffer item failed on 2,340 MAC ports,
  joined straight to the partitions since no rows stood west of them. The
  partitions now stand behind a 4.32 um strip of rows; the core is 244.08 x
  386.64 um with 10.8 um channels.
* Placement density 0.55 in place of 0.65, and 40% of M2 and 30% of M3 held back
  at global route in place of 15%.

Results
-------

Top stages of commit 26defcd (flow reports, slow corner, both modes loaded):

============== ============================= =============================
top stage      commit 17aed3d, 4_repair      this pass, routed partition
               views, density 0.65           views, density 0.55, strip
============== ============================= =============================
placement      -62.4 ps, -0.12 ns            -62.4 ps, -0.17 ns, 52.3%
repair (tree)  -196.5 ps, -27.2 ns           -105.4 ps, -17.5 ns
global route   -246.0 ps, -74.7 ns,          -147.2 ps, -64.7 ns,
               238 overflows                 285 overflows
first routing  48,172 markers                32,763 markers
pass
first round    13,936 markers                8,151 markers
============== ============================= =============================

The global route's overflow now sits between x 100 and 120 um and y 80 and
180 um (233 of 245 reported gcells, horizontal, 193 on M6): the partitions'
east-edge signals cross the stream-bus channel and the column of queue-entry
SRAMs, which block M1 to M4, so they climb to M6 there. The detailed router's
markers are spread over the logic band between x 100 and 220 um.

Sign-off runs on commit d7f332e (``signoff run ... --record``):

* Partition: SIGNOFF OPEN, 24 checks pass. The ECO's reroute had left 33 slew
  pins (worst 346.2 ps) and one scan hop 1.6 ps short of hold at FF; after the
  fix stage (``flow/eco_fix.tcl``: 34 buffers and 5 resizes for slew, 180 delay
  cells for hold, the block routed again) hold meets (+7.1 ps at FF), two of
  the new delay cells stand 14 ps over the slew limit, and one clock-gate
  enable (``ing_ready`` to ``u_ing_gate``) misses setup by 10.1 ps. The stage
  now repairs slew again after hold and setup with a 10 ps margin.
* Partition, fix stage of commit 7870def (slew repaired again after hold,
  setup with a 10 ps margin; 236 cells new or resized, the block routed again
  to 0 markers): setup +13.4 ps at SS and hold +5.9 ps at FF meet, and 24
  checks pass; four pins stand up to 423.7 ps of slew behind chains of the new
  delay cells, which the reroute lengthened after the slew repair had met them.
  The top's final stage, sign-off run and own checks were not run again on this
  partition.
* Top: equivalence and the RTL comparison pass (73 of 61,932 compare points
  rest on random cycles), as do the port buffers, scan and the other structural
  checks. Setup -218.4 ps at SS (1,530 endpoints), worst from a gather buffer's
  ``read_slot_q`` into the scheduler's ``mc_cmd_wdata``; LVS finds 413 shorts
  (970 before), and IR drop reads 4.39% (VDD) and 10.88% (VSS) at the
  return-buffer corners.

The top's constraint audits finished this time (patience 8; the functional
audit took about 85 minutes on one thread) and sdc, constrained and exceptions
meet. The clocks check finds one mclk port register 52.0 ps from the mean
(limit 50) and three clock pins at 143.5 ps of slew at TT around
``u_ring.rring_out_valid``. The levels check found no partition run that had
judged the partition's GDS, although the partition's run of the same commit
judged a GDS of the same SHA-256; this is not resolved.

Own checks (``make own-checks`` commands): scan shift passes (10 of 10 chains,
64 lockups), as do the Gray skew (25.7 ps at SS), hold buffers (4.30% and
1.52%), SLVT share and the X check. Flat timing reads -394.3 ps of setup: the
partition's ``ing_valid`` output stage (an INVx1 and a BUFx4 into 28 fF of top
wire) and a chain of ten slew buffers at the top into the gather's
``record_mask_q``, which setup repair after the tree would rebuild.

The clock-tree check finds the top's registers at 590.3 ps but the
partitions' at 660 to 682 ps (flat, SS), a window of 156.9 ps against 100:
the balance at the tree stage expected the partitions' registers within 2 ps
of the top's from the partition pins' arrival and the routed partition view's
insertion (160.3 ps), so the gap lies in the routed branches to the partition
pins and in the partition's insertion under the top's drive; it was not traced
in this pass. The views written from the repaired partition (210 ps) had
happened to lie closer.

What was not run or not settled: setup repair after the top's tree (a trial
on this pass's repair database moved about one cell every two seconds at two
threads and oscillated at the return buffer's SRAM enable), the router's later
rounds at the top, and the IR drop at the return-buffer corners.
