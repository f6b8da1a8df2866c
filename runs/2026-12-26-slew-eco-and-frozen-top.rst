Partition slew ECO on the routed wires, and the top rebuilt on the frozen RTL
============================================================================

This pass took the partition's last two slew misses out on its routed
database, and rebuilt the top from synthesis with the RTL of the freeze
(commit 58ded00). Stage figures come from the flow's logs under
``build/LEVEL/logs``; sign-off figures name their run in the run table.

Partition: slew on the routed wires
-----------------------------------

The partition's sign-off run on the layout of commit f7386c5 met every check
but slew: ``hold8702/A`` at 351.8 ps and ``hold8411/Y`` at 347.5 ps (limit
320 ps), one 13.6 um hop of a MAC input's hold chain (``mac_rx_tdata[43]``)
between two HB4xp67 cells. The fix stage's extraction reads the same two pins.
A probe on that database with its SPEF found 218.4 ps of hold slack at FF on
the path through them (and 246.2 ps through ``hold8639``), so the chain's
delay there is not needed for hold.

A new stage, ``flow/eco_slew.tcl`` (``5_slew``, after ``5_fix``), reads the
fix stage's SPEF, repairs slew with the hold delay cells kept out and a 10%
margin, legalizes only the changed cells, and routes again. Its repair
resized ``hold8411`` and ``hold8639`` to BUFx2 and added one buffer
(``load_slew9508``); legalization moved one cell 1.6 um.

* A first version routed only the six nets on the changed cells on the routed
  block. The detailed router's first pass then found 395 markers around
  untouched pins (M1 and M2 spacing 137 and 105, the rest spread over M2 to
  M5), held 253 after its second round, and stopped on DRT-1231 (a pin of an
  untouched net, ``u_egr_fifo.g_entry[6].value[55]`` SE, without an access
  point). The stage now destroys every signal wire once the changed nets have
  their new guides, and the router routes the whole block from its guides:
  15,390 markers after the first pass, 0 after its stubborn-tile rounds
  (about 25 minutes at 8 threads).
* A second run wrote the database with no marker and then crashed the timer
  (ORD-2018, a reference pin of the port budgets) on reading the constraints a
  second time after the edits; the make deleted the database. The stage now
  reads only the new wires for its last report.

The stage's report on its own extraction: setup +16.5 ps, hold +5.1 ps, no
pin over the slew limit.

Top: rebuilt from synthesis
---------------------------

The top was built again from synthesis with the frozen RTL (sixteen kept
copies of each gather buffer's read slot). Flow reports, slow corner:

======================== ============ ============ =========================
stage                     setup (ps)   TNS (ns)     notes
======================== ============ ============ =========================
tree (``4_cts``)          n/a          n/a          top registers skew 70.4 ps at SS (105.2 on commit 3eb3a46)
setup (``4_setup``)       -65.0        -0.27        from -141.0 ps, -43.7 ns (1,714 endpoints); worst ``mc_cmd_valid``
repair (``4_repair``)     -64.2        -0.27        970 hold buffers, hold -8.5 ps
global route (``5_grt``)  -67.6        -8.59        120 overflows left; hold -30.3 ps
======================== ============ ============ =========================

Hold repair on the global route's wires was tried as a top-only stage: on
the global route the top's hold read -29.8 ps at FF (738 endpoints, worst the
output ``rring_out_data[17]``); ``repair_timing -hold`` added 3 cells and
stopped after its first iteration, and the incremental global route that
followed stopped with GRT-0232. The stage was taken out, and the global route
ran again with the shared stage.

Top: routing with three rounds
------------------------------

The machine that held the build folder was replaced before the top's
detailed routing ended, so both levels were built again from the committed
files (commit bcbf366, whose flow is that of commit da0ccda), with the same
stage figures as above. The partition's stages, from synthesis to its views,
took from 20:35 to about 00:10; the top reached its routing stage at 22:12.

The global route left 120 overflows after its five rounds. Its report
(``5_grt_congestion.rpt``) lists 78 congested gcells, 69 of them horizontal
and 72 in a column at x = 115 to 121 um, just east of the partitions, among
the partitions' egress and ingress data and the gather buffers' inputs; M6
held 69 of the overflows and M4 30. Over the whole
core the layers are used 15% (M6) to 52% (M3).

With its own 14 threads and an end iteration of 3, the detailed router took
63 minutes (peak 33.1 GB; beside the partition's fix stage, at 14 GB, the
47 GB machine had under 3 GB left, and a swap file was added for the run): 44,135 markers after its first pass, 7,795 after
the first round, 5,650 after the second and 234 after the third (108
end-of-line keep-out, 50 metal spacing, 38 shorts, 22 rechecks, 14
end-of-line spacing, one cut spacing and one cut short), spread over the
logic band. Commit 3eb3a46 had 8,385 markers after one round.

The router was then run again on the routed database (a scratch stage that
read ``5_route.odb`` and ran ``detailed_route`` with 64 rounds on 8 threads),
to finish from the saved wires. Its first pass checked the routed tiles and
had 161 markers at 40% after 8 minutes, and then stopped with DRT-1231 on a
pin of an untouched net (``u_match.slot_count[14][1]`` SE without an access
point), as the partition's first slew ECO had. Such a stage would have to
destroy the wires around each marker first, or the routing stage run more
rounds (an end iteration of 5 or more, which its third round's fall from
5,650 to 234 suggests is enough); neither has run yet, so the top's final
stage fills the database of three rounds.

Sign-off runs of the rebuilt layouts
------------------------------------

The partition's whole run (``signoff run signoff/pbm_port.toml``, commit
de59463, layout of the rebuild) says SIGNOFF PASS again with the same
figures as its recorded run on commit da0ccda: setup +16.5 ps, hold +6.2 ps,
8.54 mW, and its record check passes all 17 recorded figures; it is the run that the top's levels check
reads.

The top's whole run (``signoff run signoff/saar_pbm.toml --record``, commit
de59463) is the first on the frozen RTL. Against the top's partial run on
commit 3eb3a46 (a layout of one round, on the RTL before the freeze):

=================== ======================== ================================
check               commit 3eb3a46            commit de59463
=================== ======================== ================================
routing markers     8,385 (flow)              234 (flow), 203 in sign-off
DRC                 10 of 13 rules (d7f332e)  4 M4 bends in 200 windows
LVS shorts          477                       30
IR drop VDD / VSS   4.46% / 10.86%            4.89% / 12.20%
setup, func SS      -161.5 ps, 489 eps        -109.2 ps, 790 eps (-21.3 ns)
hold, func FF       -33.7 ps, 224 eps         -21.2 ps, 78 eps
shift output hold   -190.2 ps                 -198.9 ps
slew over 320 ps    954 pins at SS            1,090 pins at SS
size                88,569                    88,670
=================== ======================== ================================

The worst setup path moved from the gather's read slot (now selected from
sixteen copies) to ``u_fanout.front_slot[0]`` into ``u_match.array_count[0]``.
The supply drop rose while the shorts fell from 477 to 30, so it does not
come from the shorts: its worst points are an SRAM clock-delay buffer by the
north edge (VDD) and the SRAM ``u_retbuf.u_bank1_ram3`` by the east edge
(VSS), which the grid and bump layout there must explain; not analysed yet.

The own checks on the same layouts (``build/checks``): flat setup -209.1 ps
(func, SS, 959 endpoints, worst the fanout's egress words into a partition's
egress FIFO), hold -21.2 ps (func, FF) and -193.6 ps (shift, SS); mclk mean
596.7 ps, SRAMs 37.0 ps early, window 121.2 ps at SS and 105.2 ps at FF
(138.1 and 119.4 on commit 3eb3a46); pclk 219.4 ps, skew 49.9 ps; Gray skew
27.4 ps and delay 123.6 ps at SS; hold buffers 4.29% and 1.14%; SLVT 2.87%
and 7.97%; utilization 67.3% and 53.8%; 10 of 10 scan chains with lockups at
64 of 64 boundaries; 0 of 25 control outputs unknown after reset.

The top's run ends SIGNOFF FAIL with 20 checks passing. Clocks (port skew
and clock slew, which missed on commit d7f332e) and levels (which now finds
the partition's PASS on the same GDS and RTL) met their limits and failed only
because their pending rows stood; the rows are removed, so 22 checks meet.
Size, routing, DRC, LVS, IR drop, slack and electrical stay open in the
pending list with this run's figures. The constraint audits took 72 minutes
of the run's 75 on one thread (``-j 12``). Its figures are in
``signoff.csv`` (``--record``).
