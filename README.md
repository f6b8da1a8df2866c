# Saar-PBM

Saar-PBM is the multicast packet buffer manager of one 400G quadrant of a broadcast IP media router. Four 100GbE
ports write each bundle once into the quadrant's DDR5-8000 channel, and every egress queue that subscribes to it
reads it back, with reads that several ports want at about the same time coalesced into one. It is built in ASAP7 at
a 1.0 GHz memory clock as two levels: the partition `pbm_port`, hardened once and placed four times, and the top
`saar_pbm` with the shared logic and 16 SRAMs. The design is **not signed off**. The partition is routed, streamed to
GDS and has had a whole sign-off run in both modes at three corners (SIGNOFF OPEN, its misses in `signoff/pending`).
The top is placed, has its clock tree, scan chains and hold repair, and is globally routed; its detailed routing and
sign-off run have not finished.

![saar_pbm after placement](runs/saar_pbm_place_small.png)

![pbm_port routed and filled](runs/pbm_port_final.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given there. `runs/runs.rst` has the run table.

| target | limit | measured | commit, run |
|---|---|---|---|
| throughput, saturated unicast workload | 1000 bursts per 1000 cycles | 1000 | a56b0c8, partition sign-off run (bench `workload`) |
| reads with four ports on the same flows | at most 1000 per 1000 bursts written | 1000 | a56b0c8, partition sign-off run (bench `multicast`) |
| testbench, twelve runs | all pass | all pass | a56b0c8, partition sign-off run |
| line and branch coverage | 90% | 99.3% of lines, 97.7% of branches | a56b0c8, partition sign-off run |
| mutants caught, partition draw | 85% of 30, 70% of 20 in control | 90% and 100% | a56b0c8, partition sign-off run |
| top-level size bar | at most 54,000 logic cells | 90,794: open, see `signoff/pending` | 3dc5017, `signoff run ... --only size` |
| partition sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass, hold and slew stand in `signoff/pending` | a56b0c8, `signoff run signoff/pbm_port.toml --record` |
| partition setup, worst corner | met | +1.8 ps (func, SS) | a56b0c8, partition sign-off run |
| partition hold, worst corner | met | -17.8 ps func at FF (10 endpoints), -14.5 ps shift at FF (3 output ports): open | a56b0c8, partition sign-off run |
| partition slew | 320 ps | 370.8 ps worst, 20 pins over: open | a56b0c8, partition sign-off run |
| partition DRC, routing, LVS trace, antenna | clean | 0 violations, 0 markers, pass, no rules in the kit | a56b0c8, partition sign-off run |
| partition static IR drop | 0.5% | 0.17% | a56b0c8, partition sign-off run |
| partition power | reported | 8.47 mW (TT, workload activity) | a56b0c8, partition sign-off run |
| pclk insertion and skew, partition | at most 350 ps, 80 ps | 218.1 ps (sign-off, SS), 23.2 ps (flow, routed) | a56b0c8, partition sign-off run and `make final-port` |
| mclk mean insertion, both levels | 590 +/- 25 ps | 597.5 ps nominal after the top's tree (627.4 ps late, flow estimate); not measured flat | cf93fa1, `make cts-top` log |
| mclk window, all sinks of both levels | 100 ps | 86.5 ps late at SS from the earliest SRAM clock pin (562.5 ps) to the latest top register (649.0 ps), the partitions' own spread not counted (flow estimate); not measured flat | cf93fa1, `make cts-top` and `make repair-top` logs |
| Gray-pointer skew and delay | 150 ps, 800 ps | 67.4 ps, 162.2 ps (SS); 33.0 ps, 82.0 ps (FF) | a56b0c8, `checks/gray_skew.tcl` |
| hold-buffer area, partition / top | 8% / 10% | 3.54% (1,882 buffers) / top not routed | a56b0c8, `checks/hold_buffers.tcl` |
| SLVT share, partition / top | at most 32% of cells | 2.85% / top not routed | a56b0c8, `checks/slvt_share.tcl` |
| utilization, partition / top | 58% / 52% | 66.6% routed: open / 55.0% placed: open | a56b0c8, `checks/floorplan_use.tcl`; cf93fa1, `make place-top` |
| channels between partitions | at most 12 um | 8.64 um | 3dc5017, `make check-floorplan` |
| outline | about 1.6 tall to 1 wide | core 239.76 x 380.16 um (1.59 to 1); partition core 93.744 x 87.48 um | 3dc5017, `make place-top` |
| signal layers, partition / top | M1-M5 / M1-M7 | M2-M5 routed / M2-M7 globally routed | a56b0c8, partition sign-off run; `make route-top` global stage |
| scan chains shift intact with lockups | every chain | partition: 2 of 2, 8 lockups; top: not routed | a56b0c8, `checks/scan_shift.py --level pbm_port` |
| top hold repair after the tree | legal | 2,059 buffers (+0.3% of the area), legalized; flow hold -0.7 ps | cf93fa1, `make repair-top` |
| top global route | no overflow | 269 overflows left to the detailed router after five rounds (119,076 before the MAC ports were joined straight) | a56b0c8, `make route-top` |
| top setup | met | -450 ps, -864 ns at global route (flow estimate, no setup repair after the tree): open | a56b0c8, `make route-top` |
| top detailed routing, sign-off run, flat timing | run whole | not finished: 38,586 router markers at 80% of the first pass after 22 minutes; stopped for the session | a56b0c8, `make route-top` |

The planned size was an estimate: the block has about 218,000 cells in all against the 118,000 planned. The
top's own logic exceeds the sign-off size bar (1.5 times the locked 36,000), which stands in `signoff/pending`.

## Running it

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform),
OpenROAD with OpenSTA, Yosys, KLayout, Verilator and Icarus Verilog, and `rumur` for the protocol models. Only
`SIGNOFF PASS` from `signoff` signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants of both levels, partition through global placement with its early sign-off, the partition through its repair stage with its views, the top placed against them, and the top's early sign-off. The floorplan check (`make check-floorplan`) is left out: the top places at 55.0% against 52% +/- 3, listed in `signoff/pending` |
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
levels, clock trees of both levels, scan stitching with lockup latches, the partition routed to GDS with its views
written from the final database and a whole sign-off run with its misses listed, and the own checks of
`make own-checks`.

Open: the top's detailed routing did not finish in the session (38,586 markers at 80% of the router's first pass), so
its GDS, its sign-off run and the own checks that read both levels' final netlists have not run. Its setup is far
from met (-450 ps at global route): the worst paths are the fan-out of `u_fanout.take_slot` to the 512-entry
`slot_count` write decode of the matcher, which calls for an RTL change, so the RTL is not frozen. The partition's
hold (10 MAC inputs, 3 ring outputs in shift) and slew (20 pins behind weak hold cells) misses stand in
`signoff/pending`. `runs/2026-12-25-top-routing.rst` gives the causes and fixes of this pass,
`runs/2026-12-25-first-routing.rst` those of the first, and the known weaknesses are listed at the end of
`runs/runs.rst`.
