Saar-PBM runs
=============

Timing is the flow's own stage report with the constraints' 5% OCV and
uncertainty: setup at SS, hold at the worse of SS and FF. Up to placement the
clocks are ideal and hold says little; from the tree on they are propagated.
Parasitics are the placement estimate, then the global route's, then RC
extraction of the routed wires; the final rows before commit 46f779e extracted
the wires but never read them into the timer, so they timed pin loads only
(``2026-12-26-extraction-and-setup.rst``). The flow's constraints load both modes on the
same roots. Area is the standard-cell area of the level's own cells, without
macros, partitions and fill. The records beside this table give the paths,
causes and fixes. ``signoff.csv`` holds sign-off's main figures of the
last whole runs of both levels, written by ``signoff run ... --record`` and
compared by its check ``record``; the README names their commits.

.. list-table::
   :header-rows: 1

   * - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 9a281bd
     - pbm_port
     - placement
     - -185
     - n/a
     - -9.6
     - not run
     - not run
     - 4,746
     - first placement (mrst_n)
   * - 9a281bd
     - saar_pbm
     - placement
     - -810
     - -828
     - -6.6
     - not run
     - not run
     - 15,100
     - first placement (mrst_n)
   * - 2c1deff
     - saar_pbm
     - placement
     - -183
     - -178
     - -8.9
     - not run
     - not run
     - 15,087
     - first placement (slot release)
   * - ee068cd
     - saar_pbm
     - placement
     - -152
     - -20
     - -8.8
     - not run
     - not run
     - 14,538
     - first placement (write-data select)
   * - ee068cd
     - pbm_port
     - placement
     - +77
     - 0
     - -9.5
     - not run
     - not run
     - 4,740
     - first placement
   * - 3dc5017
     - pbm_port
     - placement
     - +79.5
     - 0
     - -9.5
     - not run
     - not run
     - 4,739
     - first placement
   * - 3dc5017
     - saar_pbm
     - placement
     - +11.5
     - 0
     - -8.9
     - not run
     - not run
     - 14,635
     - first placement
   * - cf07de4
     - pbm_port
     - tree, scan, repair
     - +3.8
     - 0
     - +1.2
     - not run
     - not run
     - 5,130
     - first routing
   * - cf07de4
     - pbm_port
     - global route
     - -7.6
     - -0.010
     - -32.8
     - 0
     - not run
     - 5,130
     - first routing
   * - cf07de4
     - pbm_port
     - routed
     - +102.2
     - 0
     - -14.3
     - 0
     - 0 markers
     - 5,130
     - first routing
   * - a56b0c8
     - pbm_port
     - repair
     - +5.6
     - 0
     - +1.0
     - not run
     - not run
     - 5,385
     - top routing (HB hold cells)
   * - a56b0c8
     - pbm_port
     - final (after ECO)
     - +96.4
     - 0
     - -10.5
     - 0
     - 0 markers
     - 5,429
     - top routing (sign-off +1.8 and -17.8)
   * - cf93fa1
     - saar_pbm
     - placement
     - -240.0
     - -410.5
     - +21.2
     - not run
     - not run
     - 15,991
     - top routing
   * - cf93fa1
     - saar_pbm
     - repair
     - -319.8
     - -587.0
     - -0.7
     - not run
     - not run
     - 16,759
     - top routing
   * - a56b0c8
     - saar_pbm
     - global route
     - -450.3
     - -863.9
     - -45.0
     - 269
     - not run
     - 16,643
     - top routing
   * - 17aed3d
     - saar_pbm
     - placement
     - -62.4
     - -0.1
     - +21.9
     - not run
     - not run
     - 15,945
     - top setup
   * - 17aed3d
     - saar_pbm
     - repair
     - -196.5
     - -27.2
     - +3.8
     - not run
     - not run
     - 16,638
     - top setup
   * - 17aed3d
     - saar_pbm
     - global route
     - -246.0
     - -74.7
     - -21.7
     - 238
     - not run
     - 16,470
     - top setup
   * - 41c76eb
     - saar_pbm
     - final (routed, markers left)
     - -40.6
     - -0.04
     - -57.0
     - 238
     - 13,936 markers
     - 16,470
     - top setup (sign-off -216.9)
   * - 41c76eb
     - pbm_port
     - final (after ECO)
     - +96.4
     - 0
     - -10.5
     - 0
     - 0 markers
     - 5,445
     - top setup (sign-off -0.8 and -11.8)
   * - 26defcd
     - pbm_port
     - repair
     - +4.6
     - 0
     - +4.0
     - not run
     - not run
     - 5,396
     - routed views
   * - 26defcd
     - saar_pbm
     - placement
     - -62.4
     - -0.2
     - +21.2
     - not run
     - not run
     - 16,039
     - routed views
   * - 26defcd
     - saar_pbm
     - repair
     - -105.4
     - -17.5
     - -4.8
     - not run
     - not run
     - 16,887
     - routed views
   * - 26defcd
     - saar_pbm
     - global route
     - -147.2
     - -64.7
     - -43.9
     - 285
     - not run
     - 16,981
     - routed views
   * - d7f332e
     - saar_pbm
     - final (routed, markers left)
     - -40.3
     - -0.04
     - -119.8
     - 285
     - 8,151 markers
     - 16,981
     - routed views (sign-off -218.4)
   * - 3eb3a46
     - saar_pbm
     - setup stage (SS, func)
     - -64.0
     - -0.36
     - n/a
     - not run
     - not run
     - n/a
     - extraction and setup
   * - 3eb3a46
     - saar_pbm
     - repair
     - -65.3
     - -0.17
     - +2.4
     - not run
     - not run
     - 16,911
     - extraction and setup
   * - 3eb3a46
     - saar_pbm
     - global route
     - -110.6
     - -7.2
     - -27.6
     - 443
     - not run
     - 17,003
     - extraction and setup
   * - 3eb3a46
     - saar_pbm
     - final (routed, markers left, wires read)
     - -161.5
     - -15.1
     - -33.7
     - 443
     - 8,385 markers
     - 17,003
     - extraction and setup (sign-off -161.5)
   * - f7386c5
     - pbm_port
     - final (fix stage, wires read)
     - +17.4
     - 0
     - +6.2
     - 0
     - 0 markers
     - 5,489
     - extraction and setup (sign-off +17.3 and +6.2)
   * - de59463
     - pbm_port
     - final (slew ECO, wires read)
     - +16.5
     - 0
     - +4.9
     - 0
     - 0 markers
     - 5,489
     - slew ECO and frozen top (sign-off +16.5 and +6.2)
   * - de59463
     - saar_pbm
     - repair (frozen RTL)
     - -64.2
     - -0.27
     - -8.5
     - not run
     - not run
     - 16,883
     - slew ECO and frozen top
   * - de59463
     - saar_pbm
     - global route
     - -67.6
     - -8.6
     - -30.3
     - 120
     - not run
     - 16,959
     - slew ECO and frozen top
   * - de59463
     - saar_pbm
     - final (routed three rounds, markers left, wires read)
     - -109.2
     - -21.5
     - -31.9
     - 120
     - 234 markers
     - 16,959
     - slew ECO and frozen top (sign-off -109.2)
   * - ac7c964
     - saar_pbm
     - repair (RTL 292fb91, queue-entry SRAMs at the row ends)
     - -21.7
     - -0.12
     - -1.1
     - not run
     - not run
     - not read
     - closure floorplan
   * - ac7c964
     - saar_pbm
     - global route
     - -92.6
     - -8.7
     - -23.2
     - 0
     - not run
     - not read
     - closure floorplan
   * - ac7c964
     - saar_pbm
     - final (routed 64 rounds, wires read)
     - -136.0
     - -21.1
     - -14.1
     - 0
     - 2 markers
     - not read
     - closure floorplan (sign-off -136.0)
   * - e131bb5
     - saar_pbm
     - placement (core 240.192 um wide, queue-entry pairs 0.48 um apart)
     - -37.3
     - -0.51
     - 21.2
     - not run
     - not run
     - 16,095
     - global-route repair
   * - e131bb5
     - saar_pbm
     - repair
     - -25.1
     - -0.08
     - 3.3
     - not run
     - not run
     - 16,834
     - global-route repair
   * - e131bb5
     - saar_pbm
     - global route, before its timing repair
     - -96.1
     - -5.4
     - -32.3
     - 14
     - not run
     - 16,894
     - global-route repair
   * - e131bb5
     - saar_pbm
     - global route, after its timing repair
     - -54.2
     - -0.20
     - -5.1
     - 14 (first pass)
     - not run
     - 17,143
     - global-route repair
   * - e131bb5
     - saar_pbm
     - final (routed 9 rounds to 0 markers, wires read)
     - -96.3
     - -0.38
     - -22.4
     - 14 (first pass)
     - 0 markers
     - 17,143
     - global-route repair (sign-off -96.3)
   * - ae15d83
     - saar_pbm
     - placement (matcher counts, clock gates among their registers)
     - -34.9
     - -0.27
     - 24.6
     - not run
     - not run
     - 17,081
     - matcher and gates
   * - ae15d83
     - saar_pbm
     - repair
     - -72.3
     - -0.39
     - 2.0
     - not run
     - not run
     - 17,871
     - matcher and gates
   * - ae15d83
     - saar_pbm
     - global route, before its timing repair (layer capacitance scaled)
     - -139.7
     - -14.2
     - -30.5
     - 0
     - not run
     - 17,952
     - matcher and gates
   * - ae15d83
     - saar_pbm
     - global route, after its timing repair
     - -95.9
     - -0.83
     - -6.6
     - 0
     - not run
     - 18,309
     - matcher and gates
   * - ae15d83
     - saar_pbm
     - final (routed 8 rounds to 0 markers, wires read)
     - -90.0
     - -0.85
     - -33.5
     - 0
     - 0 markers
     - 18,309
     - matcher and gates (sign-off -90.0)
   * - 024f253
     - saar_pbm
     - placement (read queue, front-slot select copies)
     - -5.5
     - -0.05
     - 21.9
     - not run
     - not run
     - 17,356
     - read queue and select copies
   * - 024f253
     - saar_pbm
     - repair
     - +20.7
     - 0
     - -0.1
     - not run
     - not run
     - 18,175
     - read queue and select copies
   * - 024f253
     - saar_pbm
     - global route, before its timing repair (layer capacitance scaled)
     - -71.2
     - -13.4
     - -26.7
     - 12
     - not run
     - 18,231
     - read queue and select copies
   * - 024f253
     - saar_pbm
     - global route, after its timing repair
     - -5.6
     - -0.03
     - +1.9
     - 12 (first pass)
     - not run
     - 18,596
     - read queue and select copies
   * - 024f253
     - saar_pbm
     - final (routed 8 rounds to 0 markers, wires read)
     - -8.4
     - -0.04
     - -23.5
     - 12 (first pass)
     - 0 markers
     - 18,596
     - read queue and select copies (sign-off -8.8)
   * - 2c502ca
     - saar_pbm
     - placement (RTL of 9b6b49c)
     - -9.8
     - -0.06
     - +23.6
     - not run
     - not run
     - 17,702
     - routed ECO and port order
   * - 2c502ca
     - saar_pbm
     - repair
     - -10.6
     - -0.05
     - +8.1
     - not run
     - not run
     - 18,575
     - routed ECO and port order
   * - 2c502ca
     - saar_pbm
     - global route, after its timing repair
     - -23.0
     - -0.81
     - -14.6
     - 5
     - not run
     - 19,834
     - routed ECO and port order
   * - 2c502ca
     - saar_pbm
     - final, after the routed ECO (routed 8 rounds to 0 markers, ECO 3 attempts to 0)
     - -20.3
     - -0.39
     - -23.1
     - 5 (first pass)
     - 0 markers
     - 19,851
     - routed ECO and port order (sign-off -20.5)

   * - c1ff9e0
     - pbm_port
     - placement (RTL of commit 2759e6b, core 80.784 x 87.48 um)
     - +30.9
     - 0.00
     - +26.8
     - not run
     - not run
     - 4,326
     - freeze and routed ECO rounds
   * - c1ff9e0
     - pbm_port
     - repair
     - +2.9
     - 0.00
     - +3.6
     - not run
     - not run
     - 4,687
     - freeze and routed ECO rounds
   * - c1ff9e0
     - pbm_port
     - global route
     - -12.9
     - -0.07
     - -14.1
     - 0
     - not run
     - 4,687
     - freeze and routed ECO rounds
   * - c1ff9e0
     - pbm_port
     - final, after two routed ECO rounds (routed 7 rounds to 0 markers; ECO rounds 8 and 4 rounds to 0)
     - +9.1
     - 0.00
     - +7.3
     - 0
     - 0 markers
     - 4,754
     - freeze and routed ECO rounds (sign-off +6.3 and +7.4, PASS)

   * - d40a799
     - saar_pbm
     - placement (RTL of commit 2759e6b, core 230.256 x 386.64 um)
     - -22.1
     - -1.06
     - +20.9
     - not run
     - not run
     - 18,109
     - freeze and routed ECO rounds
   * - d40a799
     - saar_pbm
     - setup stage, after its repair, the clock lag and a second repair
     - -42.2
     - -1.15
     - not read
     - not run
     - not run
     - not read
     - freeze and routed ECO rounds

   * - d9bc58d
     - pbm_port
     - placement (RTL of commit d9bc58d, the same at 2d3c60a)
     - +4.0
     - 0.00
     - +26.8
     - not run
     - not run
     - 4,324
     - late load and response hold
   * - d9bc58d
     - pbm_port
     - repair
     - +1.9
     - 0.00
     - +4.0
     - not run
     - not run
     - 4,693
     - late load and response hold
   * - d9bc58d
     - pbm_port
     - global route
     - -43.2
     - -0.40
     - -6.3
     - 0
     - not run
     - 4,693
     - late load and response hold
   * - d9bc58d
     - pbm_port
     - final, after two routed ECO rounds (routed to 0 violations; first ECO round clean in its second attempt after DRT-1231)
     - +5.8
     - 0.00
     - +4.5
     - 0
     - 0 markers
     - 4,755
     - late load and response hold (sign-off +5.8 and +4.6, PASS)

   * - d9bc58d
     - saar_pbm
     - placement, untimed after GPL-0307 (RTL of commit d9bc58d)
     - -73.3
     - -24.83
     - +22.7
     - not run
     - not run
     - not read
     - late load and response hold
   * - d9bc58d
     - saar_pbm
     - setup stage, after its repair, the clock lag and a second repair
     - -42.6
     - -2.07
     - not read
     - not run
     - not run
     - not read
     - late load and response hold
   * - 096627e
     - saar_pbm
     - placement (RTL of commit 2d3c60a)
     - -56.9
     - -1.71
     - +23.3
     - not run
     - not run
     - 18,551
     - late load and response hold
   * - 096627e
     - saar_pbm
     - setup stage, after its repair and a second repair (no register left for the lag)
     - +4.1
     - not read
     - not read
     - not run
     - not run
     - not read
     - late load and response hold
   * - 096627e
     - saar_pbm
     - repair (hold repair stopped at -33.7 ps into ``u_sched.mc_cmd_wdata``)
     - -0.6
     - 0.00
     - -34.1
     - not run
     - not run
     - 19,663
     - late load and response hold
   * - c924507
     - saar_pbm
     - placement, rebuilt from an empty build folder (same as 096627e)
     - -56.9
     - -1.71
     - +23.3
     - not run
     - not run
     - not read
     - top rebuild and two slow MACs
   * - c924507
     - saar_pbm
     - hold repair alone on the tree's database, scratch session (setup -192.7 ps left)
     - not read
     - not read
     - +10.0
     - not run
     - not run
     - not read
     - top rebuild and two slow MACs

The first two rows exclude paths from ``scan_en``, which the flow constraints
then timed at mclk speed although both sign-off modes hold it constant. The
3dc5017 top row, read again in the ``func`` constraints alone, gives +12.0 ps at the
top (worst path ``u_desc`` reference-count cache to ``enq_space_q``). The
partition's final row is the flow's own report; sign-off's figures of the same
database (``signoff.csv``, commit a56b0c8) are +1.8 ps of setup and -17.8 ps of
hold; on commit 41c76eb sign-off reads -0.8 ps and -11.8 ps. The top's final
row is the flow's extraction of a layout whose router ran its first pass and
one round only; sign-off's run of it (commit 742595a) reads -216.9 ps of setup
at SS, and flat timing reads -301.1 ps.

Records
-------

* ``2026-12-25-bench-bring-up.rst``: testbench faults, scheduler order,
  mutants and coverage.
* ``2026-12-25-first-placement.rst``: cell counts, outline, worst paths and
  their fixes.
* ``2026-12-25-first-routing.rst``: clock trees, scan order, routing
  congestion, the FIFO reset found by the four-state check, and why the top
  is not routed yet.
* ``2026-12-25-top-routing.rst``: the top's hold by cause, the clock-wire
  estimate, the partition's hold buffers and HB cells, the top's placement
  and the MAC nets that overflowed its global route.
* ``2026-12-26-top-setup.rst``: the top's setup by cause and the RTL changes
  for it, the partition's ECO margins, the top's routing markers by place and
  rule, and both levels' sign-off runs.
* ``2026-12-26-routed-views.rst``: the partition views that the top plans
  against, the registers that synthesis merged, the MAC port-buffer strip and
  the top's density and layer settings, the partition's fix stage, and both
  levels' sign-off runs on commits d7f332e and 7870def.
* ``2026-12-26-extraction-and-setup.rst``: the routed extraction that the timer
  never read, the top's setup stage, the partition's slew after its fix stage,
  and an equivalence probe that proved a mutant.
* ``2026-12-26-slew-eco-and-frozen-top.rst``: the partition's slew ECO on its
  routed wires and its sign-off, both levels rebuilt from the committed files,
  the top on the frozen RTL routed with three rounds, and its whole sign-off
  run.
* ``2026-12-27-closure-floorplan.rst``: the RTL batch and the new freeze, the
  queue-entry SRAMs moved out of the partitions' way, the grid under the bumps,
  the top routed with the router's full rounds and its sign-off, and the
  shift-budget reference, SRAM clock taps and top ECO that were tried and not
  taken.
* ``2026-12-27-grt-repair.rst``: the queue-entry SRAM pairs set apart, the
  narrower top core, the SRAM clock aim, timing repair on the top's global
  routes, the top routed to zero markers and its sign-off, and the top ECO
  tried again and left outside the chain.
* ``2026-12-27-matcher-and-gates.rst``: the matcher's count read, the clock
  gates among their registers, the correlated layer capacitance and the
  rebuilt top's sign-off.
* ``2026-12-28-read-queue-and-select-copies.rst``: the six-entry read queue,
  the front-slot select copies, the later SRAM clock aim, the rebuilt top's
  sign-off, what is left at the boundary nets, and the top ECO tried a third
  time.
* ``2026-12-28-long-wires-and-clock-leaves.rst``: the long boundary wires
  buffered on the global routes, wider clock leaves, the repair margins, and
  the two runs of the global-route stage that stopped.
* ``2026-12-28-command-windows-and-banks.rst``: the throughput figures
  measured over consecutive windows, the causes of the idle cycles of the
  64-byte workload, and the three changes made for them.
* ``2026-12-28-port-faults-and-freeze.rst``: the drain's descriptor reuse,
  read sharing under backlogs, odd-beat egress and dropped-bundle credits,
  their tests, the RTL freeze of commit 9b6b49c and the layouts built on it.
* ``2026-12-29-routed-eco-and-port-order.rst``: the top's ECO on its routed
  wires run to the end, both levels' sign-off on the RTL of commit 9b6b49c,
  the enqueue-order ring and the fan-out's serves of ports on one flow.
* ``2026-12-30-freeze-and-routed-eco-rounds.rst``: the freeze of commit
  2759e6b, the smaller outlines and the bump columns, the partition's routed
  ECO rounds and its sign-off, and the top's clock lag for the registers
  behind the controller's inputs.
* ``2026-12-31-late-load-and-response-hold.rst``: the freeze of commit
  2d3c60a (the read queue's late load, the return buffer's hold register and
  the unregistered ``egr_credit``), the slow-MAC case and its probes, the
  partition's layout and sign-off on it, and the top's layout up to the stage
  it reached.
* ``2026-12-31-top-rebuild-and-two-slow-macs.rst``: the rebuild of both
  levels of the freeze of 2d3c60a, why the top's hold repair after the setup
  stage stops at ``u_sched.mc_cmd_wdata``, and the egress rate beside two slow
  MACs with the trials that did not mend it.

Layout pictures
---------------

``saar_pbm_final.png`` is the top's final database of the flow at commit
2c502ca (RTL of commit 9b6b49c; routed to zero markers, then its ECO), drawn by
``flow/layout_image.py`` from ``build/saar_pbm/6_final.def`` with fill, decap and
taps left out and the partitions and SRAMs framed, and reduced with ``convert
-resize 700x700 -colors 64``. ``pbm_port_final.png`` is the partition's final
database (RTL of commit 2d3c60a, flow as at commit c1ff9e0), drawn and reduced
the same way. ``saar_pbm_place.png`` is the top's placed database of the RTL frozen at
commit 2d3c60a (flow of commit 096627e, ``build/saar_pbm/3_place.def``), and
``saar_pbm_place_small.png`` that of the flow at commit 024f253. ``saar_pbm_congestion.png`` is its global
route's track use (``make congestion-top``), and ``saar_pbm_ir_VDD.png`` and
``saar_pbm_ir_VSS.png`` its static drop in the sign-off run of commit 9e15b23
(``flow/ir_map.py``, 0 to 90 mV); the ``_before`` maps are those of the run of
commit de59463. ``pbm_port_place.png`` is the partition's placed database of commit
3dc5017.

Known weaknesses
----------------

* A port serves its queues in enqueue order, not in turn, so a run of bundles
  for one queue delays the port's other queues by up to 255 bundles
  (interface, Egress).
* The testbench checks the leaving order at each egress port against each
  ingress port's arrival order only. The order between ingress ports, which
  the top's commits set, is not visible at the ports, so that every port
  receives its enqueue commands in commit order is checked only through the
  ``multicast`` run's reads.
* The queue-entry ring has no full check and relies on the top's credit count
  of 256. No run observes the ring's own occupancy. The ``fill_qram`` run
  reaches a ``QUEUE_FILL`` of 254 with popped bundles among them.
* Bundles of one beat (32 bytes or less) do not hold the egress target, as the
  specification's Rates states. Their rate is not measured on the current RTL.
* The drain test's case with the controller held no longer reaches a queued
  read of a reused descriptor on its own, since a freed descriptor comes back
  only after its port's allocation pointer has gone round; that form of the
  fault is caught through the same early release as the first case.
* A port back from a drain goes first in the matcher for up to about 63 picks
  while its head lag is the largest. No run measures this.
* The reference model (``model/pbm_model.py``) still picks round robin in the
  matcher; it does not model the matcher's port order.
* A register write that meets ``mrst_n`` can be acknowledged to the ring
  master and then undone by the reset (interface, Concurrent requests); the
  ``reset_each`` run checks only the outcome where the access waits.
* The top's own logic is about 90,800 cells (less buffers and ties) against a
  bar of 54,000 (1.5 times the locked 36,000); see ``signoff/pending``.
* Under saturation the egress ports share only the reads left after full
  gather buffers, so a saturated unicast workload runs the MACs' transmit side
  well below line rate. Four ingress ports at line rate on the same flows need
  0.806 of the channel for writes and 0.201 for the shared reads; in a probe
  build of the bench at commit b2ddb85 (16 series of 16 ``multicast``
  episodes), the ports sent 986 to 989 beats per 1000 pclk cycles over the
  episode's line-rate window in 4 of the 256 episodes, with at least 23
  bundles waiting, at window depths 8 and 32 alike.
* A ring frame that reaches a node while the node is busy with another access
  is forwarded with node 0 and can be taken by the next node. Only the rule of
  one access at a time on the ring prevents this.
* Beside a slow MAC its port falls behind the window and reads its own copy
  of each burst (1,919 to 1,933 reads per 1000 written in a probe of commit
  8de7188), which the requirements allow once ports drift apart. Since commit
  2d3c60a the three other ports keep 996 to 998 beats per 1000 pclk cycles
  with 65 to 96-byte bundles (probe builds, seeds 1 to 8 and 27; 985 to 991
  before); the margin over 990 rests on the return buffer's hold register and
  the partition's unregistered ``egr_credit``, with the egress FIFO's 8 places
  unchanged. The slow port itself sent 964 to 972 with a MAC that takes 970
  (probe of commit d9bc58d, seed 26), and is not judged. Other MAC rates than 97% were not probed.
* Beside two MACs that each take a beat in 97% of their pclk cycles, the two
  other ports on one flow of 65 to 96-byte bundles send 984 and 985 beats per
  1000 pclk cycles at the bench's seed, and 978 to 996 over seeds 1 to 16 at
  window depths 8 and 32 where the channel is not near saturation (probe
  builds of the RTL of 2d3c60a), below the egress target. Both slow ports read
  their own copies, and the fast ports lose cycles to response writes in
  their front slots' banks, to missing credits and to other ports' serves.
  The trials tried fall short (run record of the top rebuild and two slow
  MACs), and the case is not in the bench.
* Partition mutant survivor on the RTL of commit 2d3c60a (its sign-off run):
  ``credit_gap >= 2`` inverted in ``credit_send``. The mutant sends the first
  credit after a restart at once and each later one two FIFO places early;
  the first lands while the top still holds the port's count at 4 for the
  drain, so the count stays right. It passes all twelve runs in a probe build,
  and is taken as equivalent by that reasoning, not by a proof.
* With one flow the lowest port sends 997 to 999 beats per 1000 pclk cycles
  with 65 to 96-byte bundles and 999 with 64 to 1,500 bytes, not 1000 (probes
  of commit 8de7188, window depths 8 and 32). The loss of the last few beats
  was not traced.
* The ``multicast`` run's mixed-length phase fails on the RTL of commit
  9b6b49c at the bench's draw (7,943 reads for 6,305 written bursts), but that
  RTL read each burst once in 3 of 8 probe seeds with the same 8,000 cycles of
  fill, and in 10 of 16 with 4,000. The phase finds that fault only by its
  draw. Its 65 to 96-byte phases fail on that RTL at every seed probed.
* Mutant survivors (sign-off runs on commit d7f332e): at the top, the reset value
  of the scheduler's bank history (closes bank 0 for two cycles after reset)
  and the flow sequence of the descriptor word (never read back); in the
  partition, ``ing_first`` while its valid is low, the ring's output data
  while its valid is low, and an inverted clock on one FIFO entry's clock gate
  (invisible in a zero-delay simulation). The ring run now holds ``mrst_n``
  over accesses of the top node, which killed ``ring_reset_n`` stuck at 1.
* Top mutant survivor on the RTL of commit 292fb91 (mutant run of that
  commit, which passes its bars): ``u_desc.commit_load`` held at 0 as the
  condition that loads ``u_desc.commit_seq_q``. That register feeds only the
  flow sequence field of the descriptor word, which is stored and read back
  but reaches no output, so no test can tell the fault apart. The survivor on
  ``u_sched.accepted_bank`` of the frozen RTL is proved equivalent there.
* Flat timing fails by 73.5 ps at SS on the fan-out's egress words of port 0
  into ``u_port0``'s egress FIFO (209.1 ps on commit de59463), while the top's
  sign-off, which times the partitions by their views, reads -8.8 ps: the
  egress words stand about 200 um from the partition's pins, their inverters
  drive the whole wire, and the slew at the partition's input hold buffer
  (695 ps) is inside the partition, which its view does not show. No check of
  the levels' budgets against each other exists.
* The stall run offers 60% of line rate on the three other ports, because three
  ports at line rate need 1.2 commands per cycle.
* ``mc_cmd_valid`` can be 1 at the first two mclk edges that sample
  ``mrst_n`` low (commit 292fb91). The interface relies on the controller
  dropping what it is offered while it samples its own reset.
* In shift, the MAC outputs' hold budgets count from test_clk's mean arrival,
  which mclk's tree sets, while the partitions' pclk registers that drive them
  are clocked about 370 ps earlier (-198.9 ps in sign-off on commit
  de59463). Counting these ports from the pclk pin clears them in a sign-off
  timing run, but the lock check refuses a moved reference; the ring outputs
  then miss shift hold by 31.7 ps at FF (7 ports).
* The mclk window over every sink meets at SS by 1.4 ps (98.6 ps, layout of
  commit 024f253): the earliest SRAM (``u_retbuf.u_bank1_ram2``, 54.9 ps
  before the top registers at the tree stage against an aim of 16.8 ps) sets
  its early end. The fan-out's high-half and egress-word gated branches miss
  hold at FF by 7.5 ps (24 endpoints).
* The fan-out's and matcher's 512-entry front-slot reads take their select
  from 16 register copies each (commit fa02db1). No assertion in the RTL
  states that the copies equal ``front_slot``; the own check
  ``checks/select_copies.sh`` proves it on the RTL by induction (672 copy
  bits equal from the first mclk edge on, from any start state), and fails
  on a copy changed in either unit (``make checks-self-test``). It reads the
  RTL only: that synthesis keeps every copy is not checked.
* The matcher's front-slot counts rest on a rule of the fan-out: a front is
  served only after its slot has stood for a cycle. A probe compared the count
  with the former array read at every take of the twelve bench runs; no
  assertion in the RTL states the rule.
* The top's scan stitching moves a synchronizer's first stage off the end of
  its domain segment (``flow/saar_pbm/scan_stitch.tcl``). In the build of
  commit 024f253 no stage stood there, so the move itself ran on the stitched
  database of commit ae15d83 only.
* The repair on the global routes scales the layer capacitance by the medians
  of one routed top (commit e131bb5); a layout whose routing differs much may
  need the fit again (``flow/saar_pbm/rc_fit.py``).
* The top's ECO after detailed routing (``make eco-top``) has not finished on
  a routed top (DRT-1231 stops on untouched pins, also with only 65 changed
  cells), so the chain to the final stage has no repair after detailed
  routing; repair on the global routes stands in for it.
* The repair on the global routes meets slew on the long boundary nets by its
  estimate, and their extraction exceeds it: on the routed top of commit
  024f253 a placement estimate found no slew miss where sign-off's SPEF found
  27. A probe on that database with a wire-length limit of 120 um
  (``repair_design -max_wire_length 120``) found 1,291 long wires and added
  1,505 buffers (0.5% area). The flow now has that limit and a 30% slew
  margin in the repair on the global routes; in the one build that reached
  it, the first pass added 4,269 buffers (1.5% area) and the stage stopped
  later (run record of the long boundary wires), so no routed layout of it
  exists yet.
* The top's global route of commit e131bb5 left 14 overflows at the
  partitions' east pin edge, and that of commit 024f253 12, which the detailed
  router cleared (none on commit ae15d83).
* The partition's hold chains at the MAC inputs fill the rows by the west edge,
  so legalization stretches some hops, and the routed slew of such a hop reads
  1.47 times or more its global-route estimate.
* The saturated 64-byte workload held 10,000 commands in each of 768 windows
  over 64 seeds in a probe build of the bench, and the bench's own
  ``workload_short`` run covers one seed of twelve windows. Both rest on
  random traffic. A full read queue spans four banks, but nothing rules out a
  cycle in which the queue is not full and every write and waiting read
  stands in the three closed banks.
* The matcher picks a port whose egress queue has fewer than 16 free entries
  ahead of the others, so a port with more free entries can wait while such
  ports have heads to pick. The wait is bounded only by the other ports'
  pending-slot limit and by its own queue filling up; no run measures it.
* The sixteen-entry read queue and the matcher's credit ranking have not been
  synthesized or timed yet. They lengthen the scheduler's read select
  (16 entries instead of 8) and the queue's take chain, which starts at
  ``mc_cmd_ready``.
