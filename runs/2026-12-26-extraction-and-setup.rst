Routed wires in the timer, the top's setup stage and the partition's slew
=========================================================================

The sign-off runs on commit d7f332e left the top 218 ps short of setup, its
partitions' registers 70 to 90 ps behind its own in flat timing, and the
partition 4 pins over the slew limit. This pass found one cause behind the first
two, made setup repair at the top feasible, and changed the partition's fix
stage. Stage figures come from the flow's logs under ``build/LEVEL/logs``;
sign-off figures name their run in the run table.

Extraction that the timer never read
------------------------------------

The final stage and the partition's views extracted the routed wires with
``extract_parasitics`` and then timed the block. That command fills the
extractor's own store; the timer reads wires only from a SPEF. A probe on the
routed partition (``5_route``) with the views' constraints found 33,612 of its
drivers unannotated, and the path through ``ing_valid`` showed pin loads only
(``clkbuf_2_2_0_mclk_regs`` driving 9.3 fF, against 24.2 fF in sign-off's
partition run). So:

* the views of the routed partition gave an mclk insertion of 160.3 ps at SS
  where sign-off measures 227.7 ps (with its driving cell), and clock-to-output
  arcs short by the same. The top's tree, balanced to 160.3 ps, clocked the
  partitions' registers 70 to 90 ps after its own (``checks/clock_tree.tcl``,
  commit d7f332e), and the top's sign-off timed the partitions with arcs that
  leave out their wires;
* the final stage's reports were timed the same way: the top's final row in the
  run table, -40.3 ps, stood against -218.4 ps in sign-off, and the records'
  remarks on the final stage's slack ("the flow's extraction") are wrong in
  that they read no wires.

``flow/write_abstract.tcl`` and ``flow/final.tcl`` now write the extraction as a
SPEF and read it back for each loaded corner; ``report_parasitic_annotation``
then finds no unannotated driver (8 partly annotated: the stitched scan
nets whose escaped names the SPEF reader misses). Written again from the
routed partition, the views give an mclk insertion of 217.8 ps at SS (min 198.9,
max 238.0) and 115.8 ps at FF. The ECO stages (``flow/eco.tcl``,
``flow/eco_fix.tcl``) already read their SPEF.

Setup repair at the top
-----------------------

The top skipped setup repair after its tree: with both corners and both modes
on the same roots, ``repair_timing`` had not finished 49 moves in half an hour.
A probe on the repair stage's database of commit dc65e6a, with the slow corner
alone and the ``func`` constraints (four threads), took 591 s from -105.4 ps
and -17.5 ns on 685 endpoints to one endpoint at -62.5 ps. The top now has a
stage of its own for it, ``flow/saar_pbm/repair_setup.tcl`` (``4_setup``,
between scan stitching and the repair stage), with a 25 ps margin; the repair
stage that follows repairs hold only. A hold margin of 20 ps at the top, tried
against the 23.2 ps miss at FF in sign-off, found 15,093 endpoints to buffer
(about 1,800 at 5 ps) and was stopped: that miss was at the partitions' egress
inputs, whose hold needs the views had understated with their clock insertion,
so the top keeps 5 ps (``TOP_HOLD_MARGIN``).

On the routed partition's new views, the top's stages read (flow reports,
slow corner, commit 3eb3a46):

======================= ============ ============ ============ =========
stage                   WNS (ps)     TNS (ns)     hold (ps)    overflow
======================= ============ ============ ============ =========
tree, before setup      -136.7       -32.9        n/a          n/a
setup stage             -64.0        -0.36        n/a          n/a
repair (hold)           -65.3        -0.17        +2.4         n/a
global route            -110.6       -7.2         -27.6        443
final, wires read       -161.5       -15.1        -33.7        n/a
======================= ============ ============ ============ =========

The setup stage took 2,800 moves (369 buffers, 1,148 resized, 73 clones). The
tree now balances the partitions to their 217.8 ps: flat, the partitions'
registers sit at 588.9 to 606.7 ps against the top's 581.1 ps mean
(``checks/clock_tree.tcl``), where they sat 70 to 90 ps late before, and flat
setup at SS equals the top's sign-off figure (-161.5 ps) where it was 176 ps
worse. Sign-off's partial run on the top (commit 3eb3a46) reads -161.5 ps of
setup at SS on 489 endpoints (-14.7 ns), against -218.4 ps on 1,530 endpoints
(-74.5 ns) before; its worst path is still the gather's ``read_slot_q`` fanning
out to the 512 bits of the scheduler's ``mc_cmd_wdata``, which global routing's
slew repair had strung with buffers again. The RTL of commit 58ded00 selects
those bits from sixteen copies of the register (the ``rd_bank`` copies of the
return buffer did the same for its read data), and is frozen there; no layout
of it has been made yet. Hold at FF (-33.7 ps, 224 endpoints) is now at the
scan-in hops between the top's own registers, which the routed wires shortened
after the last hold repair at placement. The routing left 8,385 markers after
its first pass and one round, against 8,151 before, with 443 global-route
overflows against 285.

The endpoint left is ``mrst_n`` to ``mc_cmd_valid``: the interface drives
``mc_cmd_valid`` low while ``mrst_n`` is low (the specification's reset rules),
through one gate, and the memory controller's budgets (450 ps in, 500 ps out,
30 ps of uncertainty in a 1,000 ps cycle) leave 20 ps for it. No placement
meets that; it stands in ``signoff/pending``.

The partition's slew after its fix stage
----------------------------------------

The 4 slew misses of commit 7870def (423.7 ps) were hops of the MAC inputs'
hold chains: legalization had moved delay cells up to 11 um from their
neighbours where the rows by the input pins are full, and an HB4xp67 drives
such a hop at over 320 ps once routed. The fix stage now reads slew again on a
new global route after legalizing its cells, repairs it with the 25% margin,
legalizes what that changes and routes globally again. Its run caught those
hops (17 pins, up to 345.8 ps on the global route; 30 cells changed), but two
other hops of 13.6 um, under the 240 ps that the margin leaves on the global
route, read 352 ps routed and extracted: their routed slew ran to at least 1.47
times the global route's estimate.

A second version held the estimate to 200 ps (a design limit of 266 ps less
the margin; the timer takes no limit on pins) and repeated repair, legalization
and global route until a round changed no cell. Each legalization moved further
cells of those rows (182, 19, 19 and 8 cells in its four rounds), and its
detailed route kept one marker through 49 rounds, the later ones about four
minutes each; it was stopped, and the stage keeps the first version.

The partition's sign-off run on the resulting layout (commit f7386c5) meets
every check but slew: the two 13.6 um hops at 351.8 and 347.5 ps. Its flow
reports read +17.4 ps of setup and +6.2 ps of hold at the final stage, now with
the wires read. A first run of this stage saved its database after the
extraction that reports its slack, which drops the router's patches: sign-off's
routing check then found 12,555 spacing and minimum-area misses on a layout the
router had left clean. The stage now saves first; the run was repeated.

An equivalence probe that proved a mutant
-----------------------------------------

A copy of ``read_slot_q`` for each 32 bits of the gather's write data was tried
against the -218.4 ps path and left out once setup repair met the path. Its
proof against the old gather with Yosys ``equiv_make``, ``equiv_simple -seq 5``
and ``equiv_induct -seq 5`` (the clock-gate cell modelled as an AND) passed, and
so did a mutant whose copy for bits 160 to 191 never toggles, and another with
that copy's reset value inverted: under that model every gated slot register
loads at every step, both slots of a gather buffer hold the same data, and the
select is never seen. A bounded check with ``clk2fflogic`` and ``sat -seq 16``
found both mutants, but on the unmutated copy it ran out of its 600 s. The
record ``2026-12-26-routed-views.rst`` states that the RTL changes of commit
9121d34 were proved equal unit by unit with ``equiv_induct``. The scripts of
those proofs were not kept, so how they modelled the clock gates is not known;
modelled as here, a proof of the gather's changes (its slot registers sit behind
clock gates) does not show what it claims. Those changes rest on the bench,
coverage, mutants and sign-off's equivalence of RTL and netlist.
