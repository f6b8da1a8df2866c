Freeze of 2d3c60a: the read queue's late load, the return buffer's hold and the slow MAC
========================================================================================

The RTL was frozen again at commit 2d3c60a. It keeps every change of the
freeze of commit 2759e6b and adds three: the read queue forms its next state
for a take and for none and the scheduler's load chooses at its registers;
the return buffer holds a new response for a cycle where a read may use its
bank; and the partition's ``egr_credit`` has no output register. The
partition was laid out on it and signed off. The top was laid out from
synthesis as far as the stage named at the end.

Read queue behind ``mc_cmd_ready``
----------------------------------

The top's setup stage on the RTL of commit 2759e6b had left -42.2 ps on 669
endpoints, all behind ``load = !cmd_valid || mc_cmd_ready``, which entered
every read-queue entry's take, shift, valid and load about ten levels in front
of the queue's registers (run record of the freeze of 2759e6b).
Since commit d9bc58d the scheduler offers the picked read (``rd_offer``) and
its load (``rd_load``) apart, and the matcher forms the queue's next state for
both outcomes; ``rd_load`` selects at the registers.

A Yosys equivalence run (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``, ``equiv_status -assert``; ``read_slang``, ``proc``,
``flatten``, ``memory``) of the new matcher against the matcher of commit
193becd, whose ``rd_take`` was fed ``rd_offer & {READS{rd_load}}``, at
``WINDOW_DEPTH`` 8 and 16 reads, proved every point:

.. code-block:: text

     Of those cells 15845 are proven and 0 are unproven.
     Equivalence successfully proven!

The script and its wrapper are not in the tree; the run is recorded here. On
the top's layout of commit d9bc58d the worst paths read at placement and after
the setup stage start at registers, not at ``mc_cmd_ready`` (not every miss was
read), and on the layout of commit 2d3c60a the setup stage meets setup.

Beside a slow MAC
-----------------

One flow of 65 to 96-byte bundles from ingress ports 0 and 1 to one queue of
every port, one egress MAC taking a beat in 97% of its pclk cycles, the
controller always ready with reads answered in 8 to 40 mclk cycles. After
4,000 mclk cycles the other three ports were measured over 6,000. On the RTL
of commit 2759e6b they sent 985 to 991 beats per 1000 pclk cycles, below 990
on some port at every seed of 1 to 8. The bench's ``multicast`` run now ends
with this case, each port slow in turn; it fails on that RTL:

.. code-block:: text

   BENCH FAIL t=141364.500 ns: slow_mac port 0 slow: mac1_tx sent 986 beats per 1000 pclk cycles, below 990

Probe builds of the bench with counters in the fan-out, the three other
ports over the 6,000 cycles of each of the four turns (seed 26, with the
credit change below), in cycles of each kind:

=================== ============= ============= ============ ========== ============
build               takes         paced         no credit    bank       partner
=================== ============= ============= ============ ========== ============
write first         1,595 - 1,608 3,192 - 3,215 227 - 510    588 - 739  76 - 270
read first (hold)   1,611         3,223 - 3,224 173 - 1,090  76 - 133   122 - 887
=================== ============= ============= ============ ========== ============

A port takes at most one slot in three cycles, so 1,600 takes leave it about
1,200 cycles; before the hold, a response write in the bank of its front slot
took about 700 of them, and the port could not make them up with the 8 places
of its FIFO. Other trials in probe builds, with the lowest of the three ports
over seeds 1 and 2:

===================================================== ===========================
change                                                 lowest port
===================================================== ===========================
none (RTL of commit 2759e6b)                           987 to 988
top uses ``egr_credit`` in the cycle it arrives        995
credits counted in FIFO places, not bursts             987 to 989
no partner wait                                        798 to 837
``egr_credit`` unregistered in the partition           992 to 995; 989 at seed 26
hold register, without the credit change               995 to 998 over seeds 1-40
hold register and unregistered ``egr_credit``          998 to 1000 over seeds 1-40
===================================================== ===========================

The last is commit d9bc58d. A deeper egress FIFO (16 beats, 8 credits) would
add about 2,100 registers to each partition, past its 8,400 um2 outline goal
at the 58% start, and was not tried here.

The response held on the fan-out's read enable
----------------------------------------------

The top's first layout of commit d9bc58d (``make route-top``, 8 threads):

* Global placement with timing weights diverged (GPL-0307) and the stage
  placed again without them. Placement's repair took setup from -776.4 ps to
  -73.3 ps on 913 endpoints (reference-count cache into ``commit_seq_q``,
  ``count_entry`` into ``front_count``, the pick into the read queue).
* The tree found 816 registers behind the controller's inputs and hung 675
  of them behind one or two delay buffers (mean 623.0 to 687.5 ps at SS).
* The setup stage repaired from -147.2 ps on 2,936 endpoints to -42.6 ps on
  50, every one an address pin of the return buffer's SRAMs:

.. code-block:: text

   u_fanout.front_valid[0] ... (the fan-out's choice, 1064.2 ps)
   _129309_/Y (AOI211x1)   1137.4   the read enable selecting read slot or response tag
   wire4183 ... rebuffer16381   1498.7
   u_retbuf.u_bank0_ram1.u_ram/addr_in[3]   1503.3, required 1460.4, slack -42.9

The hold register's first form chose a response's write with the fan-out's
read enable, the end of the fan-out's choice. Commit 2d3c60a keeps a new
response out of any bank in which an eligible port's front slot stands
(``rd_may``, from the fan-out's registers through a few gates), so the write
and the address select are early and the read slot meets one mux in front of
the SRAMs, as before the hold register. The slow-MAC case then gives 996 to
998 at seeds 1 to 8 and 27 (997 in the bench's own run), and every bench run
passes. That layout was stopped in its hold-repair stage.

Partition
---------

The partition of commit d9bc58d (unchanged at 2d3c60a) from synthesis, flow
as at commit c1ff9e0:

==================================== ========== ========== ===============
stage                                setup      hold       cell area
==================================== ========== ========== ===============
placement                            +4.0 ps    +26.8 ps   4,323.9 um2
repair                               +1.9 ps    +4.0 ps    4,692.9 um2
global route                         -43.2 ps   -6.3 ps    4,693.4 um2
final (two routed ECO rounds)        +5.8 ps    +4.5 ps    4,754.9 um2
==================================== ========== ========== ===============

The detailed route reached 0 violations. The first ECO round (560 hold
buffers, 572 cells new or resized, 2,178 nets rerouted) stopped once with
DRT-1231 on ``u_ing_fifo.w_clear`` and routed clean in its second attempt;
the second round added 26 hold buffers. ``signoff run signoff/pbm_port.toml
-j 6 --record``, started on commit 1972050 (the partition's files are the same
at 2d3c60a):

.. code-block:: text

   SIGNOFF PASS pbm_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +5.8 ps (func, SS), hold +4.6 ps (func, FF), slew 278.8 ps worst (SS),
static drop VDD 0.14% and VSS 0.19%, 6.78 mW, 24,871 cells at synthesis,
gate-level simulation 24 of 24, lines 99.13% and branches 97.27%, mutants
90% and 95% (control). The run's bench was compiled before commit 2d3c60a
changed the top's RTL, so it tested the partition inside the top of commit
d9bc58d. A new survivor, ``credit_gap >= 2`` inverted in ``credit_send``,
sends the first credit after a restart at once and every later one two
places early; the first falls in the cycles in which the top still holds the
port's credits at 4 for the drain, so the count stays right and no test can
tell the mutant apart (probe build: all twelve runs pass).

Top on the frozen RTL
---------------------

``make route-top NUM_CORES=8`` on commit 096627e (RTL of 2d3c60a), from
synthesis, against the partition's views of its routed database:

* Global placement with timing weights diverged in one of the stream-bus
  fences and went back to its best snapshot (GPL-0998, iteration 375,
  overflow 0.139), and kept its timing weights. Placement's repair ended at
  +0.1 ps on the ideal-clock estimate; the stage's report after legalization
  reads -56.9 ps (TNS -1.71 ns), hold +23.3 ps, 18,551.3 um2 of cells.
* The tree found 599 registers behind the controller's inputs and hung 552
  of them behind one or two delay buffers (mean 628.7 to 688.2 ps at SS); mclk
  at SS over the top's 20,287 registers: mean 622.9 ps, 564.5 to 716.4 ps.
* The setup stage (slow corner, func constraints, 25 ps margin) repaired from
  -141.7 ps on 2,174 endpoints (worst the enable of a gather buffer's clock
  gate) to +1.2 ps, found no register left for the clock lag, and its second
  repair left the stage at a worst slack of +4.1 ps. On the RTL of 2759e6b
  the same stage had left -42.2 ps on 669 endpoints.
* The hold-repair stage (both corners, 10 ps margin) found 2,710 hold
  endpoints (worst -123.9 ps at the ``rring_out_valid`` output), added 86
  hold buffers and stopped at -33.7 ps; its report reads setup -0.6 ps (TNS
  -0.6 ps) and hold -34.1 ps at FF, 19,662.5 um2 of cells. The worst hold paths
  run from the gather buffers' ``high_q`` registers (clock 302.2 ps at FF) into
  the scheduler's write-data registers ``u_sched.mc_cmd_wdata`` (419.6 ps):
  the tree lags those registers because ``mc_cmd_ready`` loads them, and the
  117 ps of skew outruns the short data path. Whether the lag is still needed
  there, now that the read queue no longer sits behind ``mc_cmd_ready``, was
  not tried.
* Global routing with its repair started at 07:34 and was stopped with the
  session; its first pass took 3 min 10 s.

The global route with its repair, the detailed route and the routed ECO were
not reached in this session, so the top's layout of this RTL has no routed
figures and no sign-off run.

CI
--

Clean runs of ``.ci/run`` on clones with an empty HOME: commit 1972050 (RTL
of d9bc58d) CI EXIT 0; commit 096627e (RTL of 2d3c60a) CI EXIT 0, with the floorplan check at
starting utilizations of 58.00% (partition) and 53.29% (top).
