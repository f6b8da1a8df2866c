Saar-PBM runs
=============

Timing is setup at SS with the constraints' 5% OCV and uncertainty, ideal
clocks and placement parasitics. Hold is at SS with ideal clocks, so it says
little before a clock tree exists. No run has reached global routing, so there
is no overflow or DRC figure yet. Area is the standard-cell area of the level's
own cells, without macros and partitions. The records beside this table give
the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 9a281bd
     - pbm_port
     - placement
     - -185
     - n/a
     - -9.6
     - not run
     - not run
     - 4,746
     - first placement (mrst_n)
   * - 9a281bd
     - saar_pbm
     - placement
     - -810
     - -828
     - -6.6
     - not run
     - not run
     - 15,100
     - first placement (mrst_n)
   * - 2c1deff
     - saar_pbm
     - placement
     - -183
     - -178
     - -8.9
     - not run
     - not run
     - 15,087
     - first placement (slot release)
   * - ee068cd
     - saar_pbm
     - placement
     - -152
     - -20
     - -8.8
     - not run
     - not run
     - 14,538
     - first placement (write-data select)
   * - ee068cd
     - pbm_port
     - placement
     - +77
     - 0
     - -9.5
     - not run
     - not run
     - 4,740
     - first placement
   * - 3dc5017
     - pbm_port
     - placement
     - +79.5
     - 0
     - -9.5
     - not run
     - not run
     - 4,739
     - first placement
   * - 3dc5017
     - saar_pbm
     - placement
     - +11.5
     - 0
     - -8.9
     - not run
     - not run
     - 14,635
     - first placement

The first two rows exclude paths from ``scan_en``, which the flow constraints
then timed at mclk speed although both sign-off modes hold it constant. The
last row, read again in the ``func`` constraints alone, gives +12.0 ps at the
top (worst path ``u_desc`` reference-count cache to ``enq_space_q``).

Records
-------

* ``2026-12-25-bench-bring-up.rst``: testbench faults, scheduler order,
  mutants and coverage.
* ``2026-12-25-first-placement.rst``: cell counts, outline, worst paths and
  their fixes.

Layout pictures
---------------

``saar_pbm_place.png``, ``saar_pbm_place_small.png`` and
``pbm_port_place.png`` are the placed databases of commit 3dc5017, drawn by
``flow/layout_image.py`` (``make place-top``, ``make place-port``) and scaled
down with ImageMagick's ``convert -resize``.

Known weaknesses
----------------

* The top's own logic is about 90,800 cells (less buffers and ties) against a
  bar of 54,000 (1.5 times the locked 36,000); see ``signoff/pending``.
* Under saturation the egress ports share only the reads left after full
  gather buffers, so a saturated unicast workload runs the MACs' transmit side
  well below line rate.
* A ring frame that reaches a node while the node is busy with another access
  is forwarded with node 0 and can be taken by the next node. Only the rule of
  one access at a time on the ring prevents this.
* The egress credit loop is about as long as the 8-beat FIFO, so a port that
  always has data may run slightly under line rate; no run measures it.
* Mutant survivors (commit 6cbd250, ``make ci``: top draw 30 of 30 and 19 of
  20, partition draw 27 of 30 and 20 of 20; earlier draws found the rest): the reset value of the scheduler's bank history (closes
  bank 0 for two cycles after reset), the flow sequence of the descriptor word
  (never read back), the ring's output data and ``ing_first`` while their valid
  is low, and an inverted clock on one FIFO entry's clock gate (invisible in a
  zero-delay simulation).
* The saturated unicast workload with 64-byte bundles only measured 970
  commands per 1000 cycles (a scratch copy of the ``workload`` run with
  ``set_lengths(64, 64, 64)``, RTL of commit 6cbd250); with one-burst bundles
  each port offers a single write candidate and its bank is the index's, so
  bank conflicts leave idle cycles. The committed ``workload`` run uses 2,048-byte
  bundles and measures 1000. This case is open.
* The stall run offers 60% of line rate on the three other ports, because three
  ports at line rate need 1.2 commands per cycle.
