# Saar-PBM

Saar-PBM is the multicast packet buffer manager of one 400G quadrant of a broadcast IP media router. Four 100GbE
ports write each bundle once into the quadrant's DDR5-8000 channel, and every egress queue that subscribes to it
reads it back, with reads that several ports want at about the same time coalesced into one. It is built in ASAP7 at
a 1.0 GHz memory clock as two levels: the partition `pbm_port`, hardened once and placed four times, and the top
`saar_pbm` with the shared logic and 16 SRAMs. The design is **not signed off**. The partition is routed, streamed to
GDS and has had a whole sign-off run in both modes at both corners, with its misses in `signoff/pending`. The top
has its clock tree, scan chains and hold repair, and is not routed yet.

![saar_pbm after placement](runs/saar_pbm_place_small.png)

![pbm_port routed and filled](runs/pbm_port_final.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given there. `runs/runs.rst` has the run table.

| target | limit | measured | commit, run |
|---|---|---|---|
| throughput, saturated unicast workload | 1000 bursts per 1000 cycles | 1000 | 36a663c, partition sign-off run (bench `workload`) |
| reads with four ports on the same flows | at most 1000 per 1000 bursts written | 1000 | 36a663c, partition sign-off run (bench `multicast`) |
| testbench, twelve runs | all pass | all pass | 36a663c, partition sign-off run |
| line and branch coverage | 90% | 99.3% of lines, 97.7% of branches | 36a663c, partition sign-off run |
| mutants caught, partition draw | 85% of 30, 70% of 20 in control | 90% and 100% | 36a663c, partition sign-off run |
| top-level size bar | at most 54,000 logic cells | 90,794: open, see `signoff/pending` | 3dc5017, `signoff run ... --only size` |
| partition sign-off, whole, func and shift at SS, TT, FF | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, hold and one slew stand in `signoff/pending` | 36a663c, `signoff run signoff/pbm_port.toml` |
| partition setup, worst corner | met | +18.3 ps (func, SS) | 36a663c, partition sign-off run |
| partition hold, worst corner | met | -7.8 ps func and -4.7 ps shift at FF: open | 36a663c, partition sign-off run |
| partition DRC, routing, LVS trace, antenna | clean | 0 violations, 0 markers, pass, no rules in the kit | 36a663c, partition sign-off run |
| partition static IR drop | 0.5% | 0.21% | 36a663c, partition sign-off run |
| pclk insertion and skew, partition | at most 350 ps, 80 ps | 210.9 ps (sign-off, SS), 20.0 ps (flow, routed) | 36a663c, partition sign-off run and `make final-port` |
| mclk mean insertion, both levels | 590 +/- 25 ps | 585.5 ps nominal after the top's tree (flow estimate); not measured flat | ff01409, `make cts-top` log |
| mclk window, all sinks of both levels | 100 ps | about 91 ps late (flow estimate); not measured flat | ff01409, `make cts-top` log |
| Gray-pointer skew and delay | 150 ps, 800 ps | 26.8 ps, 298.5 ps (SS) | 36a663c, `checks/gray_skew.tcl` |
| hold-buffer area, partition / top | 8% / 10% | 2.35% / not routed | 36a663c, `checks/hold_buffers.tcl` |
| SLVT share, partition / top | at most 32% of cells | 2.6% / not routed | 36a663c, `checks/slvt_share.tcl` |
| utilization, partition / top | 58% / 52% | 63.1% routed: open / 52.7% placed | 36a663c, `checks/floorplan_use.tcl`; 3dc5017, `make check-floorplan` |
| channels between partitions | at most 12 um | 8.64 um | 3dc5017, `make check-floorplan` |
| outline | about 1.6 tall to 1 wide | core 239.76 x 380.16 um (1.59 to 1); partition core 93.744 x 87.48 um | 3dc5017, `make place-top` |
| signal layers, partition / top | M1-M5 / M1-M7 | M2-M5 routed / not routed | 36a663c, partition sign-off run |
| scan chains shift intact with lockups | every chain | partition: 2 of 2, 8 lockups; top: not routed | 36a663c, `checks/scan_shift.py --level pbm_port` |
| top routing, sign-off run, flat timing | run whole | not run: hold repair could not be legalized | ff01409, `make repair-top` |

The planned size was an estimate: the block has about 218,000 cells in all against the 118,000 planned. The
top's own logic exceeds the sign-off size bar (1.5 times the locked 36,000), which stands in `signoff/pending`.

## Running it

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform),
OpenROAD with OpenSTA, Yosys, KLayout, Verilator and Icarus Verilog, and `rumur` for the protocol models. Only
`SIGNOFF PASS` from `signoff` signs a level off.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants of both levels, partition through global placement with its early sign-off, both levels placed (the partition with its clock tree, whose views the top is placed against) and the top's early sign-off. The floorplan check (`make check-floorplan`) is left out while a clean build's top placement falls back to an untimed run and measures 55.0% against 52% +/- 3, listed in `signoff/pending` |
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
written from the final database, and the own checks of `make own-checks`.

Open: the top is not routed. Its hold repair after the tree inserted 25,974 buffers, which detailed placement could
not legalize (DPL-0036); setup repair after the tree did not finish, and the top's own sign-off run and the own
checks that read both levels' final netlists have not run. The partition's sign-off misses stand in
`signoff/pending`. `runs/2026-12-25-first-routing.rst` gives the causes, and the known weaknesses are listed at the end
of `runs/runs.rst`.
