# Saar-PBM

Saar-PBM is the multicast packet buffer manager of one 400G quadrant of a broadcast IP media router. Four 100GbE
ports write each bundle once into the quadrant's DDR5-8000 channel, and every egress queue that subscribes to it
reads it back, with reads that several ports want at about the same time coalesced into one. It is built in ASAP7 at
a 1.0 GHz memory clock as two levels: the partition `pbm_port`, hardened once and placed four times, and the top
`saar_pbm` with the shared logic and 16 SRAMs. The design is **not signed off**. The partition is signed off:
SIGNOFF PASS on its layout of the flow at commit da0ccda, run again on the RTL of commit fa02db1 (commit 7b270f1,
recorded). The top was rebuilt from synthesis on the RTL frozen at commit fa02db1 (a six-entry read queue, and the
fan-out's and matcher's 512-entry front-slot reads selected by a register copy per group of 32 slots) by the flow of
commit 024f253 (SRAM clock pins aimed 16 ps before the registers), routed to zero markers, and run through sign-off
whole on commit 9e15b23: SIGNOFF FAIL, 24 checks pass. Routing, DRC, LVS, IR drop and the constraint audits meet; the crossing check and the goals failed
only on pending rows that this build made stale (removed since; the crossing check passes alone, and every goal
measured met, 64-byte throughput 1000), and the own checks of the clock trees (the mclk window, 98.6 ps at SS) now
pass. Open: slack (setup -8.8 ps, hold -7.5 ps at FF, the MAC outputs' shift hold), slew at 27 pins at SS and flat
setup (-73.5 ps), both mostly on long boundary nets from the top into `u_port0`, and one clock pin's slew at TT
(63.9 ps against 60) in a gather buffer's gated branch. They stand in `signoff/pending`.

![saar_pbm routed, with the partitions and SRAMs framed and fill left out](runs/saar_pbm_final.png)

![pbm_port routed, fill left out](runs/pbm_port_final.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given there. `runs/runs.rst` has the run table.

| target | limit | measured | commit, run |
|---|---|---|---|
| throughput, saturated unicast workload | 1000 bursts per 1000 cycles | 1000.0, worst of two 10,000-cycle windows (1000 over one rounded window in the 9e15b23 top and 7b270f1 partition sign-off runs) | 5a4229e, sign-off's lock, design and bench checks (bench `workload`) |
| throughput with 64-byte bundles, every 10,000-cycle window | at least 1000 | 1000.0, worst of five windows (999.8 on the RTL of 61f34fa); 9,999 in 5 of 128 windows over 16 seeds | 5a4229e, sign-off's lock, design and bench checks (bench `workload_short`); the layouts are of earlier RTL |
| egress beats per 1000 pclk cycles, every port with a backlog | at least 990 | 1000 on each port | 9e15b23 top sign-off run (bench `multicast`) |
| reads with four ports on the same flows, window depth 8 | at most 1000 per 1000 bursts written | 1000 with every MAC at line rate, and 1,756 with one MAC 3% slow, which breaks the sharing | 9e15b23 top sign-off run (bench `multicast`), and the slow-MAC probe in the known weaknesses of `runs/runs.rst` |
| testbench, twelve runs | all pass | all pass, and 24 of 24 on the final netlist | 9e15b23, top sign-off run (bench, gatesim) |
| coverage and mutants, top | sign-off's bars | pass; one control survivor (``u_desc.commit_seq_q``, which reaches no output) | 9e15b23, top sign-off run |
| top size | at most 180,000 cells of the top's own | size check passes (110,453 cells at synthesis) | 9e15b23, top sign-off run |
| outline, partition / top | at most 8,400 / 96,500 um2 | 8,378.5 / 94,918.8 um2 (top 242.784 x 390.96 um; 96,438.9 before e131bb5) | 7b270f1 partition and 9e15b23 top sign-off runs (goals) |
| partition sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass (frozen, macros, antenna, rebuilt, levels and faults not applicable); slack and electrical figures equal those of f0373fd | 7b270f1 (RTL of fa02db1), `signoff run signoff/pbm_port.toml --record` (layout of the flow at commit da0ccda) |
| partition setup and hold, worst corner | met | setup +16.5 ps, hold +6.2 ps | 7b270f1, partition sign-off run |
| partition slew | 320 ps | met (280.8 ps worst on da0ccda) | 7b270f1, partition sign-off run |
| partition DRC, routing, LVS trace, antenna | clean | 0 violations, 0 markers, pass, no rules in the kit | 7b270f1, partition sign-off run |
| partition static IR drop | 0.5% | 0.19% | da0ccda, partition sign-off run (grid unchanged since) |
| partition power | reported | 8.56 mW (TT, activity of the `workload` run of the RTL of fa02db1; 8.45 mW on a866494) | 7b270f1, partition sign-off run |
| top sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass (LVS, DRC, routing, IR, equivalence, gate-level simulation and the constraint audits among them); slack and electrical open; clocks fail on one clock pin's slew at TT (63.9 ps against 60); crossings and goals failed only on their stale pending rows, removed since (the crossing check then passes, `--only crossings`, and all four goals measured met in this run). On 019f7f0: 24 passed | 9e15b23, top sign-off run (layout of the flow at commit 024f253, RTL of fa02db1) |
| top global route | no overflow | 12 overflows after the shared stage's first pass, at the partitions' east edges (M4, M6, M7), cleared by the detailed router; 0 on ae15d83; map in `runs/saar_pbm_congestion.png` | 024f253, `make final-top` |
| top detailed routing | no markers | 0 markers after 8 rounds (49,217 after the first pass, then 9,392, 7,498, 400, 30, 2, 2, 0; 54 min at 14 threads, 36.0 GB peak) | 024f253, `make final-top` |
| top routing, DRC and LVS in sign-off | clean | routing 0 markers; DRC clean; LVS trace clean | 9e15b23, top sign-off run (layout of the flow at commit 024f253, RTL of fa02db1) |
| top setup and hold in sign-off | met | setup -8.8 ps (func, SS, 7 endpoints, -0.046 ns), from the `mc_cmd_ready` input through the scheduler's write-data select; hold -7.5 ps (func, FF, 24 endpoints), the fan-out's high-half registers into port 0's egress words, and -0.8 ps (shift, FF, 2 scan hops); shift output hold -206.2 ps (1,169 MAC outputs): open. On 019f7f0: setup -90.0 ps (29 endpoints), hold -8.3 ps at FF | 9e15b23, top sign-off run (layout of the flow at commit 024f253, RTL of fa02db1) |
| top slew and capacitance | 320 ps, the cells' limits | slew over 320 ps at 27 pins at SS (worst 348.1 ps), met at TT and FF: open; the drivers of about 200 um `egr_data` nets to `u_port0`, two read-data select outputs and three `ing_data` nets; capacitance met | 9e15b23, top sign-off run (layout of the flow at commit 024f253, RTL of fa02db1) |
| top static IR drop | 2.5% | VDD 1.76%, VSS 1.64% (4.89% and 12.20% on de59463); maps in `runs/saar_pbm_ir_*.png` | 9e15b23, top sign-off run (layout of the flow at commit 024f253, RTL of fa02db1) |
| top power | reported | 136.1 mW (TT, activity of the `workload` run, partitions by their views) | 9e15b23, top sign-off run (layout of the flow at commit 024f253, RTL of fa02db1) (`runs/signoff.csv`) |
| top setup, flow | met | -5.5 ps at placement, +20.7 ps after hold repair, -71.2 ps at global route before its repair and -5.6 ps after it (hold at FF -26.7 to +1.9 ps; slew violators 782 to 5), -8.4 ps, -0.04 ns in the final stage: open | 024f253, `make final-top` and the stages' reports |
| flat timing across both levels | met | setup -73.5 ps (func, SS, 29 endpoints), port 0's egress words into its egress FIFO over about 200 um of `egr_data` wire; hold -7.5 ps (func, FF), -204.4 ps (shift, SS, MAC outputs): open. On 019f7f0: setup -90.0 ps | 9e15b23 and 7b270f1 sign-off runs' netlists and parasitics, `checks/flat_timing.tcl` |
| mclk mean insertion, both levels | 590 +/- 25 ps | 603.4 ps at SS, flat; SRAMs 19.5 ps early (aimed 16 ps) | 9e15b23, `checks/clock_tree.tcl` |
| mclk window, all sinks of both levels | 100 ps | 98.6 ps at SS and 82.0 ps at FF: met. From the earliest SRAM clock pin (`u_retbuf.u_bank1_ram2`); 108.1 ps and 94.5 ps on 019f7f0 | 9e15b23, `checks/clock_tree.tcl` |
| pclk insertion and skew, partition | at most 350 ps, 80 ps | 236.7 ps latest, skew 49.9 ps (SS, flat, each of the four copies) | 9e15b23, `checks/clock_tree.tcl` |
| Gray-pointer skew and delay | 150 ps, 800 ps | 27.4 ps, 123.6 ps (SS); 14.8 ps, 62.6 ps (FF) | 024f253 final databases, `checks/gray_skew.tcl` |
| hold-buffer area, partition / top | 8% / 10% | 4.29% / 1.67% | 024f253 final databases, `checks/hold_buffers.tcl` |
| SLVT share, partition / top | at most 32% of cells | 2.87% / 6.89% | 024f253 final databases, `checks/slvt_share.tcl` |
| starting utilization, partition / top | 58% / 52% (+/- 3) | 58.0% / 52.0% (placed 61.4% / 55.8%, routed 67.3% / 57.9%, reported only) | 024f253 floorplan databases, `checks/floorplan_use.tcl` |
| channels between partitions | at most 12 um | 10.8 um | `checks/floorplan_use.tcl` |
| outline | about 1.6 tall to 1 wide | core 240.192 x 386.64 um (1.61 to 1); partition core 93.744 x 87.48 um | `make place-top` |
| signal layers, partition / top | M1-M5 / M1-M7 | M2-M5 routed / M2-M7 routed | `make all` |
| scan chains shift intact with lockups | every chain | 10 of 10 chains, lockups at 64 of 64 domain boundaries | 024f253 final netlists, `checks/scan_shift.py` |
| unknown control outputs after reset | none | 0 of 25 | 024f253 final netlists, `checks/x_after_reset.sh` |
| front-slot select copies equal `front_slot` | from the first mclk edge, any start | 672 of 672 copy bits proved by induction on the RTL (fails on a changed copy in either unit) | 12167aa, `checks/select_copies.sh` (`make ci`) |
| RTL freeze | declared | frozen again at commit fa02db1 (six-entry read queue, group select copies of the front-slot reads, on the freeze of commit a866494) | fa02db1 |

The figures of the top's layout come from the flow at commit 024f253 on the RTL of commit fa02db1. The later flow
(wide clock leaves, long wires buffered on the global routes, the repair margins of
`runs/2026-12-28-long-wires-and-clock-leaves.rst`) rebuilt the top's setup and repair stages, and its global-route
stage stopped three times before it saved (the run record gives each stop and its fix); none of the figures above
comes from it. The partition's layout is the one of commit da0ccda.

## Running it

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform),
OpenROAD with OpenSTA, Yosys, KLayout, Verilator and Icarus Verilog, and `rumur` for the protocol models. Only
`SIGNOFF PASS` from `signoff` signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants of both levels, the proof of the front-slot select copies, partition through global placement with its early sign-off, the partition through its repair stage with its views, the top placed against them, the top's early sign-off, and the floorplan check (`make check-floorplan`) on both placed levels |
| `make bench` | the twelve testbench runs at both levels |
| `make all` | both levels to the final database and GDS, and the partition's views written from its final database |
| `make signoff` | `make all`, then `signoff run` on the partition and on the top, then the own checks (`make own-checks`) |
| `make own-checks` | the project's own checks of what `signoff` does not measure: flat timing and clock trees across both levels, Gray-pointer skew, scan shift, unknown outputs after reset, hold buffers by cause, SLVT share, floorplan use and the front-slot select copies (a proof on the RTL); each miss must stand in `signoff/pending` |
| `make views` | after `make signoff`: the hand-off views of both levels under `build/views` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, both modes' SDC, the hold report by cause and the scan lockup report), each read back by its consumer, with a manifest |
| `make eco-top` | the top's timing ECO on its routed database (`flow/eco_top.tcl`), outside the chain to the final stage until its routing has run to the end |
| `make congestion-top` | the top's global-route track use from its guides, as a picture |
| `make checks-self-test` | each own check run once on a bad input, where it must fail |
| `make model` | the reference model's cases and the two Murphi models (outside CI) |

Build results go to `build/`, which may be a link to a cache folder. Each flow stage records the content of its
inputs and reruns only when they change.

## Where things are

`rtl/` the design, one module per file; `tb/` the top-level testbench, which also tests the partition where it
stands; `model/` the Python reference model and the Murphi models; `constraints/` the SDC by level and mode;
`flow/` the synthesis settings and the OpenROAD stages; `checks/` the own checks; `signoff/` the sign-off configurations, the
specification's locked limits and the pending list; `doc/` the specification, the interface, the design review
and the integration notes; `runs/` the run table, run records and layout pictures.

## Status

Closed: the specification, models, the full RTL of both levels, the testbench with every review finding covered by a
passing run, constraints for both modes, synthesis, floorplans, power grids, scan swap and placement of both levels,
clock trees, scan stitching with lockup latches kept as DLLx1, both levels routed to GDS, the partition's views
written one corner a session with their extracted wires read, whole sign-off runs on both levels, the own checks of
`make own-checks`, the hand-off views (`make views`, run on the layouts of commit 024f253 at the top and da0ccda in the partition: every view read back by its consumer, all pass), and the RTL freeze
(commit fa02db1). The top's detailed route has no marker, its LVS trace and DRC are clean, its static drop meets
(VDD 1.76%, VSS 1.64%), its mclk window meets at SS and FF, its crossings check passes and the 64-byte throughput
goal is met (1000).

Open, each with its figure in `signoff/pending` and its cause in the run records:

* Top setup: -8.8 ps in sign-off (func, SS, 7 endpoints), from the `mc_cmd_ready` input through the scheduler's
  write-data select. Flat timing reads -73.5 ps on port 0's egress words into its egress FIFO: those registers stand
  near the return buffer, about 200 um from `u_port0`'s pins, one inverter drives each whole wire, and the slew at
  the partition's input hold buffer (695 ps) is inside the partition, where its timing view does not show it.
* Slew over 320 ps at 27 top pins at SS (met at TT and FF): the same `egr_data` drivers, two read-data select
  outputs and three partition-driven `ing_data` nets. The repair on the global routes judged them by an estimate
  that the routed extraction exceeds. The flow now buffers every wire over 120 um there, with a 30% slew margin;
  no layout of that flow has been routed or signed off yet.
* Top hold: -7.5 ps at FF (24 endpoints) from the fan-out's high-half registers into port 0's egress words, two
  gated branches, and -0.8 ps at two shift-mode scan hops; shift-mode hold at the MAC outputs (-206.2 ps), whose
  budgets count from test_clk's mean arrival over mclk's tree; measuring them from the pclk pin is refused by the
  lock. The flow now drives clock leaves whose sinks spread over 60 um with a BUFx12 (one of them feeds the egress
  words' clock gate, another the register whose clock slew was 63.9 ps at TT), and the top's repair stage repairs
  hold to 10 ps, not 5; not yet routed or signed off.
* The top's ECO after detailed routing stops with DRT-1231 on untouched pins, even with 65 changed cells, and stays
  outside the chain.

`runs/2026-12-28-long-wires-and-clock-leaves.rst` gives the latest pass: the long boundary wires, the wide clock
leaves, the repair margins and the global-route runs that stopped. `runs/2026-12-28-read-queue-and-select-copies.rst`
gives the one before: the read queue, the select copies, the SRAM clock aim, the rebuilt top's sign-off, what is left
at the boundary nets and the ECO tried again.
`runs/2026-12-27-matcher-and-gates.rst`, `runs/2026-12-27-grt-repair.rst` and `runs/2026-12-27-closure-floorplan.rst`
give the passes before it. The earlier records (`runs/2026-12-26-*.rst`, `runs/2026-12-25-*.rst`) give the causes and
fixes of each pass before, and the known weaknesses are listed at the end of `runs/runs.rst`.
