======================
Saar-PBM design review
======================

The plan of Saar-PBM was reviewed before any design work by reviewers who had
only the requirements and the plan. Each finding below is a concrete case that
failed on the plan as it stood, and each one changed the plan. The fixes are
part of the Saar-PBM specification and the Saar-PBM interface. The last
column gives the result of the test or run that covers the fix. The bench
results are from the sign-off testbench on the first commit that passes all
twelve runs (``workload``, ``multicast``, ``join_offsets``, ``drops``,
``small_multicast``, ``stall``, ``reset_each``, ``reset_random``,
``mrst_reads``, ``ring``, ``fill_qram`` and ``release_backlog``). The two figures of these runs
are ``FIGURE bursts_per_kcycle 1000`` and ``FIGURE reads_per_kburst 1000``.
The two Murphi models (``make model``) find no error: the message model
explores 2,571,577 states in 59 s and the pipeline model 154,228 states in
63 s, each on two threads. The physical checks of findings 8, 9 and 10 have
not been run yet.


Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - Port 0, the only subscriber of slot 42, takes it in cycle t, which
       frees the slot and clears its window entry. In the same cycle port 1's
       head for the same burst still matches the entry and joins. The slot is
       given to another read in cycle t+1, and port 1 receives that read's
       data.
     - serious
     - Each slot keeps a subscriber count that becomes count + joins - takes
       in one cycle. The slot and its window entry are freed only at zero, so
       a join in the cycle of the last take keeps the slot.
     - Pipeline Murphi model with this interleaving, run ``join_offsets``
       (two ports on one flow, offsets of 0 to 20 cycles)
     - passes (run ``join_offsets``, sign-off bench). The pipeline model
       reaches this interleaving and finds no error
   * - 2
     - ``head_`` had no handshake. A picked head stayed in its register for the
       three cycles of the round trip and joined its own new window entry
       three more times, so the burst went out four times. A head that was
       neither matched nor picked was lost.
     - serious
     - ``head_`` is valid/ready with a two-entry head register per port at
       the top. A head leaves the register in the cycle that it is joined or
       picked.
     - Run ``multicast``: each subscriber gets each burst once, and
       ``reads_per_kburst`` is at most 1000
     - passes (run ``multicast``, sign-off bench)
   * - 3
     - A 47-beat bundle is marked bad by ``tuser`` on its last beat, when
       about 38 beats have already crossed the 8-beat FIFO. The partition
       could drop only the tail, so two bundles went out wrong. A zero mask
       leaked its descriptor, and 256 of them stopped the port. A bundle over
       256 bursts wrote into the next descriptor's region.
     - serious
     - Every beat goes to the top with last and bad flags, and
       ``pbm_desc_mgr`` drops bad, zero-mask and over-length bundles. No
       descriptor is written, nothing is enqueued, and the descriptor is freed
       once its writes are accepted.
     - Run ``drops``: a bad 47-beat bundle at line rate, a zero-mask bundle and
       a 257-burst bundle, then normal traffic with every descriptor returned
     - passes (run ``drops``, sign-off bench)
   * - 4
     - 64-byte bundles at line rate on port 0, each for all four ports, cost
       13 accesses of descriptor bank 0 per bundle: one write, four
       descriptor reads and four releases as read-modify-write. That is 2.6
       accesses per cycle on a single-port macro, so port 0 fell below line
       rate, and a lost update leaked descriptors.
     - serious
     - The enqueue carries the length, the queue entry stores it, and the
       DRAM address follows from the index, so ports never read the
       descriptor ring. Releases are merged in a reference-count cache of
       flip-flops, and each bank is accessed at most once per cycle.
     - Run ``small_multicast``: line rate held, every descriptor returned
     - passes (run ``small_multicast``, sign-off bench)
   * - 5
     - Port 0's MAC holds ``tready`` low, or ``prst0_n`` is held. Its heads
       keep winning picks, none of its slots are freed, and within about 3 us
       it holds all 512 slots, so ports 1 to 3 stop. Its unreleased
       descriptors then fill the ingress banks.
     - serious
     - A port with 64 pending slots gets neither a join nor a pick, and each
       fan-out list holds 64 slots. While the pclk side is in reset, its slots
       are taken as their data returns and its queues are drained and
       released without delivery.
     - Run ``stall``: one MAC stalled for 20,000 mclk cycles and then reset,
       the other three at 60% of line rate
     - passes (run ``stall``, sign-off bench)
   * - 6
     - ``prst0_n`` alone in mid-bundle reset the ingress write pointer from 13
       to 0. Several Gray bits changed at once, the mclk side read old entries
       again and took the next header as payload. ``mrst_n`` alone left the
       read side out of step the same way, and a pclk reset of the egress FIFO
       sent up to 8 beats again.
     - serious
     - Each FIFO side passes its reset to the other side through ``pbm_sync``,
       and the pointers are cleared only after both sides have stopped.
       ``tready`` stays low, receive resumes at a bundle start, transmit closes
       an open bundle with ``tlast`` and ``tuser``, and the open descriptor is
       freed. Each reset has a minimum length that covers the partner's
       synchronizers.
     - Runs ``reset_each`` and ``reset_random``: each reset alone in
       mid-traffic and all together, at the minimum length, from a random
       start state and in each cycle of a crossing, with an access in the first
       cycle after each reset
     - passes (runs ``reset_each`` and ``reset_random``, sign-off bench)
   * - 7
     - A read with tag 37 is outstanding when ``mrst_n`` frees every slot. Slot
       37 is issued again after the reset, and the old response writes stale
       data into it, which reaches the new subscriber.
     - serious
     - The memory controller is reset by the same ``mrst_n``. During
       ``mrst_n`` the block drives ``mc_cmd_valid`` low and ignores
       ``mc_rsp_valid``.
     - Run ``mrst_reads``: ``mrst_n`` alone with reads outstanding, the
       controller model dropping its queue, no stale data delivered
     - passes (run ``mrst_reads``, sign-off bench)
   * - 8
     - The SRAM clock pins were planned 50 ps early inside a 590 +/- 50 ps
       window. With the registers at 575 ps an SRAM lands at 525 ps, outside
       the window. At the fast corner only about 12 ps of the offset is needed
       for the 50 ps SRAM hold.
     - serious
     - The SRAMs are clocked about 40 ps early at the slow corner (about 20 ps
       at the fast corner). The mean register insertion is 590 +/- 25 ps, and
       every mclk sink lies in one 100 ps window. An SRAM input that still
       misses hold gets a buffer.
     - Flat clock-tree measurement at the slow and fast corners, hold at the
       fast corner in both modes at both levels
     - not run yet
   * - 9
     - The widths 96 + 18 + 89 um gave the partition 59.8% and the top 49.0%,
       against 58% and 52%, with 1 um of core margin.
     - serious
     - Partition 99 x 74 um, stream-bus channel 14 um, top region 87.5 um,
       core about 200.5 x 321 um. The outline is derived again from the first
       synthesis.
     - Floorplan check in CI: utilization of each level against its target
     - not run yet
   * - 10
     - The return-buffer rows fill the north and south ends of the top
       region, so the queue-entry SRAMs of ``u_port0`` and ``u_port3`` can't
       sit opposite their partitions, and one pin position can't suit all
       four.
     - minor
     - Those two SRAMs sit at the ends of the middle band, and the ``qram_``
       pins take the middle of the partition's east edge.
     - Flat timing of the ``qram_`` paths at the slow and fast corners
     - not run yet
   * - 11
     - With ``pbm_stream_pipe`` reset by ``mrst_n``, the neighbour's beats
       are dropped during this block's reset.
     - minor
     - The stream pipe has no reset.
     - Run ``reset_each``: ``mrst_n`` alone during stream-bus traffic, two
       cycles of latency, no beat lost
     - passes (run ``reset_each``, sign-off bench)


Later findings
==============

Five more failing cases came up after the review, while the interfaces were
fixed. Each one changed the architecture and is listed here in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 12
     - Short bundles of one or two bursts all start at burst 0, so with a
       bank function of the burst number alone they all land in one DRAM bank
       group, and the four-command rule stalls the channel.
     - serious
     - The bank is ``(addr[2:0] + addr[10:8]) mod 8``, which adds the low
       bits of the index to the low bits of the burst number.
     - Run ``small_multicast`` (64-byte bundles from all ports), with the
       controller model checking the bank rule on every command
     - passes (run ``small_multicast``, sign-off bench)
   * - 13
     - The byte length of a bundle was lost between ingress and egress. Only
       the burst count reached the queue, so the last beat's ``tkeep`` on
       egress could not be rebuilt.
     - serious
     - The byte count of the last burst travels with the bundle, in
       ``enq_bytes``, in the queue entry and to ``pbm_tx_stream`` with the
       delivered beats.
     - Run ``drops`` (65-byte bundle): ``tkeep`` of every last beat compared
       with the ingress bundle
     - passes (run ``drops``, sign-off bench)
   * - 14
     - With each port's descriptors in one SRAM, the releases of a busy port
       all fell on one descriptor bank and built a backlog that nothing could
       hold back.
     - serious
     - Each port's descriptors are spread over all four SRAMs by
       ``index[1:0]``, and ``rel_`` has a ready, so a busy bank holds the
       release back.
     - Second part of run ``small_multicast`` (a run of its own,
       ``release_backlog``, until the run ``workload_short`` took its place
       among the twelve): 64-byte bundles from port 0 to a queue of
       every port, egress held until each queue is about 100 bundles deep,
       then ingress and all four egress ports at line rate while every
       release misses the reference-count cache
     - passes (run ``release_backlog``, sign-off bench; since then in
       ``small_multicast``): ingress 100%, egress
       97.8 to 98.5% of line rate, every descriptor returned
   * - 15
     - A FIFO side reset its pointer while the other side was still running,
       so the other side saw an old beat as valid.
     - serious
     - Stop and clear handshake between the sides. A pointer is cleared only
       after the peer has stopped.
     - Runs ``reset_each`` and ``reset_random``: FIFO stop and clear
       handshake
     - passes (runs ``reset_each`` and ``reset_random``, sign-off bench)
   * - 16
     - An enqueue reached a port whose queue-entry SRAM was full, and could
       neither wait without blocking every ingress port nor be dropped.
     - serious
     - Queue entries are reserved when the header is taken, from a credit
       count of 256 per egress port. Only the ingress port whose bundle does
       not fit waits.
     - Run ``fill_qram``: full queue-entry SRAM of port 3
     - passes (run ``fill_qram``, sign-off bench)


Found during implementation
===========================

Five more faults were found while the RTL was written and run. Each one is
fixed in the RTL and in the Saar-PBM specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 17
     - The bank rule counted commands, not cycles. A command whose bank one
       of the last three commands had used waited for other commands to pass,
       so two 128-byte bundles on one port from an idle start deadlocked.
     - serious
     - The rule is time based. A command accepted in cycle t closes its bank
       for cycles t+1 to t+3, idle cycles included.
     - Controller model checking the time-based rule in every run
     - passes (all twelve runs, sign-off bench)
   * - 18
     - After ``prst_n`` the partition ended its drain while the top still
       held slots of the port from before the drain. They were delivered
       after the drain and taken as the start of a new bundle.
     - serious
     - The top reports ``egr_empty``, and the partition holds ``egr_drain``
       until it sees ``egr_empty`` at least 4 cycles after the drain began.
       The top takes a slot only after its read data has returned.
     - Runs ``stall``, ``reset_each`` and ``reset_random``
     - passes (runs ``stall``, ``reset_each`` and ``reset_random``, sign-off
       bench)
   * - 19
     - With reads ahead of every write, the backlog of committed bundles ran
       dry and line-rate ingress alone left the channel idle in some cycles,
       992 commands per 1000 cycles.
     - serious
     - A write of a port whose gather buffer is full goes first, then a read,
       then the other writes in round robin.
     - Run ``workload``: ``FIGURE bursts_per_kcycle``
     - passes (run ``workload``, sign-off bench),
       ``FIGURE bursts_per_kcycle 1000``
   * - 20
     - A slot-count update was lost, and the slot was never freed. No data
       check saw it, because a slot that is never freed loses no data.
     - serious
     - The matcher's slot-count update is fixed. ``SLOTS_USED`` (top
       register 8) counts the allocated slots, so a leaked slot shows at the
       end of a run.
     - ``SLOTS_USED`` read as 0 at the end of every run
     - passes (all twelve runs, sign-off bench)
   * - 21
     - The FIFO stop/clear state had no reset, and a local reset kept CLEAR.
       A side that powered up in CLEAR kept its random pointer through reset,
       and a directed run popped three entries that were never written.
     - serious
     - A local reset holds STOP from any state. The pointer clears in STOP
       once the peer has stopped.
     - Own four-state gate-level check ``x_after_reset``, runs
       ``reset_each`` and ``reset_random``
     - runs pass (sign-off bench). The gate-level check gave 18 of 25 control
       outputs unknown before the fix.


Found at closure
================

The layout and sign-off runs of both levels on the frozen RTL raised the
faults below. The RTL changes among them were made together, after which the
RTL was frozen again (commit 292fb91). The last column names the run that
covers each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 22
     - With 64-byte bundles only, each bundle is one burst in the bank of its
       descriptor index. The four ports allocate descriptors at the same pace,
       so writes and front heads piled onto a few banks, the two-entry read
       queue ran empty while every write waited, and the channel carried 970
       commands per 1000 cycles.
     - serious
     - A four-entry read queue whose entries sit in different banks, from
       which the scheduler takes the oldest eligible read (999); then a
       six-entry queue in which up to two reads may share a waiting read's
       bank, so that a port whose front head wants a waiting read's bank no
       longer stops the picks (commit fa02db1).
     - Run ``workload_short``: ``FIGURE short_bursts_per_kcycle``
     - 999 on commit 292fb91; 1000 on commit fa02db1 (``make bench``-equal
       run of sign-off's lock, design, bench, coverage and mutants checks)
   * - 23
     - The egress credit loop is about as long as the 8-beat egress FIFO, and
       no run measured whether a port keeps the MAC's rate.
     - minor
     - Measurement only: each port's transmit beats per 1000 pclk cycles
       while its queues hold a backlog.
     - Run ``multicast``: ``FIGURE egress_beats_per_kpclk``
     - passes, 1000 on every port (sign-off bench on commit 292fb91)
   * - 24
     - ``mc_cmd_valid`` was the AND of the command register's flag and the
       ``mrst_n`` pin, a 20 ps path that no layout met (-44.3 ps at TT).
     - serious
     - ``mc_cmd_valid`` comes from the register alone. The interface states
       the reset rule in mclk edges, and the controller drops what it is
       offered at the edges that sample ``mrst_n`` low.
     - Run ``mrst_reads`` with the controller model's reset checks; the
       top's sign-off slack
     - run passes (sign-off bench on commit 292fb91); output setup met (top sign-off run of commit 4d1a243)
   * - 25
     - Flat setup missed by 209.1 ps on the fan-out's egress words into a
       partition's egress FIFO while each level met its own budget. The top
       left the pin with a 1,018 ps slew after 64.7 fF of wire, and the
       partition's first cell there is a hold delay cell (472 ps at that
       slew), so the top ran its timing model far outside the slews that it
       was written for.
     - serious
     - None yet at its cause. On the layout of the new floorplan that path
       no longer misses, for reasons not analysed. Slew repair on the
       top's routed wires (ECO stage ``flow/eco_routed.tcl``) is to keep every
       pin within the model's range; it is not in the chain yet.
     - ``checks/flat_timing.tcl`` on the final netlists of both levels
     - flat setup -136.0 ps, the top's own worst path; the egress words no longer lead (sign-off runs of commits 4d1a243 and f0373fd)
   * - 26
     - The top's worst setup path after layout, ``u_fanout.front_slot`` to
       ``u_match.array_count`` (-109.2 ps at SS), runs through about 15 cells
       and a slot index buffered to 93 loads.
     - minor
     - The matcher keeps the count of each port front's slot in a register
       of its own, read from the fan-out's registered front slots and kept
       current by forwarding, so that only a four-way choice waits for the
       served port (RTL frozen again at commit a866494; synthesis 99,067 to
       108,260 cells). A probe that compared it with the former read at
       every take of the twelve bench runs found no difference.
     - The top's sign-off slack; the bench (a broken forwarding leaves
       ``SLOTS_USED`` above zero after traffic)
     - ``u_match.array_count`` no longer misses. Setup -90.0 ps (top
       sign-off run of commit 019f7f0), now on the paths of finding 40: open
   * - 27
     - Two mutants survived at the top: a constant bit of the memory that
       holds ``u_sched.accepted_bank``, and ``u_desc.commit_load`` stuck at
       0 in the logic of ``commit_seq_q``.
     - minor
     - The first is proved equivalent by the mutant run, and two hand-written
       versions of the fault are caught by every run but ``join_offsets``.
       The second reaches only the flow sequence field of the descriptor
       word, which is stored and read back but drives no output, so no test
       can catch it. It stays a listed weakness.
     - Sign-off mutant run
     - mutant bars pass (commit 292fb91); one survivor listed
   * - 28
     - The queue-entry SRAMs in a column in front of the partitions blocked
       M1 to M4 across 168 um of their east edge, and the global route left
       120 overflows there.
     - serious
     - The SRAMs are stacked in pairs at the west ends of the return-buffer
       rows.
     - Global route of the top
     - 0 overflows (commit 6998f0d on the RTL of 292fb91; 20 on the frozen
       RTL)
   * - 29
     - The top's detailed routing stopped after three rounds with 234
       markers.
     - serious
     - The router runs its full rounds on the new floorplan.
     - The top's detailed routing and sign-off's routing, DRC and LVS
     - 2 markers at the stacked queue-entry SRAMs' abutments, from 234 (flow) and 203 (sign-off); DRC and LVS clean (top sign-off run of commit 4d1a243): routing open
   * - 30
     - The top's static drop was 4.89% (VDD) and 12.20% (VSS) against 2.5%.
       The M8 straps ran between the bump rows, so each bump reached its
       M8/M9 vias over 15 to 40 um of M9.
     - serious
     - M8 runs in VSS/VDD pairs under every bump row and halfway between.
     - The top's sign-off IR check
     - VDD 1.74%, VSS 1.72% (top sign-off run of commit 4d1a243)
   * - 31
     - ``scan_out[6]`` missed its functional budget by 77.9 ps: its chain
       ends in ``u_port3`` at the south and the pin stood at the north edge.
     - minor
     - Each scan output sits beside the partition whose chain ends there.
     - The top's sign-off slack; ``make check-floorplan``
     - output setup met (top sign-off run of commit 4d1a243)
   * - 32
     - In shift, 1,168 MAC outputs missed hold by up to 198.9 ps: their
       budgets count from test_clk's mean arrival, which the mclk tree sets
       about 370 ps after the partitions' pclk registers launch them.
     - serious
     - Counting the MAC ports from the pclk pin was tried and is refused by
       the locked limits (``against`` is locked). Open.
     - The top's sign-off slack in shift
     - open, see ``signoff/pending``
   * - 33
     - The mclk window over every sink of both levels was 121.2 ps at SS
       against 100 ps, and each SRAM reached its arrival through 3 to 8
       delay buffers hung from the root (86 in all).
     - minor
     - Hanging each SRAM from a tap of the register tree near it cut the
       delay buffers to 15, but the window at the tree stage stayed at 110
       ps (109 before), and the change was not taken. On the routed top the
       SRAMs spread over 52 ps and the earliest set the window's early end,
       so the SRAMs are now aimed 32 ps early instead of 40.
     - ``checks/clock_tree.tcl``
     - 99.6 ps at SS, 102.9 ps at FF (commit 4d1a243 runs); 124.2 ps at SS,
       106.8 ps at FF on commit e131bb5, where one gated branch came out
       late (finding 38); 108.1 ps at SS and 94.5 ps at FF with the clock
       gates among their registers, the SRAMs 25.9 ps early (commit 019f7f0
       runs): open at SS
   * - 34
     - The top starts at 48.6% utilization against 52%: its outline was
       sized for a free core of 57,600 um2, and the core less the partitions
       is 60,857 um2.
     - minor
     - Each outline is sized from its level's scan netlist at the RTL
       freeze, and the top's M9 straps start 2.5 um inside the core, so that
       the bump columns stay over a narrower core. The checks judge the
       starting figure at the floorplan stage.
     - ``make check-floorplan``, ``checks/floorplan_use.tcl``
     - 57.98% in the partition and 52.51% at the top on the floorplans of
       the RTL frozen at commit 2759e6b
   * - 35
     - Sign-off's routing check and the router's 64 rounds left 2 markers,
       M4 spacing between the read-data pin ``rd_out[0]`` at the foot of the
       upper queue-entry SRAM of each stacked pair and the lower SRAM's M4
       obstruction: the pairs abutted.
     - serious
     - The SRAMs of a pair stand 0.48 um apart; ``make check-floorplan``
       judges the gap (it fails on the abutted floorplan).
     - The top's detailed routing and sign-off's routing check
     - 0 markers after 9 rounds; sign-off's routing check and DRC clean
       (top sign-off run of commit e131bb5)
   * - 36
     - The top had no timing repair between its placed stage and its routed
       database: setup went from -21.7 ps at the repair stage to -92.6 ps at
       global route and -136.0 ps after detailed routing, and slew from 104
       report lines to 1,253 (1,234 pins in sign-off).
     - serious
     - The top's global-route stage repairs slew (20% margin), hold at FF
       and setup at SS on the global routes and routes the changed nets
       incrementally (``flow/saar_pbm/route_global.tcl``).
     - The top's sign-off slack and electrical checks
     - at global route setup -96.1 to -54.2 ps, hold at FF -32.3 to -5.1
       ps, slew violators 241 to 2 (flow of commit e131bb5); in sign-off setup
       -96.3 ps (37 endpoints, -0.38 ns), slew 156 pins at SS (top sign-off
       run of commit e131bb5); with the correlated capacitance of finding 39
       setup -139.7 to -95.9 ps, hold at FF -30.5 to -6.6 ps and slew
       violators 932 to 1 at global route (flow of commit ae15d83), in
       sign-off setup -90.0 ps and slew 26 pins at SS (commit 019f7f0): open
   * - 37
     - The top's ECO after detailed routing (``make eco-top``) does not
       finish: rerouting the 2,806 nets of changed cells stopped with
       DRT-1231 on a flop whose flavor had changed; rerouting the 8,036
       nets of changed, swapped and abutting cells left 46,500 violations
       after the first pass, 3,207 after one round, and stopped with
       DRT-1231 on an untouched scan flop, 47 minutes in at 6 threads.
       With slew and hold repair alone (setup repair off, commit b1709a0)
       on the routed top of commit ae15d83, the ECO changed 65 cells (27
       hold buffers) and took the wires of 261 nets, none over 67 pins; the
       router's first pass left 3,488 violations after 24 minutes at 6
       threads, and it stopped with DRT-1231 twice on pins of untouched
       nets (a gather flop's scan enable after 10 minutes, then a fan-out
       list flop's scan input after the first round, at 429 violations).
     - minor
     - Repair moved ahead of detailed routing (finding 36); the ECO stage
       stays outside the chain to the final stage.
     - ``make eco-top`` on the routed tops of commits ac7c964 and ae15d83
       (the second in a scratch copy, stopped in its third route)
     - open
   * - 38
     - On the routed top of commit e131bb5 the gated branch of the gather
       buffer ``u_desc.g_port[3].u_gather.g_slot[1]`` arrives at up to
       699.2 ps at SS, about 84 ps after the top registers' mean, while the
       tree stage's placement estimate put every top register within 647.2
       ps. It sets the late end of the mclk window (124.2 ps at SS, 106.8 ps
       at FF) and the hold misses at FF (scan-in hops into that buffer).
     - serious
     - The gate (``u_high_gate.u_icg``) stood at (123.3, 237.1) um, about
       50 um north of its registers, so its subtree started with a 60 um
       wire. The top's placement stage now moves each of the 21 clock gates
       to the centre of its registers before the tree is built
       (``flow/saar_pbm/place_detail.tcl``; they moved 23.6 to 56.9 um).
     - ``checks/clock_tree.tcl``, the top's sign-off slack
     - window 108.1 ps at SS, 94.5 ps at FF (from 124.2 and 106.8) on
       commit 019f7f0, between the earliest SRAM and a register behind the
       fan-out's egress gate of port 1; with the SRAMs aimed 16 ps early,
       not 32 (flow of commit 024f253), 98.6 ps at SS and 82.0 ps at FF
       (sign-off run of commit 9e15b23): met. Hold at FF -7.5 ps (24
       endpoints) from the fan-out's high-half registers into port 0's
       egress words, two gated branches: open
   * - 39
     - The long egress data nets on M7 met slew on the global routes and
       missed it once routed (156 pins at SS on commit e131bb5, worst
       ``egr_data[100]``: 219 um, 47.2 fF extracted against 32 fF estimated).
       Over the routed top's 7,297 nets longer than 50 um the extraction gave
       a median 1.33 times the layer estimate on M7 and 1.18 on M5.
     - serious
     - The repair on the global routes scales each layer's capacitance by
       that median (``flow/saar_pbm/rc_fit.py``, ``flow/saar_pbm/route_global.tcl``).
     - The top's sign-off electrical check
     - 26 pins at SS, worst 385.9 ps, all but two on the partitions'
       ``ing_data`` nets into the gather registers, which a partition pin
       drives; 4 at TT and at FF (top sign-off run of commit 019f7f0); 27
       pins at SS, worst 348.1 ps, met at TT and FF (sign-off run of commit
       9e15b23, see finding 42): open
   * - 40
     - With the matcher's counts read from the fan-out's front slots, the
       top's worst paths start at a front slot register: its low bit selects
       among the 512 entries of the fan-out's ready bits and the matcher's
       counts (about 1,000 loads), and repair builds a chain of about 30
       buffers along them (about 650 ps). The same register starts the port
       choice into the return buffer's read enable (``ce_in``).
     - serious
     - A kept copy of the front slot register for the reads alone was tried
       in a scratch build and placed worse (-318.8 ps at placement, -210.5 ps
       after the setup repair, against -34.9 and -73.0 ps without it): the
       copy's low bit still carried all 1,000 loads on one repair chain of
       28 buffers (770 ps). Commit fa02db1 splits both reads into 16 groups
       of 32 slots, each selected by a register copy of its own, with one
       more copy of the high bits choosing the group.
     - The top's sign-off slack
     - setup -90.0 ps at ``u_retbuf.u_bank0_ram1`` ``ce_in`` (func, SS), the
       ready bit -77.2 ps and the counts -65.0 ps in the flow's final stage
       (top sign-off run and flow of commit 019f7f0); on the RTL of commit
       fa02db1 no front-slot path misses (worst setup -8.8 ps, from the
       ``mc_cmd_ready`` input; sign-off run of commit 9e15b23): met
   * - 41
     - The scan stitching left a synchronizer's first stage
       (``u_ring.u_ack_sync.capture``) at the end of its domain's segment,
       where it fed a lockup latch besides its second stage, and sign-off's
       crossing check failed on it.
     - serious
     - The top's stitching moves each such stage before the flop ahead of it
       in its segment and fails if a lockup is still fed by one
       (``flow/saar_pbm/scan_stitch.tcl``; the check fails on the stitched
       database of this build).
     - Sign-off's crossing check
     - fails on the layout of commit 019f7f0 (built before the fix); on the
       layout of commit 024f253 no first stage stood at a segment end and
       the check passes (``signoff run --only crossings`` with the pending list of commit 9e15b23's run updated): met
   * - 42
     - Flat timing misses setup by 73.5 ps at SS on the fan-out's egress
       words of port 0 into ``u_port0``'s egress FIFO, while the top's
       sign-off reads -8.8 ps. The words stand near the return buffer,
       about 200 um south of the partition's ``egr_data`` pins, and the
       inverter after each word register drives the whole wire
       (``_126523_``, 65.6 fF); the slew reaches 695 ps at the partition's
       input hold buffer, inside the partition, where its timing view does
       not show it. The same drivers are 11 of the top's 27 slew pins; the
       repair on the global routes left 5 of them over the limit, and a
       placement estimate of the routed database finds none.
     - serious
     - The top's repair on the global routes buffers every wire over
       120 um whatever its estimated slew, with a 30% slew margin (flow of
       the commit after 2e99227; a second slew pass after the timing repair
       stopped the stage with GRT-0232 and was taken out).
       Placing each port's egress words near its partition is the other
       cause to remove; it is not done.
     - ``checks/flat_timing.tcl``, the top's sign-off electrical check
     - setup -73.5 ps flat (func, SS, 29 endpoints; sign-off runs of commits
       9e15b23 and 7b270f1): open; the layout of the flow at commit 2e99227
       has not been signed off yet
   * - 43
     - Three leaves of the top's clock trees, each a BUFx8, drive sinks
       spread over 95 to 140 um. Behind one of them one gather register's
       clock slew is 63.9 ps at TT against 60, and behind another the clock
       gate of port 0's egress words came 20 ps later in the routed top than
       on the global routes, which cost 7.5 ps of hold at FF from the
       fan-out's high half.
     - minor
     - After the tree, every BUFx8 leaf whose sinks spread over more than
       60 um is a BUFx12, the largest buffer of the tree (nine leaves;
       ``flow/saar_pbm/repair_setup.tcl``, commit 4cc7a85).
     - Sign-off's clocks and slack checks
     - clock slew 63.9 ps at TT, hold -7.5 ps at FF (sign-off run of commit
       9e15b23): open; the layout of the flow at commit 2e99227 has not been
       signed off yet
   * - 44
     - A pclk-reset drain released at once every bundle whose bursts were
       already requested, while the top still held the port's slot, window
       entry and read. The freed descriptor went to a new bundle, which was
       written while the old read was outstanding, and its head joined the
       old slot and took the old data.
     - serious
     - During a drain the queue manager releases requested bundles only
       after ``egr_empty``, and the drain lasts until no bundle is left
       partly requested.
     - ``reset_each`` (drain with the read outstanding, the drained
       descriptor reached by the allocation pointer); the controller model
       fails a write to a burst under an outstanding read
     - fails on the RTL of commit 61f34fa, passes on the frozen RTL: met
   * - 45
     - Four ports on the same flows read each burst two to three times once
       their queues held a backlog: each queue manager's round-robin
       pointer parted from the others' when an enqueue landed between two
       ports' pops, and stayed apart for the whole backlog.
     - serious
     - Each port's queue entries form one ring in the queue-entry SRAM,
       popped in enqueue order across the port's queues, so ports on the
       same flows pop the same bundles in the same order whatever their
       timing. The matcher picks first the port that lags most in heads, so
       a port that fell behind catches up.
     - ``multicast`` (backlog phase and four episodes from idle, every
       bundle to one queue of all four ports drawn afresh), and the order
       check on every delivery
     - 3063 reads per 1000 bursts on the RTL of commit 61f34fa; on the RTL
       of commit 9b6b49c one episode read 2434 bursts for 2399 written, and
       in a probe of 16 series of 16 episodes 17 of 256 episodes read more
       than they wrote (worst 2921 per 1000). Since commit b2ddb85 every
       episode of that probe reads 1000 per 1000 at window depths 8 and 32:
       met
   * - 46
     - The egress stream lost one pclk cycle per bundle with an odd number
       of beats, popping the unused half of a short last burst on its own.
     - minor
     - The unused beat is not written into the egress FIFO, and its place
       counts as freed in the credits.
     - ``small_multicast`` (backlogs of 3, 5 and 47-beat bundles)
     - 750 to 979 beats per 1000 pclk cycles on the RTL of commit 61f34fa,
       1000 on the frozen RTL: met
   * - 47
     - A reservation grant and a dropped bundle's credit return shared one
       credit operation a cycle, so four ports of dropped 64-byte bundles
       ran at 62% of line rate.
     - minor
     - Grants and returns have registers of their own and are applied in
       the same cycle.
     - ``drops`` (64-byte bundles back to back on all four MACs, zero mask
       and bad bundles), ``QUEUE_FILL`` read back
     - 62% on the RTL of commit 61f34fa, 99.8 to 100% on the frozen RTL: met
   * - 48
     - The saturated 64-byte workload missed a command in some cycles: the
       ports took their lowest free descriptors, so their banks moved
       together, and their front heads gathered in the bank of the waiting
       reads.
     - minor
     - Descriptors are taken in turn from a pointer per port, a read in a
       crowded bank goes first, and the read queue holds eight reads.
     - ``workload_short``, worst of five 10,000-cycle windows
     - 999.8 on the RTL of commit 61f34fa; 15 of 192 windows below 10,000
       on the RTL of commit 9b6b49c (worst 9,910), because one egress queue
       stayed full while the others ran empty and five reads of one bank
       filled the read queue's share. Since commit 2759e6b the matcher picks
       first a port with fewer than 16 queue-entry credits and the read
       queue holds sixteen reads, and all 768 windows over 64 seeds hold
       10,000 (probe); ``workload_short`` judges twelve windows: met
   * - 49
     - With one flow of 65 to 96-byte bundles the short last burst leaves
       the egress FIFO in one pclk cycle, so each port needs 0.268 bursts
       per mclk cycle. The fan-out served the four ports apart (411 of
       4,865 serves shared in 6,000 cycles), they fell below line rate by
       different amounts, drifted out of the window and read each burst
       again.
     - serious
     - A port with one credit left waits for a port whose front is the same
       ready slot and which lacks only a credit, and both are taken in one
       serve.
     - ``multicast`` (one flow of 64 to 1,500-byte bundles from three
       ingress ports, and of 65 to 96-byte bundles from two and three)
     - 767 to 819 beats per 1000 pclk cycles and up to 7,650 reads for
       2,790 written bursts on the RTL of commit 9b6b49c; 997 to 1000 beats
       and one read per burst since commit 8de7188, at window depths 8 and
       32: met
   * - 50
     - Beside a MAC that holds ``tready`` low at times, its port reads its
       own copy of each burst and the responses come twice as often. With
       one flow of 65 to 96-byte bundles, the other ports' reads met a
       response write in their front slot's bank in about 700 of 6,000
       cycles and lost each such cycle, and with 8 FIFO places they could
       not make them up.
     - serious
     - The return buffer holds a response whose bank an eligible port's
       front slot is in and writes it first in the next cycle; the fan-out
       avoids only the held response's bank. ``egr_credit`` leaves the partition without an
       output register, a cycle shorter credit loop.
     - ``multicast``, last part (each egress port slow in turn at 97%
       ``tready``, ports 0 and 1 sending 65 to 96-byte bundles to one queue
       of every port)
     - 985 to 991 beats per 1000 pclk cycles on the other three ports on the
       RTL of commit 2759e6b (every seed below 990 on some port); 998 to 999
       on the RTL of commit d9bc58d in ``multicast`` at seeds 1 to 8 at
       window depths 8 and 32 (probe builds). The frozen RTL of commit
       2d3c60a, which holds a response whenever an eligible port's front
       slot is in its bank: 996 to 998 at seeds 1 to 8 and 27 (probe
       builds), 997 in the bench's own run (``FIGURE
       slow_mac_beats_per_kpclk``): met
