First synthesis and placement of both levels
============================================

Both levels were synthesized by OpenROAD-flow-scripts at the WC corner and
taken through the project's floorplan, power-grid, scan-swap and placement
stages (``make all``). Timing below is at SS with the constraints' 5% OCV and
uncertainty, ideal clocks and placement parasitics, read in the ``func``
constraints unless the row says otherwise.

Cell counts
-----------

The first synthesis (RTL of commit 9a281bd) gave these counts. Flip-flops are
counted before the scan swap.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - buffers
     - logic
     - cell area
     - SLVT
   * - pbm_port
     - 29,644
     - 7,798
     - 2,259
     - 19,587
     - 4,186 um2
     - 7.0%
   * - saar_pbm
     - 99,955
     - 18,633
     - 9,563
     - 71,759
     - 12,913 um2
     - 12.9%

With four partitions the block holds about 218,000 cells against the 118,000
planned. Most of the top is register state that the estimate left out: gather
buffers (5,120 flops), fan-out slot lists (2,304), slot counts (1,536) and the
512-slot free map. ``WINDOW_DEPTH`` was then set to 8, the allowed value
nearest the planned size. The function was not cut; the planned size is to be
corrected. The top's own logic (about 92,000 cells less buffers and ties)
exceeds 1.5 times the locked 36,000, and stands in ``signoff/pending``.

The outline follows from the measured areas. The partition core is 93.744 x
87.48 um (58% of the scan netlist's 4,754 um2; sizing from the synthesized
netlist alone would have given 66% once scan was in). The top core is 239.76 x
380.16 um (aspect 1.59) at 52%, with 8.64 um channels between the partitions
and a 14 um stream-bus channel.

Worst paths and fixes
---------------------

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - fix
   * - ``mrst_n`` to every mclk register of the top
     - -805 ps
     - register the reset once at the top and once in each partition before it fans out
   * - ``u_fanout.take_slot`` to ``u_match.slot_free`` (512-entry count read, release, free-map decode)
     - -82 ps
     - read the taken slot's count a cycle ahead, with forwarding (commit 2c1deff)
   * - same path, after that change
     - -183 ps
     - return a released slot to the free map a cycle later (commit 3b9b5ff)
   * - gather read slot to ``u_sched.mc_cmd_wdata`` (head address, bank add and decode, choice, select)
     - -148 ps
     - one-hot bank kept with each gathered burst, setup repair after placement (commit 3dc5017)
   * - ``u_desc.commit_index_q`` to ``commit_mask_q``
     - -141 ps
     - setup repair after placement (commit 3dc5017)
   * - ``mc_cmd_ready`` to ``u_sched.mc_cmd_wdata``
     - -49 ps
     - setup repair after placement
   * - ``scan_en`` in the flow constraints
     - -1,108 ps
     - not a sign-off path: both modes hold ``scan_en`` by case analysis; the flow now bounds it by one test clock period

The partition met timing once its reset was registered (+77 ps, worst path
from the egress FIFO entries to ``mac_tx_tkeep``).

What was not checked
--------------------

No clock tree, hold repair, routing, IR analysis or design-rule check has been
run. Hold figures of about -9 ps are with ideal clocks. The partition's views
come from its placed database, so the top's timing across the partition edge
is an estimate.
