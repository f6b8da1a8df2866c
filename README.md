# Saar-PBM

Saar-PBM is the multicast packet buffer manager of one 400G quadrant of a broadcast IP media router. Four 100GbE
ports write each bundle once into the quadrant's DDR5-8000 channel, and every egress queue that subscribes to it
reads it back, with reads that several ports want at about the same time coalesced into one. It is built in ASAP7 at
a 1.0 GHz memory clock as two levels: the partition `pbm_port`, hardened once and placed four times, and the top
`saar_pbm` with the shared logic and 16 SRAMs. The design is **not signed off**. The partition is signed off:
SIGNOFF PASS on its layout of the flow at commit da0ccda, run again with the new testbench on commit f0373fd. The
top was rebuilt on the RTL of commit 292fb91 by the flow of commit e131bb5 (queue-entry SRAM pairs 0.48 um apart, a
core 3.888 um narrower, timing repair on the global routes), routed to zero markers, and run through sign-off whole
on that commit: SIGNOFF FAIL as run, 25 checks pass, and routing (zero markers) failed only on its pending row, since
removed, so 26 meet. Routing, DRC, LVS and IR drop meet; slack (setup -96.3 ps on one matcher path, hold
-21.7 ps at FF, the MAC outputs' shift hold), slew at 156 pins, the mclk window and the 64-byte throughput goal
(999 of 1000) stand open in `signoff/pending`.

![saar_pbm routed, with the partitions and SRAMs framed and fill left out](runs/saar_pbm_final.png)

![pbm_port routed, fill left out](runs/pbm_port_final.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given there. `runs/runs.rst` has the run table.

| target | limit | measured | commit, run |
|---|---|---|---|
| throughput, saturated unicast workload | 1000 bursts per 1000 cycles | 1000 | e131bb5 top and f0373fd partition sign-off runs (bench `workload`) |
| throughput with 64-byte bundles | at least 1000 | 999: open | the same runs (bench `workload_short`) |
| egress beats per 1000 pclk cycles, every port with a backlog | at least 990 | 1000 on each port | the same runs (bench `multicast`) |
| reads with four ports on the same flows | at most 1000 per 1000 bursts written | 1000 | the same runs (bench `multicast`) |
| testbench, twelve runs | all pass | all pass, and 24 of 24 on the final netlist | e131bb5, top sign-off run (bench, gatesim) |
| coverage and mutants, top | sign-off's bars | pass; one control survivor (``u_desc.commit_seq_q``, which reaches no output) | e131bb5, top sign-off run |
| top size | at most 180,000 cells of the top's own | size check passes | e131bb5, top sign-off run |
| outline, partition / top | at most 8,400 / 96,500 um2 | 8,378.5 / 94,918.8 um2 (top 242.784 x 390.96 um; 96,438.9 before e131bb5) | f0373fd partition and e131bb5 top sign-off runs (goals) |
| partition sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass (frozen, macros, antenna, rebuilt, levels and faults not applicable) | f0373fd, `signoff run signoff/pbm_port.toml --record` (layout of the flow at commit da0ccda) |
| partition setup and hold, worst corner | met | setup +16.5 ps, hold +6.2 ps | f0373fd, partition sign-off run |
| partition slew | 320 ps | met (280.8 ps worst on da0ccda) | f0373fd, partition sign-off run |
| partition DRC, routing, LVS trace, antenna | clean | 0 violations, 0 markers, pass, no rules in the kit | f0373fd, partition sign-off run |
| partition static IR drop | 0.5% | 0.19% | da0ccda, partition sign-off run (grid unchanged since) |
| partition power | reported | 8.45 mW (TT, activity of the `workload` run) | f0373fd, partition sign-off run |
| top sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | SIGNOFF FAIL as run, 25 checks pass (clocks, levels, LVS, DRC, IR, equivalence, gate-level simulation and the constraint audits among them); routing failed only on its pending row, since removed, so 26 meet; slack, electrical and goals open. On 4d1a243: 25 met | e131bb5, `signoff run signoff/saar_pbm.toml --record` (layout of the flow at commit e131bb5, RTL of 292fb91) |
| top global route | no overflow | 14 overflows in the first pass, at the partitions' east pin edge (`egr_data` on M4), 0 on ac7c964 and 120 on de59463: open at global route, cleared by the detailed router; map in `runs/saar_pbm_congestion.png` | e131bb5, `make all`; `make congestion-top` |
| top detailed routing | no markers | 0 markers after 9 rounds (47,998 after the first pass, then 9,534, 8,283, 420, 31, 7, 2, 2, 0); 2 on ac7c964 where two stacked SRAMs abutted | e131bb5, `make all` |
| top routing, DRC and LVS in sign-off | clean | routing 0 markers (its check failed only on its pending row, since removed); DRC clean; LVS trace clean | e131bb5, top sign-off run |
| top setup and hold in sign-off | met | setup -96.3 ps (func, SS, 37 endpoints, -0.38 ns; the matcher's slot-count read into `u_match.array_count`); hold -21.7 ps (func, FF, 8 endpoints) and -9.0 ps (TT), scan-in hops into one gather buffer whose gated clock branch came out late; shift output hold -187.0 ps (1,168 MAC outputs): open. On 4d1a243: -136.0 ps, 517 endpoints, -21.1 ns; hold -14.1 ps | e131bb5, top sign-off run |
| top slew and capacitance | 320 ps, the cells' limits | slew over 320 ps at 156 pins at SS (worst 395.7 ps), 4 at TT, none at FF: open (1,234 at SS on 4d1a243); capacitance met | e131bb5, top sign-off run |
| top static IR drop | 2.5% | VDD 1.73%, VSS 1.62% (4.89% and 12.20% on de59463); maps in `runs/saar_pbm_ir_*.png` | e131bb5, top sign-off run |
| top power | reported | 133.9 mW (TT, activity of the `workload` run, partitions by their views) | e131bb5, top sign-off run (`runs/signoff.csv`) |
| top setup, flow | met | -25.1 ps after hold repair, -96.1 ps at global route before its repair and -54.2 ps after it (-5.4 to -0.20 ns; hold at FF -32.3 to -5.1 ps; slew violators 241 to 2), -96.3 ps, -0.38 ns in the final stage: open | e131bb5, `make all` and the stages' reports |
| flat timing across both levels | met | setup -96.3 ps (func, SS, 66 endpoints), the top's matcher path; hold -21.7 ps (func, FF, 9 endpoints), -193.6 ps (shift, SS, MAC outputs): open. On 4d1a243: setup -136.0 ps, 598 endpoints | e131bb5 sign-off runs' netlists and parasitics, `checks/flat_timing.tcl` |
| mclk mean insertion, both levels | 590 +/- 25 ps | 597.3 ps at SS over 38,240 registers of both levels, flat; SRAMs 27.1 ps early (aimed 32 ps) | e131bb5, `checks/clock_tree.tcl` |
| mclk window, all sinks of both levels | 100 ps | 124.2 ps at SS, 106.8 ps at FF: open; the late end is one gather buffer's gated branch (`u_desc.g_port[3].u_gather.g_slot[1]`, up to 699.2 ps at SS), which the tree stage's placement estimate put with the rest; 99.6 ps and 102.9 ps on 4d1a243 | e131bb5, `checks/clock_tree.tcl` |
| pclk insertion and skew, partition | at most 350 ps, 80 ps | 236.0 ps latest, skew 49.9 ps (SS, flat, each of the four copies) | e131bb5, `checks/clock_tree.tcl` |
| Gray-pointer skew and delay | 150 ps, 800 ps | 27.4 ps, 123.6 ps (SS); 14.8 ps, 62.6 ps (FF) | e131bb5 final databases, `checks/gray_skew.tcl` |
| hold-buffer area, partition / top | 8% / 10% | 4.29% / 1.40% | e131bb5 final databases, `checks/hold_buffers.tcl` |
| SLVT share, partition / top | at most 32% of cells | 2.87% / 8.34% | e131bb5 final databases, `checks/slvt_share.tcl` |
| starting utilization, partition / top | 58% / 52% (+/- 3) | 58.0% / 50.0% (placed 61.4% / 53.7%, routed 67.3% / 55.4%, reported only); 48.8% at the top before e131bb5 | e131bb5 floorplan databases, `make check-floorplan`, `checks/floorplan_use.tcl` |
| channels between partitions | at most 12 um | 10.8 um | `checks/floorplan_use.tcl` |
| outline | about 1.6 tall to 1 wide | core 240.192 x 386.64 um (1.61 to 1); partition core 93.744 x 87.48 um | `make place-top` |
| signal layers, partition / top | M1-M5 / M1-M7 | M2-M5 routed / M2-M7 routed | `make all` |
| scan chains shift intact with lockups | every chain | 10 of 10 chains, lockups at 64 of 64 domain boundaries | e131bb5 final netlists, `checks/scan_shift.py` |
| unknown control outputs after reset | none | 0 of 25 | e131bb5 final netlists, `checks/x_after_reset.sh` |
| RTL freeze | declared | frozen again at commit 292fb91 (the RTL batch on the freeze of commit 58ded00) | 292fb91 |

The figures of the top's layout come from the flow at commit e131bb5 on the RTL of commit 292fb91; the commits
after it change no stage of the flow. The partition's layout is the one of commit da0ccda.

## Running it

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform),
OpenROAD with OpenSTA, Yosys, KLayout, Verilator and Icarus Verilog, and `rumur` for the protocol models. Only
`SIGNOFF PASS` from `signoff` signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants of both levels, partition through global placement with its early sign-off, the partition through its repair stage with its views, the top placed against them, the top's early sign-off, and the floorplan check (`make check-floorplan`) on both placed levels |
| `make bench` | the twelve testbench runs at both levels |
| `make all` | both levels to the final database and GDS, and the partition's views written from its final database |
| `make signoff` | `make all`, then `signoff run` on the partition and on the top, then the own checks (`make own-checks`) |
| `make own-checks` | the project's own checks of what `signoff` does not measure: flat timing and clock trees across both levels, Gray-pointer skew, scan shift, unknown outputs after reset, hold buffers by cause, SLVT share and floorplan use; each miss must stand in `signoff/pending` |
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
`make own-checks`, the hand-off views (`make views`, run on the layouts of commit de59463 so far), and the RTL freeze
(commit 292fb91). Since the first whole top run the top's global route has no overflow, its LVS trace is clean, its
static drop meets (VDD 1.74%, VSS 1.72%), its output budgets meet and its size meets the corrected limit.

Open, each with its figure in `signoff/pending` and its cause in the run records:

* Top setup: -136.0 ps in sign-off and flat (func, SS, 517 endpoints). The worst paths are the matcher's slot
  count and the write-data mux from the gather buffers to `u_sched.mc_cmd_wdata` by the east edge, where a long
  select wire and 75 ps of clock skew between the late gather registers and the scheduler add up. The top has no
  timing repair after routing in its chain yet: its ECO stage (`make eco-top`) repaired hold and most of the slew on
  the earlier layout, but its routing has not run to the end.
* Top hold at the scan-in hops between gather-buffer registers (-14.1 ps at FF), and shift-mode hold at the MAC
  outputs (-184.2 ps), whose budgets count from test_clk's mean arrival over mclk's tree; measuring them from the
  pclk pin is refused by the lock.
* Slew over 320 ps at 1,234 top pins at SS, with no repair after routing.
* Two routing markers where two stacked queue-entry SRAMs abut (a read-data pin of the upper one against the lower
  one's edge); a gap of about half a micron between them is the fix, not yet built.
* The mclk window over every sink (102.9 ps at FF, 99.6 ps at SS against 100 ps).
* The top starts at 48.8% utilization against 52%, and the 64-byte throughput is 999 against 1000.

`runs/2026-12-27-closure-floorplan.rst` gives this pass: the RTL batch, the new floorplan, the grid under the bumps,
the top's routing with full rounds and its sign-off, and what was tried and not taken. The earlier records
(`runs/2026-12-26-*.rst`, `runs/2026-12-25-*.rst`) give the causes and fixes of each pass before, and the known
weaknesses are listed at the end of `runs/runs.rst`.
