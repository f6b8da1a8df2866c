Freeze of 2759e6b, smaller outlines and routed ECO rounds in the partition
==========================================================================

The RTL was frozen again at commit 2759e6b, with the enqueue-order ring, the
fan-out's joint serves of one flow, the sixteen-entry read queue and the
matcher's credit ranking. Both levels were laid out on it from synthesis.

Outlines
--------

The ring took the free map and the link state out of the partition, whose
scan netlist fell from 4,754 to 4,097.6 um2, and the old outline then started
at 49.97% (``make check-floorplan`` in a clean run of ``.ci/run`` on commit
7c87f24). Both outlines were sized again from the frozen RTL's scan netlists:

=============== ========================= ================== =================
level           core (um)                 starting           was
=============== ========================= ================== =================
``pbm_port``    80.784 x 87.48            57.98%             49.97% (93.744)
``saar_pbm``    230.256 x 386.64          52.51%             52.62% (240.192)
=============== ========================= ================== =================

The top's east column of VDD bumps (x = 238.796 um) would have left the
narrower die, so the M9 straps and the bump feed points of the grid analysis
moved 10 um west: VSS at x = 3.796 + 50k and VDD at 28.796 + 50k. Each rail
keeps a strap within 30 um of both edges of the core. A clean run of
``.ci/run`` on commit 9ac0f09 passed (CI EXIT 0), with the floorplan check
of both placed levels.

Partition layout
----------------

Placement, the tree and repair gave +30.9, +2.9 and -12.9 ps of setup at
placement, after repair and at global route, and the detailed route reached
0 markers (10,503 after its first pass, 25 min at 8 threads).

The chain after it (``flow/eco.tcl``, ``eco_fix.tcl``, ``eco_slew.tcl``)
stopped twice in its first stage, in the design repair that follows hold
repair:

.. code-block:: text

   [INFO RSZ-0032] Inserted 533 hold buffers.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'load_slew5841/Y' and net 'net5841' at grid (78375, 20805): found route to 1 pins, expected 14

The second attempt took the routed database's guides off every net first and
stopped on the same net. The resizer builds a routed net's buffer tree from
its wire, and the wire of a net that hold repair had split no longer reached
its new loads. That chain also routes the whole block again at each stage,
which lost the last 10 ps of the layout of commit 6cb1a85. The partition now
runs the routed ECO of the top (``flow/eco_routed.tcl``) on its detailed
route instead, with both modes loaded, and the ECO takes out the wires of the
nets that each of its steps splits before the next step:

.. code-block:: text

   before SS setup worst -12.4 ps, FF hold worst -36.3 ps, 273 hold violators
   [INFO RSZ-0032] Inserted 603 hold buffers.
   613 cells are new or resized, 2388 nets are rerouted
   router markers 0            (6,370 after the first pass, 0 after 8 rounds, 21 min at 8 threads, 11.6 GB)
   after SS setup worst 7.1 ps, FF hold worst -2.4 ps, 2 hold violators

The one endpoint short of hold, the scan input of ``u_rx.in_data[97]`` from
``u_ing_fifo.u_rstop_sync.q``, had met its margin on the estimate. Sign-off
of this database (not recorded) read -2.4 ps at FF in func and shift, and
failed the structure check on the queue-entry SRAM's unused top byte, now
listed under the allowed constants with its reason. A second round of the
same ECO (``5_hold``, hold and design rules only) read the routed wires:

.. code-block:: text

   before FF hold worst -2.4 ps, 2 hold violators
   [INFO RSZ-0032] Inserted 40 hold buffers.
   43 cells are new or resized, 201 nets are rerouted
   router markers 0            (1,431 after the first pass, 0 after 4 rounds, 13 min at 8 threads)
   after SS setup worst 9.1 ps, SS hold worst 18.3 ps, FF hold worst 7.3 ps, 0 violators

The final stage reads that round. The routed partition fills 67.7% of its
core.

Partition sign-off
------------------

The whole run of ``signoff run signoff/pbm_port.toml --record`` on commit
c1ff9e0 ended in SIGNOFF PASS with 27 checks passed:

================================ ======================= =======================
figure                           layout of 9b6b49c       layout of 2759e6b
================================ ======================= =======================
setup, worst (func, SS)          -1.5 ps                 +6.3 ps
hold, worst (FF)                 -0.4 ps                 +7.4 ps
slew, worst                      266.7 ps                288.5 ps
static drop VDD / VSS            0.15% / 0.16%           0.16% / 0.15%
power (TT, ``workload``)         8.50 mW                 6.76 mW
die area                         8,378.5 um2             7,230.7 um2
cells at synthesis               29,842                  24,862
================================ ======================= =======================

Top layout
----------

The top placed at -22.1 ps (ideal clocks, 155 endpoints). Every path into the
misses starts at ``mc_cmd_ready``, 450 ps into the cycle, and runs through
the read queue's pop into ``u_match.rd_addr``, ``rd_bank`` and ``rd_slot``,
the descriptor manager's enqueue registers and the command registers. The
tree now hangs such registers behind one or two delay buffers where their
outputs have the time to spare:

.. code-block:: text

   late registers (capture): 948 found, 141 left, 141 behind one buffer, 666 behind two
   lagged registers (capture): mean clock 674.2 ps at SS, 608.5 before

The setup stage's repair then went from -155.6 ps on 1,787 endpoints (clock
gate enables of the gather units first) to -46.8 ps on 676, most of them in
the read queue, whose registers the tree clocks up to 65 ps before its mean
(``u_match.rd_bank[94]`` at 540.6 ps against the input's reference of
605.6 ps). The stage now lends clock time to the endpoints that its repair
leaves and repairs again, which gained little:

.. code-block:: text

   late registers (setup): 160 found, 22 left, 138 behind one buffer, 0 behind two
   lagged registers (setup): mean clock 684.3 ps at SS, 647.0 before
   final | ... | -42.237 | -1147.9 | -1164.9 | 669 | u_match.rd_bank[83]$_DFFE_PP_/D

The registers of the read queue feed the next command's address and the
queue's own next entries, so their outputs have no time to lend. The pop
itself is the cause: ``load`` (``!cmd_valid || mc_cmd_ready``) enters the
take of each entry, and from there the shift, the valid bits and the load of
every entry, about ten levels of logic in front of the queue's registers. A
queue whose next state is formed both for a take and for none, with ``load``
selecting between them at the registers, would leave ``mc_cmd_ready`` one
level of logic and its fan-out. That is an RTL change, and it was not made.
The stages after the setup stage had not finished when this record was
written, and the top is not routed on this RTL.

Not run
-------

Flat timing and the other own checks were not run on either level's new
layout. The partition's views were written from its final database, and the
top's later stages will read them.
