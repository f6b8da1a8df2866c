=======================
Saar-PBM specification
=======================

Saar-PBM is the multicast packet buffer manager of one 400G quadrant. Four
100GbE ports deliver bundles of bytes, each with a subscriber mask of up to 32
egress queues (eight queues on each of the four ports). The block writes each
bundle once into its DDR5-8000 channel and reads it back for each subscribing
queue. When several ports want the same burst at about the same time, their
requests are coalesced into one DRAM read and the data is fanned out from a
return buffer.

The block is built in ASAP7 as a hierarchy of two levels. The partition
``pbm_port`` is hardened once and placed four times (``u_port0`` to
``u_port3``). The top ``saar_pbm`` holds the shared logic and all 16 SRAMs.
The ports, the bundle format and the registers are defined in the Saar-PBM
interface, which you need beside this document.

The physical figures in this document (cell counts, utilization, outline,
clock trees and power) are estimates and are derived again from the first
synthesis. The SRAMs have typical-corner views only, so the figures that rest
on SRAM timing or power are estimates as well. The throughput figures come from
runs of the sign-off testbench, and each one names its run.


Data flow
=========

A bundle moves through the block in these steps:

1. ``pbm_rx_stream`` (pclk) takes 256-bit beats from the MAC, checks the
   bundle rules and passes each beat with its last and bad flags into the
   ingress ``pbm_async_fifo``.
2. At the top, ``pbm_desc_mgr`` receives the beats on ``ing_``. The header
   beat takes the descriptor that is held ready for the ingress port, and the
   descriptor manager then reserves one queue entry for each subscribing
   queue. It gathers pairs of beats into 512-bit bursts and offers them to
   ``pbm_scheduler`` as writes.
3. When the controller has accepted all writes of the bundle, the bundle is
   committed. A good bundle gets its descriptor word and one enqueue command
   for each egress port that subscribes. A bad bundle, or one with a zero
   mask, is dropped and its descriptor and reservations are returned.
4. ``pbm_queue_mgr`` (mclk, in the partition) writes one queue entry for
   each subscribing queue into a ring that all its queues share. It serves one
   bundle at a time, in enqueue order across its queues (interface, Egress),
   and requests the bundle's bursts in order on ``head_``.
5. ``pbm_matcher`` compares the front head of each port with a window of
   recent reads. A matching head joins the read that is already under way. At
   most one other head per cycle becomes a new read, with a return slot of its
   own, and waits in a sixteen-entry read queue.
6. ``pbm_scheduler`` sends reads and writes to the memory controller, one per
   cycle, under the controller's bank rule.
7. Responses are written into ``pbm_return_buffer`` by tag. ``pbm_fanout``
   delivers each slot to all ports whose oldest pending slot it is and that
   has an egress credit, as two beats on ``egr_``.
8. The egress ``pbm_async_fifo`` carries the beats into pclk, and
   ``pbm_tx_stream`` sends them to the MAC. When the last burst of a bundle
   has reached the egress FIFO, the queue manager releases the bundle on
   ``rel_``. The descriptor is freed when its last subscriber has released it.

The bundle is written to DRAM once. A queue entry carries the index,
the length and the byte count of the last burst, and the DRAM address follows
from the index, so no port ever reads the descriptor ring.

Rates
-----

A burst is 64 bytes (512 bits). The memory interface carries one burst per
mclk cycle, 512 bits at 1 GHz or 512 Gb/s. That is the full bandwidth of a
DDR5-8000 channel with two 32-bit subchannels (8000 MT/s x 64 bits).

A port carries 256 bits at 402.83 MHz, which is 103.1 Gb/s. Divided by
512 Gb/s this is 0.201 bursts per mclk cycle, and a burst leaves a port once
in two pclk cycles (4.97 ns). Four ports writing at line rate take 0.806 of the
channel. Unicast traffic at line rate needs the same again for reads, which
offers 1.61 times the channel's capacity, so the channel saturates and ingress
is held back. The sustained workload measures this limit, and its target is
one command accepted in each mclk cycle (1000 per 1000 cycles). The throughput
targets hold for any mix of lengths and unicast destinations that saturates
the channel, in every window of 10,000 mclk cycles. The ``workload`` and
``workload_short`` runs print their worst window (``FIGURE bursts_per_kcycle``
and ``FIGURE short_bursts_per_kcycle``). Under saturation the egress ports
share the reads that are left after the writes, as described in Command order.

Ports are on the same flows when every bundle names one queue on each of them,
the same queue number on every port. With all four ports on the same flows
each burst must be read once, so reads per 1000 written bursts must stay at or
below 1000. Reads are counted over the whole run, once the traffic has
drained. Every port receives its enqueue commands in the order in which the
top commits the bundles, and sends its bundles in that order across all its
queues. Ports on the same flows therefore request the same bundles in the same
order, however far apart in time they pop them, and a port that fell behind
catches up through the matcher's port order (see Matching and return slots).
The ``multicast`` run measures the reads over a backlog and four episodes from
idle (``FIGURE reads_per_kburst``).

A port starts at most one bundle every 4 mclk cycles. A 64-byte bundle takes
4.97 ns at line rate, so 64-byte bundles hold line rate. Bundles of one beat
(32 bytes or less) arrive every 2.48 ns and do not.

The egress target holds for bundles of any length over 32 bytes. Bundles of
one beat do not hold it.

Units
-----

====================== ========= ====== ================================================
unit                   level     clock  job
====================== ========= ====== ================================================
``pbm_rx_stream``      partition pclk   AXI4-Stream ingress, bundle checks, bad flag
``pbm_async_fifo``     partition both   8-beat crossing, placed twice (``u_ing_fifo``,
                                        ``u_egr_fifo``)
``pbm_queue_mgr``      partition mclk   eight queues in one entry ring, ``head_``
                                        and ``rel_``, drain during a pclk reset
``pbm_tx_stream``      partition pclk   AXI4-Stream egress, closing beat after
                                        ``mrst_n``
``pbm_port_regs``      partition mclk   ID, scratch and counters
``pbm_desc_mgr``       top       mclk   descriptor allocation, queue-entry
                                        credits, commit, drop, reference counts
``pbm_gather``         top       mclk   one for each port in ``pbm_desc_mgr``,
                                        gather buffer and bundle records
``pbm_refcount``       top       mclk   one for each descriptor bank in
                                        ``pbm_desc_mgr``, reference-count cache
``pbm_matcher``        top       mclk   head registers, window, joins, new reads,
                                        read queue, slot counts, ``egr_empty``
``pbm_scheduler``      top       mclk   command register, command order, bank
                                        rule
``pbm_return_buffer``  top       mclk   512 slots in two banks
``pbm_fanout``         top       mclk   per-port slot lists, delivery, credits
``pbm_stream_pipe``    top       mclk   neighbour's stream bus, two stages, no reset
``pbm_top_regs``       top       mclk   ID, scratch and counters
``pbm_ring_node``      both      rclk   register ring stop, handshake into mclk
====================== ========= ====== ================================================

SRAMs, clock gates and synchronizers sit behind the wrappers
``pbm_sram_256x64``, ``pbm_sram_256x32``, ``pbm_sram_256x128``,
``pbm_clock_gate`` (``ICGx1_ASAP7_75t_R``, ``SE`` on ``scan_en``) and
``pbm_sync`` (two flip-flops). All single-bit crossings and all Gray
pointer bits go through ``pbm_sync``. The 256-bit registers of the FIFOs, the
gather buffers and the fan-out are clock-gated by their write enables.


Descriptors and DRAM regions
============================

There are 1024 descriptors. The index is ``{port[1:0], n[5:0], bank[1:0]}``.
Ingress port p owns the 256 indices with ``index[9:8]`` = p, and they are
spread over all four descriptor SRAMs by ``index[1:0]``. The SRAM word address
is ``index[9:2]``. Spreading each port over all four banks keeps the commits
and releases of one busy port from piling onto one macro.

Descriptor i owns the DRAM bursts ``{i, 8'h00}`` to ``{i, 8'hFF}`` (16 KB). A
bundle of B bytes uses its first ceil(B/64) bursts, so a bundle can be at most
256 bursts (16,384 bytes) long.

============ ============================================
bits         descriptor word (64 bits)
============ ============================================
[17:0]       DRAM address of burst 0, ``{index, 8'd0}``
[25:18]      length in bursts, minus 1
[31:26]      valid bytes of the last burst (0 means 64)
[37:32]      reference count
[53:38]      flow sequence number
[63:54]      zero
============ ============================================

The reference count starts at the number of subscribing queues (the popcount
of the mask). Each release takes one off, and the descriptor is freed at zero.
Releases are merged in a reference-count cache of flip-flops in front of the
descriptor SRAMs, 4 entries for each bank, so that each bank is accessed at
most once per cycle and no update is lost. When a bank is busy, ``rel_ready``
goes low for that cycle.

Each partition keeps its queues in a 256-entry queue-entry SRAM at the
top, as one ring in enqueue order. The entry is 32 bits: ``[9:0]`` index,
``[17:10]`` length in bursts minus 1, ``[23:18]`` last-burst bytes and
``[31:24]`` zero. ``pbm_desc_mgr`` keeps a credit count of 256 for each
egress port and reserves one entry for each subscribing queue of a bundle. The
credit of an entry returns with its release. An entry leaves the ring when it
is popped, before its release, so the ring never holds more than the 256
entries that the credits allow and has no full check of its own. One
reservation is granted in each cycle, and the entries of a dropped bundle are
returned in the same cycle as a grant, so dropped 64-byte bundles hold line
rate on all four ports.

``ing_ready`` comes from a flip-flop, so the header is taken before its
queue entries are counted. The reservation is made a few cycles later, and
the port then holds its next header until that reservation is granted. The
beats of a bundle whose entries don't fit are still taken and written, but
the bundle is committed only after its reservation. Only that ingress port
waits, and the enqueue never waits for space. A port also holds its header
until a free descriptor of its own is ready. One such descriptor is kept ready
for each port, so a header doesn't wait for the search of the free map. Each
port takes its free descriptors in turn, from the index after the one it took
last, and the four ports start at indices 0, 66, 132 and 198.

Controller banks
----------------

The controller's bank of a command is ``(addr[2:0] + addr[10:8]) mod 8``, the
low bits of the burst number plus the low bits of the index. Consecutive
bursts of one bundle walk through all eight banks, and short bundles of
different descriptors start in different banks.

A command accepted in cycle t closes its bank for cycles t+1 to t+3, and idle
cycles count. At one command per cycle no two of any four consecutive
commands share a bank. ``pbm_scheduler`` keeps the banks of the commands
accepted in the last two cycles and of its command register closed to the
next command it loads. A loaded command is accepted one cycle later at the
earliest, so these three banks cover the rule without a path from
``mc_cmd_ready``.

Command order
-------------

When its command register is empty or accepted, ``pbm_scheduler`` loads one
command whose bank is open, in this order:

1. a write of a port whose gather buffer holds two full bursts,
2. a read, any of the sixteen in the matcher's read queue. A read whose bank
   another waiting read shares goes first, and the oldest one first among
   equals,
3. any other write, round robin over the ports.

Putting reads ahead of every write emptied the backlog of committed bundles,
after which line-rate ingress alone left the channel idle in some cycles (992
commands per 1000 cycles). A write goes first only when its port's gather
buffer is full, so ingress keeps line rate and the backlog does not run dry.

With 64-byte bundles each bundle is one burst, and its bank is the low bits of
its descriptor index. Under the saturated load the egress queues fill, and the
ingress ports then wait for reservations on the fullest queue, so writes come
only as that queue releases entries and reads must fill most cycles. A cycle
stays idle when there is no write and no read, or when every write and read
waits for one of the three closed banks. These measures prevent both:

* A port whose egress queue has fewer than 16 free entries is picked first
  (see Matching and return slots). With an equal share of reads for every
  port, one queue could stay full while the others ran nearly empty, and the
  channel then had neither reads nor writes in some cycles.
* A port takes its descriptors in turn. Taking the lowest free index reused
  the descriptor just freed, so the banks of the four ports' writes moved with
  those of their reads and with each other.
* The read queue holds sixteen reads, and a pick may share the bank of a
  waiting read as long as at most twelve waiting reads do. A full queue still
  holds four different banks, so at least one of its reads is outside the
  three closed banks. A port whose front head wants the bank of the waiting
  reads can't be picked while the limit is reached, and the other ports move
  on until their front heads want that bank too.
* The scheduler takes a read in a crowded bank ahead of the other reads, so
  that bank is served each time it opens.

The limit on shared banks is judged on a flag registered from the previous
cycle's queue, which can only be too strict, so that no bank count sits in
front of the pick. The ``workload_short`` run measures 1000 commands per 1000
cycles in each of its twelve windows. A probe build of the bench over 64 seeds
of twelve windows each found 10,000 commands in each of the 768 windows.

Matching and return slots
=========================

The matcher keeps a two-entry head register for each port. In one mclk cycle
it does the following:

* each port whose front head matches a valid window entry joins that entry's
  slot,
* at most one non-matching head (its bank not that of a waiting read, a free
  slot available) is picked as a new read, gets a slot and enters the window
  in the same cycle,
* a head leaves its register in the cycle that it is joined or picked.

Among the ports whose heads can be picked, a port whose egress queue has fewer
than 16 free entries (fewer than 16 queue-entry credits in ``pbm_desc_mgr``)
is picked first, because the ingress ports wait for its reservations. Among
ports alike in that, the port that lags furthest behind the port with the most
joined and picked heads is picked first, and the one picked least recently
among equals, so a port that fell behind the others' reads catches up and
joins them again. The lag saturates at 63, and the order is registered from
the previous cycle's credits and lags.

A picked read waits in a sixteen-entry read queue until the scheduler takes it,
and no head is picked while all sixteen entries are full. The scheduler may take
any entry, and the reads behind it move up, so the queue stays in age order.
The scheduler offers one entry (``rd_offer``) and says whether its command
register loads (``rd_load``, which follows ``mc_cmd_ready``). The queue forms
its next state both for the offered read taken and for none, and ``rd_load``
chooses at the queue's registers.
A pick avoids the banks of the reads that wait, except that up to twelve of them
may share a bank with an older read (see Command order). It does not avoid the banks that are closed in the scheduler,
because a read picked now reaches the scheduler a cycle later and can wait in
the queue until its bank opens. A head joins a slot only while the
slot's count is 3 or less. Otherwise it waits.

A read enters the window before the controller accepts it, so a matched burst
does not go out as a second read. The window holds ``WINDOW_DEPTH`` entries,
each ``{valid, addr, slot}``, and 8 to 32 are allowed. A new entry overwrites
the oldest, and an entry is cleared when its slot is freed. At one pick per
cycle an entry stays in the window for 8 picks, so ports on the same flow share
reads as long as they drift apart by fewer than about 8 new reads.

The window is set to 8, the smallest depth allowed. Ports on the same flows
request the same bundles in the same order (see Rates), and in a probe build
of the bench at commit b2ddb85, 16 series of 16 ``multicast`` episodes from
idle read exactly 1000 bursts per 1000 written in every episode at depths 8
and 32 alike. Each entry costs about 380 cells. The figures below come from a
synthesis of the matcher alone, on the frozen RTL of commit fa02db1, by the
ORFS Yosys script with the top's settings. It maps to ASAP7 LVT, RVT and SLVT cells at the slow corner for
a 1 ns clock and leaves out the flow's excluded cells.

======= ======= ========== ===========
depth   cells   area (um2) flip-flops
======= ======= ========== ===========
8       30,264  3,583.8    3,247
16      33,353  3,996.1    3,520
32      39,322  4,784.3    4,065
======= ======= ========== ===========

A depth of 16 would add 3,089 cells and 412 um2, about 3% of the 100,256
cells of the top's own logic at the first synthesis.

Each slot has a subscriber count. In one cycle it becomes count + joins -
takes, and the slot and its window entry are freed only when the result is
zero. A join in the cycle of the last take therefore keeps the slot.

The count of the slot that the fan-out serves is needed in the cycle after the
fan-out chooses it. The matcher therefore keeps the count of each port's front
slot (the fan-out's registered ``front_slot``) in a register of its own. The
register is loaded from the 512-entry count array and takes every write to that
slot, newest first, so that only a four-way choice by the served port waits for
the fan-out's decision. This holds because the fan-out serves a front only after
its slot has stood for a cycle: ``front_valid`` follows ``front_slot`` by a
cycle, and a port's list head moves only when the port is taken.

Both 512-entry reads at a front slot (the fan-out's ready bits and the
matcher's counts) are split into 16 groups of 32 slots. Each group has its own
register of the slot's five low bits, and one more register holds the four
high bits that choose the group; the fan-out and the matcher each keep their
own set, loaded from the fan-out's next front slot (``front_next``) in the
cycle that ``front_slot`` is. The registers therefore always equal
``front_slot``. A single select register carried about 1,000 loads on its low
bit, and the port choice and the return buffer's read enable, which start
from ``front_slot``, sat behind the buffer chain that repair built for them.

The return buffer holds 512 slots, two banks of 256 words of 512 bits. A port
with 64 pending slots gets neither a join nor a pick. The cap is derived as
follows:

* A port drains 0.201 bursts per mclk cycle, so 64 outstanding bursts keep it
  at line rate for a read latency of up to 64 / 0.201 = 318 mclk cycles.
* Four ports hold at most 4 x 64 = 256 slots, half of the buffer, so a pick
  does not wait for a free slot.
* A stalled port holds at most 64 slots and can't block the other three.

The queue manager keeps the same limit. It stops requesting at 64 outstanding
bursts, and each fan-out list is 64 entries long.

Egress credits
--------------

The egress FIFO holds 8 beats, which is 4 bursts. The top keeps a credit
counter for each port, 4 after reset and while ``egr_drain`` is 1, and starts
a burst only with a credit. The partition returns one credit for every two
FIFO places that are read or not written. ``egr_credit`` leaves the partition
in the cycle that the read pointer's synchronizer shows the places, through a
few gates and within the half-cycle budget of the ``egr_`` outputs, and the top
registers it. The queue manager does not write the
unused second beat of a short last burst (32 bytes or fewer) and counts its
place as free when that beat arrives, so a short last burst leaves the FIFO in
one pclk cycle.

The credit loop runs through the fan-out read, two ``egr_`` beats, the write
pointer's synchronizer into pclk, the pclk read and the read pointer's
synchronizer back into mclk. A port at line rate reads one place in each pclk
cycle, so it needs as many places as pclk cycles fit into the loop. The four
credits give 8 places, which cover 8 x 2.48 = 19.9 ns. The shortest loop, from
a take into an empty FIFO until its credit counts at the top, was 12 mclk
cycles (12 ns), measured on commit 8de7188, which left 7.9 ns. Since commit
d9bc58d ``egr_credit`` has no output register, which takes one mclk cycle
from the loop (by construction; not measured again). The unused place of a
short last burst comes back a few mclk cycles after the take, so such a burst holds one place
for the loop and its credit covers the same time as that of a whole burst.
With a backlog a port is therefore often without a credit while its FIFO
stays full. In a probe of one flow of 64 to 1,500-byte bundles on commit
8de7188, a port was without a credit in 43 to 76% of 6,000 cycles and sent
999 to 1000 beats per 1000 pclk cycles, and the shortest loop was measured
there.

The fan-out reads one slot per cycle from the return buffer, and only a slot
whose data has returned. A port takes a slot at most every three cycles, which
is 0.33 bursts per cycle. A port needs 0.201 bursts per cycle with whole
bursts. A short last burst leaves in one pclk cycle, so a bundle of n whole
bursts and a short last burst needs n + 1 bursts in 2n + 1 pclk cycles, and
65 to 96-byte bundles (n = 1) need 2 / 7.45 ns = 0.268 bursts per cycle. Four
such ports served one at a time would need 1.07 serves per cycle, more than
the fan-out has, so ports on the same flows must be served together. A serve
takes every eligible port whose front is the served slot. A port with a single
credit left, and so a well filled FIFO, is not chosen while another port whose
front is the same ready slot lacks only a credit. It waits for the partner's
credit and both are taken in one serve. A port in a drain neither waits nor is
waited for, and a port with two or more credits never waits, so a partner
whose MAC is stalled holds the others back only until their second credit
returns.

Beside a MAC that holds ``tready`` low at times, its port falls behind the
window and reads its own copy of each burst, about two reads per written
burst, and the responses come twice as often. A port's read then met the
write of a response in its front slot's bank in about 700 of 6,000 cycles,
and with writes first it lost each of those cycles. Its FIFO's 8 places leave
no room to make them up: at a take every three cycles a port has 0.33 bursts
per cycle for the 0.268 that it needs. Since commit 2d3c60a a response waits a
cycle whenever a port that is eligible for a serve has its front slot in the
response's bank (see Memories), and the last part of the
``multicast`` run measures the other three ports.

The ``multicast`` run measures each port's beats per 1000 pclk cycles while
every port has a backlog, first with every queue in use, then with one flow
of mixed lengths and one of 65 to 96-byte bundles (see Verification runs).
On commit 8de7188 every port sends 998 to 1000 beats per 1000 pclk cycles in
every phase, and each phase reads each burst once (``FIGURE
egress_beats_per_kpclk 998``, ``FIGURE reads_per_kburst 1000``). The
``small_multicast`` run checks one port with a backlog of bundles of 3, 5 and
47 beats, whose last burst is short, and the port sends one beat in every pclk
cycle. The channel, not this loop, limits the sustained workload.

The ingress FIFO needs no credits. Its pointer round trip is 1 pclk + 3 mclk +
1 mclk + 3 pclk, about 13.9 ns or 5.6 pclk cycles, which 8 entries cover.


Clocks and modes
================

=================== ============== =========== =================================
clock (SDC name)    port           period      domain
=================== ============== =========== =================================
``mclk``            ``mclk``       1.000 ns    top logic, SRAMs, stream bus,
                                               partition queue side
``pclk0`` to        ``pclk0`` to   2.4824 ns   MAC side of each partition
``pclk3``           ``pclk3``
``rclk``            ``rclk``       10 ns       register ring
``test_clk``        all clock      10 ns       all registers in shift
                    port
=================== ============== =========== =================================

Inside the partition the MAC clock is called ``pclk``. The block has two
modes. In ``func`` the clocks run as listed and are asynchronous to each
other. Each ``pclkN`` may differ from 402.83 MHz by the +/-100 ppm of IEEE
802.3, and ``rclk`` may run at any frequency up to 100 MHz. In ``shift`` the
chip drives all clock ports from one 100 MHz test clock, and ``test_clk`` is
created on all of them. There is no clock mux in the block, so the mclk, pclk
and rclk trees keep their insertion delays in shift and are not balanced
against each other. ``scan_en`` is held at 0 in ``func`` and at 1 in
``shift`` by case analysis.

Setup uncertainty is 30 ps on mclk, 75 ps on pclk and 300 ps on rclk and
test_clk. Hold uncertainty is 10 ps. A crossing between clocks is bounded
by a maximum delay of 800 ps, and the bits of a Gray pointer arrive within
150 ps of each other.


Resets
======

Resets are synchronous and active low, one for each domain: ``mrst_n``,
``prst0_n`` to ``prst3_n`` (``prst_n`` in the partition) and ``rrst_n``. The
chip provides each one synchronous to its clock. No flip-flop has an
asynchronous reset, because no ASAP7 scan flip-flop has one. Inside the block
a reset is used only in its domain, and its effect on another domain
travels through ``pbm_sync``. No port accepts a transfer while the logic
behind it is in reset. The Saar-PBM interface, section Resets at the ports,
gives the behaviour of each port.

``mrst_n`` is registered once at the top and once more in each partition
before it fans out. The 450 ps budget of the pin leaves no room for a tree to
every mclk register of the block. The top logic therefore enters and leaves reset one
mclk cycle after the pin, and the partition logic two cycles after it. The top's
register is not one flip-flop but a copy for each unit (each gather buffer and
each reference-count bank has its own), one for each partition and one for the
top's ring node, kept apart in synthesis, so that each copy drives only the
registers near it.

FIFO stop and clear handshake
-----------------------------

Each side of a ``pbm_async_fifo`` runs a small state machine and passes its
``stop`` and ``clear`` flags to the other side through ``pbm_sync``:

=========== ============= =====================================================
state       flags         leaves when
=========== ============= =====================================================
RUN         stop 0,       peer's stop seen: to STOP
            clear 0
STOP        stop 1        peer's stop seen: pointer set to 0, to CLEAR
CLEAR       stop 1,       peer's clear seen: to DONE
            clear 1 one
            cycle after
            the pointer
            is 0
DONE        stop 0,       peer's stop seen at 0: to RUN
            clear 1
=========== ============= =====================================================

The local reset holds STOP from any state, so the state is known after reset
whatever state the side powered up in. The reset does not touch the pointer
itself. The pointer is cleared in STOP only after the peer has stopped, so the
peer does not see a pointer jump while it reads, and an old entry is not taken
as valid. No push or pop happens outside RUN.

Each reset alone
----------------

``prstN_n`` alone resets the MAC side of partition N. ``macN_rx_tready``
falls with the reset and stays low until the ingress FIFO's write side is back
in RUN. The mclk side of the ingress FIFO leaves RUN because of the peer, and
if a bundle is open on ``ing_`` it closes it with one beat that has last and
bad set. The top drops that bundle and returns its descriptor and its
reservations. The beats left in the FIFO are cleared with it, so a bundle
whose header was among them is lost without being counted in ``RX_BUNDLES``,
``RX_BAD`` or ``DROPS``, even one that the MAC had finished. ``egr_drain`` is
1 while the egress FIFO's mclk side is out of RUN. The queue manager then
sends no ``head_`` request. While the drain lasts it releases queued bundles
without delivery, in order behind the bundles of its outstanding requests, and
it releases those only once it has seen ``egr_empty``, because until then a
head, window entry, queued read, slot or tag of the top can still name their
descriptor. Bundles still queued when the drain ends are delivered after it.
The top sends the port nothing. It drops the port's heads in its head register
and takes the port's slots as their data returns, so a slot is never freed
while its read is outstanding. When the port has no head and no pending slot
left,
the top sets ``egr_empty``. The top's fan-out takes ``egr_drain`` through a
register of its own, so it stops delivering one cycle into the drain, a burst
that the partition ignores as it does one that straddles the drain's start.
The partition holds ``egr_drain`` at 1 until its
pclk side is back in RUN and it has seen ``egr_empty`` at 1 at least 4 mclk
cycles after ``egr_drain`` rose, so a value from before the drain can't end
it, and until the bundle it was serving has been recorded for release. When
``egr_drain`` falls, the credits restart at 4, delivery resumes at
the start of a bundle, and the bundle whose drain had begun is released
without delivery. The MAC shares ``prst_n``, so the first beat that it offers
after the reset is taken as a header. The other ports, the top and the ring
keep running.

``mrst_n`` alone resets the mclk logic of both levels: descriptors, queues,
window, slots, gather buffers and registers. The memory controller is reset by
the same ``mrst_n`` and drops every command that it is offered during the
reset. The scheduler's registered ``mrst_n`` clears ``mc_cmd_valid`` at the
second edge that samples the reset, and the block ignores ``mc_rsp_valid``,
so no response crosses the reset and no stale data reaches a reused slot. The bundles that were stored are lost. On the MAC
side, both FIFOs stop through the handshake. ``macN_rx_tready`` falls within
about 5 pclk cycles, beats taken in those cycles are discarded, and after the
FIFO is back in RUN ``pbm_rx_stream`` discards beats up to the end of the
bundle that was open. ``pbm_tx_stream`` closes an egress bundle that was open
with one extra beat (``tlast`` 1, ``tuser`` 1, ``tkeep`` ``32'h1``, data
undefined). A register access in progress either returns what it found
before the reset or waits and completes after the reset ends, as the Saar-PBM
interface gives under Concurrent requests. The stream bus has no reset and is
not affected.

``rrst_n`` alone resets the ring nodes. ``rring_out_valid`` falls with the
reset, a frame in flight is lost, and a write that had already reached its
node's mclk side may or may not be applied. The master sends the access again
after the reset. Traffic is not affected.

Resets together
---------------

When several resets are asserted together, as at power-up, each side of
each FIFO reaches STOP, then CLEAR, and returns to RUN only after its
reset is released and the peer is clear. The resets may be released in any
order. The outcome does not depend on the state before the reset, so a reset
from a random start state gives the same result as one from a clean state.

Minimum lengths
---------------

A reset must stay asserted until the handshake it starts has come back, so
that both sides are cleared before the reset ends and no acknowledge from
before the reset is mistaken for a new one. Counting a synchronizer as up to
3 cycles of the receiving clock (the sampling cycle and two flip-flops), the
round trip from a side S to its slowest partner P and back is:

* 1 cycle of S to register ``stop``,
* 3 cycles of P to see it, and 3 more for P to stop, clear its pointer and
  raise ``clear``,
* 3 cycles of S to see P's ``clear``.

That is 4 cycles of S plus 6 cycles of P. For the ring node the same count
covers the request falling, the mclk side finishing an access already under
way and the acknowledge falling.

=========== ========== ======================== ================= ===========
reset       own clock  slowest partner          round trip        minimum
=========== ========== ======================== ================= ===========
``mrst_n``  mclk       pclk (FIFOs)             4 x 1 + 6 x 2.48  32 mclk
                                                = 18.9 ns         cycles
``prstN_n`` pclk       mclk (FIFOs)             4 x 2.48 + 6 x 1  16 pclk
                                                = 15.9 ns         cycles
``rrst_n``  rclk       mclk (ring handshake)    4 x 10 + 6 x 1    8 rclk
                                                = 46 ns           cycles
=========== ========== ======================== ================= ===========

The minimum lengths are 32 ns, 39.7 ns and 80 ns, at least 1.6 times the round
trip. The margin also covers the two register stages of ``mrst_n`` and a
register stage on each other reset input. The
``mrst_n`` length does not have to cover rclk, because a register access in
progress simply waits for the mclk side.


Memories
========

================== ==================== ===== ===================================
function           macro                count instances and organisation
================== ==================== ===== ===================================
descriptor ring    ``fakeram_256x64``   4     ``u_desc.u_dram0`` to ``u_dram3``,
                                              bank ``index[1:0]``, word
                                              ``index[9:2]``
queue entries      ``fakeram7_256x32``  4     ``u_qram0`` to ``u_qram3``, one
                                              for each port, used only by that
                                              port's ``pbm_queue_mgr``
read return buffer ``fakeram_256x128``  8     ``u_retbuf.u_bank0_ram0`` to
                                              ``ram3`` and ``u_bank1_ram0`` to
                                              ``ram3``, bank ``slot[0]``, word
                                              ``slot[8:1]``, macro k holds bits
                                              ``[128k+127:128k]``
================== ==================== ===== ===================================

The macros read synchronously, one cycle after ``ce``, and write only with
``ce`` and ``we``. Their read data is undefined after a cycle without ``ce``.
In the return buffer a bank serves, in this order, the response held from the
previous cycle, the fan-out's read and the new response. A new response whose
bank the held response writes, or whose bank holds the front slot of a port
that is eligible for a serve (``rd_may``, from the fan-out's registers), waits
one cycle in the buffer's hold register and is written first in the next
cycle, so one register is enough. The fan-out keeps out of
the held response's bank only. It sees a slot's data as ready two cycles after
the response is registered, a cycle after a held response is written. The macros have typical-corner views
only, so SRAM timing carries a 10% derate and the figures that rest on it are
estimates.


Floorplan
=========

Utilization at a level is the area of its own standard cells and SRAMs over
its core area, less the footprints of the partitions placed in it. The targets
of 58% in the partition and 52% at the top, each met within 3 points, apply to
the starting utilization. It is measured on the floorplan-stage database, which
holds the scan netlist's cells before placement, because that is the netlist
each outline was sized from. Taps and end caps are left out of it, because the
floorplan inserts them at a fixed pitch and their area grows with the core.
Clock trees, hold buffers and repair add cells after placement, so the placed
and routed figures (taps counted, fill and decap left out) are reported beside
the starting figure and are not held to the target. The first estimate takes
0.17 um2 for each cell.

============================= ==================================================
item                          derivation
============================= ==================================================
partition cells               25,000 x 0.17 = 4,250 um2
partition outline             99 x 74 = 7,326 um2, so 4,250 / 7,326 = 58.0%
top cells                     18,000 x 0.17 = 3,060 um2
SRAM footprints               8 x 16.72 x 84 + 4 x 16.72 x 42 + 4 x 8.36 x 42
                              = 15,449 um2
top area needed at 52%        (3,060 + 15,449) / 0.52 = 35,594 um2
core height                   4 x 74 + 3 x 8 = 320 um, plus 0.5 um at each end
                              = 321 um
core width                    99 + 14 + 87.5 = 200.5 um
top area available            200.5 x 321 - 4 x 7,326 = 35,057 um2, so 18,509 /
                              35,057 = 52.8%
aspect                        321 / 200.5 = 1.60
============================= ==================================================

The top starts at 52.8%, within a percent of its 52% target, and the
partition at 58.0%. Both are re-derived from the first synthesis.

Outline at the RTL freeze
-------------------------

The RTL is frozen as it stands at commit 2d3c60a, with the enqueue-order ring
of each port's queue entries, the fan-out's joint serves of ports on one flow,
the sixteen-entry read queue and the matcher's credit ranking (all since commit
2759e6b), the read queue's next state selected by ``rd_load`` at its registers,
the return buffer's hold register and the partition's unregistered
``egr_credit``. Each outline is sized from its level's scan netlist at commit
2759e6b for the starting utilization target, on the kit's grid: widths are
multiples of 0.432 um (sites and M5 tracks) and heights of 0.27 um (rows).

============================= ==================================================
item                          derivation
============================= ==================================================
partition cells with scan     4,097.6 um2
partition core                4,097.6 / 0.58 = 7,065 um2, built as
                              80.784 x 87.48 um, die 81.648 x 88.56 um
top core height               four partition dies of 88.56 um and three
                              channels of 10.8 um, 386.64 um
top cells with scan           16,113.0 um2, and 15,449.3 um2 of SRAM
top core width                (16,113.0 + 15,449.3) / 0.52 = 60,697 um2 beside
                              four partition dies of 7,230.7 um2, so
                              89,620 um2 over 386.64 um, built as 230.256 um
============================= ==================================================

=============== ========================= ========================= ===========
level           core (um)                 die (um)                  die area
=============== ========================= ========================= ===========
``pbm_port``    80.784 x 87.48            81.648 x 88.56            7,230.7 um2
``saar_pbm``    230.256 x 386.64          232.848 x 390.96          91,034.2 um2
=============== ========================= ========================= ===========

The top's aspect is 386.64 / 230.256 = 1.68. Across its width, the
port-buffer strip west of the partitions, a partition, the stream-bus channel
and a return-buffer row take 4.32 + 81.648 + 14 + 86.88 = 186.8 um, and the
other 43.4 um hold the top's logic beside the rows. The top's M9 straps start
2.5 um inside the core's west edge, so that each rail has a strap within 30 um
of both edges of the core.

``make check-floorplan`` reads the floorplan databases of the flow at the
freeze: the partition starts at 57.98% (4,097.6 um2 over 7,067.0 um2) and the
top at 52.51% (31,562.3 um2 over 60,103.2 um2). Taps and end caps would add
0.5 points in either (33.2 and 318.8 um2).

The rest of this section keeps the plan's arrangement, which the flow builds at
the larger size above.

From west to east the core holds three columns:

* The partitions are stacked along the west edge, ``u_port0`` at the north
  and ``u_port3`` at the south, all in R0, with 10.8 um channels between them
  (the limit is 12 um). The channels carry the ring hop from one partition to
  the next and a row of top cells. At the built size a strip of rows 4.32 um
  wide runs west of the partitions and holds one buffer for each MAC port,
  between the port's pin and the partition's pin on the same M4 track.
* A stream-bus channel 14 um wide runs the full height east of the
  partitions. The 257 wires of the bus need about 14 um when they take one
  track in two on M5 (48 nm pitch) and on M7 (64 nm pitch): 257 / (1/0.096 +
  1/0.128) = 14.1 um. The first register stage sits about a third of the way
  down and the second about two thirds down, so each of the three segments is
  about 107 um long.
* The top region is 87.5 um wide. It is set by the return-buffer rows,
  four macros of 16.72 um and two pin channels of 10 um (86.9 um).

Top region
----------

The y ranges below are those of the planned 321 um core. In the built
380 um core the two return-buffer rows stay flush with the north and south
edges and the middle band grows to about 212 um.

============================ ==================== ===================================
area                         y range (um)         contents
============================ ==================== ===================================
north row                    237 to 321           return-buffer bank 0
middle band                  84 to 237            matcher, scheduler, descriptor
                                                  manager, fan-out, descriptor and
                                                  queue-entry SRAMs
south row                    0 to 84              return-buffer bank 1
============================ ==================== ===================================

Each return-buffer row is two mirrored pairs, MY on the west and R0 on the
east, whose pins face a shared channel of about 10 um where the bank's logic
sits. The four descriptor SRAMs form two mirrored pairs of the same kind in the
middle band, beside the scheduler and the memory-controller pins.

The queue-entry SRAMs are placed in R0 with their pins facing west, stacked in
pairs against the west end of each return-buffer row: ``u_qram0`` and
``u_qram1`` at the north row, ``u_qram0`` at the height of ``u_port0``, and
``u_qram2`` and ``u_qram3`` at the south row, ``u_qram3`` at the height of
``u_port3``. Placed as the plan had them, in a column just east of the
stream-bus channel, they blocked M1 to M4 across 168 um of the partitions'
east edge, where the ingress and egress words could then cross only on M6, and
the global route overflowed in that column (120 overflows, 72 of the 78
congested gcells at x 115 to 121 um, commit de59463). At the row ends the
middle band is free of SRAMs from the partitions to the descriptor SRAMs (20
overflows left, in two gcells at the partitions' edge, on the frozen RTL). The
queue-entry read data still fits its half cycle from up to 100 um away, since
the SRAM's clock-to-output is 218 ps. The two SRAMs of a pair stand 0.48 um
(ten M4 tracks) apart: abutted, the read-data pin ``rd_out[0]`` at the foot of
the upper SRAM, on M4, touched the lower SRAM's M4 obstruction, and these two
spacing markers were the only ones that the router's 64 rounds and sign-off
left (commit 4d1a243). The inner SRAM of each pair reaches 0.48 um into the
1 um keep-out that bounds the middle band.

The descriptor SRAMs form two mirrored pairs at the east ends of the band,
which leaves the middle of the east edge to the memory-controller pins.

Each top scan chain ends in a partition, and its ``scan_out`` pin sits beside
that partition: on the west edge in the channel below ``u_port0`` to
``u_port2``, and on the south edge just east of ``u_port3``. At the north edge
with the other scan pins, the outputs of ``u_port3``'s chains missed their
functional budget by 77.9 ps over 390 um of wire (sign-off run on commit
de59463).

Inside a partition the ingress lane runs west to east in the north half and
the egress lane east to west in the south half, with the queue manager at the
east edge.

Pin sides
---------

================= ======== =====================================================
level             edge     pins
================= ======== =====================================================
partition         west     ``mac_rx_*``, ``mac_tx_*``, ``pclk``, ``prst_n``
                           (586 pins on M4)
partition         east     north to south: ``ing_``, ``enq_``, ``rel_``,
                           ``qram_``, ``head_``, ``egr_``, with ``mclk``,
                           ``mrst_n`` and the scan ports (673 pins on M4
                           between y 0.5 and 88.0 um, ``qram_`` at the middle)
partition         north    ``rring_in_*``, ``rclk``, ``rrst_n``
partition         south    ``rring_out_*``
top               west     ``macN_*``, ``pclkN``, ``prstN_n`` at the height of
                           ``u_portN``
top               east     ``mc_cmd_*``, ``mc_rsp_*`` at the middle,
                           ``mclk`` and ``mrst_n`` at the centre
top               north    ``sbus_in_*`` in the stream-bus channel,
                           ``rring_in_*``, ``rring_out_*``, ``rclk``,
                           ``rrst_n``, ``scan_en`` and ``scan_in*`` above
                           ``u_port0``
top               west     ``scan_out`` of ``u_port0`` to ``u_port2``'s
                           chains, in the channel below each
top               south    ``sbus_out_*`` in the stream-bus channel, in the
                           same order as ``sbus_in_*``, and ``scan_out[7:6]``
                           just east of ``u_port3``
================= ======== =====================================================

The partition's east edge holds 673 pins over 88 um. At the M4 pitch of 48 nm
that is one pin per 2.7 tracks. The memory-controller group at the top
holds 1,066 pins and takes about 102 um of the east edge at one pin in two
tracks. Signals use M1 to M5 in the partition and M1 to M7 at the top. M8 and
M9 carry only power.

Each top MAC pin sits on the track of the partition pin that it feeds. A strip
of rows 4.32 um wide runs west of the partitions and holds one BUFx4 for each
MAC port, between its pin and the partition's pin, which gives every port the
drive and load that its budget assumes.


Clock trees
===========

============ ================================================================
tree         target at the slow corner in ``func``
============ ================================================================
``mclk``     mean insertion of the registers of both levels 590 +/- 25 ps,
             and every sink (registers and SRAM clock pins of both levels)
             within one 100 ps window
``pclkN``    insertion at most 350 ps, skew at most 80 ps
============ ================================================================

The memory controller's clock tree has an insertion of 590 ps. Matching it makes
the ``mc_`` boundary behave as if both sides were clocked at the same edge, and
a 25 ps error in the mean moves that boundary by about 5% of its budget.

Each partition's mclk latency comes from its abstract. The top tree reaches
each partition's ``mclk`` pin that much earlier, and a delay at the top root
brings the whole tree to 590 ps.

The SRAM clock pins are taken off the tree before clock tree synthesis and
hung on the register tree afterwards, early at the slow corner by 16 ps as the
flow aims it (the plan's figure was about 40 ps, about 20 ps at the fast
corner). Their inputs need about 50 ps of hold, and the early clock covers part
of it, so few hold buffers are needed on the wide SRAM buses. An SRAM input
that still misses hold gets a buffer. Each SRAM's branch is trimmed to within
15 ps of its aim in steps of one delay buffer, about 34 ps, so the SRAMs spread
about 30 ps at the tree stage and 52 ps on the routed top of commit 4d1a243,
where the earliest SRAM opened the window to 102.9 ps at the fast corner with
an aim of 40 ps. With an aim of 32 ps the earliest SRAM still opened the
window to 108.1 ps at the slow corner (sign-off of commit 019f7f0, the SRAMs
25.9 ps early on average), so the aim is now 16 ps: the window is left to the
spread of the registers of both levels, and the SRAM inputs' hold takes a few
more buffers.

Insertion and skew are measured flat across the hierarchy by a script of the
project, at the slow and the fast corner.


Power
=====

The partition grid runs rails on M1 and M2 and straps on M3 and M5, with its
power pins on M5. The top adds straps on M6 and M7 and a wide mesh on M8 and
M9, which is joined to each partition's M5 pins and each SRAM's M4 pins by
macro grids. The chip feeds each rail from bumps at a 50 um pitch. The grid
analysis models them as ``power.sources`` points on the M9 straps under each
bump.

The static drop limit of 3% per rail is shared between the levels, because a
partition's drop adds to the drop of the top grid that feeds it. A partition
carries only its current, from M5 straps directly above its rows. The top
carries the current of all four partitions, the 16 SRAMs and its logic
from the bumps. It gets 2.5% (17.5 mV at the nominal 0.7 V) and the partition
0.5% (3.5 mV).

The SRAM power is at least 3, 2 and 1.2 mW for each ``fakeram_256x128``,
``fakeram_256x64`` and ``fakeram7_256x32``. The kit's views already give about
2.8 mW for each macro at 1 GHz, and ``power.macro_mw`` adds to that, so only
the 256x128 needs 0.2 mW more. The SRAMs then draw about 8 x 3 + 8 x 2.8 =
46.4 mW. This is an estimate from typical views.


Scan
====

Scan flip-flops are swapped in after synthesis and the chains are stitched
after placement by the project's own script. There are eight chains at the
top. Chain c runs from ``scan_in[c]`` through top registers, then through chain
c mod 2 of ``u_port(c/2)``, and back to ``scan_out[c]``. Until the chains are
stitched, the RTL passes ``scan_in[2k+j]`` to ``u_portk.scan_in[j]`` through an
AND with ``scan_en`` and ties ``scan_out`` to 0.

Inside a chain the registers are ordered by domain. Each chain starts and ends
on an mclk register, and every change of domain is to or from mclk, because the
scan ports are timed on mclk in ``func`` and the crossings' maximum delays count
a port's input delay from the mclk tree:

============ ==========================================================
level        order of the domain pieces
============ ==========================================================
top          mclk, rclk, mclk, then the partition's chain
partition    mclk, pclk, mclk, rclk, mclk (the last without a lockup)
============ ==========================================================

A lockup latch (``DLLx1_ASAP7_75t_R``, clocked by the domain it follows) is
placed after the last register of each domain piece, before the next one, at
both levels, and also where a top chain hands over to its partition's chain.
A partition's chain ends on mclk with no latch, since its ``scan_out`` is timed
on mclk (350 ps inside the partition, the rest for the top's wire and port).
Within a domain the registers are chained leaf by leaf of the clock tree. No chain starts or ends on the first stage of a synchronizer. The
chains are balanced to about equal length.

The hand-over from the top's lockup latch into the partition's ``scan_in`` keeps
the AND with ``scan_en``, so in ``func`` the partition's ``scan_in`` is held at 0
and no path reaches it. The physical flow leaves ``scan_en`` free and declares
the mclk path into ``scan_in`` false, since ``scan_in`` reaches only the SI
input of the partition's first scan flop, which takes D while ``scan_en`` is 0;
timed, the half cycle that the latch leaves would be held to the partition's
full ``scan_in`` budget. The project's scan check traces each of these links
in the final netlists.

In shift, each chain is clocked by ``test_clk`` through three trees that were
not balanced against each other. The half cycle that each lockup latch adds
covers that difference, and hold on the remaining paths is repaired in
``shift`` at both corners.


Timing budgets
==============

Timing is closed at the slow corner (SS, 0.63 V, 100 C) for setup and at the
slow and fast corners for hold, with 5% on-chip variation, in both modes at
both levels and then flat across the hierarchy. Port budgets count from the
mean clock arrival at the registers.

========================== ================================================================
path                       budget
========================== ================================================================
mclk register to register  1000 - 30 = 970 ps
partition mclk boundary    500 ps on each side of the pin. Each partition port is driven
                           by a flip-flop or feeds one through a few gates, so each side
                           fits in half a cycle; ``ing_valid``, ``ing_first``,
                           ``ing_last`` and ``scan_out`` leave within 350 ps
MAC streams                1.1 ns outside, 2482 - 1100 - 75 = 1307 ps inside
memory controller          450 ps in (520 ps inside), 500 ps out (470 ps inside)
stream bus                 400 ps each side, leaving 570 ps for the first and the last
                           107 um segment
register ring              4 ns outside, 5.7 ns inside
crossings                  800 ps maximum delay, 150 ps skew between Gray pointer bits
coalescing match           one mclk cycle for four heads against the window and the bank
                           state
========================== ================================================================

The other timing targets are these:

* hold buffers at most 8% of the cell area in the partition and 10% at the
  top, reported by level and by cause (crossing, macro, scan),
* SLVT cells at most 32% of all cells.

The port budgets of each mode are listed in the Saar-PBM interface, section
Port budgets.

The physical flow times both modes in one session: the functional clocks and
``test_clk`` on the same roots, as physically exclusive groups, with
``scan_en`` left free, so that repair sees the functional paths and the shift
paths together. Two of the paths that this timing has are in neither sign-off
mode, and the flow's constraints leave them out, each with its reason:

* the D input of every scan flop under ``test_clk``. In ``shift`` the flop
  takes SI, and ``func`` times D in the functional clocks. Timed, these capture
  paths asked for about 26,000 hold buffers at the top across the unbalanced
  roots. The ``shift`` constraints of both levels carry the same false path,
  since the cell's checks on D have no condition on SE: the project's scan
  check traces every SE pin to ``scan_en`` and flushes every chain with
  ``scan_en`` at 1.
* hold at the MAC outputs in ``shift`` at the top. Every port's shift budget
  counts from the mean ``test_clk`` arrival over all the registers of both
  levels, as sign-off measures port budgets. That mean is set by the mclk
  tree, about 370 ps after the partitions' pclk registers launch the MAC
  outputs. Counting the MAC ports from the pclk pin instead, where the chip
  drives their test clock, met their hold in a sign-off timing run, but the
  sign-off configuration may not move the reference of a locked budget, so
  the budget stays on the mean. Holding the 1,168 outputs that long takes about
  a dozen delay cells each at the partitions' west edge, where the port-buffer
  strip has room for one buffer a port. Sign-off times them, and the misses
  are listed.

Every flow stage before routing estimates clock wires on M5, the layer that the
tree is built for. With the platform's stock figure the long wires behind the
clock gates read up to 95 ps late after the tree, and hold repair buffered a
skew that the tree did not have.

At the top each clock gate is moved to the centre of the registers that it
drives after detailed placement, before the tree is built. Global placement
leaves a gate near its enable logic, up to 70 um from its 256 registers, and
the branch behind it then starts with a long wire that the tree stage does not
estimate well. One such branch came out 84 ps after the top registers' mean in
the routed top and set the mclk window.

After the tree, each leaf buffer of the top whose sinks spread over more than
60 um is a BUFx12, the largest buffer that the tree is built from. Such a
leaf (a BUFx8 over 95 um) gave one register 63.9 ps of clock slew at TT, and
the clock gate of port 0's egress words behind another one arrived 20 ps later
in the routed top than on the global routes, which cost 7.5 ps of hold.

The top repairs timing a last time on its global routes, in the functional
constraints alone (setup repair with both modes on the same roots did not
finish at the top): slew with a 30% margin and capacitance with 10%, every
wire over 120 um buffered, hold at the fast corner with a 10 ps margin, then
setup at the slow corner with a 30 ps margin, and the changed nets are
routed again incrementally. The wire-length
limit is there for the boundary nets: the egress words of one port stood
200 um from its partition's pins, and the single inverter behind each word met
slew on the global routes and reached 695 ps at the partition's input once
routed, which the partition's timing view does not show and flat timing
does. This
repair scales each layer's capacitance per micron by the median ratio of
extracted to estimated capacitance that the routed top gave on nets over
50 um (M7 1.33, M5 1.18, M3 1.09, M4 1.07, M6 1.06, from
``flow/saar_pbm/rc_fit.py``), because the long egress data nets on M7 met slew
on the global routes and missed it once routed. Without it
the top lost about 70 ps of setup and gained about 1,100 slew violations
between its repair stage and its routed database (run record "Top closure:
SRAM pair gap, narrower core, timing repair on the global routes"). Shift-mode hold is repaired before, at the
repair stage, where the flow's constraints load both modes.


Protocol rules
==============

The matcher, fan-out and descriptor manager keep these rules:

* A descriptor, its DRAM region and its return slots are reused only when no
  queue, window entry, slot or controller tag still refers to them.
* A bundle is enqueued only after the controller has accepted all of its
  writes, and the controller returns read data that reflects all writes it
  accepted earlier.
* Each queue receives each bundle it subscribes to exactly once, with its
  bursts in order.
* A tag is issued again only after its slot is freed, so outstanding tags are
  unique. A slot is taken only after its read data has returned, during a
  drain as well.

Two Murphi models check ownership, data, order and deadlock at the smallest
size at which requests collide. One models the messages between the units,
the other the matcher and fan-out pipeline cycle by cycle. ``make model`` runs
both, outside CI. Neither finds an error (2,571,577 and 154,228 states, about a
minute each on two threads). Each model's first comment says what it leaves out,
and each was seen to catch a seeded fault, such as a slot freed at a take
without counting the joins of that cycle. The decisions the models had to make
are rules of this specification: the bank rule counts idle cycles, joins
compare against the window at the start of the cycle, a freed slot is
allocated from the next cycle, and a take reaches the matcher before the
release of its bundle can free the descriptor.


Verification runs
=================

The self-checking top-level testbench is written from this specification and
the interface. It records every bundle that it sends and checks each delivered
copy byte for byte, its order within its flow, its order behind the earlier
bundles of its ingress port at that egress port, and the number of copies. The
bench's memory-controller model enforces the controller contract and reports
a broken bank rule, and a write to a burst whose read is outstanding, as an
error.

=================== ===========================================================
run                 content
=================== ===========================================================
``workload``        four ports at line rate with unicast traffic. Counts the
                    commands accepted in consecutive 10,000-cycle windows
                    after 6,000 mclk cycles (two windows) and prints the
                    fewest per 1000 cycles, unrounded, as ``FIGURE
                    bursts_per_kcycle`` (at least 1000). Gives the activity
                    for power
``workload_short``  the same with 64-byte bundles only, over twelve windows.
                    Prints ``FIGURE short_bursts_per_kcycle`` (at least 1000)
                    and fails when a window holds fewer than 10,000 commands
``multicast``       four ports on the same flows, first with every ingress
                    port sending to one queue of every port drawn afresh for
                    each bundle. Then one flow to queue 3 of every port, with
                    64 to 1,500-byte bundles from three ingress ports (8,000
                    mclk cycles of fill) and with 65 to 96-byte bundles from
                    two and then three (4,000 cycles). Each phase measures
                    every port over 6,000 mclk cycles (4,000 in the first),
                    drains and counts its reads. Then four episodes from
                    idle: line rate on all four ports for 3,000 mclk cycles
                    with bundles of 64 to 1,536 bytes, each for one queue
                    drawn afresh, then a drain. Prints ``FIGURE
                    reads_per_kburst``, DRAM reads per 1000 bursts written
                    in the worst phase or episode, rounded up (at most 1000),
                    and ``FIGURE egress_beats_per_kpclk``, the lowest port's
                    transmit beats per 1000 pclk cycles while every port
                    keeps a backlog, worst of the phases (at least 990).
                    Then, from idle, ingress ports 0 and 1 send one flow of
                    65 to 96-byte bundles at line rate to one queue of every
                    port while one egress MAC takes a beat in 97% of its
                    pclk cycles, each port in turn. After 4,000 mclk cycles
                    the other three must send at least 990 beats per 1000
                    pclk cycles over 6,000 mclk cycles. Prints ``FIGURE
                    slow_mac_beats_per_kpclk``, the lowest of them over the
                    four turns
``join_offsets``    two ports on one flow, offset by 0 to 20 cycles
``drops``           a bad 47-beat bundle at line rate, a zero-mask bundle and a
                    257-burst bundle. Then 64-byte bundles on all four ports,
                    dropped for a zero mask and for ``tuser``, at least 990
                    beats per 1000 pclk cycles on each, and every port's 256
                    queue entries filled with its MAC held. Then normal
                    traffic
``small_multicast`` 64-byte bundles subscribed by all ports, at line rate on
                    one port, then short bundles from all ports. Then egress
                    held until each queue is about 100 bundles deep, then line
                    rate in and out while releases miss the reference-count
                    cache. Then bundles of 3, 5 and 47 beats with a short last
                    burst into one port with a backlog, at least 990 transmit
                    beats per 1000 pclk cycles
``stall``           one MAC stalled for 20,000 mclk cycles, then a pclk reset,
                    while the other three offer 60% of line rate each (three
                    unicast ports at line rate would need 1.2 commands per
                    cycle). Then 80 bundles from two ports for queues of port
                    0 drawn afresh, with its MAC held. Once it is released,
                    each ingress port's bundles leave in arrival order
``reset_each``      a pclk reset of a port whose only read is outstanding at
                    the controller (reads take 200 to 300 cycles), then three
                    bundles for another port, which sends exactly these. The
                    same with the controller held not ready, so the drained
                    port's reads wait in the block. Then
                    each reset alone in mid-traffic at its minimum length, with
                    an access in the first cycle after it, and stream-bus
                    traffic during ``mrst_n``
``reset_random``    all resets together and each alone, from a random start
                    state and in each cycle of a crossing
``mrst_reads``      ``mrst_n`` alone with reads outstanding, and commands
                    offered at the first edges of ``mrst_n``, which the
                    controller model drops and the block does not count
``ring``            all registers of all nodes, with accesses during
                    ``mrst_n`` and ``rrst_n``
``fill_qram``       one port's queue-entry SRAM full while the other ports
                    keep running
=================== ===========================================================

Each run must finish within 40 seconds. At the end of every run the bench
lets the traffic drain and checks that ``DESC_USED``, ``SLOTS_USED`` and each port's
``QUEUE_FILL`` read 0 and that no egress bundle is left open.

From the first commit that passes all eleven runs of the first set, the runs print
``FIGURE bursts_per_kcycle 1000`` and ``FIGURE reads_per_kburst 1000``. The
result for each finding is listed in the Saar-PBM design review.
