Top closure: SRAM pair gap, narrower core, timing repair on the global routes
============================================================================

This pass rebuilt the top from its floorplan with the flow of commit e131bb5
on the RTL of commit 292fb91. The partition's layout did not change. Stage
figures come from the flow's logs under ``build/saar_pbm/logs``; sign-off
figures name their run.

What changed and why
--------------------

* The two routing markers that the router's 64 rounds and sign-off left
  (commit 4d1a243) were M4 spacing between the read-data pin ``rd_out[0]`` at
  the foot of the upper queue-entry SRAM of each stacked pair and the lower
  SRAM's M4 obstruction: both shapes are the macros', and the pairs abutted.
  The SRAMs of a pair now stand 0.48 um (ten M4 tracks) apart, the inner one
  reaching into the middle band's 1 um keep-out. ``make check-floorplan``
  judges the gap; on the abutted floorplan of commit ac7c964 it reported::

    FAIL u_qram0 stands 0.4 to 1 um above u_qram1: 0.000 um apart
    FAIL u_qram2 stands 0.4 to 1 um above u_qram3: 0.000 um apart

* The top started at 48.8% against 52% +/- 3. The core is 3.888 um narrower
  (240.192 um), the narrowest multiple of 0.432 um that keeps the east VDD bump
  column over the core. On this build's databases::

    PASS starting_utilization: 50.03% of 59353.9 um2 (cells 14245.2, SRAMs 15449.3 um2; target 52% +/- 3)
    INFO placed utilization 53.68% of 59353.9 um2 (cells 16094.9, taps 318.8, SRAMs 15449.3 um2), reported only
    PASS u_qram0 stands 0.4 to 1 um above u_qram1: 0.480 um apart
    floorplan check: all passed

  The check is back in ``make ci``.

* The SRAM clock pins are aimed 32 ps before the top registers instead of
  40 ps (late-derated reads, 33.6 ps), since the SRAMs' 52 ps spread on the
  routed top of commit 4d1a243 put the earliest of them 102.9 ps before the
  latest register at FF. At the tree stage of this build the SRAMs arrive at
  563.3 to 601.2 ps at SS against a register mean of 619.0 ps: each branch is
  trimmed in steps of one delay buffer (about 34 ps) to within 15 ps of its
  aim, and two of them (``u_retbuf.u_bank1_ram2`` at -55.7 ps,
  ``u_desc.u_dram3`` at -50.3 ps) ended outside that band, since the trim
  rounds and the root's last adjustment moved them after their last look.

* The top had no timing repair between its repair stage and its routed
  database, and each step lost ground (flow of commit ac7c964):

  ============== =========== =========== ===========================
  stage          setup SS    hold FF     electrical report lines
  ============== =========== =========== ===========================
  4_repair       -21.7 ps    -1.1 ps     104
  5_grt          -92.6 ps    -23.2 ps    314
  6_final        -136.0 ps   -14.1 ps    1,253
  ============== =========== =========== ===========================

  The top's global-route stage (``flow/saar_pbm/route_global.tcl``) now runs
  the shared stage and then repairs on the global routes in the functional
  constraints: slew with a 20% margin and load with 10%, hold at FF with a
  10 ps margin, then setup at SS with a 30 ps margin, with the changed nets
  routed incrementally.

Global route and its repair (flow of commit e131bb5)
----------------------------------------------------

The shared stage's global route left 14 overflows, in gcells at the
partitions' east pin edge (``egr_data`` on M4, capacity 3, use 4), where the
layout of commit ac7c964 had none. The stage's own lines::

  before SS setup worst -96.1 ps, total -5431.8 ps
  before FF hold worst -32.3 ps, total -1903.0 ps
  before slew violators 241
  [INFO RSZ-0038] Inserted 898 buffers in 610 nets.
  [INFO RSZ-0032] Inserted 878 hold buffers.
  [INFO RSZ-0045] Inserted 166 buffers, 1 to split loads.
  [INFO RSZ-0051] Resized 766 instances: 217 up, 0 up match, 0 down, 549 VT
  after SS setup worst -54.2 ps, total -199.9 ps
  after FF hold worst -5.1 ps, total -5.1 ps
  after setup violators 6
  after slew violators 2
  top cell area 17143.2 um2 (16893.9 before the repair on global routes)

The setup left is the matcher's slot count: ``u_retbuf.rsp_tag[0]`` through
the tag compare and a buffered broadcast of about 300 ps into
``u_match.array_count[0]``, 28 cells, with the launch register's clock at
654.8 ps and the capture register's at 563.2 ps. The global routes' estimate
of the mclk tree spreads the top registers over 119.3 ps at SS (585.2 to
704.5 ps), against 78.3 ps at the repair stage's placement estimate and 69.0 ps
in the extracted final database of commit ac7c964.

The detailed route started with the 14 overflows standing, since the router
had cleared 20 such overflows at the same edge on the frozen RTL.

Top ECO after detailed routing, tried again
-------------------------------------------

``make eco-top`` was run in a scratch folder on the routed top of commit
ac7c964 with the changed cells' abutting neighbours and the flavor-swapped
cells' nets rerouted as well. Its repair matched sign-off's figures before the
edits (setup -136.0 ps at SS, hold -14.1 ps at FF, 1,253 slew violators) and
changed 1,896 cells (475 hold buffers), swapped the flavor of 483 and found
1,057 abutting, 8,036 nets to reroute. The router's first pass left 46,500
violations (7,221 with the 2,806 nets of the first trial), its first round
3,207, and then it stopped with::

  [ERROR DRT-1231] Pin u_desc.g_port\[1\].u_gather.group_onehot_q\[4\]$_SDFF_PP0_/SI does not have access point

47 minutes in at 6 threads, on a cell that the ECO had not touched. The retry
starts the route from its first pass, so each such stop costs most of an
hour. The trial was stopped, the repair moved ahead of detailed routing, and
the ECO stage stays outside the chain to the final stage.

Detailed route and final stage
------------------------------

The router took 9 rounds to zero markers in 90 minutes at 14 threads (peak
34.5 GB), the first 75 minutes shared with a CI trial::

  [INFO DRT-0199]   Number of violations = 47998.
  [INFO DRT-0199]   Number of violations = 9534.
  [INFO DRT-0199]   Number of violations = 8283.
  [INFO DRT-0199]   Number of violations = 420.
  [INFO DRT-0199]   Number of violations = 31.
  [INFO DRT-0199]   Number of violations = 7.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.

The final stage read the extracted wires: setup -96.3 ps, -0.38 ns at SS,
hold -22.4 ps, 156 slew lines in its electrical report (1,253 on the layout
of commit ac7c964). The top registers' clock arrivals at SS spread from 567.6
to 699.2 ps (mean 615.0 ps), against 572.8 to 641.8 ps on the layout of
commit ac7c964. The 284 registers after 670 ps are all in one gather buffer,
``u_desc.g_port[3].u_gather.g_slot[1]``, behind its clock gate; the tree
stage had placed every top register within 647.2 ps by its placement
estimate, and the global routes' estimate had already read 704.3 ps there.

Sign-off and own checks
-----------------------

Whole sign-off run on commit e131bb5 (``signoff run signoff/saar_pbm.toml -j
12 --record``, 93 minutes): SIGNOFF FAIL as run, 25 checks pass; routing
failed only on its pending row, since removed; slack, electrical and goals
stay open::

  SIGNOFF FAIL saar_pbm (not signed off): 25 passed; failed: routing; open: slack, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record


================================ =================== ====================
item                             commit 4d1a243      commit e131bb5
================================ =================== ====================
routing markers                  2                   0
DRC, LVS                         clean               clean
IR drop VDD / VSS                1.74% / 1.72%       1.73% / 1.62%
setup func SS                    -136.0 ps, 517      -96.3 ps, 37
                                 endpoints, -21.1 ns endpoints, -0.38 ns
hold func FF / TT / SS           -14.1 / -6.2 /      -21.7 / -9.0 / +2.9
                                 -7.3 ps             ps
shift output hold SS             -184.2 ps           -187.0 ps (1,168)
slew over 320 ps SS / TT / FF    1,234 / 103 / 81    156 / 4 / 0
mclk window SS / FF (own check)  99.6 / 102.9 ps     124.2 / 106.8 ps
mclk mean SS (own check)         586.1 ps            597.3 ps
starting utilization, top        48.8%               50.0%
================================ =================== ====================

The setup left is the matcher's slot-count read (above); the hold misses
and the window's late end are the late gated branch. Flat timing
(``checks/flat_timing.tcl``) reads the same: setup -96.3 ps (66 endpoints),
hold -21.7 ps at FF, -193.6 ps in shift at SS. The own checks gray_skew,
scan_shift (10 of 10 chains, 64 of 64 lockups), x_after_reset (0 of 25),
hold_buffers (4.29% / 1.40%), slvt_share (2.87% / 8.34%) and floorplan_use
(58.0% / 50.0%) pass on the final databases of this build.

The late branch, traced in the final database: the clock gate
``u_desc.g_port[3].u_gather.g_slot[1].u_high_gate.u_icg`` stands at (123.3,
237.1) um, beside the top tree's leaf that it hangs from, about 50 um north of
its registers (x 103 to 118 um, y 185 to 200 um). The subtree that the tree
builder put under it starts with a buffer whose net spans 9.2 x 60.5 um, then
one of 46.1 x 42.7 um, before its leaves. Placing each clock gate among its
registers before the tree is built is the next step. A scratch script that
moved each of the top's 21 clock gates to the centre of the registers that it
drives found 20 of them more than 20 um away in this build's placed database;
the clock tree built after that move did not finish (the scratch folder lacked
its report folder), so the effect was not measured.
