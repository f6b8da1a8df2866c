Command windows and bank spread of the 64-byte workload
=======================================================

This pass changed how the testbench measures throughput and the RTL that
decides the banks of the saturated 64-byte workload. No layout was built. The
figures come from sign-off's lock, design and bench checks and from a probe
build of the same bench, named with each figure.

Measurement
-----------

``workload`` and ``workload_short`` printed ``(count + 5) / 10`` over one
10,000-cycle window opened 2,000 cycles into the traffic, so 9,995 commands
read as 1000. Both runs now count commands in consecutive 10,000-cycle windows
after 6,000 cycles (``workload`` two windows, ``workload_short`` five) and
print the fewest per 1000 cycles with one decimal. The bench's runs took 9.5 s
together on commit 5a4229e (sign-off's ``rtl_simulation_s``), against 7.1 s
before. More windows would fit the 40-second budget, but the gate-level and
mutant checks repeat every run, so the runs stay at two and five windows. On
the RTL of commit 61f34fa the new bench prints::

  t=16204.5 ns: window 0 closes, 10000 commands accepted in 10000 mclk cycles
  t=26204.5 ns: window 1 closes, 9999 commands accepted in 10000 mclk cycles
  t=36204.5 ns: window 2 closes, 9999 commands accepted in 10000 mclk cycles
  t=46204.5 ns: window 3 closes, 9998 commands accepted in 10000 mclk cycles
  t=56204.5 ns: window 4 closes, 9998 commands accepted in 10000 mclk cycles
  FIGURE short_bursts_per_kcycle 999.8

and sign-off reads ``bench_short_bursts_per_kcycle=999.8``.

Causes of the idle cycles
-------------------------

A probe bound beside the bench (not committed) printed, in every cycle
without a loaded command, the write candidates and waiting reads with their
banks, the closed banks, each port's front head, free descriptors and
egress-queue credit. In every idle cycle all candidates stood in the three
closed banks, for three reasons seen together:

* Each port took its lowest free descriptor, which is usually the one just
  freed, so its next write went to the bank of a read it had just had, and the
  four ports' banks moved together.
* Under this load the egress queues fill. In nearly every idle cycle one
  port's credit was 0 or 1 and most ingress ports waited for a reservation on
  it, so there were few or no writes to fill the cycle.
* The front heads of the four ports gathered in the bank of the waiting reads,
  for example ``F: 05 15 25 35`` with reads ``5 5 5``. A front head that wants
  a crowded bank stops its port's picks, while the other ports move on until
  their own front heads want that bank.

Changes
-------

Each change was measured with ``workload_short`` run for eight windows after
6,000 cycles, seeds 1 to 8 (64 windows), in the probe build.

======================================== ============ =================== ==============
RTL                                      idle cycles  windows at 10,000   worst window
======================================== ============ =================== ==============
61f34fa                                  137          14 of 64            9,991
descriptors taken in turn (0132f53)      91           20 of 64            9,994
crowded-bank reads first (83a4f91)       73           30 of 64            9,995
eight-entry read queue (5a4229e)         1            63 of 64            9,999
======================================== ============ =================== ==============

The eight-entry queue alone on the RTL of 61f34fa gave 14 idle cycles in the
same windows, and with the descriptor rotation but not the read order 4. On
commit 5a4229e, seeds 9 to 16 gave 4 more windows of 9,999 (5 of 128 in all).
The remaining idle cycles show the same picture: a full egress queue, the
ingress ports waiting on it, and the reads in two or three banks.

Results
-------

Sign-off's lock, design and bench checks of the top on commit 5a4229e pass,
20 of 20, with ``bench_bursts_per_kcycle=1000`` and
``bench_short_bursts_per_kcycle=1000`` (printed as 1000.0). The partition's
bench (``signoff/pbm_port.toml``) passes, 17 of 17.

Not checked
-----------

No synthesis or timing was run on the new RTL. The scheduler compares the
banks of its eight waiting reads from registers, beside the closed-bank
check, and the gather's group search compares the allocation pointer before
its register, so both paths end at registers. Their slack has not been
measured, and the layouts and the RTL freeze are of earlier RTL.
