Top setup by cause, and the top taken to GDS
============================================

The top's setup was far from met after its tree (-320 ps, -587 ns at the repair
stage of commit cf93fa1) and at global route (-450 ps, -864 ns). This record
gives the causes found in that database, the RTL changes that they called for,
the figures before and after, and the state in which the top reached its final
stage. Stage figures are the flow's own reports under ``build/LEVEL/reports``
and ``build/LEVEL/logs``; sign-off figures name their run in the run table.

Setup after the tree, by cause
------------------------------

The repair-stage database of commit cf93fa1 (``4_repair.odb``) was timed again
in a scratch session with the flow's constraints, the clocks propagated,
``scan_en`` held at 0 and wires estimated from the placement, and the violating
endpoints were grouped by the register that starts their worst path. 4,464
endpoints missed; the five groups below held most of the total:

================================== ============ ===================================================
start of the worst paths           worst, ends  cause and fix (commit 17aed3d)
================================== ============ ===================================================
``u_fanout.take_slot``             -284 ps,     the take's slot went through the window compare and
                                   1,533        the 512-entry decode into the slot counts' 1,536
                                                enables: the writes are registered first, and the
                                                read a cycle ahead forwards them until they land
``mclk_reset_n``                   -305 ps,     one register fed over 4,000 registers and the four
                                   748          partitions' pins, and repair strung a 30-buffer
                                                chain along them (-450 ps into ``u_port0``): each
                                                top unit, each gather buffer and reference-count
                                                bank, each partition and the ring node registers
                                                ``mrst_n`` itself, kept apart in synthesis (the
                                                latency stays one cycle)
``u_portN/egr_drain``              -320 ps,     the drain flag leaves the partition late in the
                                   123          cycle and steered the fan-out's choice and the
                                                read address behind it: the fan-out registers it,
                                                as the matcher already did
``u_fanout.beat_low``              -300 ps,     one register selected all 256 bits of an egress
                                   21           word and the gate's enable: eight kept copies,
                                                32 bits each
``u_desc...slot_full_q`` and other  -266 ps and  logic depth inside the descriptor manager and the
descriptor-manager registers       less         scheduler: not changed in this pass
================================== ============ ===================================================

The testbench passes on the new RTL (20 of 20 items), as do coverage and the
mutants (``signoff run signoff/saar_pbm.toml --only lock,design,bench,coverage,mutants``).

Effect by stage
---------------

Same flow, same constraints and the same partition views (the partition's
repair stage), before and after the RTL change:

================= ========================= =========================
top stage         commit cf93fa1 / a56b0c8  commit 17aed3d
================= ========================= =========================
placement         -240 ps, -410.5 ns,       -62.4 ps, -0.12 ns, one
                  3,754 endpoints after     endpoint after setup
                  setup repair              repair (``mc_cmd_valid``)
repair (tree)     -319.8 ps, -587.0 ns;     -196.5 ps, -27.2 ns;
                  2,059 hold buffers        1,430 hold buffers
global route      -450.3 ps, -863.9 ns;     -246.0 ps, -74.7 ns;
                  269 overflows             238 overflows
================= ========================= =========================

The top still has no setup repair after its tree (``TOP_SKIP_SETUP_REPAIR``).
A scratch run of the repair stage with it, on commit 17aed3d's database and two
threads, found 925 endpoints (-202.7 ps) and had not finished its first round
after 28 minutes; it was stopped.

What stands at global route
---------------------------

* ``scan_out[6]`` and the other scan outputs in func: the chain ends in the
  partition, as the plan orders it, and the partition's ``scan_out`` uses its
  whole 500 ps budget, so the top's wire to its port and the port's own 500 ps
  do not fit (-246 ps). A tighter ``scan_out`` budget inside the partition is
  the fix to try.
* ``u_portN/ing_valid`` into the gather buffers' clock-gate enables (-219 ps):
  the partition's half of the cycle and the gate's 65 ps setup leave the top's
  decode too little.
* ``u_fanout.drain_q`` to the return buffer's SRAM address (-140 ps): the
  choice of the port and the slot multiplexer ahead of the SRAM pins.

Detailed routing
----------------

The top's first detailed-routing pass took 28 minutes (8 threads) and left
60,038 markers; its first round of repair then went at about half an hour a
round. The top's router now stops after the first pass and one round
(``TOP_DROUTE_END_ITER`` in the ``Makefile``), so that its final stage, GDS and
sign-off run judge the markers left; the partition keeps the router's 64
rounds. On commit 41c76eb that took 93 minutes beside other runs and left
13,936 markers (``build/saar_pbm/reports/5_route_drc.rpt``, counted by rule,
layer and 20 um square):

* rules: end-of-line keep-out 6,912, metal spacing 2,511, shorts 1,782,
  end-of-line spacing 1,593, cut spacing 514, recheck 557, cut shorts 67;
* layers: M2 6,956, M3 4,330, M4 1,704, the rest 946;
* place: all in the top's own logic east of the partitions, x from 100 to
  200 um and y from 80 to 260 um; the worst 20 um square (x 100 to 120, y 180
  to 200) holds 1,255. The placement density there is 60 to 80% of the free
  area in 5 um bins (``build/saar_pbm/reports/6_final.summary.rpt``).

The top's placement density target (0.65) and the global router's 15% margin
on M2 to M7 leave M2 and M3 too full in that band for the detailed router; a
lower density there, or more of M2 and M3 held back at global route, is what
the next pass has to try, judged at global route.

The final stage (fill, extraction with via resistance, both corners) then read
setup -40.6 ps (one endpoint) and hold -57.0 ps on the routed wires, against
-246.0 ps and -21.7 ps estimated at global route.

The partition's ECO
-------------------

The partition's ECO had repaired hold with a 6 ps margin and then routed every
signal again: its MAC inputs came out 10.5 ps short in the final stage and
17.8 ps short in sign-off (commit a56b0c8). A 20 ps margin on every path asked
for more than 3,400 delay cells and stopped the repair (RSZ-0060, commit
84487aa). The MAC inputs now get 15 ps more for the repair only (commit
4d7bddd), and design rules are repaired again after hold.

Sign-off runs
-------------

``signoff run signoff/pbm_port.toml --record`` on commit 41c76eb (the partition
of the ECO with the MAC inputs' own margin): SIGNOFF OPEN, 24 checks pass. The
MAC inputs now meet hold (-17.8 ps before). Open: setup -0.8 ps at SS (2
endpoints, ``u_queue.pop_queue`` to ``queue_head``), hold -4.8 ps func at FF
(8 ``egr_data`` inputs into egress FIFO entries on gated clocks), -4.7 ps shift
at FF (4 SI hops), shift output hold -11.8 ps at FF (5 ``rring_out_data``
ports), and 47 pins over the 320 ps slew limit (worst 420.3 ps), at chains of
HB delay cells. The flow's repair of design rules after hold repair did not see
them over the limit before the reroute.

``signoff run signoff/saar_pbm.toml --record`` on commit 742595a (the top of
commit 41c76eb): run whole in both modes at SS, TT and FF. It passes lock,
placement, design, grid, structure, bench, crossings, coverage, macros,
gatesim (24 of 24), parasitics, corners, mutants and power, and fails on:

* routing (the markers above), DRC (13 of 16 rule groups, in the same band),
  LVS (970 shorts, VDD to VSS among them);
* IR drop: VDD 4.94% and VSS 11.76% against 2.5% on a grid with those shorts;
* slack: setup -216.9 ps func at SS (1,906 endpoints; worst
  ``u_retbuf.rd_bank`` to the fan-out's egress words), hold -25.1 ps func at FF
  (782 endpoints, the partitions' ``ing_data`` into the gather buffers), shift
  output hold -280.9 ps at the 1,168 MAC outputs;
* electrical: 1,476 pins over the slew limit at SS, and the 2,340 MAC ports,
  which meet the partitions with no buffer between;
* equiv: the partitions' ``scan_in`` pins, which the stitched chains drive;
* rtl: 966 registers whose next state differs from the RTL, with 66 RTL
  registers that synthesis merged left without a partner. The gate-level bench
  passes and the comparison with the synthesised netlist holds for every
  register; the cause is not settled.

The verdict is SIGNOFF FAIL (15 checks pass). sdc, exceptions, constrained and
clocks did not judge: their audit session at func SS (one thread on the
240,000-instance flat layout) had not finished after 60 minutes at the default
patience of 3; ``signoff/saar_pbm.toml`` now sets patience 8, not yet run. The
levels check is open on the partition's own open run. The top's figures
(power 131.25 mW at TT with the workload's activity, 98,573 synthesised cells,
wire length 1.57 m) stand in ``signoff.csv``.

Own checks
----------

Run as ``make own-checks`` runs them, on the final databases and netlists of
commit 41c76eb and the sign-off runs' netlists and parasitics: Gray skew
(57.6 ps, 155.2 ps at SS), hold buffers (3.81% and 0.89%), SLVT share (2.84%
and 6.29%) and unknown control outputs after reset (0 of 25) pass. Open: flat
timing (setup -301.1 ps func at SS, hold -220.4 ps shift at SS), the mclk
window (110.1 ps at SS over 100; mean 593.0 ps, SRAMs 42.5 ps early),
utilization (66.8% and 55.9%) and scan shift: repair resized six lockup latches
from DLLx1 to DLLx2, one in the partition and five at the top, and the check
holds every lockup to DLLx1. The flat check's shift sessions first stopped on
the partition's false path to its scan flops' D inputs, which names design
objects; the top's shift constraints hold the same line on all scan flops of
the hierarchy, so the check now takes it as covered (a scratch probe of the two
helper procedures gave 1 for that line and 0 for a variable not gathered
through the hierarchy and for a line with no variable).
