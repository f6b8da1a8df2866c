# Saar-PBM

Saar-PBM is the multicast packet buffer manager of one 400G quadrant of a broadcast IP media router. Four 100GbE
ports write each bundle once into the quadrant's DDR5-8000 channel, and every egress queue that subscribes to it
reads it back, with reads that several ports want at about the same time coalesced into one. It is built in ASAP7 at
a 1.0 GHz memory clock as two levels: the partition `pbm_port`, hardened once and placed four times, and the top
`saar_pbm` with the shared logic and 16 SRAMs. The design is **not signed off**. The partition is signed off:
SIGNOFF PASS on its layout of the flow at commit da0ccda, run again on the RTL of commit a866494 (commit 019f7f0,
recorded). The top was rebuilt from synthesis on the RTL frozen at commit a866494 (the matcher reads each port front's slot count
ahead of the fan-out's choice) by the flow of commit ae15d83 (clock gates placed among their registers, the repair
on the global routes with the routed top's layer capacitance), routed to zero markers, and run through sign-off
whole on commit 019f7f0: SIGNOFF FAIL, 24 checks pass. Routing, DRC, LVS, IR drop, clocks and the constraint audits
meet. Open: slack (setup -90.0 ps on the fan-out's front-slot paths, hold -8.3 ps at FF at one scan hop, the MAC
outputs' shift hold), slew at 26 pins, the 64-byte throughput goal (999 of 1000), the crossing check (a scan lockup
after a synchronizer's first stage, fixed in the flow since and not yet built) and the levels check, which failed
because the partition's sign-off run predated the RTL change. The partition was then run again on this RTL (SIGNOFF
PASS), and the top's levels check passes on it (`signoff run signoff/saar_pbm.toml --only levels`). The other misses
stand in `signoff/pending`.

![saar_pbm routed, with the partitions and SRAMs framed and fill left out](runs/saar_pbm_final.png)

![pbm_port routed, fill left out](runs/pbm_port_final.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given there. `runs/runs.rst` has the run table.

| target | limit | measured | commit, run |
|---|---|---|---|
| throughput, saturated unicast workload | 1000 bursts per 1000 cycles | 1000 | 019f7f0 top and f0373fd partition sign-off runs (bench `workload`) |
| throughput with 64-byte bundles | at least 1000 | 999: open (1000 with a six-entry read queue in a scratch copy, not in the RTL) | 019f7f0 top sign-off run (bench `workload_short`) |
| egress beats per 1000 pclk cycles, every port with a backlog | at least 990 | 1000 on each port | 019f7f0 top sign-off run (bench `multicast`) |
| reads with four ports on the same flows | at most 1000 per 1000 bursts written | 1000 | 019f7f0 top sign-off run (bench `multicast`) |
| testbench, twelve runs | all pass | all pass, and 24 of 24 on the final netlist | 019f7f0, top sign-off run (bench, gatesim) |
| coverage and mutants, top | sign-off's bars | pass; one control survivor (``u_desc.commit_seq_q``, which reaches no output) | 019f7f0, top sign-off run |
| top size | at most 180,000 cells of the top's own | size check passes (108,240 cells at synthesis) | 019f7f0, top sign-off run |
| outline, partition / top | at most 8,400 / 96,500 um2 | 8,378.5 / 94,918.8 um2 (top 242.784 x 390.96 um; 96,438.9 before e131bb5) | f0373fd partition and 019f7f0 top sign-off runs (goals) |
| partition sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass (frozen, macros, antenna, rebuilt, levels and faults not applicable); its figures equal those of f0373fd | 019f7f0 (RTL of a866494), `signoff run signoff/pbm_port.toml --record` (layout of the flow at commit da0ccda) |
| partition setup and hold, worst corner | met | setup +16.5 ps, hold +6.2 ps | 019f7f0, partition sign-off run |
| partition slew | 320 ps | met (280.8 ps worst on da0ccda) | 019f7f0, partition sign-off run |
| partition DRC, routing, LVS trace, antenna | clean | 0 violations, 0 markers, pass, no rules in the kit | 019f7f0, partition sign-off run |
| partition static IR drop | 0.5% | 0.19% | da0ccda, partition sign-off run (grid unchanged since) |
| partition power | reported | 8.45 mW (TT, activity of the `workload` run) | 019f7f0, partition sign-off run |
| top sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass (clocks, LVS, DRC, routing, IR, equivalence, gate-level simulation and the constraint audits among them); slack, electrical and goals open; crossings fail (a lockup after a synchronizer's first stage); levels fails because the partition's run predates the RTL change (see the next rows). On e131bb5: 26 met | 019f7f0, top sign-off run (layout of the flow at commit ae15d83, RTL of a866494) |
| top global route | no overflow | 0 overflows (the shared stage's first pass, before its repair); 14 on e131bb5; map in `runs/saar_pbm_congestion.png` | ae15d83, `make final-top` |
| top detailed routing | no markers | 0 markers after 8 rounds (49,606 after the first pass, then 9,349, 7,460, 304, 30, 1, 1, 0; 53 min at 14 threads, 34.6 GB peak) | ae15d83, `make final-top` |
| top routing, DRC and LVS in sign-off | clean | routing 0 markers; DRC clean; LVS trace clean | 019f7f0, top sign-off run (layout of the flow at commit ae15d83, RTL of a866494) |
| top setup and hold in sign-off | met | setup -90.0 ps (func, SS, 29 endpoints, -0.85 ns), from a fan-out front slot register through the port choice into the return buffer's read enable (`u_retbuf.u_bank0_ram1` `ce_in`); hold -8.3 ps (func, FF, 1 endpoint, a scan hop between two egress-word gated branches), met at SS and TT; shift output hold -198.7 ps (1,169 MAC outputs): open. On e131bb5: setup -96.3 ps (37 endpoints), hold -21.7 ps at FF | 019f7f0, top sign-off run (layout of the flow at commit ae15d83, RTL of a866494) |
| top slew and capacitance | 320 ps, the cells' limits | slew over 320 ps at 26 pins at SS (worst 385.9 ps), 4 at TT and 4 at FF, nearly all on partition-driven `ing_data` nets into the gather registers: open (156 at SS on e131bb5); capacitance met | 019f7f0, top sign-off run (layout of the flow at commit ae15d83, RTL of a866494) |
| top static IR drop | 2.5% | VDD 1.74%, VSS 1.61% (4.89% and 12.20% on de59463); maps in `runs/saar_pbm_ir_*.png` | 019f7f0, top sign-off run (layout of the flow at commit ae15d83, RTL of a866494) |
| top power | reported | 134.4 mW (TT, activity of the `workload` run, partitions by their views) | 019f7f0, top sign-off run (layout of the flow at commit ae15d83, RTL of a866494) (`runs/signoff.csv`) |
| top setup, flow | met | -34.9 ps at placement, -72.3 ps after hold repair, -139.7 ps at global route before its repair and -95.9 ps after it (-14.2 to -0.83 ns; hold at FF -30.5 to -6.6 ps; slew violators 932 to 1, with the scaled layer capacitance), -90.0 ps, -0.85 ns in the final stage: open | ae15d83, `make final-top` and the stages' reports |
| flat timing across both levels | met | setup -90.0 ps (func, SS, 46 endpoints), the fan-out's front-slot paths; hold -8.3 ps (func, FF, 2 endpoints), -194.6 ps (shift, SS, MAC outputs): open. On e131bb5: setup -96.3 ps, 66 endpoints | 019f7f0 and f0373fd sign-off runs' netlists and parasitics, `checks/flat_timing.tcl` |
| mclk mean insertion, both levels | 590 +/- 25 ps | 595.9 ps at SS over 38,252 registers of both levels, flat; SRAMs 25.9 ps early (aimed 32 ps) | 019f7f0, `checks/clock_tree.tcl` |
| mclk window, all sinks of both levels | 100 ps | 108.1 ps at SS: open; 94.5 ps at FF meets. From the earliest SRAM clock pin to a register behind the fan-out's egress gate of port 1 (635.3 ps); 124.2 ps and 106.8 ps on e131bb5, where one gated branch stood 50 um from its gate | 019f7f0, `checks/clock_tree.tcl` |
| pclk insertion and skew, partition | at most 350 ps, 80 ps | 236.0 ps latest, skew 49.9 ps (SS, flat, each of the four copies) | 019f7f0, `checks/clock_tree.tcl` |
| Gray-pointer skew and delay | 150 ps, 800 ps | 27.4 ps, 123.6 ps (SS); 14.8 ps, 62.6 ps (FF) | ae15d83 final databases, `checks/gray_skew.tcl` |
| hold-buffer area, partition / top | 8% / 10% | 4.29% / 1.50% | ae15d83 final databases, `checks/hold_buffers.tcl` |
| SLVT share, partition / top | at most 32% of cells | 2.87% / 9.13% | ae15d83 final databases, `checks/slvt_share.tcl` |
| starting utilization, partition / top | 58% / 52% (+/- 3) | 58.0% / 51.4% (placed 61.4% / 55.3%, routed 67.3% / 57.4%, reported only); 50.0% at the top on e131bb5, before the matcher's 9,193 cells | ae15d83 floorplan databases, `checks/floorplan_use.tcl` |
| channels between partitions | at most 12 um | 10.8 um | `checks/floorplan_use.tcl` |
| outline | about 1.6 tall to 1 wide | core 240.192 x 386.64 um (1.61 to 1); partition core 93.744 x 87.48 um | `make place-top` |
| signal layers, partition / top | M1-M5 / M1-M7 | M2-M5 routed / M2-M7 routed | `make all` |
| scan chains shift intact with lockups | every chain | 10 of 10 chains, lockups at 64 of 64 domain boundaries | ae15d83 final netlists, `checks/scan_shift.py` |
| unknown control outputs after reset | none | 0 of 25 | ae15d83 final netlists, `checks/x_after_reset.sh` |
| RTL freeze | declared | frozen again at commit a866494 (the matcher's front-slot counts, on the freeze of commit 292fb91) | a866494 |

The figures of the top's layout come from the flow at commit ae15d83 on the RTL of commit a866494 (its netlist was
synthesized from commit 4ad557f, whose RTL differs only in the place of one declaration). The commits after it
change the top's scan stitching (`flow/saar_pbm/scan_stitch.tcl`, not yet through a build) and no other stage. The
partition's layout is the one of commit da0ccda.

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
(commit a866494). The top's global route has no overflow, its detailed route no marker, its LVS trace and DRC are
clean, its static drop meets (VDD 1.74%, VSS 1.61%) and its mclk window meets at FF.

Open, each with its figure in `signoff/pending` and its cause in the run records:

* Top setup: -90.0 ps in sign-off and flat (func, SS, 29 endpoints). The worst paths start at a fan-out front slot
  register. Its low bit selects among the 512 entries of the fan-out's ready bits and the matcher's slot counts
  (about 1,000 loads), which repair drives through a chain of about 30 buffers, and the same register starts the
  port choice into the return buffer's read enable. A kept copy of that register for the reads placed worse in a
  scratch build; the reads need a predecoded select or a copy of the select for each part of the array.
* Top hold: -8.3 ps at FF at one scan hop between two egress-word gated branches; shift-mode hold at the MAC
  outputs (-198.7 ps), whose budgets count from test_clk's mean arrival over mclk's tree; measuring them from the
  pclk pin is refused by the lock.
* Slew over 320 ps at 26 top pins at SS, on the partitions' `ing_data` nets into the gather registers.
* The mclk window over every sink at SS (108.1 ps against 100 ps): the SRAMs' early aim and the egress-word gated
  branches set its ends.
* The crossing check: the stitching put a lockup after the first stage of `u_ring.u_ack_sync`. The top's stitching
  now moves such a stage (`flow/saar_pbm/scan_stitch.tcl`); the fix has not been through a build.
* The 64-byte throughput is 999 against 1000. A six-entry read queue in which up to two reads may share a waiting
  read's bank reached 1000 in a scratch copy (bench, coverage and mutants passed there) and is not in the RTL.

`runs/2026-12-27-matcher-and-gates.rst` gives this pass: the matcher's count read, the clock gates among their
registers, the correlated layer capacitance, the rebuilt top's sign-off and what was tried and not taken.
`runs/2026-12-27-grt-repair.rst` and `runs/2026-12-27-closure-floorplan.rst` give the passes before it. The earlier records
(`runs/2026-12-26-*.rst`, `runs/2026-12-25-*.rst`) give the causes and fixes of each pass before, and the known
weaknesses are listed at the end of `runs/runs.rst`.
