# Saar-PBM

Saar-PBM is the multicast packet buffer manager of one 400G quadrant of a broadcast IP media router. Four 100GbE
ports write each bundle once into the quadrant's DDR5-8000 channel, and every egress queue that subscribes to it
reads it back, with reads that several ports want at about the same time coalesced into one. It is built in ASAP7 at
a 1.0 GHz memory clock as two levels: the partition `pbm_port`, hardened once and placed four times, and the top
`saar_pbm` with the shared logic and 16 SRAMs. The design is **not signed off**: both levels are placed, nothing is
routed yet.

![saar_pbm after placement](runs/saar_pbm_place_small.png)

## Targets and results

Figures come from the runs named in the last column, on the commit given there. `runs/runs.rst` has the run table.

| target | limit | measured | commit, run |
|---|---|---|---|
| throughput, saturated unicast workload | 1000 bursts per 1000 cycles | 1000 | 3dc5017, sign-off bench `workload` |
| top-level size bar | at most 54,000 logic cells | 90,794: open, see `signoff/pending` | 3dc5017, `signoff run ... --only size` |
| reads with four ports on the same flows | at most 1000 per 1000 bursts written | 1000 | 3dc5017, sign-off bench `multicast` |
| testbench, twelve runs | all pass | all pass | 43f73c8, `make ci` |
| mutants caught, top draw / partition draw | 85% of 30, 70% of 20 in control | 30 of 30 and 19 of 20 / 27 of 30 and 20 of 20 | 6cbd250, `make ci` |
| line and branch coverage | 90% | 99.7% of lines, 98.8% of branches | 6cbd250, `make ci` |
| setup at SS, 5% OCV, after placement, partition | within 50 ps of met | +79.5 ps | 3dc5017, `make place-port` |
| setup at SS, 5% OCV, after placement, top | within 50 ps of met | +11.5 ps (+12.0 in the func constraints alone) | 3dc5017, `make place-top` |
| hold at SS and FF | met | not run (no clock tree yet) | |
| utilization, partition / top | 58% / 52% | 58.2% / 52.7% | 3dc5017, `make check-floorplan` |
| channels between partitions | at most 12 um | 8.64 um | 3dc5017, `make check-floorplan` |
| outline | about 1.6 tall to 1 wide | core 239.76 x 380.16 um (1.59 to 1); partition core 93.744 x 87.48 um | 3dc5017, `make place-top` |
| SLVT share, partition / top | at most 32% of cells | 3.7% / 6.5% | 3dc5017, placement reports |
| signal layers, partition / top | M1-M5 / M1-M7 | met | 3dc5017, `make check-floorplan` |
| cells, partition / top own | 25,000 / 18,000 planned | 29,409 / 100,256 (90,794 less buffers and ties) | 3dc5017, first synthesis |
| pclk and mclk trees, hold buffers, IR drop, DRC, LVS | see the specification | not run | |

The planned size was an estimate: the block has about 218,000 cells in all against the 118,000 planned. The
top's own logic exceeds the sign-off size bar (1.5 times the locked 36,000), which stands in `signoff/pending`.

## Running it

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform),
OpenROAD, Yosys, Verilator and Icarus Verilog, and `rumur` for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants of both levels, partition through global placement with its early sign-off, both levels placed, the top's early sign-off and the floorplan check |
| `make bench` | the twelve testbench runs at both levels |
| `make all` | both levels through placement and the partition's LEF and Liberty views |
| `make model` | the reference model's cases and the two Murphi models (outside CI) |

Build results go to `build/`, which may be a link to a cache folder. Each flow stage records the content of its
inputs and reruns only when they change.

## Where things are

`rtl/` the design, one module per file; `tb/` the top-level testbench, which also tests the partition where it
stands; `model/` the Python reference model and the Murphi models; `constraints/` the SDC by level and mode;
`flow/` the synthesis settings and the OpenROAD stages; `signoff/` the sign-off configurations, the
specification's locked limits and the pending list; `doc/` the specification, the interface, the design review
and the integration notes; `runs/` the run table, run records and layout pictures.

## Status

Closed: the specification, models, the full RTL of both levels, the testbench with every review finding covered by a
passing run, constraints for both modes, synthesis, a designed floorplan, power grid, scan swap and placement of both
levels, and the partition's abstract used at the top.

Open: clock trees, scan stitching with lockup latches, routing, GDS, the whole sign-off run, the project's own
scripts (flat timing, clock-tree measurement, hold-buffer report, Gray-pointer skew) and the RTL freeze. The known
weaknesses are listed at the end of `runs/runs.rst`.
