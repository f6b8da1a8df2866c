Top closure: matcher count read, clock gates among their registers, correlated capacitance
==========================================================================================

This pass rebuilt the top from synthesis on the RTL of commit a866494 (the
matcher change of commit 4ad557f, frozen again) with the flow of commit
ae15d83. The partition's layout did not change. Stage figures come from the
flow's logs under ``build/saar_pbm/logs``; sign-off figures name their run.

What changed and why
--------------------

* The top's worst path in sign-off on commit e131bb5 (-96.3 ps at SS, 37
  endpoints) ran from the response tag through the fan-out's port choice into
  a 512-entry read of the matcher's slot counts (``u_match.array_count``). The
  matcher now keeps the count of each port front's slot in a register of its
  own, read from the fan-out's registered front slots and kept current by
  forwarding every write, so that only a four-way choice waits for the served
  port. Synthesis grew from 99,067 to 108,260 cells. A probe in a scratch copy compared the
  new count with the former read at every take of all twelve bench runs and
  found no difference; with the forwarding of the registered take write
  removed the probe fired in six runs, and the bench alone failed three of
  them (``SLOTS_USED stays at 370 after traffic stopped``).

* The gated branch that set the late end of the mclk window (up to 699.2 ps
  at SS) started with a 60 um wire: global placement left each clock gate near
  its enable logic, 20 to 70 um from the centre of its 256 registers. The
  top's placement stage (``flow/saar_pbm/place_detail.tcl``) now moves each
  of the 21 gates to the centre of its registers after detailed placement and
  legalizes again; in this build they moved 23.6 to 56.9 um. At the tree
  stage every gated branch ended within 17.3 ps of the free registers' mean
  (-14.0 to +14.6 ps after the balancing), and the top registers spread over
  57.8 ps at SS (595.0 to 652.7 ps).

* The 156 slew misses at SS on commit e131bb5 were long egress data nets on
  M7 (``egr_data[100]``: 219 um, driven by an INVx2, 395.7 ps) that had met
  slew on the global routes. ``flow/saar_pbm/rc_fit.py`` compared the routed
  top's extracted capacitance with its routed lengths times the kit's layer
  figures, over the 7,297 nets longer than 50 um::

    M3 nets 1483 median 1.09
    M4 nets 1158 median 1.07
    M5 nets 2730 median 1.18
    M6 nets 615 median 1.06
    M7 nets 1288 median 1.33

  The repair on the global routes now sees each layer's capacitance scaled by
  its median.

Stages (flow of commit ae15d83)
-------------------------------

============================== =========== ========== =========== ==============
stage                          setup SS    TNS        hold         cell area
============================== =========== ========== =========== ==============
3_place                        -34.9 ps    -0.27 ns   (ideal)      17,080.8 um2
4_repair                       -72.3 ps    -0.39 ns   +2.0 ps      17,871.2 um2
5_grt before its repair        -139.7 ps   -14.2 ns   -30.5 ps FF  17,951.8 um2
5_grt after its repair         -95.9 ps    -0.83 ns   -6.6 ps FF   18,309.4 um2
6_final                        -90.0 ps    -0.85 ns   -8.3 ps FF   18,309.4 um2
============================== =========== ========== =========== ==============

The shared global route had no overflow (14 on commit e131bb5). With the scaled
layer capacitance the repair found far more to do than on e131bb5 (932 slew
violators before it against 241) and left one::

  [INFO RSZ-0038] Inserted 1153 buffers in 841 nets.
  [INFO RSZ-0032] Inserted 29 hold buffers.
  [INFO RSZ-0045] Inserted 490 buffers, 2 to split loads.
  [INFO RSZ-0051] Resized 1517 instances: 430 up, 0 up match, 0 down, 1087 VT
  after SS setup worst -95.9 ps, total -826.7 ps
  after FF hold worst -6.6 ps, total -6.6 ps
  after slew violators 1

Detailed routing reached zero markers in 8 rounds (49,606 after the first
pass, then 9,349, 7,460, 304, 30, 1, 1, 0), 53 minutes at 14 threads with a
34.6 GB peak.

Sign-off (commit 019f7f0, ``signoff run signoff/saar_pbm.toml --record``)
-------------------------------------------------------------------------

SIGNOFF FAIL, 24 checks pass, among them routing, DRC, LVS, IR (VDD 1.74%,
VSS 1.61%), clocks, equivalence, the RTL proof, gate-level simulation and
the constraint audits. Its own lines for the rest::

  fail setup/func/SS: -0.089985 ns (at least 0), u_fanout.front_slot[18]$_DFF_P_/QN to u_retbuf.u_bank0_ram1.u_ram/ce_in; 29 of 41589 endpoints miss
  fail hold/func/FF: -0.0083 ns (at least 0), u_fanout.g_egress[0].word[204]$_DFF_P_/QN to u_fanout.g_egress[2].word[121]$_DFF_P_/SI; 1 of 41571 endpoints miss
  fail output_hold/shift/SS: -0.19869 ns (at least 0), u_port0/mac_tx_tdata[44] to mac0_tx_tdata[44]; 1169 of 2020 endpoints miss
  fail slew/func/SS: 26 pins over; worst u_desc.g_port[2].u_gather.g_slot[0].high_q[83]$_DFF_P_/D 0.3859 ns (at most 0.32)
  fail synchroniser/u_ring.req: u_ring.ack to u_ring.u_ack_sync.capture: stage 1 of 2 (u_ring.u_ack_sync.capture) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7_1_rclk, u_ring.u_ack_sync.q
  fail pbm_port: build/signoff/pbm_port/report.json says PASS, but changed since: rtl/pbm_matcher.sv, rtl/pbm_fanout.sv, rtl/saar_pbm.sv
  fail bench_short_bursts_per_kcycle: 999 (at least 1000)

============================ ======================== ========================
figure                       commit e131bb5           commit 019f7f0
============================ ======================== ========================
setup, func SS               -96.3 ps, 37 endpoints   -90.0 ps, 29 endpoints
hold, func FF / TT           -21.7 ps / -9.0 ps       -8.3 ps / met
slew over 320 ps, SS         156 pins                 26 pins
mclk window, SS / FF         124.2 ps / 106.8 ps      108.1 ps / 94.5 ps
mclk mean, SS                597.3 ps                 595.9 ps
power, TT                    133.9 mW                 134.4 mW
============================ ======================== ========================

The window and hold figures come from ``checks/clock_tree.tcl`` and
``checks/flat_timing.tcl`` on this run's netlists and parasitics. The other own
checks pass on this build's databases and netlists (scan shift 10 of 10
chains, 0 of 25 unknown outputs, hold buffers 1.50% at the top, SLVT 9.13%,
starting utilization 51.4%).

The matcher's array read no longer misses, and the worst paths moved to the
register that feeds it. Each of the fan-out's ``front_slot`` registers now
drives the matcher's count read as well as the fan-out's ready-bit read, and
its low bit selects among 512 entries of both (about 1,000 loads). Repair drives
them through a chain of about 30 buffers (about 650 ps), and the same bit feeds
the port choice (the bank compare with the response tag) into the return
buffer's read enable. The ready bits (-77.2 ps) and the counts (-65.0 ps)
follow in the flow's final report.

The crossing failure is new: the stitching's chain order put the first stage
of ``u_ring.u_ack_sync`` last in chain 7's rclk segment, ahead of its lockup.
``flow/saar_pbm/scan_stitch.tcl`` now moves such a stage before the flop
ahead of it and fails if a lockup is still fed by one; on this build's
stitched database its check reports::

  Error: scan_lockup_7_1_rclk is still fed by the synchronizer stage u_ring.u_ack_sync.capture$_DFF_P_

and on the same tree stage with the fix::

  moved u_ring.u_ack_sync.capture$_DFF_P_ off the end of chain 7's rclk segment, before scan_lockup_7_1_rclk

The levels failure follows from the RTL change: sign-off's run of the
partition hashed the whole design's RTL. The partition was run again on this
RTL (``signoff run signoff/pbm_port.toml --record`` on commit 019f7f0):
SIGNOFF PASS with 27 checks and the figures of commit f0373fd, after which the
top's levels check passes (``signoff run signoff/saar_pbm.toml --only
levels``).

Tried and not taken
-------------------

* A kept copy of each front slot register for the 512-entry reads, so that the
  port choice starts from a lightly loaded register, with a six-entry read
  queue for the 64-byte goal, in a scratch build: it placed at -318.8 ps
  (against -34.9 ps) and stood at -210.5 ps after the setup repair (against
  -73.0 ps), so the
  copy alone does not shorten the select's buffer chain. The build was
  stopped there.
* The six-entry read queue itself (a pick may share a waiting read's bank
  while at most two do) gave ``short_bursts_per_kcycle`` 1000 (9,996
  commands, 9,995 needed) with every other figure unchanged, and passed
  coverage and the mutant bars in a scratch copy. It waits for the next RTL
  batch with the read-select change.

Not run
-------

``make views`` on this layout, and the ECO stage after detailed routing.
