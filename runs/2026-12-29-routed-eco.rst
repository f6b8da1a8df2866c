Routed ECO at the top and sign-off of the frozen RTL
====================================================

The top was laid out on the RTL frozen at commit 9b6b49c, by the flow of the
long-wire and clock-leaf pass, and for the first time its timing ECO on the
routed wires ran to the end and fed the final stage. Both levels were then run
through sign-off whole.

Top layout of the RTL of commit 9b6b49c
---------------------------------------

Global routing buffered the long wires as planned and left 5 overflows, which
the detailed router cleared: 52,493 markers after the first pass, then
10,383, 8,034, 372, 33, 11, 11 and 0 (83 min at 14 threads, 36.1 GB peak).
The ECO (``make eco-top``, ``flow/eco_top.tcl``) then read the routed wires:

.. code-block:: text

   before SS setup worst -20.1 ps, total -375.2 ps
   before FF hold worst -19.2 ps, total -76.5 ps
   before setup violators 58, hold violators 21, slew violators 8
   [INFO RSZ-0032] Inserted 167 hold buffers.
   172 cells are new or resized, 103 cells abut a moved one, 629 nets are rerouted
   after SS setup worst -20.3 ps, total -389.7 ps
   after SS hold worst -23.1 ps
   after setup violators 59, hold violators 2, slew violators 0

Its route stopped twice with DRT-1231, on the scan enable of
``u_fanout.g_egress[3].word[29]`` and the scan input of
``u_fanout.g_egress[2].word[164]``. Each stop recorded the pin and the next
attempt routed that net from its guide. The third attempt went from 3,593
markers after its first pass to 488, 17, 1 and 0. The three attempts took
about two hours at 8 threads, 32 GB peak. The final stage now reads the ECO
(commit 2c502ca).

The two hold violators that the ECO left are the reset input ``mrst_n`` into
the ``mrst_unit_n`` registers of two reference-count banks. The input's
buffer drives four registers whose clock arrives 83 ps after the input's
budget starts at SS, and the hold repair reported that it could not repair
all hold checks within its margin and left them. Setup is the known
``mc_cmd_ready`` path into the scheduler's write data. Its capture registers
are clocked 87.5 ps before the mean arrival from which the input's budget
counts (543.7 against 631.2 ps at SS), so the enable that fans out to the 512
data registers has 450 ps less that skew. Neither was mended in this pass.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - cells
   * - placement
     - -9.8
     - +23.6
     - 118,844
   * - repair
     - -10.6
     - +8.1
     - 124,806
   * - global route, before its repair
     - -60.1
     - -37.5
     - 125,212
   * - global route, after its repair
     - -23.0
     - -14.6
     - 130,996
   * - final, after the routed ECO
     - -20.3
     - -23.1
     - 131,167

Sign-off of the top
-------------------

The whole sign-off run on commit 2c502ca (``--record``, 8 jobs) passes
routing, DRC, LVS, IR, power, equivalence, gate-level simulation (24 of 24),
bench, coverage and mutants. Electrical passes every item: no slew or
capacitance violator is left at any corner (27 slew pins at SS on commit
9e15b23). It fails only on the stale pending row that named the whole check.
Slack fails on setup -20.5 ps (func, SS, 59 endpoints, ``mc_cmd_ready``),
hold -23.0, -19.6 and -19.4 ps at SS, TT and FF (func, 2 endpoints,
``mrst_n``) and the MAC outputs' shift hold (-208.2 ps at SS), as before.
The own checks of ``make own-checks`` were not run on this layout.

Sign-off of the partition
-------------------------

The partition's layout of the same RTL (``signoff run signoff/pbm_port.toml
--record``) fails on slack alone, and every other check passes: setup
-1.5 ps (func, SS, one endpoint, ``u_queue.ost_rel[0]`` to
``u_queue.ost_reserved[5]``) and hold -0.4 ps (func and shift, FF, one scan
input, ``u_rx.expect_keep_q[18]`` to ``u_rx.in_data[146]``). The fix stage
had left +9.2 ps of setup and +5.7 ps of hold. The slew stage that follows it
routes every net again from its guides, and its own report already reads
-1.5 and -0.4 ps. A last stage that repairs timing on the routed wires and
routes only the nets it touches, as the top's ECO now does, is the fix. It is
not written yet.

Not done or not checked
-----------------------

* The own checks of ``make own-checks`` were not run on these layouts.
* The faults of this RTL found at the top's ports since its freeze (ports on
  the same flows popping their queues out of phase under backlogs, one flow
  of short bundles served apart by the fan-out, and the 64-byte workload's
  windows of 9,999 commands) are not mended in this tree.
