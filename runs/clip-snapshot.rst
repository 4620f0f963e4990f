Clip count snapshot while running
=================================

The top bench wrote CLIPS only with the lane stopped, and read it only straight after such a
write. A snapshot command that the ring node sends with the stop code therefore passed all
twelve runs. Declaring ``COMMAND_SNAPSHOT`` two bits wide (``logic [2:1]``) keeps the low two
bits of 6, so the code becomes 2: a CLIPS write stops the lane, and every stop takes a
snapshot. Neither shows while the lane is stopped and each snapshot is read at once.

The test
--------

The stop_restart run now takes a snapshot while the lane runs, after the clip count has been
cleared and eight rounds have played:

- the lane goes on without a gap, and CONTROL reads running four rounds later;
- CLIPS reads no fewer samples than the bench had checked before the write was sent, and no
  more than it had checked once command busy cleared;
- after more samples have clipped, the lane is stopped and CLIPS is read without a write; it
  must still read the snapshot.

The run fails if no sample clipped after the snapshot, since the last step could then show
nothing. The lane is started again afterwards, so the rest of the run is as before.

Results
-------

The bench was built with Verilator 5.046 (``--binary --timing``) from the design's file
list, the models in ``rtl/models`` and the bench, once with the ring node as committed and
once with the one-line change above, and each run was given ``+period_ns=0.7407``:

==================  ======================  ================================================
bench               ring node               result
==================  ======================  ================================================
before the change   as committed            12 of 12 runs pass
before the change   snapshot code 2 bits    12 of 12 runs pass
after the change    as committed            12 of 12 runs pass, 30.7 s in all
after the change    snapshot code 2 bits    stop_restart fails, the other 11 pass
==================  ======================  ================================================

With the fault, stop_restart reports::

   ERROR 10130970 ns cycle 13691: a slot time passed without a symbol
   ERROR 10376713 ns ring: running after a snapshot while running: node 0 address 00 read 0000, expected 0001 under mask 0001
   ERROR 10911713 ns ring: CLIPS after a stop keeps the last snapshot: node 0 address 03 read 00e4, expected 009d under mask ffff
   BENCH FAIL stop_restart: 3 errors

and on the RTL::

   NOTE snapshot while running read 157 (143 to 222 clipped), 473 clipped at the stop
   BENCH PASS

The test holds the snapshot's count only between the write and the end of command busy, a
window of several ring cycles. The interface gives the exact DAC cycle up to which a
snapshot counts, and no run checks that cycle.

Sign-off of the changed bench
-----------------------------

The bench is read by the sign-off's bench, coverage, mutants and gatesim checks and by the
late change's copy of the sources, so the whole sign-off was made again: one ``make signoff``
of commit 0baf47c on a clean clone with an empty build folder, at 7 threads with two make
jobs and nothing else running on the machine (15 cores)::

   make -j2 THREADS=7 signoff SIGNOFF_FLAGS=--record

It started at 17:54 and ended at 20:54 (180 minutes) with::

   signoff: 0 of 12 steps failed

The layouts took 25.8 minutes. Their final DEF have the sums that run ``clean-signoff``
gave (engine SHA-1 a61ec2998d33, top 26b4777b1646), since nothing that they read changed.
The whole runs, one at a time, finished at 18:34, 19:23, 19:40 and 20:29::

   SIGNOFF PASS dmt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmt_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dmt_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmt_tx_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's checks that read the bench::

   PASS  bench        16 of 16 items passed, 97 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  gatesim      24 of 24 items passed, 277 s
   PASS  mutants      2 of 2 items passed, 961 s

Lines and branches reached 99.3% and 98.3%, and the mutants 28 of 30 and 20 of 20, with
the same two survivors, 15 and 20. The record written to ``runs/signoff.csv`` is byte for
byte the committed one, so every recorded figure is that of run ``clean-signoff``: setup
+9.6 and +19.4 ps at SS and hold +6.6 and +11.4 ps at FF for the engine and the top, 535
cells added, 121 removed and 1,120 nets rerouted by the late change, 108.2 and 899.1 mW.

Every project check passed in the same run: the feed points, floorplan and scan targets,
four-state, latency (4 cycles for all eight engines), SLVT (11.6% and 9.1%), scan shift,
flat timing (setup +7.4 ps at SS, hold +6.6 ps at FF, and +7.4 and +6.1 ps with the late
change's engine), IR at each SRAM (1.384% at worst), equivalence at both levels and for the
patched engine, and the hand-off's 12 comparisons (largest difference 0.001 ps).

What was not run
----------------

- ``signoff run --release`` on this build. The four release runs passed on the build of run
  ``ring-reset``, whose layouts these equal, against the same record, but with the bench
  before this change.
- ``.ci/run`` by hand. CI runs it on the landing.
