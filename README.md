# Saar-PBM

Saar-PBM is the multicast packet buffer manager of one 400G quadrant of a broadcast IP media router. Four 100GbE
ports write each bundle once into the quadrant's DDR5-8000 channel, and every egress queue that subscribes to it
reads it back, with reads that several ports want at about the same time coalesced into one. It is built in ASAP7 at
a 1.0 GHz memory clock as two levels: the partition `pbm_port`, hardened once and placed four times, and the top
`saar_pbm` with the shared logic and 16 SRAMs. The design is **not signed off**. Both levels are routed and streamed
to GDS from the frozen RTL (commit 58ded00), and each has had a whole sign-off run in both modes at SS, TT and FF
on the same layouts (commit de59463). The partition is signed off: SIGNOFF PASS (commits da0ccda and de59463). The
top says SIGNOFF FAIL: 22 of its checks meet their limits (equivalence, gate-level simulation, the constraint audits,
clocks and levels among them), and size, routing, DRC, LVS, IR drop, slack and slew stand open in `signoff/pending`;
its detailed routing stops after three rounds with 234 markers.

![saar_pbm routed and filled, with markers left](runs/saar_pbm_final.png)

![pbm_port routed and filled](runs/pbm_port_final.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given there. `runs/runs.rst` has the run table.

| target | limit | measured | commit, run |
|---|---|---|---|
| throughput, saturated unicast workload | 1000 bursts per 1000 cycles | 1000 | da0ccda partition and de59463 top sign-off runs (bench `workload`) |
| reads with four ports on the same flows | at most 1000 per 1000 bursts written | 1000 | da0ccda partition and de59463 top sign-off runs (bench `multicast`) |
| testbench, twelve runs | all pass | all pass, and 24 of 24 on the final netlist | de59463, top sign-off run (bench, gatesim) |
| line and branch coverage | 90% | 99.3% of lines, 97.7% of branches | da0ccda, partition sign-off run |
| mutants caught, partition draw | 85% of 30, 70% of 20 in control | 90% and 100% | da0ccda, partition sign-off run |
| top-level size bar | at most 54,000 logic cells | 88,670: open, see `signoff/pending` | de59463, top sign-off run |
| partition sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | SIGNOFF PASS: 26 checks pass (frozen, macros, antenna, rebuilt, levels, goals, faults and record not applicable) | da0ccda, `signoff run signoff/pbm_port.toml --record` (layout of the flow at commit da0ccda) |
| partition setup and hold, worst corner | met | setup +16.5 ps, hold +6.2 ps (recorded figures, `runs/signoff.csv`) | da0ccda, partition sign-off run |
| partition slew | 320 ps | 280.8 ps worst (func, SS); on f7386c5 351.8 ps at 2 pins, repaired by the slew ECO on the routed wires (`flow/eco_slew.tcl`) | da0ccda, partition sign-off run |
| partition DRC, routing, LVS trace, antenna | clean | 0 violations, 0 markers, pass, no rules in the kit | da0ccda, partition sign-off run |
| partition static IR drop | 0.5% | 0.19% | da0ccda, partition sign-off run |
| partition power | reported | 8.54 mW (TT, workload activity) | da0ccda, partition sign-off run |
| pclk insertion and skew, partition | at most 350 ps, 80 ps | 219.4 ps mean, 236.0 ps latest, skew 49.9 ps (SS, flat, each of the four copies) | de59463 sign-off runs' netlists and parasitics, `checks/clock_tree.tcl` |
| mclk mean insertion, both levels | 590 +/- 25 ps | 596.7 ps at SS over 38,168 registers of both levels, flat (560.8 to 656.7 ps); SRAMs 37.0 ps early | de59463 sign-off runs' netlists and parasitics, `checks/clock_tree.tcl` |
| mclk window, all sinks of both levels | 100 ps | 121.2 ps at SS (`u_desc.u_dram0` clock pin to a gather buffer's register), 105.2 ps at FF: open; 138.1 ps at SS on 3eb3a46 | de59463, `checks/clock_tree.tcl` |
| Gray-pointer skew and delay | 150 ps, 800 ps | 27.4 ps, 123.6 ps (SS); 14.8 ps, 62.6 ps (FF) | de59463 final databases, `checks/gray_skew.tcl` |
| hold-buffer area, partition / top | 8% / 10% | 4.29% / 1.14% | de59463 final databases, `checks/hold_buffers.tcl` |
| SLVT share, partition / top | at most 32% of cells | 2.87% / 7.97% | de59463 final databases, `checks/slvt_share.tcl` |
| utilization, partition / top | 58% / 52% | 67.3% (open) / 53.8% routed; 61.4% / 52.3% placed | de59463 final databases, `checks/floorplan_use.tcl`; 26defcd, `make check-floorplan` |
| channels between partitions | at most 12 um | 10.8 um | de59463, `checks/floorplan_use.tcl` |
| outline | about 1.6 tall to 1 wide | core 244.08 x 386.64 um (1.58 to 1); partition core 93.744 x 87.48 um | 26defcd, `make place-top` |
| signal layers, partition / top | M1-M5 / M1-M7 | M2-M5 routed / M2-M7 routed with 234 markers left | de59463, `make all` |
| scan chains shift intact with lockups | every chain | 10 of 10 chains, lockups at 64 of 64 domain boundaries | de59463 final netlists, `checks/scan_shift.py` |
| unknown control outputs after reset | none | 0 of 25 | de59463 final netlists, `checks/x_after_reset.sh` |
| top setup, flow | met | -65.0 ps, -0.27 ns after the setup stage (from -141.0 ps, -43.7 ns); -64.2 ps after hold repair (970 hold buffers); -67.6 ps, -8.6 ns at global route; -109.2 ps, -21.5 ns in the final stage with the extracted wires read: open | de59463, `make all` and the stages' reports |
| top global route | no overflow | 120 overflows left to the detailed router, 72 of its 78 congested gcells in a column just east of the partitions (x 115 to 121 um): open | de59463, `make all` |
| top detailed routing | no markers | 234 markers after the first pass and three rounds (44,135, 7,795, 5,650, 234); 8,385 after one round on 3eb3a46: open | de59463, `make all` |
| top sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | SIGNOFF FAIL as run, 20 checks pass; clocks and levels met their limits and failed only on their pending rows, since removed, so 22 checks meet; size, routing, DRC, LVS, IR drop, slack and electrical (slew) stand open in `signoff/pending`. On d7f332e 20 met | de59463, `signoff run signoff/saar_pbm.toml --record` (layout of the flow at commit da0ccda, frozen RTL) |
| top setup and hold in sign-off | met | setup -109.2 ps (func, SS, 790 endpoints, -21.3 ns; `u_fanout` to `u_match`); output setup -77.9 ps (`scan_out[6]`), -44.3 ps (`mrst_n` to `mc_cmd_valid`, TT); hold -21.2 ps (func, FF, 78 endpoints, scan-in hops); shift output hold -198.9 ps (1,168 MAC outputs): open. On 3eb3a46: -161.5 ps, hold -33.7 ps | de59463, top sign-off run |
| top static IR drop | 2.5% | VDD 4.89% at an SRAM clock-delay buffer by the north edge, VSS 12.20% at the SRAM `u_retbuf.u_bank1_ram3` by the east edge: open | de59463, top sign-off run |
| RTL freeze | declared | frozen at commit 58ded00 (the gather's read-slot copies, after the layout runs of this table); the specification states the die outline | 58ded00 |
| flat timing across both levels | met | setup -209.1 ps (func, SS, 959 endpoints; the fanout's egress words into the partitions' egress FIFOs), hold -21.2 ps (func, FF), -193.6 ps (shift, SS, MAC outputs): open; on 3eb3a46 -161.5 ps and -186.3 ps | de59463 sign-off runs' netlists and parasitics, `checks/flat_timing.tcl` |

Both levels' layouts of commit de59463 were rebuilt from the committed files (the flow of commit da0ccda) on a
new machine, and the partition's came out with the figures of its recorded run. The top's final stage fills the
database of its routing stage, whose router stops after its first pass and three rounds.

The planned size was an estimate: the block has about 218,000 cells in all against the 118,000 planned. The
top's own logic exceeds the sign-off size bar (1.5 times the locked 36,000), which stands in `signoff/pending`.

## Running it

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform),
OpenROAD with OpenSTA, Yosys, KLayout, Verilator and Icarus Verilog, and `rumur` for the protocol models. Only
`SIGNOFF PASS` from `signoff` signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants of both levels, partition through global placement with its early sign-off, the partition through its repair stage with its views, the top placed against them, and the top's early sign-off. The floorplan check (`make check-floorplan`) is left out: the partition places at 61.4% against 58% +/- 3, listed in `signoff/pending` |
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
levels, clock trees of both levels, scan stitching with lockup latches kept as DLLx1, both levels routed to GDS, the
partition's views written one corner a session with their extracted wires read, a whole sign-off run on each level,
the own checks of `make own-checks` run on both levels' final netlists, and the RTL freeze (commit 58ded00; the
specification states the die outline).

Open, each with its figure in `signoff/pending` and its cause in the run records:

* The top's detailed routing stops after its first pass and three rounds (234 markers, 203 in sign-off's check);
  its DRC (4 M4 bends) and LVS (30 shorts) fail on those. The global route leaves 120 overflows in a column just
  east of the partitions. Continuing the router from the saved wires stopped with DRT-1231; more rounds in the
  routing stage, or an ECO that clears the wires around each marker first, have not run yet.
* Top IR drop: VDD 4.89%, VSS 12.20% against 2.5%, worst at an SRAM clock-delay buffer by the north edge and at an
  SRAM by the east edge. It rose while the shorts fell, so the grid and bumps there are the suspects; not analysed.
* Top setup: -109.2 ps in sign-off (func, SS, 790 endpoints, -21.3 ns), -209.1 ps flat (the fanout's egress words
  into the partitions' egress FIFOs, whose budgets at the two levels do not add up). The top has no timing repair
  after routing. `mrst_n` to `mc_cmd_valid` passes one gate that the interface's reset rule requires, and the memory
  controller's budgets leave it 20 ps.
* Top hold at the scan-in hops between gather-buffer registers (-21.2 ps at FF), and shift-mode hold at the MAC
  outputs (-198.9 ps), whose budgets count from test_clk's mean over mclk's tree.
* Slew over 320 ps at 1,090 top pins at SS, with no repair after routing.
* The mclk window: the mean meets (596.7 ps), but the window over every sink is 121.2 ps at SS against 100.
* The top's size (88,670 logic cells against the bar of 54,000) and the partition's utilization (67.3%).

`runs/2026-12-26-slew-eco-and-frozen-top.rst`, `runs/2026-12-26-extraction-and-setup.rst`, `runs/2026-12-26-routed-views.rst`, `runs/2026-12-26-top-setup.rst`,
`runs/2026-12-25-top-routing.rst` and
`runs/2026-12-25-first-routing.rst` give the causes and fixes of each pass, and the known weaknesses are listed at the
end of `runs/runs.rst`.
