Release 1.0.1 build, made again
===============================

The first release 1.0.1 build (run ``release-1.0.1``, commit 1dad12d) failed the late
change's goal on rerouted nets and the hand-off SDC check. With both mended (runs
``eco-held-wires`` and ``handoff-sdc``), one ``make signoff`` ran on a clean clone of commit
921653b with an empty build folder, at 8 threads with two make jobs::

   make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

It started at 04:50 and ended at 07:32 (162 minutes) with ``signoff: 0 of 12 steps
failed``. It shared the machine with the late change's trial on a copy of the first build
(the ECO stage and a sign-off of frozen, goals, routing, slack, clocks and electrical) for
its first 14 minutes, and with work on the first build's folder (an ECO stage at two
threads, stopped, then the hand-off's TT comparisons) from its 15th to its 27th minute. Commit 243f27a records its figures in ``runs/signoff.csv``.

Layouts
-------

The flows took 25 minutes, the engine reaching its views in 15.4. Both signed-off levels
came out the same as in the first build, file for file: the final DEF and GDS of the engine
and the top have the same SHA-1 sums (engine DEF 87141429bdc5, top DEF 84b910d01142), so
the layout picture of the first build stands. The late change's ECO stage held 84,614
unchanged nets as fixed wiring and left 392 free over the new cells:

::

   eco: 907 nets rerouted
   eco: 84614 nets held as fixed wiring (1524579 shapes) while the changed nets are routed, 392 free over the new cells
   eco: 0 violations left
   eco: cells added 527, removed 127, resized 0

These lines equal those of the trial on a copy of the first build.

Whole runs
----------

::

   SIGNOFF PASS dmt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmt_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  frozen       6 of 6 items passed, 315 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dmt_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmt_tx_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ==================  ====================  ========================
figure                              release             release-1.0.1         release-1.0.1-rebuild
==================================  ==================  ====================  ========================
engine setup at SS / hold at FF     +19.2 / +6.4 ps     +3.5 / +3.8 ps        +3.5 / +3.8 ps
top setup at SS / hold at FF        +4.5 / +10.9 ps     +1.8 / +9.8 ps        +1.8 / +9.8 ps
engine power                        58.87 mW            109.11 mW             109.11 mW
block power                         484.6 mW            902.9 mW              902.9 mW
engine IR, VDD / VSS                0.330 / 0.318%      0.366 / 0.345%        0.366 / 0.345%
top IR, VDD / VSS                   0.805 / 0.849%      0.970 / 1.062%        0.970 / 1.062%
late change, added / removed        524 / 126           527 / 127             527 / 127
late change, nets rerouted          1,174               1,313 (limit 1,300)    1,086
late change, engine setup / hold    +18.0 / +6.3 ps     +3.5 / +3.8 ps        +3.5 / +3.8 ps
late change, engine / block power   58.90 mW / \-       109.37 / 904.97 mW    109.40 / 905.18 mW
mutants, engine                     28/30, 17/20        28/30, 18/20          28/30, 18/20
mutants, top                        28/30, 20/20        28/30, 20/20          28/30, 20/20
==================================  ==================  ====================  ========================

The reassembled top's setup and hold (+1.8 and +9.8 ps) equal the top's own. The late
change's engine draws 0.3 mW more than the signed-off one, from the new cones' switching.

Project checks
--------------

=========================================  ==========================================
check                                      result
=========================================  ==========================================
feed points, both levels                   match the layouts
floorplan and scan targets                 all met at both levels
four-state, 400 cycles                     no control output unknown
engine port to DAC pin                     4 cycles, all eight, samples and tail
SLVT                                       14.8% engine, 8.2% top
scan shift                                 9 engine and 23 top chains pass
flat timing, signed-off engine             setup +1.9 ps at SS, hold +3.8 ps at FF
flat timing, late change's engine          setup +1.9 ps, hold +3.8 ps
clock insertion and skew, SS               engine 244.3 and 22.9 ps, block 556.8 and 52.4 ps
                                           (late change's engine 244.5 and 23.1 ps)
IR at each SRAM                            1.381% worst, 9.67 mV at u_engine_hi0's u_reorder_bank0
equivalence                                both levels and the patched engine
hand-off                                   8 comparisons pass, largest difference 0.001 ps
=========================================  ==========================================

The hand-off step of this commit compared SS and FF; the TT comparisons came with the next
commit and ran when the views were rebuilt (below).

Release runs
------------

After the record was committed (243f27a), ``signoff run --release`` ran in the build's
checkout, one configuration at a time. ``dmt_engine`` read SIGNOFF PASS with 29 checks
(07:35 to 07:50) and ``dmt_tx`` SIGNOFF PASS with 30 (07:50 to 08:26); the one check more
than in the whole runs above is the record, compared. The machine was then shut down in the middle of the ``dmt_engine_eco``
run, and its build folder and logs went with it: the two verdicts above are as the console
showed them, and no log of them is kept. The release runs were made again on the next
machine, in run ``release-1.0.1-repeat`` (``runs/release-1.0.1-repeat.rst``).

Hand-off views
--------------

The hand-off views were not rebuilt on this machine before it was shut down. Run
``release-1.0.1-repeat`` rebuilt them, with the TT comparisons.

What was not run
----------------

- The step-by-step rebuild of this commit against the clean one (``repeatable-builds`` did
  it on commit fbd1bcd, with release 1.0's design); this build and the first one are two
  clean builds of different commits with the same layout scripts, and agree file for file.
- CI on a clean clone of this commit (``runs/ci-time.rst``).
- The release runs of ``dmt_engine_eco`` and ``dmt_tx_eco`` on this machine (above).
