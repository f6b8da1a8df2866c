# Saar-PBM

Saar-PBM is the multicast packet buffer manager of one 400G quadrant of a broadcast IP media router. Four 100GbE
ports write each bundle once into the quadrant's DDR5-8000 channel, and every egress queue that subscribes to it
reads it back, with reads that several ports want at about the same time coalesced into one. It is built in ASAP7 at
a 1.0 GHz memory clock as two levels: the partition `pbm_port`, hardened once and placed four times, and the top
`saar_pbm` with the shared logic and 16 SRAMs. The design is **not signed off**. Both levels are routed and streamed
to GDS, and both have had a whole sign-off run in both modes at three corners: the partition is SIGNOFF OPEN (its
misses in `signoff/pending`), and the top's run, on a layout whose detailed routing stopped with 13,936 markers,
fails on routing, DRC, LVS, IR drop, slack, slew, equivalence and the RTL comparison, and four checks whose audit
timed out did not judge; each is listed in `signoff/pending`. The RTL is not frozen.

![saar_pbm routed and filled, with markers left](runs/saar_pbm_final.png)

![pbm_port routed and filled](runs/pbm_port_final.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given there. `runs/runs.rst` has the run table.

| target | limit | measured | commit, run |
|---|---|---|---|
| throughput, saturated unicast workload | 1000 bursts per 1000 cycles | 1000 | 41c76eb, partition sign-off run (bench `workload`) |
| reads with four ports on the same flows | at most 1000 per 1000 bursts written | 1000 | 41c76eb, partition sign-off run (bench `multicast`) |
| testbench, twelve runs | all pass | all pass | 41c76eb, partition sign-off run; 17aed3d, `signoff run signoff/saar_pbm.toml --only lock,design,bench,coverage,mutants` |
| line and branch coverage | 90% | 99.3% of lines, 97.7% of branches | 41c76eb, partition sign-off run |
| mutants caught, partition draw | 85% of 30, 70% of 20 in control | 90% and 100% | 41c76eb, partition sign-off run |
| top-level size bar | at most 54,000 logic cells | 89,012: open, see `signoff/pending` | 742595a, top sign-off run |
| partition sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass, slack and slew stand in `signoff/pending` | 41c76eb, `signoff run signoff/pbm_port.toml --record` |
| partition setup, worst corner | met | -0.8 ps (func, SS, 2 endpoints): open | 41c76eb, partition sign-off run |
| partition hold, worst corner | met | -4.8 ps func at FF (8 `egr_data` inputs), -4.7 ps shift at FF (4 SI hops), -11.8 ps shift output hold at FF (5 `rring_out_data` ports): open; the MAC inputs meet | 41c76eb, partition sign-off run |
| partition slew | 320 ps | 420.3 ps worst, 47 pins over, behind chains of HB delay cells: open | 41c76eb, partition sign-off run |
| partition DRC, routing, LVS trace, antenna | clean | 0 violations, 0 markers, pass, no rules in the kit | 41c76eb, partition sign-off run |
| partition static IR drop | 0.5% | 0.17% | 41c76eb, partition sign-off run |
| partition power | reported | 8.49 mW (TT, workload activity) | 41c76eb, partition sign-off run |
| pclk insertion and skew, partition | at most 350 ps, 80 ps | 217.3 ps (sign-off, SS), 23.2 ps (flow, routed) | 41c76eb, partition sign-off run and `make final-port` |
| mclk mean insertion, both levels | 590 +/- 25 ps | 593.0 ps at SS over 38,100 registers of both levels, flat on the routed levels; SRAMs 42.5 ps early | 742595a, `checks/clock_tree.tcl` on the sign-off runs' netlists and parasitics |
| mclk window, all sinks of both levels | 100 ps | 110.1 ps at SS, 102.4 ps at FF: open | 742595a, `checks/clock_tree.tcl` |
| Gray-pointer skew and delay | 150 ps, 800 ps | 57.6 ps, 155.2 ps (SS); 27.9 ps, 78.6 ps (FF) | 742595a, `checks/gray_skew.tcl` |
| hold-buffer area, partition / top | 8% / 10% | 3.81% (2,033 buffers) / 0.89% (1,430: macro 0.06%, scan 0.45%, other 0.38%) | 41c76eb final databases, `checks/hold_buffers.tcl` |
| SLVT share, partition / top | at most 32% of cells | 2.84% / 6.29% | 41c76eb final databases, `checks/slvt_share.tcl` |
| utilization, partition / top | 58% / 52% | 66.8% / 55.9% routed: open | 41c76eb final databases, `checks/floorplan_use.tcl` |
| channels between partitions | at most 12 um | 8.64 um | 3dc5017, `make check-floorplan` |
| outline | about 1.6 tall to 1 wide | core 239.76 x 380.16 um (1.59 to 1); partition core 93.744 x 87.48 um | 3dc5017, `make place-top` |
| signal layers, partition / top | M1-M5 / M1-M7 | M2-M5 routed / M2-M7 routed with markers left | 41c76eb, `make final-port final-top` |
| scan chains shift intact with lockups | every chain | 8 of 10 fail: repair resized six lockups from DLLx1 to DLLx2 (one in the partition, five at the top), which the check refuses: open | 41c76eb final netlists, `checks/scan_shift.py` |
| top setup | met | -62.4 ps after placement, -196.5 ps after the tree, -246.0 ps, -74.7 ns at global route (flow estimates; no setup repair after the tree): open | 17aed3d, `make route-top` reports |
| top global route | no overflow | 238 overflows left to the detailed router | 17aed3d, `make route-top` |
| top detailed routing | no markers | 13,936 markers after the first pass and one round (`TOP_DROUTE_END_ITER`), all in the top's logic band: open | 41c76eb, `make route-top` |
| top sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | run whole, SIGNOFF FAIL: 15 checks pass; fails on routing (13,936 markers), DRC, LVS (970 shorts), IR drop (VDD 4.94%, VSS 11.76% against 2.5%), slack, slew (1,476 pins at SS) and port buffers, equivalence (8 partition scan_in pins) and the RTL comparison; sdc, exceptions, constrained and clocks not judged (their one-thread audit timed out after 60 minutes); each in `signoff/pending` | 742595a, `signoff run signoff/saar_pbm.toml --record` |
| top setup and hold in sign-off | met | setup -216.9 ps (func, SS, 1,906 endpoints); hold -25.1 ps (func, FF), -280.9 ps (shift output hold at the MAC outputs, SS): open | 742595a, top sign-off run |
| flat timing across both levels | met | setup -301.1 ps (func, SS), hold -18.8 ps (func, FF) and -220.4 ps (shift, SS, MAC outputs): open | 742595a, `checks/flat_timing.tcl` on the sign-off runs' netlists and parasitics |

The planned size was an estimate: the block has about 218,000 cells in all against the 118,000 planned. The
top's own logic exceeds the sign-off size bar (1.5 times the locked 36,000), which stands in `signoff/pending`.

## Running it

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform),
OpenROAD with OpenSTA, Yosys, KLayout, Verilator and Icarus Verilog, and `rumur` for the protocol models. Only
`SIGNOFF PASS` from `signoff` signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants of both levels, partition through global placement with its early sign-off, the partition through its repair stage with its views, the top placed against them, and the top's early sign-off. The floorplan check (`make check-floorplan`) is left out: the top places at 54.9% against 52% +/- 3, listed in `signoff/pending` |
| `make bench` | the twelve testbench runs at both levels |
| `make all` | both levels to the final database and GDS, and the partition's views written from its final database |
| `make signoff` | `make all`, then `signoff run` on the partition and on the top, then the own checks (`make own-checks`) |
| `make own-checks` | the project's own checks of what `signoff` does not measure: flat timing and clock trees across both levels, Gray-pointer skew, scan shift, unknown outputs after reset, hold buffers by cause, SLVT share and floorplan use; each miss must stand in `signoff/pending` |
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
passing run, constraints for both modes, synthesis, a designed floorplan, power grid, scan swap and placement of both
levels, clock trees of both levels, scan stitching with lockup latches, both levels routed to GDS, the partition's
views written one corner a session from its final database, a whole sign-off run on each level, and the own checks
of `make own-checks` run on both levels' final netlists.

Open, each with its figure in `signoff/pending` and its cause in `runs/2026-12-26-top-setup.rst`:

* The top's detailed routing stops after its first pass and one round (13,936 markers in the top's logic band, where
  placement fills 60 to 80% of the free area); its DRC, LVS (shorts) and IR drop fail on that layout.
* Top setup: -216.9 ps in sign-off (func, SS), -301.1 ps flat. Four RTL changes of this pass took the top from
  -240 ps and 3,754 endpoints to -62 ps and one endpoint after placement; what remains comes after the tree, where
  the top has no setup repair (too slow at this size), and from the scan outputs in func and the partitions'
  `ing_valid` into the gather buffers' clock-gate enables. More RTL changes are called for, so the RTL is not frozen.
* The MAC ports meet the partitions with no buffer between (sign-off's port-buffer item); shift-mode hold at the MAC
  outputs; the mclk window (110.1 ps over 100).
* Repair resized six scan lockup latches from DLLx1 to DLLx2, so the scan shift check fails.
* Equivalence with the synthesised netlist differs only at the partitions' scan_in pins; the RTL comparison finds
  966 registers whose next state differs, with 66 registers that synthesis merged left without a partner, while the
  gate-level bench passes.
* The partition's last hold (-4.8 ps func, -11.8 ps shift output), setup (-0.8 ps) and slew (47 pins) misses.

`runs/2026-12-25-top-routing.rst` and `runs/2026-12-25-first-routing.rst` give the causes and fixes of the earlier
passes, and the known weaknesses are listed at the end of `runs/runs.rst`.
