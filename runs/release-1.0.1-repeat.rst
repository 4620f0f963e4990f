Release 1.0.1 build, repeated on another machine
================================================

The machine of run ``release-1.0.1-rebuild`` was shut down during its release runs, with its
build folder. The release was therefore built again on the next machine: a clean clone of
commit 243f27a (the record of that run; its layout scripts are those of 921653b) with an
empty build folder, with the same command::

   make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

This machine has 15 cores of 2.0 GHz and read every stage at about twice the time of the
previous one. The build started at 08:38. The engine's views were written at 09:07 (29
minutes) and the top's GDS at 09:31, the late change's top GDS at 09:33.

Layouts
-------

The final DEF of the engine and of the top have the same SHA-1 sums as in run
``release-1.0.1-rebuild`` (engine 87141429bdc5, top 84b910d01142), so the layouts, the
layout picture and every figure drawn from them stand as recorded there.

Record runs
-----------

The whole runs that ``make signoff`` makes with ``--record``, one at a time:

================  ==========================================================  ==============
configuration     verdict                                                     time
================  ==========================================================  ==============
dmt_engine        SIGNOFF PASS, 27 passed; not applicable: lock, frozen,      09:34 to 10:03
                  antenna, rebuilt, levels, faults, record
dmt_tx            SIGNOFF PASS, 28 passed; not applicable: lock, frozen,      10:03 to 11:35
                  antenna, rebuilt, faults, record
dmt_engine_eco    SIGNOFF PASS, 28 passed; not applicable: lock, antenna,     11:36 to 12:06
                  rebuilt, levels, faults, record
================  ==========================================================  ==============

The lock was not applicable here because the clone stood in the build cache, where the
locked copies are not found beside it; the release runs below were made from a checkout of
the same commit where they are, and pass it. The top's run took 92 minutes (its drc alone
5,543 s), against 36 for its release run on the previous machine. After these three, ``runs/signoff.csv`` in the
clone was unchanged from commit 243f27a: the record's figures came out again to the last
digit.

At that pace the remaining runs (the late change's top with ``--record``, the project's
checks and four release runs) would not have ended in the time left. Since the record was
already committed and unchanged, ``make signoff`` was stopped at 12:09, three minutes into
the late change's top run with ``--record``, and that configuration went straight to its
release run. The project's own checks, the steps that ``make signoff`` runs after the
sign-off runs, ran beside the release runs at a lower priority, with the same commands.

Release runs
------------

``signoff run --release`` on each configuration, one at a time, in a checkout that reads
this build folder, has the locked copies beside it, and compares with the committed
``runs/signoff.csv``. The late change's top ran first, in a checkout of 243f27a; the other
three ran in a later session, in a checkout of d016f8d, whose layout scripts, constraints,
configurations and record are those of 243f27a (the commits between change documents
only), so they judged the same layouts against the same record:

==============  ============================================================  ==============
configuration   verdict (last line), lock and record                          time
==============  ============================================================  ==============
dmt_tx_eco      SIGNOFF PASS dmt_tx_eco: 30 passed; not applicable: frozen,   12:22 to 14:07
                antenna, rebuilt, faults; lock 1 of 1, record 21 of 21        (105 min)
dmt_engine_eco  SIGNOFF PASS dmt_engine_eco: 30 passed; not applicable:       15:50 to 16:20
                antenna, rebuilt, levels, faults; lock 1 of 1, record 17      (29 min)
                of 17
dmt_engine      SIGNOFF PASS dmt_engine: 29 passed; not applicable: frozen,   16:20 to 16:44
                antenna, rebuilt, levels, faults; lock 2 of 2, record 17 of   (24 min)
                17
dmt_tx          SIGNOFF PASS dmt_tx: 30 passed; not applicable: frozen,       16:44 to 18:05
                antenna, rebuilt, faults; lock 2 of 2, record 21 of 21        (80 min)
==============  ============================================================  ==============

``dmt_tx_eco`` ran beside the project's checks; the other three ran with nothing else but a
build of both levels at 14 threads and nice 19 (``runs/ci-time.rst``), which wrote to a
build folder of its own. Each release run compared every one of its record's figures and
found it within its bar.

Project checks
--------------

A script ran the steps that ``make signoff`` runs after the sign-off runs, with the same
commands, at nice 10 beside the release runs, from 12:22:

=========================================  ==========================================
check                                      result
=========================================  ==========================================
feed points, both levels                   match the layouts (in ``make signoff``,
                                           before it was stopped)
floorplan and scan targets                 all met at both levels
four-state, 400 cycles                     no control output unknown
engine port to DAC pin                     4 cycles, all eight, samples and tail
SLVT                                       14.8% engine, 8.2% top
scan shift                                 9 engine and 23 top chains pass
flat timing, signed-off engine             setup +1.9 ps at SS, hold +3.8 ps at FF
flat timing, late change's engine          setup +1.9 ps, hold +3.8 ps
clock insertion and skew, SS               engine 244.3 and 22.9 ps, block 556.8 and 52.4 ps
                                           (late change's engine 244.5 and 23.1 ps)
IR at each SRAM                            1.381% worst, 9.666 mV at u_engine_hi0's
                                           u_reorder_bank0
equivalence                                both levels and the patched engine
hand-off                                   12 comparisons pass (SS, TT, FF), largest
                                           difference 0.001 ps
=========================================  ==========================================

Every figure equals that of run ``release-1.0.1-rebuild``.

Hand-off views
--------------

``make handoff`` wrote the 23 files of the hand-off from this build, the SDC one a level,
mode and corner, and read each into OpenSTA with the hand-off's netlist, Liberty and SPEF.
Its first try, in the script above, stopped on the late change's top at FF because that
configuration's release run was still writing its timing; run again at 14:14, after that run,
it ended at 14:17. All 12 comparisons with the sign-off's port slacks pass:

::

   level mode corner    check  worst, ours (ps)  worst, sign-off (ps)  largest difference (ps)
   dmt_engine func SS   setup  30.40             30.40                 0.000
   dmt_engine func FF   hold   10.05             10.05                 0.000
   dmt_tx func SS       setup  5.98              5.98                  0.001
   dmt_tx func TT       setup  130.96            130.96                0.001
   dmt_tx func FF       hold   33.30             33.30                 0.000
   dmt_tx shift FF      hold   15.20             15.20                 0.001

(excerpt; every row's largest difference is 0.000 or 0.001 ps). The hand-off's copy of the
integration notes is that of commit 243f27a; the notes as brought to this run come with the
next commit.

What was not run
----------------

- The late change's top's whole run with ``--record`` (stopped after three minutes, as
  above); its release run stands in its place and compares with the committed record.
- CI, on a clean clone (``runs/ci-time.rst``).
