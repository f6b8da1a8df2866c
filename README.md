# Saar-PBM

Saar-PBM is the multicast packet buffer manager of one 400G quadrant of a broadcast IP media router. Four 100GbE
ports write each bundle once into the quadrant's DDR5-8000 channel, and every egress queue that subscribes to it
reads it back, with reads that several ports want at about the same time coalesced into one. It is built in ASAP7 at
a 1.0 GHz memory clock as two levels: the partition `pbm_port`, hardened once and placed four times, and the top
`saar_pbm` with the shared logic and 16 SRAMs. The design is **not signed off**. The RTL is frozen at commit 2d3c60a:
it keeps the mends of the freeze of 2759e6b (enqueue-order ring, joint serves of one flow, sixteen-entry read queue,
credit ranking) and adds the read queue's late load from `mc_cmd_ready`, the return buffer's hold register, which
keeps the other ports of a flow at the egress target beside a slow MAC, and an unregistered `egr_credit`. On that RTL
the partition is laid out and passes its whole sign-off (SIGNOFF PASS, run started on commit 1972050, same partition
files). The top's layout of it has not reached routing (after its hold-repair stage: setup -0.6 ps, hold -34.1 ps at FF;
built again from an empty folder on commit c924507 with the same figures up to its setup stage), so the top's last
finished layout, and the layout and sign-off figures below, are still those of the RTL frozen at commit 9b6b49c, by the flow at commit 2c502ca: 25 checks pass, among them
routing, DRC, LVS, IR, power, equivalence, gate-level simulation and every slew, capacitance and clock item, and it
fails on setup (-20.5 ps from the `mc_cmd_ready` input), hold (-23.0 ps from the `mrst_n` input) and the MAC outputs'
shift hold (a conflict with a locked budget). These misses stand in `signoff/pending`, keyed to their items. Beside
two slow MACs the other ports on one flow fall below the egress target (984 and 985 at the bench's seed, probe), which
no RTL in the tree mends.

![saar_pbm routed, with the partitions and SRAMs framed and fill left out](runs/saar_pbm_final.png)

![pbm_port routed, fill left out](runs/pbm_port_final.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given there. `runs/runs.rst` has the run table.

| target | limit | measured | commit, run |
|---|---|---|---|
| throughput, saturated unicast workload, every 10,000-cycle window | 1000 bursts per 1000 cycles | 1000.0, worst of two windows | 349053c, sign-off's function checks of both levels (bench `workload`) |
| throughput with 64-byte bundles, every 10,000-cycle window | at least 1000 | 1000.0, worst of the bench's twelve windows (999.9 on 9b6b49c, which fails); 10,000 in all 768 windows over 64 seeds (probe; 15 of 192 windows below on 9b6b49c, worst 9,910) | 2759e6b, bench `workload_short`; probe in `runs/2026-12-29-routed-eco-and-port-order.rst` |
| egress beats per 1000 pclk cycles, every port with a backlog | at least 990, any bundle length over 32 bytes | 999, the lowest port over the `multicast` run's phases; one beat in every pclk cycle with 3, 5 and 47-beat bundles (`small_multicast`); beside a MAC ready 97% of the time, the other three ports on one flow of 65 to 96-byte bundles: 997 (985 to 991 on 2759e6b), 996 to 998 at seeds 1 to 8 and 27 (probe); beside two MACs ready 97% of the time, the other two ports: 984 and 985 at the bench's seed, 978 to 996 over seeds 1 to 16 at depths 8 and 32 (probe, not in the bench): open | 096627e, CI run of `.ci/run` (bench `multicast`, `small_multicast`); probes in `runs/2026-12-31-late-load-and-response-hold.rst` and `runs/2026-12-31-top-rebuild-and-two-slow-macs.rst` (RTL of 2d3c60a) |
| reads with four ports on the same flows, window depth 8 | at most 1000 per 1000 bursts written | 1000 in every phase and episode of `multicast`; 1000 in all 256 episodes of a probe at depths 8 and 32 (17 of 256 above 1000 on 9b6b49c); beside a MAC 97% ready the slow port reads its own copy of each burst (1,919 to 1,933 per 1000 in a probe of 8de7188), which the requirements allow once ports drift apart | 096627e, CI run of `.ci/run` (bench `multicast`); probes in `runs/2026-12-29-routed-eco-and-port-order.rst` |
| testbench, twelve runs | all pass | all pass at both levels (20 and 17 items); 24 of 24 on the partition's final netlist of the RTL of 2d3c60a, and on the top's of 9b6b49c | 096627e (CI run of `.ci/run`); partition sign-off run of 1972050 and 2c502ca top sign-off run (gatesim) |
| coverage and mutants, both levels | sign-off's bars | pass; top lines 99.75% and branches 98.53%, mutants 96.7% (95% control); partition lines 99.13% and branches 97.27%, mutants 90% (95% control); survivors: top `u_desc.commit_load` (reaches no output) and the bank history's reset value (proved equivalent), partition `ing_first`, the ring's output data while idle, one FIFO entry's clock gate and `credit_send`'s threshold inverted (equivalent, see the run record) | 096627e CI run (top), partition sign-off run of 1972050 |
| top size | at most 180,000 cells of the top's own | size check passes (113,211 cells at synthesis, 102,590 without buffers and ties) | 2c502ca top sign-off run |
| outline, partition / top | at most 8,400 / 96,500 um2 | partition 7,230.7 um2 (81.648 x 88.56 um); top 91,034.2 um2 (232.848 x 390.96 um) in the floorplan of the freeze, 94,918.8 um2 on the top's layout of 9b6b49c | partition sign-off run of 1972050 (goals); top floorplan of 2d3c60a and 2c502ca top sign-off run |
| partition sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass (RTL frozen at 2d3c60a; the partition's files are those of d9bc58d) | 1972050, `signoff run signoff/pbm_port.toml --record` |
| partition setup and hold, worst corner | met | met: setup +5.8 ps (func, SS), hold +4.6 ps (func, FF) | partition sign-off run of 1972050 |
| partition slew | 320 ps | met (278.8 ps worst, SS) | partition sign-off run of 1972050 |
| partition DRC, routing, LVS trace, antenna | clean | 0 violations, 0 opens and shorts, pass, no rules in the kit | partition sign-off run of 1972050 |
| partition static IR drop | 0.5% | VDD 0.14%, VSS 0.19% | partition sign-off run of 1972050 |
| partition power | reported | 6.78 mW (TT, activity of the `workload` run) | partition sign-off run of 1972050 |
| top sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | SIGNOFF FAIL, 25 checks pass (LVS, DRC, routing, IR, equivalence, gate-level simulation and the constraint audits among them); slack open; electrical and clocks pass every item and failed only on their pending rows, which named whole checks and are keyed to items since; levels fails on the partition's run | 2c502ca, top sign-off run (RTL of 9b6b49c) |
| top global route | no overflow | 5 overflows after the shared stage's first pass, cleared by the detailed router | 2c502ca, `make final-top` |
| top detailed routing | no markers | 0 markers after 8 rounds (52,493 after the first pass; 83 min at 14 threads, 36.1 GB peak); the routed ECO to 0 in three attempts (two DRT-1231 stops) | 2c502ca, `make final-top` |
| top routing, DRC and LVS in sign-off | clean | routing 0 markers; DRC clean; LVS trace clean | 2c502ca, top sign-off run |
| top setup and hold in sign-off | met | setup -20.5 ps (func, SS, 59 endpoints), from the `mc_cmd_ready` input into the scheduler's write data, whose registers are clocked 87.5 ps before the input's reference; hold -23.0 ps (func, SS; -19.4 ps at FF), 2 endpoints, from the `mrst_n` input into two reference-count banks; shift output hold -208.2 ps (1,168 MAC outputs): open | 2c502ca, top sign-off run |
| top slew and capacitance | 320 ps, the cells' limits | met at every corner (27 slew pins at SS on 9e15b23) | 2c502ca, top sign-off run |
| top static IR drop | 2.5% | VDD 1.83%, VSS 1.67%; maps in `runs/saar_pbm_ir_*.png` are of the run of 9e15b23 | 2c502ca, top sign-off run |
| top power | reported | 139.5 mW (TT, activity of the `workload` run, partitions by their views) | 2c502ca, top sign-off run (`runs/signoff.csv`) |
| top setup, flow | met | -9.8 ps at placement, -10.6 ps after hold repair, -60.1 ps at global route before its repair and -23.0 ps after it, -20.3 ps after the routed ECO: open | 2c502ca, `make final-top` and the stages' reports |
| top setup and hold, flow, RTL of 2d3c60a | met | placement -56.9 ps (ideal clocks); setup stage +4.1 ps (SS, 2,174 endpoints repaired from -141.7 ps); after hold repair setup -0.6 ps and hold -34.1 ps (FF, gather buffers into `u_sched.mc_cmd_wdata`); not routed: open. The same hold repair run on the tree's database before the setup stage ends at +10.0 ps (3,742 buffers; scratch session) | 096627e, `make route-top` stages 3_place to 4_repair (stopped in global route); c924507 rebuild to the setup stage, same placement and tree figures (`runs/2026-12-31-top-rebuild-and-two-slow-macs.rst`) |
| flat timing across both levels | met | not run on the layouts of 9b6b49c; on 9e15b23 setup -73.5 ps (func, SS), hold -7.5 ps (func, FF), -204.4 ps (shift, SS): open | 9e15b23 and 7b270f1 sign-off runs' netlists and parasitics, `checks/flat_timing.tcl` |
| mclk mean insertion, both levels | 590 +/- 25 ps | 603.4 ps at SS, flat; SRAMs 19.5 ps early (aimed 16 ps) | 9e15b23, `checks/clock_tree.tcl` |
| mclk window, all sinks of both levels | 100 ps | 98.6 ps at SS and 82.0 ps at FF: met. From the earliest SRAM clock pin (`u_retbuf.u_bank1_ram2`); 108.1 ps and 94.5 ps on 019f7f0 | 9e15b23, `checks/clock_tree.tcl` |
| pclk insertion and skew, partition | at most 350 ps, 80 ps | 236.7 ps latest, skew 49.9 ps (SS, flat, each of the four copies) | 9e15b23, `checks/clock_tree.tcl` |
| Gray-pointer skew and delay | 150 ps, 800 ps | 27.4 ps, 123.6 ps (SS); 14.8 ps, 62.6 ps (FF) | 024f253 final databases, `checks/gray_skew.tcl` |
| hold-buffer area, partition / top | 8% / 10% | 4.29% / 1.67% | 024f253 final databases, `checks/hold_buffers.tcl` |
| SLVT share, partition / top | at most 32% of cells | 2.87% / 6.89% | 024f253 final databases, `checks/slvt_share.tcl` |
| starting utilization, partition / top | 58% / 52% (+/- 3) | 58.00% / 53.29% (placed partition 61.65%, reported only) | floorplans of the RTL of 2d3c60a, `make check-floorplan` in the CI run of 096627e |
| channels between partitions | at most 12 um | 10.8 um | `checks/floorplan_use.tcl` |
| outline | about 1.6 tall to 1 wide | core 230.256 x 386.64 um (1.68 to 1); partition core 80.784 x 87.48 um | floorplans of the RTL of 2d3c60a, `make floorplan-top` |
| signal layers, partition / top | M1-M5 / M1-M7 | M2-M5 routed / M2-M7 routed | `make all` |
| scan chains shift intact with lockups | every chain | 10 of 10 chains, lockups at 64 of 64 domain boundaries | 024f253 final netlists, `checks/scan_shift.py` |
| unknown control outputs after reset | none | 0 of 25 | 024f253 final netlists, `checks/x_after_reset.sh` |
| front-slot select copies equal `front_slot` | from the first mclk edge, any start | 672 of 672 copy bits proved by induction on the RTL (fails on a changed copy in either unit) | 12167aa, `checks/select_copies.sh` (`make ci`) |
| RTL freeze | declared | frozen at commit 2d3c60a (the mends of 2759e6b, the read queue's late load, the return buffer's hold register, unregistered `egr_credit`); the top's layout and sign-off figures above are of the freeze of 9b6b49c | 2d3c60a |

The partition's rows come from its layout of the RTL frozen at commit 2d3c60a (partition files as at d9bc58d), by the
flow as at commit c1ff9e0 (two rounds of the routed ECO after its detailed route). The top's layout and sign-off rows
come from its layout of the RTL frozen at commit 9b6b49c, by the flow at commit 2c502ca. The rows that name commit
024f253 or 9e15b23 are the own checks and pictures of the top's layout before that (RTL of commit fa02db1), which
were not run again.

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
| `make eco-top` | the top's timing ECO on its routed database (`flow/eco_routed.tcl`), the source of its final stage; the partition's final stage reads the same ECO run on its detailed route (`5_tune`) |
| `make congestion-top` | the top's global-route track use from its guides, as a picture |
| `make checks-self-test` | each own check run once on a bad input, where it must fail |
| `make model` | the reference model's cases and the two Murphi models (outside CI) |

Build results go to `build/`, which may be a link to a cache folder. Each flow stage records the content of its
inputs and reruns only when they change.

The partition's earlier ECO chain (`flow/eco.tcl`, `flow/eco_fix.tcl` and `flow/eco_slew.tcl`, stages `5_eco`,
`5_fix` and `5_slew`) stays in the tree outside the final chain and outside CI. It last ran on the layout of commit
6cb1a85; the final stage reads the routed ECO (`flow/eco_routed.tcl`) in its place.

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
`make own-checks` (last run on the layouts of commit 024f253), the hand-off views (`make views`, run on the layouts
of commit 024f253 at the top and da0ccda in the partition: every view read back by its consumer, all pass), the
RTL freeze (commit 2d3c60a) with outlines sized for it, and the partition's layout of that RTL, which passes its
whole sign-off. The top's layout of the RTL frozen at 9b6b49c meets routing, DRC, LVS trace, static drop (VDD
1.83%, VSS 1.67%), every slew, capacitance and clock item, its crossings and its goals.

Open, each with its figure in `signoff/pending` or the table above and its cause in the run records:

* The top's layout of the RTL frozen at commit 2d3c60a has not reached routing, so that RTL is not signed off at the
  top and the top's figures above are of the freeze of 9b6b49c. After its setup stage the top met setup (+4.1 ps at SS on the placement estimate; -42.2 ps on 669 endpoints on the RTL of 2759e6b), and after hold repair it reads setup -0.6 ps and hold -34.1 ps at FF, from the gather buffers into the scheduler's write-data registers, which the tree clocks 117 ps late because `mc_cmd_ready` loads them. The `mc_cmd_ready` paths that held
  the layout of 2759e6b at -42.2 ps after the setup stage are gone: the read queue forms its next state for a take and
  for none and the load selects at its registers (proved equivalent to the queue before). The top's routed ECO now
  also puts a delay cell in front of each hold endpoint that repair leaves, which has not reached a routed top yet.
  On the write-data registers that cell would cost the `mc_cmd_ready` path, which shares their D pin with 9.7 ps of
  setup. The hold repair clears every endpoint when it runs on the tree's database before the setup stage (+10.0 ps,
  3,742 buffers, scratch session); after the setup stage it stops, and which of its checks stops it is not yet read.
* Beside two MACs that each take a beat in 97% of their pclk cycles, the other two ports on one flow of 65 to
  96-byte bundles send 984 and 985 beats per 1000 pclk cycles at the bench's seed (978 to 996 over seeds 1 to 16,
  probe builds of the RTL of 2d3c60a), below the egress target. Two trials in the top (a held response that waits
  while its bank is in use, and urgent ports served first) left windows at 986 to 988 at depth 32, so neither is in
  the RTL, and the case is not in the bench. The run record of the top rebuild and two slow MACs has the counts.
* Top sign-off misses of the layout of 9b6b49c (`signoff/pending`): setup -20.5 ps (func, SS, 59 endpoints, from
  `mc_cmd_ready` into the scheduler's write data); hold -23.0 ps (func, SS; -19.4 ps at FF), 2 endpoints, from the
  `mrst_n` input into two reference-count banks; shift-mode hold at the MAC outputs (-208.2 ps), whose budgets count
  from test_clk's mean arrival over mclk's tree; measuring them from the pclk pin is refused by the lock.
* Flat timing and the other own checks were not run on the layouts of either of the last two freezes.

`runs/2026-12-31-top-rebuild-and-two-slow-macs.rst` gives the latest pass: the rebuild of both levels, the top's hold
repair and the two-slow-MAC case. `runs/2026-12-31-late-load-and-response-hold.rst` gives the pass before: the freeze of 2d3c60a, the slow-MAC case
and its probes, the partition's layout and sign-off, and the top's layout up to the stage it reached.
`runs/2026-12-30-freeze-and-routed-eco-rounds.rst` gives the freeze of 2759e6b, the smaller outlines, the
partition's routed ECO rounds and the top's clock lag. `runs/2026-12-29-routed-eco-and-port-order.rst` gives the
routed ECO at the top, both levels' sign-off on the RTL of 9b6b49c, the enqueue-order ring and the fan-out's serves
of one flow. The earlier records give the causes and fixes of each pass before, and the known weaknesses are listed
at the end of `runs/runs.rst`.
