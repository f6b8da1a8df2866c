Top closure: six-entry read queue, front-slot select copies, later SRAM clock aim
=================================================================================

This pass rebuilt the top from synthesis on the RTL frozen at commit fa02db1
with the flow of commit 024f253. The partition's layout did not change; its
sign-off was run again on the new RTL. Stage figures come from the flow's logs
under ``build/saar_pbm/logs``; sign-off figures name their run.

What changed and why
--------------------

* The top's worst setup path in sign-off on commit 019f7f0 (-90.0 ps at SS,
  29 endpoints) started at a fan-out ``front_slot`` register. Its low bit
  selected among the 512 entries of the fan-out's ready bits and of the
  matcher's counts, about 1,000 loads, and repair carried them on a chain of
  about 30 buffers (a kept copy of the whole register, tried before, placed
  worse: one chain of 28 buffers, 770 ps, from the copy's low bit). Both
  reads are now split into 16 groups of 32 slots, each selected by a register
  copy of the slot's five low bits, with one more copy of the four high bits
  choosing the group; the fan-out and the matcher each keep their own copies,
  loaded from the fan-out's next front slot (``front_next``) in the cycle
  that ``front_slot`` is, so they always equal it. ``front_slot`` itself
  keeps only the port choice, the slot compares and the read address.

* The 64-byte throughput stood at 999 of 1000: in the idle cycles every
  port's front head wanted the bank of a waiting read. The read queue now
  holds six reads, and a pick may share a waiting read's bank while at most
  two do (judged on a flag registered from the previous cycle's queue). Sign-off's
  lock, design, bench, coverage and mutants checks on the new RTL: bench
  20 of 20 (``FIGURE short_bursts_per_kcycle 1000``), coverage and mutants
  pass with the one known survivor (``u_desc.commit_seq_q``).

* Synthesis grew from 108,240 to 110,453 cells (sign-off's size figure) (the 672 select copies and
  the two read-queue entries with their logic).

* The mclk window at SS (108.1 ps on commit 019f7f0) opened at the earliest
  SRAM clock pin. The SRAMs are now aimed 16 ps before the registers, not
  32 (``flow/saar_pbm/mclk_balance.tcl``).

Stages (flow of commit 024f253, RTL of commit fa02db1)
------------------------------------------------------

============================== =========== ========== =========== ==============
stage                          setup SS    TNS        hold         cell area
============================== =========== ========== =========== ==============
3_place                        -5.5 ps     -0.05 ns   (ideal)      17,355.7 um2
4_setup (start / end)          -157.2 /    n/a        n/a          n/a
                               +24.4 ps
4_repair                       +20.7 ps    0          -0.1 ps      18,175.2 um2
5_grt before its repair        -71.2 ps    -13.4 ns   -26.7 ps FF  18,231.1 um2
5_grt after its repair         -5.6 ps     -0.03 ns   +1.9 ps FF   18,595.9 um2
6_final                        -8.4 ps     -0.04 ns   -23.5 ps     18,595.9 um2
============================== =========== ========== =========== ==============

On commit 019f7f0 (flow of ae15d83) the same stages read -34.9, -72.3,
-139.7, -95.9 and -90.0 ps. The worst paths at placement and after the tree
are now the register ring's reads into ``u_regs`` (rclk) and the scheduler's
write-data select; the front-slot paths no longer lead.

The shared global route left 12 overflows at the partitions' east edges
(x 98 to 111 um, M4, M6, M7; none on commit 019f7f0). The repair on the global
routes::

  [INFO RSZ-0038] Inserted 1153 buffers in 837 nets.
  [INFO RSZ-0032] Inserted 14 hold buffers.
  [INFO RSZ-0045] Inserted 462 buffers, 2 to split loads.
  [INFO RSZ-0051] Resized 1057 instances: 278 up, 0 up match, 0 down, 779 VT
  after SS setup worst -5.6 ps, total -26.1 ps
  after FF hold worst 1.9 ps, total 0.0 ps
  after slew violators 5

Detailed routing reached zero markers in 8 rounds (49,217 after the first
pass, then 9,392, 7,498, 400, 30, 2, 2, 0), 54 minutes at 14 threads with a
36.0 GB peak.

Sign-off (commit 9e15b23, ``signoff run signoff/saar_pbm.toml --record -j 12``)
-------------------------------------------------------------------------------

SIGNOFF FAIL, 24 checks pass, among them routing, DRC, LVS, IR (VDD 1.76%,
VSS 1.64%), equivalence, the RTL proof, gate-level simulation (24 of 24), the
constraint audits and levels (on the partition's run of commit 7b270f1); the
whole run took 85 minutes at 12 jobs, most of it in the one-thread
constraint audit.

Its own lines for what is open::

  fail setup/func/SS: -0.008844 ns (at least 0), mc_cmd_ready to u_sched.mc_cmd_wdata[330]$_SDFFCE_PP0P_/D; 7 of 43007 endpoints miss, by 0.04614 ns in all
  fail hold/func/FF: -0.00747 ns (at least 0), u_fanout.high_half[108]$_DFF_P_/QN to u_fanout.g_egress[0].word[108]$_DFF_P_/D; 24 of 42989 endpoints miss, by 0.08997 ns in all
  fail output_hold/shift/SS: -0.20621 ns (at least 0), u_port0/mac_tx_tdata[44] to mac0_tx_tdata[44]; 1169 of 2020 endpoints miss, by 204.9 ns in all
  fail hold/shift/FF: -0.000832 ns (at least 0), u_desc.g_port[3].u_gather.g_slot[0].low_q[73]$_DFF_P_/QN to u_desc.g_port[1].u_gather.g_slot[0].low_q[67]$_DFF_P_/SI; 2 of 23612 endpoints miss, by 0.000961 ns in all
  fail slew/func/SS: 27 pins over; worst u_fanout.high_half[127]$_DFF_P_/D 0.3481 ns (at most 0.32), u_fanout.high_half[237]$_DFF_P_/D 0.3478 ns (at most 0.32)

and, at TT only::

  fail slew/func/TT: 63.853 ps (at most 60), u_desc.g_port[2].u_gather.g_slot[0].high_q[35]$_DFF_P_/CLK; 1 of 19427 pins over

a clock pin of a gather buffer's gated high-half branch (the clocks check
passed on commit 019f7f0; the branch has not been looked at yet).

The crossing and goals checks failed only on pending rows that this build
made stale (``nothing fails under the pending row saar_pbm:crossings: remove
the row``; the same for ``saar_pbm:goals``): the run reads the pending list
as it starts, and the rows were removed while it ran. The four goals measured
met in this run (``bench_short_bursts_per_kcycle=1000``, die area 94,919 um2).
``signoff run signoff/saar_pbm.toml --only lock,crossings,goals,levels`` with
the updated list: crossings 4 of 4 pass; goals cannot be judged alone (``this
run measured no figure``), since its figures come from the bench and the
layout checks.

============================ ======================== ========================
figure                       commit 019f7f0           commit 9e15b23
============================ ======================== ========================
setup, func SS               -90.0 ps, 29 endpoints   -8.8 ps, 7 endpoints
hold, func FF                -8.3 ps, 1 endpoint      -7.5 ps, 24 endpoints
hold, shift FF               met                      -0.8 ps, 2 endpoints
slew over 320 ps, SS         26 pins                  27 pins (TT, FF met)
mclk window, SS / FF         108.1 ps / 94.5 ps       98.6 ps / 82.0 ps
mclk mean, SS                595.9 ps                 603.4 ps
SRAM offset, SS              -25.9 ps                 -19.5 ps
flat setup, func SS          -90.0 ps                 -73.5 ps
64-byte throughput           999                      1000
power, TT                    134.4 mW                 136.1 mW
============================ ======================== ========================

The window, mean and flat figures come from ``checks/clock_tree.tcl`` and
``checks/flat_timing.tcl`` on this run's netlists and parasitics and those of
the partition's run on commit 7b270f1. The other own checks pass on this
build's databases and netlists: scan shift 10 of 10 chains and 64 of 64
lockups, 0 of 25 unknown control outputs after reset, hold buffers 1.67% of
the top's cell area, SLVT 6.89% of its cells, starting utilization 51.96%
(placed 55.81%, routed 57.90%), Gray-pointer skew 27.4 ps at SS.

What is left, and where it comes from
-------------------------------------

* Flat setup, -73.5 ps (29 endpoints): the fan-out's egress words of port 0
  stand near the return buffer, about 200 um south of ``u_port0``'s
  ``egr_data`` pins. The inverter after each word register (the scan flop has
  only QN) drives the whole wire: ``_126523_`` (INVx4 at x 106.0, y 117.5 um)
  drives ``egr_data[170]`` to the pin at y 313.1 um, 65.6 fF. In the flat
  timing the slew reaches 695 ps at the partition's input hold buffer, which
  then takes 378 ps. The top's sign-off times the partition by its view and
  reads -8.8 ps. The same inverters are 11 of the 27 slew pins; the repair on
  the global routes left 5 of them over the limit.
* Slew, 27 pins at SS: those inverters, two read-data select outputs
  (``_197755_``, an AO21x1 at x 214.4 um) 80 um from the fan-out's
  ``high_half`` registers, and three partition-driven ``ing_data`` nets into
  gather registers.
* Hold at FF, -7.5 ps (24 endpoints): ``high_half`` into the egress words
  of port 0, between the high-half gate's branch and the egress gate's.
* Shift output hold: the locked-limit conflict of the MAC outputs' shift
  budgets, unchanged.

The fix for the first two is at the boundary nets: place each port's egress
words near its partition (or buffer the ``egr_data`` nets along their route
before global routing), and size the read-data select outputs' nets. None of
that was built in this pass.

Top ECO after detailed routing, tried a third time
--------------------------------------------------

``flow/eco_top.tcl`` with its setup repair switched off
(``TOP_ECO_SETUP_REPAIR = 0``, commit b1709a0) was run in a scratch copy of
the routed top of commit ae15d83 (the layout signed off on commit 019f7f0). It
started from sign-off's figures (setup -90.0 ps, hold -8.3 ps at FF, 26 slew
violators), changed 65 cells (27 hold buffers, 2.76 um2) and took the wires of
261 nets (none over 67 pins), with the 40 cells abutting them. The router's
first pass took 24 minutes at 6 threads and left 3,488 violations; it stopped
with::

  [ERROR DRT-1231] Pin u_desc.g_port\[3\].u_gather.g_slot\[1\].high_q\[68\]$_DFF_P_/SE does not have access point

after 10 minutes of its first attempt, and with::

  [ERROR DRT-1231] Pin u_fanout.list_slot\[1\]\[368\]$_DFF_PP_/SI does not have access point

after the first round of the second (429 violations). Both pins are on nets
that the ECO had not touched. The trial was stopped in its third attempt, so
that the rebuilt top's detailed route had the memory; the ECO stays outside
the chain.

Probe: a wire-length limit on the boundary nets
-----------------------------------------------

A probe session read the final database of this build with sign-off's SPEF
(27 slew violators, as in sign-off), then estimated the same wires from
placement: no slew violator. The repair on the global routes judges these
nets by such an estimate, scaled per layer, and the routed extraction of the
long two-pin boundary nets comes out well above it. ``repair_design
-max_wire_length 120 -slew_margin 20`` on that estimate then reported::

  [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
  [INFO RSZ-0037] Found 1291 long wires.
  [INFO RSZ-0038] Inserted 1505 buffers in 1294 nets.

(0.5% more cell area). A limit of this kind in the top's repair stages would
split the 200 um ``egr_data`` nets; it has not been through a build.
