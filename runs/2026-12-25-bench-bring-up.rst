Testbench bring-up on the first full RTL
========================================

The self-checking testbench was run by ``signoff run signoff/saar_pbm.toml
--only lock,design,bench`` on the first complete RTL of both levels. None of
the eleven runs passed at first. The faults, in the order they were found,
and their fixes are below. Every run passes on the commit that closed them.

Bank-rule deadlock
------------------

The memory-controller contract first counted the four-command bank rule over
accepted commands. The controller model stopped every run with lines such as::

  mc_cmd: write to 10000 uses bank 0, as does command 3 before it

and the reference model showed why the count-based rule can't be met: two
128-byte bundles on one port from an idle start wait for commands that never
come. The rule is now time based (a command accepted in cycle t closes its
bank until t+3), the scheduler keeps the banks of the last two accepted
commands and of its command register, and the dummy read that the first
scheduler used to leave the deadlock was removed.

Egress resuming mid-bundle after a pclk reset
---------------------------------------------

``stall``, ``reset_each`` and ``reset_random`` failed with::

  mac0_tx: bundle with unknown id 1421400004 (header 35faa38fc6710538)

The partition left drain while the top still held slots that the port had
requested before its reset, and delivered them into the next bundle. The
partition now holds ``egr_drain`` until the top reports ``egr_empty``.

Ring frames taken twice
-----------------------

Every run that read a register failed with ``unexpected ring frame: node 0
addr 5 ack 1``. The testbench wrote design inputs with nonblocking writes in
the edge that sampled them, and Verilator applied them first. Inputs now
reach the design 50 ps after the testbench drives them. The same race had
also made ``stall`` fail on the netlist as Yosys reads it, in the mutant
check's clean run.

Channel idle under saturation
-----------------------------

``workload`` measured 992 commands per 1000 cycles. A probe of the scheduler
over the 10,000-cycle window found 46 idle cycles with nothing waiting and 47
with only blocked writes. Reads went first and emptied the backlog of
committed bundles, after which line-rate ingress alone could not fill the
channel. Writes first gave 916 (783 cycles with every candidate in a closed
bank). The order that holds is: writes of a port whose gather buffer is full,
then reads (either of two queued), then the other writes.

=================================  ==========  ==========  ============
order                              commands    idle, none  idle, banks
=================================  ==========  ==========  ============
reads first                        992         46          47
writes first                       916         0           783
full buffers, reads, other writes  999         0           6
same, with two read candidates     1000        0           0
=================================  ==========  ==========  ============

QUEUE_FILL and a lost count update
----------------------------------

``fill_qram`` read ``QUEUE_FILL`` 217 where 249 to 256 were expected: the
register counted entries only while in a list, not until their release. A
slot-count forward added for timing could be removed without any run failing,
because a slot whose count is lost simply never frees. Register 8
``SLOTS_USED`` was added and every run now requires it to read zero at the end.

Mutants and coverage
--------------------

``signoff run ... --only mutants,coverage`` on the passing RTL: coverage passed
(3 of 3 items); mutants caught 28 of 30 (93%, bar 85%) and 19 of 20 in control
logic (95%, bar 70%), with 21 set aside by the tool's rule. The survivors:

- ``pbm_port_regs``: a read that also writes ``SCRATCH``. Read frames now carry
  a data pattern and ``SCRATCH`` is read twice; the mutant then fails ``ring``.
- ``pbm_scheduler``: the reset value of ``accepted_bank`` inverted. It closes
  bank 0 for two cycles after reset, which no output shows. Left as a survivor.
- ``pbm_desc_mgr``: the flow sequence of the descriptor word never loaded.
  Nothing reads the sequence field back, so no run can see it. Left as a
  survivor; it is listed as a weakness.
