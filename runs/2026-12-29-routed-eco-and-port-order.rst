Routed ECO at the top, port order and one-flow serves
=====================================================

The top was laid out on the RTL frozen at commit 9b6b49c, by the flow of the
long-wire and clock-leaf pass, and for the first time its timing ECO on the
routed wires ran to the end and fed the final stage. Two read-sharing faults and the idle cycles of the 64-byte workload
of that RTL were mended after it, and their RTL is not laid out yet.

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

Ports on the same flows popped apart
------------------------------------

Each port's queue manager chose its next queue by its own lag state, so an
enqueue that landed between two ports' pops gave them different phases, and
nothing brought them back while every queue held bundles. On the RTL of
9b6b49c one ``multicast`` episode read 2,434 bursts for 2,399 written. In a
probe of 16 series of 16 episodes from idle, 17 of 256 episodes read more than
they wrote at window depth 8 (worst 2,921 per 1000) and 11 at depth 32 (worst
1,892).

Commit b2ddb85 keeps each port's queue entries in one ring of the queue-entry
SRAM, popped in enqueue order across the port's queues. Every port receives
its enqueues in the top's commit order, so ports on the same flows pop the
same bundles in the same order. The interface states the new rule and its
bound of 255 other bundles. The bench checks each delivery against its
ingress port's arrival order and runs four multicast episodes from idle. Ten
of the twelve runs fail on 9b6b49c through the order check, and with the
check taken out episode 1 still fails on its reads.

One flow of short bundles
-------------------------

With one flow of 65 to 96-byte bundles the short last burst leaves the egress
FIFO in one pclk cycle, so each port needs 0.268 bursts per mclk cycle. On
the RTL of 9b6b49c the fan-out served the ports apart: 4,865 serves in 6,000
cycles, 411 of them shared. Each port lost about 900 cycles to other ports'
serves and 1,200 to response writes into its bank, while it lacked a credit
in fewer than 70 cycles. Commit 8de7188 lets a port with one credit left wait
for a port whose front is the same ready slot and which lacks only a credit,
so both are taken in one serve. The logic is built from registers only and
adds one gate before the round-robin choice; a synthesis of the fan-out alone
moved its worst register path from 846.9 to 879.6 ps before placement. A
registered form of the wait missed the cycle in which a credit arrives and
gave 789 to 938 beats.

.. list-table::
   :header-rows: 1

   * - ``multicast`` phase
     - 9b6b49c, depth 8
     - 8de7188, depth 8
     - 9b6b49c, depth 32
     - 8de7188, depth 32
   * - 64 to 1,500 bytes, beats / reads for written
     - 1000 / 7,943 for 6,305
     - 999 to 1000 / 6,286 for 6,286
     - 999 to 1000 / 6,305 for 6,305
     - 999 to 1000 / 6,286 for 6,286
   * - 65 to 96 bytes, two ports
     - 781 to 819 / 7,650 for 2,790
     - 998 to 999 / 3,188 for 3,188
     - 906 to 914 / 3,018 for 3,018
     - 998 to 999 / 3,188 for 3,188
   * - 65 to 96 bytes, three ports
     - 767 to 780 / 7,427 for 2,736
     - 998 to 999 / 3,190 for 3,190
     - 915 to 916 / 2,984 for 2,984
     - 998 to 999 / 3,190 for 3,190

Depth 32 was measured on a copy of the bench built with the parameter
changed. Both mends together (commit 349053c) pass lock, design, bench,
coverage and mutants at both levels: bench figures 1000 bursts, 1000 short
bursts, 997 egress beats and 1000 reads per 1000 written bursts; top lines
99.7% and branches 98.5%, mutants 30 of 30 and 19 of 20 (``commit_load``);
partition 99.1% and 97.3%, 27 of 30 and 20 of 20 (the known survivors).

Idle cycles of the 64-byte workload
-----------------------------------

A probe logged the scheduler's candidates, closed banks, read queue, the
matcher's fronts and the queue credits at every idle cycle of 16 seeds of
twelve windows on the RTL of 9b6b49c: 113 idle cycles, 15 windows below
10,000, worst 9,910. In 44 of them there was no candidate at all: the matcher
gave every port with a head the same share of reads, so one egress queue
stayed full while the others ran nearly empty, and the ingress ports waited
for that queue's reservations. In the other 69 every candidate sat in the
three closed banks, after five reads of one bank had used the read queue's
whole share of one bank.

The matcher now picks first a port with fewer than 16 queue-entry credits,
and the read queue holds sixteen reads, of which twelve may share a bank with
an older one. Each change alone left idle cycles (21 and 154); together they
leave none in 768 windows over 64 seeds. ``workload_short`` now runs twelve
windows and fails on any window below 10,000: 999.9 and FAIL on 9b6b49c,
1000.0 after the change (commit 2759e6b).

Not done or not checked
-----------------------

* The sixteen-entry read queue and the credit ranking have not been
  synthesized or timed; the matcher's take chain, which starts at
  ``mc_cmd_ready``, grows by about one OR level.
* The RTL of commit 2759e6b is not frozen and not laid out. The partition
  layout of commit 349053c ran from synthesis to detailed routing in a build folder of its
  own, and none of its stages was read.
* The queue manager now writes the entries' top byte as zero, which the
  partition drives from a constant. The top's placement check then stopped
  on the 32 queue-entry SRAM data pins that no clocked path reached, in the
  landing checks' top placement. The top ties those SRAM pins itself since
  commit 7c87f24.
* With one MAC ready 97% of the time, the other ports of a 65 to 96-byte flow
  send 989 to 990 beats and reads reach 1,919 to 1,933 per 1000 (probe).
* The order of bundles from different ingress ports is checked only through
  the read count, and no run fills a port's ring to 256 entries.
