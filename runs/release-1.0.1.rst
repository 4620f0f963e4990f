Release 1.0.1 build
===================

This first build of release 1.0.1 failed two items, both mended since: the late change's
rerouted nets (``runs/eco-held-wires.rst``) and the hand-off SDC check
(``runs/handoff-sdc.rst``). The release was built again from commit 921653b in run
``release-1.0.1-rebuild``, whose layouts of both levels equal this build's file for file.

One ``make signoff`` on a clean clone of commit 1dad12d with an empty build folder, at 8
threads with two make jobs (``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record``), started
at 01:04 and ended at 03:38 (155 minutes), with ``signoff: 3 of 12 steps failed``. It holds every change since release 1.0: the steady workload
runs and the top grid for their current, the stitcher's fixes, the engine bench's parity
test, the content sums over the kit's files and the helper, and the plain hand-off SDC.

Layouts
-------

The flows took 26 minutes. The engine reached its views in 13.6 minutes. Its flow's last
timing read +3.01 ps and +3.80 ps, and the top's +1.87 ps and +9.84 ps. The late change's
ECO stage added 525 cells of the new cones and 2 repair cells, removed 127, held 85,161
unchanged nets and rerouted 907, with no violation left; its timing ECO found nothing to
repair. ``make feed-points`` found the committed feed points of both levels unchanged, as
the new M9 straps keep their centre lines.

Whole runs
----------

::

   SIGNOFF PASS dmt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmt_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  goals        4 of 5 items passed, 0 s
           fail nets_rerouted: 1313 (at most 1300)
   SIGNOFF FAIL dmt_engine_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dmt_tx_eco (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ==================  ==================
figure                              release             release-1.0.1
==================================  ==================  ==================
engine setup at SS / hold at FF     +19.2 / +6.4 ps     +3.5 / +3.8 ps
engine worst setup path             \-                  SRAM write data, ``u_tables.g_ram[1]`` ``wd_in[42]``
top setup at SS / hold at FF        +4.5 / +10.9 ps     +1.8 / +9.8 ps
top worst setup path                bit stream input    ``u_splitter.word_data[127]`` into link 7's bank 0
engine power                        58.87 mW            109.11 mW
block power                         484.6 mW            902.9 mW
engine IR, VDD / VSS                0.330 / 0.318%      0.366 / 0.345%
top IR, VDD / VSS                   0.805 / 0.849%      0.970 / 1.062%
late change, added / removed        524 / 126           527 / 127
late change, nets rerouted          1,174               **1,313** (at most 1,300)
mutants, engine                     28/30, 17/20        28/30, 18/20
mutants, top                        28/30, 20/20        28/30, 20/20
==================================  ==================  ==================

The engine's power and IR come from its own whole run, which the top's run reads. The top's
figures count the engines at their runs' power, so the new grid is judged at 8 x 109.1 mW.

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
IR at each SRAM                            1.381% worst, 9.67 mV at u_engine_hi0's u_reorder_bank0
equivalence                                both levels and the patched engine
hand-off                                   **FAIL** at dmt_tx func SS
=========================================  ==========================================

The top's run fails ``levels`` only because it reads the late change engine's FAIL verdict.
Flat setup at SS (+1.9 ps) is on the top's own paths and 0.1 ps above the top's sign-off;
flat hold at FF (+3.8 ps) is the engine's own worst hold. The hand-off check passed the
engine's four comparisons and then found 481 of the top's bit stream paths at func SS 1.00 ps
tighter than the sign-off's, for example::

   handoff_slacks: dmt_tx func SS: bs_data[177] to u_splitter.word_data[177]$_DFF_P_/D (max) 7.74 ps against the sign-off's 8.74 ps
   handoff_slacks: dmt_tx func SS: FAIL, 796 ports, 481 paths, ports or delays over 1.0 ps or unmatched

The generator names one register for all three corners, the one whose early and late
arrivals come nearest each corner's own. Here its late arrival at SS is 572.66 ps against
571.66 ps for the sign-off's register, which puts every path from the bit stream 1.0 ps
tighter. A reference for each corner, or a choice weighted to the corner that binds, would
mend it; neither was made.

The late change's goal
----------------------

The ECO stage's own count (907 nets whose pins changed, whose wires it destroyed) is below
the goal; the sign-off counts every net whose wires differ from the signed-off engine's. The
detailed router met 547 violations after its first pass over the new wires and mended them
by moving the wires of about 400 nets that the change did not touch. On release 1.0's engine
the same stage counted 903 and the sign-off 1,174. The engine rebuilt for the stitcher's
fix routes more densely where the new cells sit, which leaves the router less room. This is
listed in ``signoff/pending``. A trial on a copy of this build with two free sites on either side of each new cell, in place of one, gave 1,321 (``signoff run ... --only frozen,goals``), so the padding is not the lever.

What was not run
----------------

- ``signoff run --release``, since the late change's run fails its goal, the hand-off check
  fails, and the release bars allow nothing open.
- The step-by-step rebuild of this commit against the clean one (``repeatable-builds`` did
  it on commit fbd1bcd, with the release's design).
- CI on a clean clone of this commit.
