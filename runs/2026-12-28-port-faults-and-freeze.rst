Faults at the ports, the new RTL freeze and its layouts
=======================================================

Four faults seen at the top's ports were mended in this pass, besides the
throughput dips of ``runs/2026-12-28-command-windows-and-banks.rst``. Each has
a test in the bench that fails on the RTL of commit 61f34fa and passes on the
frozen RTL, unless said otherwise. The figures come from sign-off's lock,
design, bench, coverage and mutant checks and from probe builds of the same
bench, named with each figure.

Descriptor reuse during a pclk-reset drain
------------------------------------------

When a drain started, the queue manager released at once every bundle with a
burst already requested, while the top still held the port's slot, its window
entry and the read (at the controller or in the read queue). The descriptor
went to a new bundle, which was written while the old read was outstanding,
and the new bundle's head joined the old slot and got the old data. During a
drain the queue manager now releases those bundles only once it has seen
``egr_empty``, which the top raises when the port has no head and no pending
slot left, so its reads have left the read queue and the controller. A flag
keeps the drain until a partly requested bundle has been pushed, so delivery
resumes at the start of a bundle.

The ``reset_each`` run starts with the sequence of the fault (a bundle for
queue 0 of port 0 whose read takes 2000 cycles, ``prst0_n`` for 16 pclk cycles,
then bundles for port 2), after 254 bundles with a zero mask that take ingress
port 1's allocation pointer to just before the drained descriptor, and a
second case with the controller held. The controller model fails any write to
a burst whose read is outstanding. With the old release put back on the frozen
RTL it fails::

  BENCH FAIL t=1574.500 ns: mc_cmd: write to 14200 while its read with tag 0 is outstanding
  BENCH FAIL t=2341.230 ns: mac2_tx: bundle 0 (kind 0, mask 00000001) must not be delivered here

and on the RTL of commit 61f34fa it fails at 305.5 ns with the first kind of
line. The case with the controller held no longer reaches a queued read of a
reused descriptor on its own, because a freed descriptor comes back only after
the port's allocation pointer has gone round.

Read sharing under egress backlogs
----------------------------------

Each port's queue manager picked round robin from its own pointer over the
queues that were non-empty at its own pop. When an enqueue landed between two
ports' pops, their pointers parted and stayed apart for the whole backlog,
farther than any window bridges. The pick is now a function of per-queue lags
that only pops change (the non-empty queue that lags most behind the most
served queue, saturating at 3), so two ports that have popped the same bundles
pick alike again. A port that read alone then fell behind, and the matcher's
round robin over ports gave it a third of the picks on the full channel; the
matcher now picks first the port that lags most in joined and picked heads.

The ``multicast`` run now sends every bundle to one queue of all four ports at
line rate from all four ingress ports, with backlogs. Figures (reads per 1000
written bursts / worst egress beats per 1000 pclk cycles, seed 27 of the run,
``WINDOW_DEPTH`` 8):

================================== =================
RTL                                multicast, seed 27
================================== =================
61f34fa                            3063 / 377
lag pick only                      2346 / 377
lag pick and port order            1036 / 866
frozen RTL (all mends merged)      1000 / 1000
================================== =================

Not met: each queue manager still picks on its own, so an enqueue between two
ports' pops can make them pop two bundles in opposite order, and those
bundles' bursts are read twice. Over seeds 1 to 100 of the run on the frozen
RTL (probe build of commit 9b6b49c), 7 seeds read 1001 to 1011 per 1000
written bursts, and three of them send 955 to 984 beats per 1000 pclk cycles
on one port; the other 93 read 1000. Only serving bundles in enqueue order,
across queues, avoids the race, and that gives up the queues' round robin.

Egress of bundles with an odd number of beats
---------------------------------------------

``pbm_tx_stream`` popped the unused second beat of a short last burst in a
pclk cycle of its own. The queue manager now marks that beat, the partition
does not write it into the egress FIFO, and the credit count treats its place
as freed. A phase of ``small_multicast`` keeps one port's backlog of 3, 5 and
47-beat bundles: 750, 833 and 979 beats per 1000 pclk cycles on 61f34fa, 1000
each now.

Dropped bundles at line rate
----------------------------

A reservation grant and a dropped bundle's credit return shared one credit
operation a cycle, so each dropped bundle cost two. They now have registers
of their own and are applied in the same cycle. A phase of ``drops`` sends
64-byte bundles back to back on all four MACs, with a zero mask and then with
``tuser`` set: 62.1% of line rate on each MAC on 61f34fa, 99.8 to 100% now,
and ``QUEUE_FILL`` reads exactly 256 on every port afterwards.

Bench, coverage and mutants
---------------------------

On the frozen RTL (commit 9b6b49c with the bench of its successors), the
bench passes at both levels (20 and 17 items), coverage passes (lines 99.8%,
branches 98.5% at the top) and mutants pass their bars, with these survivors:
at the top ``queue_busy[5]`` held at 0 in the queue manager's pick and the
flow sequence register of the descriptor word (never read back); in the
partition the three survivors listed in the known weaknesses and the lag's
increment held at 0.
