===================
Saar-PBM interface
===================

Saar-PBM connects to four 100GbE MACs on its west edge, to one memory
controller on its east edge, to the register ring on its north edge and to the
scan controller. The neighbour quadrant's stream bus passes through it from
north to south. Inside, the top ``saar_pbm`` talks to each of the four
``pbm_port`` partitions over a set of mclk interfaces. This document gives
everything that can be seen at these ports and in the registers. The block's
architecture, resets and budgets are derived in the Saar-PBM specification.

All valid/ready interfaces follow the usual rule. A transfer happens in a
cycle in which both valid and ready are 1, and once valid is 1 it stays 1 with
a stable payload until the transfer. Every output of the block and of the
partition is driven straight from a flip-flop, and every input reaches a
flip-flop through at most a few gates.


Top ports
=========

The top has one parameter, ``WINDOW_DEPTH`` (8, allowed 8 to 32). N is 0 to
3 in the MAC and pclk names.

========================== === ===== ======= ===== ==================================
port                       dir width clock   edge  notes
========================== === ===== ======= ===== ==================================
``mclk``                   in  1             east  memory clock, 1 GHz
``mrst_n``                 in  1     mclk    east  shared with the memory controller
``pclkN``                  in  1             west  MAC clock of port N, 402.83 MHz
``prstN_n``                in  1     pclkN   west
``rclk``                   in  1             north register ring clock, 100 MHz
``rrst_n``                 in  1     rclk    north
``scan_en``                in  1             north drives ``SE`` of every clock gate and
                                                   scan flip-flop, 0 in ``func``
``scan_in``                in  8             north one bit for each chain
``scan_out``               out 8             north one bit for each chain
``macN_rx_tdata``          in  256   pclkN   west
``macN_rx_tkeep``          in  32    pclkN   west
``macN_rx_tlast``          in  1     pclkN   west
``macN_rx_tuser``          in  1     pclkN   west  marks the bundle bad
``macN_rx_tvalid``         in  1     pclkN   west
``macN_rx_tready``         out 1     pclkN   west
``macN_tx_tdata``          out 256   pclkN   west
``macN_tx_tkeep``          out 32    pclkN   west
``macN_tx_tlast``          out 1     pclkN   west
``macN_tx_tuser``          out 1     pclkN   west  1 only on a closing beat
``macN_tx_tvalid``         out 1     pclkN   west
``macN_tx_tready``         in  1     pclkN   west
``mc_cmd_valid``           out 1     mclk    east
``mc_cmd_ready``           in  1     mclk    east
``mc_cmd_write``           out 1     mclk    east  1 write, 0 read
``mc_cmd_addr``            out 18    mclk    east  ``{index[9:0], burst[7:0]}``
``mc_cmd_tag``             out 9     mclk    east  read: return slot, write: 0
``mc_cmd_wdata``           out 512   mclk    east  write data, 0 on reads
``mc_rsp_valid``           in  1     mclk    east  no ready
``mc_rsp_tag``             in  9     mclk    east
``mc_rsp_data``            in  512   mclk    east
``sbus_in_valid``          in  1     mclk    north
``sbus_in_data``           in  256   mclk    north
``sbus_out_valid``         out 1     mclk    south two cycles after the input
``sbus_out_data``          out 256   mclk    south two cycles after the input
``rring_in_valid``         in  1     rclk    north ring frame in
``rring_in_write``         in  1     rclk    north
``rring_in_ack``           in  1     rclk    north
``rring_in_node``          in  3     rclk    north
``rring_in_addr``          in  8     rclk    north
``rring_in_data``          in  32    rclk    north
``rring_out_valid``        out 1     rclk    north ring frame out
``rring_out_write``        out 1     rclk    north
``rring_out_ack``          out 1     rclk    north
``rring_out_node``         out 3     rclk    north
``rring_out_addr``         out 8     rclk    north
``rring_out_data``         out 32    rclk    north
========================== === ===== ======= ===== ==================================


Partition ports
===============

``pbm_port`` has no parameters. Its mclk ports connect to the top's units, and
the top's queue-entry SRAM of the port is driven through the ``qram_`` group.

========================== === ===== ======= ===== ==================================
port                       dir width clock   edge  notes
========================== === ===== ======= ===== ==================================
``pclk``                   in  1             west
``prst_n``                 in  1     pclk    west
``mclk``                   in  1             east
``mrst_n``                 in  1     mclk    east
``rclk``                   in  1             north
``rrst_n``                 in  1     rclk    north
``scan_en``                in  1             east
``scan_in``                in  2             east  one bit for each chain
``scan_out``               out 2             east  one bit for each chain
``mac_rx_tdata``           in  256   pclk    west
``mac_rx_tkeep``           in  32    pclk    west
``mac_rx_tlast``           in  1     pclk    west
``mac_rx_tuser``           in  1     pclk    west
``mac_rx_tvalid``          in  1     pclk    west
``mac_rx_tready``          out 1     pclk    west
``mac_tx_tdata``           out 256   pclk    west
``mac_tx_tkeep``           out 32    pclk    west
``mac_tx_tlast``           out 1     pclk    west
``mac_tx_tuser``           out 1     pclk    west
``mac_tx_tvalid``          out 1     pclk    west
``mac_tx_tready``          in  1     pclk    west
``rring_in_*``             in  46    rclk    north valid, write, ack, node[2:0],
                                                   addr[7:0], data[31:0]
``rring_out_*``            out 46    rclk    south same fields
``ing_valid``              out 1     mclk    east  ingress beat to the top
``ing_ready``              in  1     mclk    east
``ing_data``               out 256   mclk    east
``ing_first``              out 1     mclk    east  first beat of a bundle (header)
``ing_last``               out 1     mclk    east
``ing_bad``                out 1     mclk    east  with ``ing_last``: bundle is bad
``ing_bytes``              out 5     mclk    east  with ``ing_last``: bytes in this
                                                   beat, 0 means 32
``enq_valid``              in  1     mclk    east  enqueue command
``enq_ready``              out 1     mclk    east
``enq_queues``             in  8     mclk    east  queues of this port, nonzero
``enq_index``              in  10    mclk    east  descriptor index
``enq_length``             in  8     mclk    east  bursts minus 1
``enq_bytes``              in  6     mclk    east  bytes of the last burst, 0 means 64
``rel_valid``              out 1     mclk    east  one release per bundle and queue
``rel_ready``              in  1     mclk    east
``rel_index``              out 10    mclk    east
``head_valid``             out 1     mclk    east  burst request, in delivery order
``head_ready``             in  1     mclk    east
``head_addr``              out 18    mclk    east  ``{index, burst}``
``egr_valid``              in  1     mclk    east  delivered beat
``egr_data``               in  256   mclk    east
``egr_credit``             out 1     mclk    east  one pulse per burst of FIFO space
``egr_drain``              out 1     mclk    east  1 while the pclk side is stopped
                                                   or the top is not yet empty
``egr_empty``              in  1     mclk    east  the top holds nothing for the
                                                   draining port
``qram_ce``                out 1     mclk    east  queue-entry SRAM enable
``qram_we``                out 1     mclk    east
``qram_addr``              out 8     mclk    east
``qram_wdata``             out 32    mclk    east
``qram_rdata``             in  32    mclk    east  one cycle after a read
========================== === ===== ======= ===== ==================================


Bundles at the MAC ports
========================

A bundle is a sequence of 256-bit AXI4-Stream beats that ends with ``tlast``.
Byte 0 of a beat is ``tdata[7:0]``, and beat k carries bytes 32k to 32k+31 of
the bundle. A bundle of L bytes has ceil(L/32) beats. ``tkeep`` is all ones on
every beat but the last, and on the last beat it is contiguous from bit 0 and
covers 1 to 32 bytes.

Beat 0 carries the header in ``tdata[63:0]``. The header stays part of the
bundle and leaves on egress with the rest.

=========== =================================================================
bits        header field
=========== =================================================================
[31:0]      subscriber mask, bit 8p+q is queue q of egress port p
[47:32]     length of the whole bundle in bytes, header included
[63:48]     flow sequence number
=========== =================================================================

A bundle is bad when any of these holds:

* ``tuser`` is 1 on any beat,
* a beat other than the last has ``tkeep`` other than all ones,
* the last beat's ``tkeep`` is zero or not contiguous from bit 0,
* the length field differs from the number of bytes received,
* it is longer than 256 bursts (16,384 bytes). The partition cuts it after
  512 beats and marks it bad, and the rest is taken from the MAC and
  discarded.

The partition applies all of these rules and reports the result on
``ing_bad`` with the last beat. The top drops a bad bundle and a bundle with a
zero mask. A dropped bundle writes no descriptor, is enqueued nowhere and
never appears on egress. Bundles shorter than 8 bytes do not carry a whole
header and are not covered by this specification.

Egress
------

A good bundle leaves ``macP_tx`` once for each queue q of port P whose mask bit
8P+q is set. It leaves with the same beats as it arrived, the same ``tkeep``
on the last beat, ``tuser`` 0 and ``tlast`` on the last beat. Bytes outside
``tkeep`` on the last beat are undefined. The beats of one bundle are not
interleaved with another bundle. ``tvalid`` may drop between the beats of a
bundle.

A port sends its bundles in the order in which they were enqueued, across all
its queues. A bundle for several queues of one port is enqueued once for each
of them, lowest queue first, and its copies leave one after the other. Two
bundles from one ingress port are enqueued in the order in which they arrived.
The order between bundles from different ingress ports is free, but it is the
same at every egress port, because every port receives its enqueue commands
in the order in which the top commits the bundles.

Once a bundle is enqueued, at most 255 other bundles (each copy counted) leave
the port before it. The port has 256 queue entries, and every bundle that
leaves ahead of it holds one of them from its enqueue until its release.

When ``mrst_n`` is asserted while an egress bundle is open, the bundle is
closed by one extra beat with ``tlast`` 1, ``tuser`` 1 and ``tkeep``
``32'h1``, whose data is undefined. This is the only beat with ``tuser`` 1.


Memory controller
=================

The block issues at most one command per mclk cycle on ``mc_cmd_*``, and the
controller accepts it with ``mc_cmd_ready``. The controller must keep this
contract, and the testbench's controller model enforces it:

* A command's fields stay stable while ``mc_cmd_valid`` is 1 and
  ``mc_cmd_ready`` is 0.
* ``mc_cmd_addr`` is ``{index, burst}``. Descriptor i owns the bursts
  ``{i, 8'h00}`` to ``{i, 8'hFF}``.
* The bank of a command is ``(mc_cmd_addr[2:0] + mc_cmd_addr[10:8]) mod 8``.
  A command accepted in cycle t closes its bank for cycles t+1 to t+3, idle
  cycles included, and the block sends no command to that bank in those
  cycles. A violation is a testbench error.
* Every read returns once on ``mc_rsp_*`` with its tag, in any order, at most
  one response per cycle and at least 8 cycles after it was accepted. There is
  no ready on the response.
* Read data reflects every write accepted before the read was accepted.
* The tags of outstanding reads are unique, because a slot is not issued
  again while its read is outstanding.
* The controller is reset by the same ``mrst_n``. At every edge at which it
  samples ``mrst_n`` low, it drops every queued command and the command that
  is offered, accepts nothing and returns nothing. The block ignores
  ``mc_rsp_valid`` during ``mrst_n``, and ``mc_cmd_valid`` follows the rule in
  Resets at the ports.

A write carries burst k of a bundle: beat 2k in ``mc_cmd_wdata[255:0]`` and
beat 2k+1 in ``[511:256]``. In the last burst, the bytes past the end of the
bundle are undefined. The bursts of one bundle are written in order, and a
bundle is enqueued only after the controller has accepted all of its writes.
The block sends no write to a burst while a read of it is outstanding.
``mc_cmd_tag`` is 0 on writes and ``mc_cmd_wdata`` is 0 on reads.


Partition interfaces
====================

These interfaces run on mclk between the partition and the top.

``ing_``
  One beat per transfer, as it arrived from the MAC. ``ing_first`` marks the
  header beat and ``ing_last`` the last beat. ``ing_bad`` and ``ing_bytes``
  are valid with ``ing_last``. ``ing_valid`` is 0 while the ingress FIFO's
  mclk side is not running. ``ing_ready`` comes from a flip-flop. The top
  takes a header and then reserves the bundle's queue entries, and it holds
  the port's next header with ``ing_ready`` 0 until that reservation is
  granted and a free descriptor of the port is ready. A port starts at most
  one bundle every 4 mclk cycles. ``ing_ready`` is also 0 while the port's
  gather buffer is full.

``enq_``
  One command for each good bundle and each egress port with a nonzero mask
  byte. The partition appends the bundle to each queue in ``enq_queues``. An
  enqueue writes up to eight entries, one per cycle, so ``enq_ready`` can be 0
  for several cycles. Entries are reserved before the bundle is committed,
  so an enqueue never waits for space. An enqueue with ``enq_queues`` 0 is
  accepted and ignored.

``rel_``
  One release for each bundle and queue, after the bundle's last burst has
  reached the egress FIFO, or without delivery during a drain. A bundle with a
  burst requested before the drain is released only after the partition has
  seen ``egr_empty`` at 1, because until then the top can still read that
  burst. ``rel_ready`` can be 0 in a cycle in which the descriptor bank is
  busy.

``head_``
  The bursts of the bundle being served, in order, at most one every two
  cycles. ``head_ready`` comes from a flip-flop. The partition stops
  requesting at 64 outstanding bursts, and sends no request while
  ``egr_drain`` is 1.

``egr_``
  Each delivered burst arrives as two beats on consecutive cycles, the low
  half (bits [255:0]) first. There is no ready. The top keeps four credits for
  the port after reset and while ``egr_drain`` is 1, and starts a burst only
  with a credit. The partition does not write the second beat of a last burst
  of 32 bytes or fewer into its 8-beat egress FIFO, and it pulses
  ``egr_credit`` once for every two FIFO places that are read or not written,
  from its read pointer's synchronizer through logic, within the half-cycle
  budget of the ``egr_`` outputs.
  While ``egr_drain`` is 1 the partition ignores
  ``egr_valid`` and sends no credit. From the cycle after it registers
  ``egr_drain`` at 1, the top sends the port nothing, drops the
  port's heads in its head register and takes the port's slots as their data
  returns.

``egr_drain`` and ``egr_empty``
  The partition raises ``egr_drain`` when its pclk side stops. The top sets
  ``egr_empty`` when it has seen ``egr_drain`` at 1 and holds no head, no
  pending slot and no push in flight for the port. The partition holds
  ``egr_drain`` at 1 until its pclk side is back in RUN and it has seen
  ``egr_empty`` at 1 at least 4 mclk cycles after ``egr_drain`` rose, so a
  value from before the drain can't end it. It also holds it until no bundle
  with part of its bursts requested is left, so delivery resumes at the start
  of a bundle. When ``egr_drain`` falls, the top's credits for the port
  restart at 4.

``qram_``
  The partition's queue-entry SRAM (``fakeram7_256x32`` at the top). A read
  returns ``qram_rdata`` one cycle after ``qram_ce`` with ``qram_we`` 0. Read
  data is undefined after a cycle without ``qram_ce``. The entry is ``[9:0]``
  index, ``[17:10]`` length in bursts minus 1, ``[23:18]`` last-burst bytes
  and ``[31:24]`` zero. The partition keeps the entries of all its queues in
  the SRAM as one ring, in enqueue order.


Stream bus
==========

``sbus_out_valid`` and ``sbus_out_data`` equal ``sbus_in_valid`` and
``sbus_in_data`` two mclk cycles earlier, whatever the value of valid. The two
register stages have no reset, so the bus keeps running through ``mrst_n``.
After power-up the outputs are unknown until two mclk edges have passed.


Register ring
=============

A ring frame is one rclk cycle with ``valid`` 1 and the fields ``write``,
``ack``, ``node[2:0]``, ``addr[7:0]`` and ``data[31:0]``. The ring runs from
``rring_in`` through ``u_port0``, ``u_port1``, ``u_port2``, ``u_port3`` and
the top node to ``rring_out``. The nodes are numbered 0 to 3 for the
partitions and 4 for the top. Each node registers the frame, so each hop takes
one rclk cycle.

A node that receives a valid frame does the following:

* With ``ack`` 0 and ``node`` 0, it takes the frame and performs the register
  access. It then forwards the frame with ``ack`` 1 and ``data`` set to the
  read data (reads) or the written data (writes).
* With ``ack`` 0 and ``node`` not 0, it forwards the frame with ``node`` minus
  1.
* With ``ack`` 1, it forwards the frame unchanged.

A frame addressed to node 5 to 7 passes every node and leaves with ``ack`` 0
and ``node`` reduced by 5. The master sends the next frame only after the
previous one has come back. A node needs several rclk cycles for an access,
because the access completes through a 4-phase handshake into mclk. A frame
that reaches its node while the node is busy is not taken. It is passed on
with ``node`` 0 and can be taken by the next node.

The registers are in the mclk domain and are reset by ``mrst_n``. An access
that meets ``mrst_n`` ends as given under Concurrent requests. Unused
addresses read 0 and ignore writes, and writes to read-only registers are
ignored. Counters are 32 bits wide and wrap.

Partition registers (nodes 0 to 3)
----------------------------------

==== ================ ====== ==================================================
addr name             access meaning
==== ================ ====== ==================================================
0    ``ID``           RO     ``32'h5042_4D50``
1    ``SCRATCH``      RW     reset 0
2    ``RX_BUNDLES``   RO     bundles passed to the top on ``ing_``, counted at
                             the last beat, bad ones included
3    ``RX_BAD``       RO     of those, the bundles marked bad, including the
                             ones closed by a reset
4    ``TX_BUNDLES``   RO     bundles delivered completely to the egress FIFO,
                             counted at the last burst, once per queue
5    ``QUEUE_FILL``   RO     queue entries in use, 0 to 256, counted from
                             enqueue until release, which matches the
                             credits that the top holds for the port
==== ================ ====== ==================================================

Top registers (node 4)
----------------------

==== ================ ====== ==================================================
addr name             access meaning
==== ================ ====== ==================================================
0    ``ID``           RO     ``32'h5042_4D54``
1    ``SCRATCH``      RW     reset 0
2    ``WINDOW_DEPTH`` RO     value of the parameter
3    ``WRITES``       RO     write commands accepted by the controller
4    ``READS``        RO     read commands accepted by the controller
5    ``JOINS``        RO     heads joined to an existing read
6    ``DROPS``        RO     bundles dropped (bad or zero mask)
7    ``DESC_USED``    RO     descriptors allocated, 0 to 1024, not counting
                             the one descriptor of each port that is held
                             ready for its next header
8    ``SLOTS_USED``   RO     return slots allocated, 0 to 512, and 0 when the
                             traffic has drained
==== ================ ====== ==================================================


Scan ports
==========

In ``shift`` the chip holds ``scan_en`` at 1 and clocks every clock port with
its 100 MHz test clock. The top has eight chains. Chain c starts at
``scan_in[c]``, runs through top registers and then through chain c mod 2 of
``u_port(c/2)``, and ends at ``scan_out[c]``. A lockup latch sits at every
change of clock domain along a chain. In ``func``, ``scan_en`` must be 0.

Until the chains are stitched, ``scan_in[2k+j]`` reaches
``u_portk.scan_in[j]`` through an AND with ``scan_en`` and ``scan_out`` is tied
to 0, so an RTL testbench sees ``scan_out`` at 0. The stitched chains keep
that gate: each partition's ``scan_in`` is the top's last lockup latch ANDed
with ``scan_en``, so it stays at 0 in ``func``.


Resets at the ports
===================

Each reset is synchronous to its clock and must be held for its minimum
length: 32 mclk cycles for ``mrst_n``, 16 pclk cycles for ``prstN_n`` and 8
rclk cycles for ``rrst_n``. The derivation is in the Saar-PBM specification,
section Resets.

``mrst_n`` is registered once at the top and once more in each partition, so
the top logic enters and leaves reset one mclk cycle after the pin and the
partition logic two cycles after it. The ports show no transfer while the
logic behind them is in reset.

=================== ============================================================
port                behaviour during and after a reset
=================== ============================================================
``macN_rx_tready``  Can still be 1 at the first pclk edge that samples
                    ``prstN_n`` low, which takes no beat, and is 0 from the
                    second edge on. Falls within 5 pclk cycles of ``mrst_n``
                    being asserted, and beats taken in those cycles are
                    discarded. After either reset, 0 until the ingress FIFO
                    runs again, at most 8 pclk cycles after the release
``macN_tx_*``       ``tvalid`` can still be 1 at the first pclk edge that
                    samples ``prstN_n`` low, which takes no beat, and is 0 from
                    the second edge on. An open bundle is cut without
                    ``tlast``. After ``mrst_n`` is asserted, beats already in
                    the egress FIFO can still be offered for up to 5 pclk
                    cycles, and then an open bundle gets the closing beat
``mc_cmd_valid``    Can be 1 at the first two mclk edges that sample
                    ``mrst_n`` low, because the command register is reset
                    through the top's registered ``mrst_n``. The controller
                    drops a command offered at those edges, and the block does
                    not count it as accepted. 0 from the third edge that
                    samples ``mrst_n`` low and at the first two edges that
                    sample it high, so the first command after the reset is
                    offered at the third edge at the earliest
``mc_rsp_*``        ignored during ``mrst_n``
``rring_out_*``     ``valid`` can still be 1 at the first rclk edge that
                    samples ``rrst_n`` low, and a frame that leaves there is
                    whole. 0 from the second edge on. Frames that arrive
                    during ``rrst_n`` are ignored
``sbus_out_*``      not affected by any reset
``ing_valid``,      0 while the partition's mclk logic is in reset
``rel_valid``,
``head_valid``
``enq_ready``       0 while the partition's mclk logic is in reset
``egr_drain``       1 while the port's pclk side is stopped, from a
                    ``prst_n`` or from the handshake that follows ``mrst_n``,
                    and until the top reports ``egr_empty``
``egr_empty``       0 while the top logic is in reset
=================== ============================================================

After ``prstN_n``, the first beat that the MAC offers is taken as a header,
because the MAC shares the reset.
After ``mrst_n`` alone, ``pbm_rx_stream`` discards the rest of a bundle that was
open when the reset began and takes the next beat after its ``tlast`` as a
header.

A request may be made in the first cycle after a reset ends. The MAC offers
its beat and waits for ``tready`` as usual, and a ring frame sent in the first
rclk cycle after ``rrst_n`` is taken normally.


Concurrent requests
===================

Where two requests can meet on one address or resource, the outcome is as
below. Where it says that the order is free, a testbench must accept every
order.

====================================== ========================================
case                                   outcome
====================================== ========================================
Joins to a slot and its last take in   The count becomes count + joins - takes.
one cycle                              The slot is freed only at zero, so a join
                                       in the cycle of the last take keeps the
                                       slot and its window entry.
A head for the address of a slot that  It joins and keeps the slot, as above. A
is being freed                         head that arrives after the slot is freed
                                       finds no window entry and starts a new
                                       read, which returns the same data.
Heads of two ports for one new         One becomes the new read. The other does
address in one cycle                   not join in that cycle and joins the new
                                       entry in the next cycle, so the burst is
                                       read once. Which port's head is picked is
                                       free.
A window entry overwritten while its   Later heads for that address start a new
slot is still pending                  read in a new slot. The window never
                                       holds two valid entries with one address.
A port with 64 pending slots           Its heads get neither a join nor a pick
                                       until it takes a slot.
Releases of one descriptor from        Each accepted release counts once. The
several ports in one cycle             count drops by their number, and the
                                       descriptor is freed once, when the count
                                       reaches zero. Which ``rel_ready`` is 1 in
                                       that cycle is free.
A release and a commit on one          Merged in the reference-count cache.
descriptor bank in one cycle           ``rel_ready`` may be 0 for a cycle, and no
                                       update is lost.
A descriptor freed in the cycle of a   Which free index of the port is
new allocation                         allocated is free. Its ``index[9:8]`` is
                                       always the ingress port.
Enqueue and dequeue of one queue in    Both take effect. The new bundle goes
one cycle                              behind every bundle enqueued before it. If
                                       the queue empties in that cycle, the new
                                       bundle becomes its front.
Bundles of several ingress ports       Their enqueues reach the port one after
committed in one cycle for one         the other, and their order is free.
egress port
Response write and fan-out read of     The response write goes first. The
one return-buffer bank                 fan-out reads a slot in the other bank or
                                       waits a cycle. A slot is read only after
                                       its response has been written.
Two ports start bundles when the       Both take their headers. One
queue entries cover only one           reservation is granted, and the other
                                       bundle is written but waits for its
                                       reservation before it is committed, while
                                       its port holds its next header. Which one
                                       goes first is free. Credits are never
                                       counted twice, and ports whose bundles
                                       fit keep running.
A queue-entry SRAM is full             Only the ingress ports whose bundle
                                       subscribes to that port wait.
A command offered at the first two     The controller drops it, because it is
edges that sample ``mrst_n`` low       reset too, and the block does not count
                                       it.
``prstN_n`` during an ingress bundle   The reset clears the ingress FIFO, and
                                       the beats still in it are lost. A bundle
                                       open on ``ing_`` when the FIFO's mclk
                                       side stops is closed with last and bad,
                                       counted in ``RX_BUNDLES``, ``RX_BAD`` and
                                       ``DROPS``, and its descriptor is
                                       returned. A bundle whose header was still
                                       in the FIFO is not counted, even one that
                                       the MAC had finished.
``prstN_n`` during an egress bundle    The MAC stream is cut. A bundle
                                       enqueued for the port before
                                       ``egr_drain`` falls may be released
                                       without delivery, and one still queued
                                       when it falls is delivered whole after
                                       the reset. ``egr_drain`` falls once the
                                       port's pclk side runs again, every read
                                       picked for the port has returned and no
                                       bundle is left partly requested.
``mrst_n`` during an ingress bundle    The bundle is lost, and the partition
                                       discards its remaining beats.
``mrst_n`` during an egress bundle     The bundle gets the closing beat.
``mrst_n`` during a register access    If the node's rclk side has seen the
                                       mclk acknowledge before the reset clears
                                       it, a read returns the value from before
                                       the reset and a write is undone by the
                                       reset. Otherwise the access waits, is
                                       made again after the reset and reads or
                                       writes the register after reset. An
                                       access made in mclk two rclk cycles or
                                       more before ``mrst_n`` is asserted
                                       always has the first outcome.
``rrst_n`` during a register access    The frame is lost. A write may or may not
                                       have been applied.
``mrst_n`` during stream-bus traffic   No effect.
====================================== ========================================


Drivers and loads
=================

At both levels and in both modes, every input, clocks included, is driven by
``BUFx4_ASAP7_75t_R``, and every output drives 10 fF.


Port budgets
============

The budgets are the external delays outside the pin, counted from the mean
clock arrival at the registers. Every minimum delay is 0, with one exception
at the partition: its MAC inputs and ``prst_n`` count their hold from the
``pclk`` pin, so that their minimum delay is the mean ``pclk`` insertion inside
the partition, taken off (about -80 ps at the fast corner). The top reaches the
partition through its timing model, has no ``pclk`` register of its own, and so
counts the MAC budgets from ``pclkN`` at the pin; the partition covers the
whole insertion with its own hold repair, and its model asks the top for no
more. In ``shift`` every
port is timed against ``test_clk`` (10 ns), and each side of a boundary keeps
40% of the period, because the registers on the two sides hang on test-clock
trees that are not balanced against each other.

Top
---

============================== ======= ========== =========== ========== ===========
ports                          clock   func in    func out    shift in   shift out
============================== ======= ========== =========== ========== ===========
``macN_rx_*``, ``macN_tx_*``   pclkN   1.1 ns     1.1 ns      4 ns       4 ns
``prstN_n``                    pclkN   1.1 ns                 4 ns
``mc_cmd_*``, ``mc_rsp_*``     mclk    450 ps     500 ps      4 ns       4 ns
``mrst_n``                     mclk    450 ps                 4 ns
``sbus_*``                     mclk    400 ps     400 ps      4 ns       4 ns
``rring_*``                    rclk    4 ns       4 ns        4 ns       4 ns
``rrst_n``                     rclk    4 ns                   4 ns
``scan_in``, ``scan_out``      mclk    500 ps     500 ps      4 ns       4 ns
``scan_en``                            held at 0              held at 1
============================== ======= ========== =========== ========== ===========

Partition
---------

=========================== ======= ========== =========== ========== ===========
ports                       clock   func in    func out    shift in   shift out
=========================== ======= ========== =========== ========== ===========
``mac_rx_*``, ``mac_tx_*``  pclk    1.1 ns     1.1 ns      4 ns       4 ns
``prst_n``                  pclk    1.1 ns                 4 ns
``ing_``, ``enq_``,         mclk    500 ps     500 ps      4 ns       4 ns
``rel_``, ``head_``,
``egr_``, ``qram_``
``mrst_n``                  mclk    500 ps                 4 ns
``rring_*``                 rclk    4 ns       4 ns        4 ns       4 ns
``rrst_n``                  rclk    4 ns                   4 ns
``scan_in``, ``scan_out``   mclk    500 ps     650 ps      4 ns       4 ns
``scan_en``                         held at 0              held at 1
=========================== ======= ========== =========== ========== ===========

The partition's mclk ports take half a cycle on each side of the pin, except
``ing_valid``, ``ing_first``, ``ing_last`` and ``scan_out``, whose func output
budget is 650 ps (they leave the partition within 350 ps): at the top the first
three feed the gather buffers' write decode and clock-gate enables, and
``scan_out`` runs on to the top's own ``scan_out`` port, which has a 500 ps
budget of its own. The
``prst_n`` and ``mrst_n`` budgets follow the interface that provides the
reset: the MAC for ``prstN_n`` and the memory controller, which shares the
reset, for ``mrst_n``. In ``func`` the scan ports are timed on mclk, so that a
stitched chain leaves no port unconstrained. Every chain starts and ends on an
mclk register.
