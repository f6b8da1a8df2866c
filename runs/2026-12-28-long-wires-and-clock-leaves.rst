Top closure: long boundary wires, wide clock leaves, repair margins
===================================================================

This pass rebuilt the top's setup and repair stages with the flow of commit
2e99227 on the RTL frozen at commit fa02db1, and its global-route stage
stopped each time before it saved: the top was not routed in this pass.
Placement, the clock trees and the partition did not change. Stage figures come from the flow's logs under
``build/saar_pbm/logs``; sign-off figures name their run.

What changed and why
--------------------

The figures behind each change come from the top's sign-off run on commit
9e15b23 (layout of the flow at commit 024f253) and from probes on that
layout's databases.

* Flat setup missed by 73.5 ps on port 0's egress words into ``u_port0``. The
  words stand near the return buffer, about 200 um from the partition's
  ``egr_data`` pins, and one inverter after each word register drove the whole
  wire (65.6 fF extracted). The slew reached 695 ps at the partition's input
  hold buffer, which the partition's timing view does not show. The repair on
  the global routes judged these nets by an estimate that met slew. It now
  buffers every wire over 120 um, whatever its estimate.

* The routed slews of the 27 pins over 320 ps stood 10 to 40% above the global
  route's final estimate of them (232 to 317 ps, a probe on that stage's
  database), and several of them had been repaired to 256 ps by the first
  slew pass before hold buffers and setup moves changed their loads. The slew
  margin is now 30% (224 ps).

* Hold at FF missed by 7.5 ps from the fan-out's high half into port 0's egress
  words. The capture branch's clock gate hangs on a leaf of mclk's register
  tree whose three sinks spread over 101 um (a BUFx8, 118 ps of slew at SS),
  and the path lost 19.8 ps between the global routes (+12.3 ps) and the
  routed database. One register's clock slew was 63.9 ps at TT against 60,
  behind a leaf whose three registers spread over 95 um. After the tree, every
  BUFx8 leaf whose sinks spread over more than 60 um is now a BUFx12, the
  largest buffer of the tree (nine leaves).

* Two scan hops between gather buffers missed shift hold by 0.8 ps at FF after
  the repair stage had met them with its 5 ps margin. That margin is now
  10 ps.

* The leaf swaps first ran on the global routes and stopped the stage: the
  resizer refused the swapped nets' stale parasitics (``[ERROR EST-0104]
  inconsistent parasitics state``). A probe on the top's repair database stops
  the same way with placement parasitics unless they are estimated again after
  the swap; on the partition's global routes a swap, an incremental route and
  a new estimate still left the error. The swaps therefore run in the setup
  stage, ahead of its first wire estimate.

Stages (flow of commit 2e99227)
-------------------------------

================================ ============ =========== ==================
stage                            setup SS     hold FF     slew violators
================================ ============ =========== ==================
4_setup (start / end)            -157.2 /     n/a         n/a
                                 +24.4 ps
4_repair (428 hold buffers)      n/a          +8.4 ps     n/a
5_grt before its repair          -65.0 ps     -22.3 ps    769
================================ ============ =========== ==================

On the flow of commit 024f253 the same rows read -157.2 / +24.4 ps, 422 hold
buffers, and -71.2 ps, -26.7 ps and 782 violators. The shared global route
left 11 overflows (12 before), again at the partitions' east edges. The
repair on the global routes then ran::

  [INFO RSZ-0034] Found 1984 slew violations.
  [INFO RSZ-0037] Found 2216 long wires.
  [INFO RSZ-0039] Resized 1030 instances.
  [INFO RSZ-0038] Inserted 4269 buffers in 2993 nets.
  [INFO RSZ-0046] Found 763 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 105 hold buffers.
  [INFO RSZ-0045] Inserted 552 buffers, 6 to split loads.
  [INFO RSZ-0051] Resized 1164 instances: 258 up, 0 up match, 0 down, 906 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.

The first slew and wire pass added 1.5% of cell area (the probe on the routed
database of commit 024f253 added 0.5% with the wire limit and a 20% margin).
The second slew and wire pass after the timing repair then stopped the
stage::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The resizer routes the nets that it changes incrementally, without the leave
to overflow that the stage's own incremental route has; where the congestion
stood was not read (the stage saved no database). The second pass is taken
out; the next build of the stage has not run.

Stops of the global-route stage
-------------------------------

* A hold margin of 25 ps on the global routes put 16,458 endpoints under it,
  most of them the scan inputs of short hops (763 of 21,787 flop data inputs
  on the old estimate). That run was stopped at its hold repair.
* Repairing the data inputs alone to 25 ps, after every endpoint to 10 ps,
  stopped the stage in the resizer::

    [INFO RSZ-0046] Found 1346 endpoints with hold violations.
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_ring.reg_wdata\[8\]$_DFFE_PP_/QN'.

  The hold margin on the global routes therefore stays 10 ps; the widened
  clock leaves are what this pass sets against the egress words' hold miss.
* The second slew and wire pass stopped on GRT-0232, as above.

What was not run
----------------

The top was not routed with this flow, so no routed figure, sign-off run or
own check of its layout exists yet, and every top figure of the README and of
``signoff/pending`` still comes from the sign-off run on commit 9e15b23. The
flow without the second slew pass has not run. The new own check
``checks/select_copies.sh`` ran on the RTL (PASS, 8 s) and in its self-test.
