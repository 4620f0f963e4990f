Clean make signoff of the mended design
=======================================

The layouts of run ``ring-reset`` were built step by step in one folder as the commits of
the mended ring-to-main guard landed, so by the requirements (Verification and sign-off)
the mended design was not yet signed off. This run is the one that the requirements define:
one ``make signoff`` on a clean clone of commit e4a02bb with an empty build folder, at 7
threads with two make jobs, with nothing else running on the machine (15 cores)::

   make -j2 THREADS=7 signoff SIGNOFF_FLAGS=--record

It started at 15:30 and ended at 18:42 (192 minutes) with::

   signoff: 0 of 12 steps failed

Nothing in the RTL, constraints or flow changed for it.

Layouts
-------

The flows, from synthesis to both levels' GDS and the late change's GDS, took 30.5 minutes.
Every layout came out the same as in run ``ring-reset``, file for file: the final DEF, GDS
and netlist of the engine, the top and the patched engine, and the patched top's GDS, have
the same SHA-256 sums (engine DEF SHA-1 a61ec2998d33, top DEF 26b4777b1646). The SPEF files
differ only in their ``*DATE`` line. The layout picture of run ``ring-reset`` therefore
stands. The late change's ECO stage::

   eco: 940 nets rerouted
   eco: 84204 nets held as fixed wiring (1505544 shapes) while the changed nets are routed, 389 free over the new cells
   eco: 0 violations left
   eco: cells added 535, removed 121, resized 0

Whole runs
----------

One at a time, in the order of ``make signoff``, each with ``--record``::

   SIGNOFF PASS dmt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmt_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dmt_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmt_tx_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

They finished at 16:19, 17:09, 17:29 and 18:18. The record they wrote to
``runs/signoff.csv`` is byte for byte the one that run ``ring-reset`` wrote, so the file is
unchanged by this run:

==================================  ========================
figure                              clean-signoff
==================================  ========================
engine setup at SS / hold at FF     +9.6 / +6.6 ps
top setup at SS / hold at FF        +19.4 / +11.4 ps
engine power                        108.18 mW
block power                         899.1 mW
late change, added / removed        535 / 121
late change, nets rerouted          1,120 (goal 1,300)
late change, engine setup / hold    +9.6 / +6.1 ps
late change, engine / block power   108.46 / 901.37 mW
==================================  ========================

Project checks
--------------

All in the same ``make signoff``, after the whole runs:

=========================================  ==========================================
check                                      result
=========================================  ==========================================
feed points, both levels                   match the layouts
floorplan and scan targets                 all met at both levels
four-state, 400 cycles                     no control output unknown at either level
engine port to DAC pin                     4 cycles, all eight, samples and tail
SLVT                                       11.6% engine, 9.1% top
scan shift                                 9 engine and 23 top chains pass
flat timing, signed-off engine             setup +7.4 ps at SS, hold +6.6 ps at FF
flat timing, late change's engine          setup +7.4 ps, hold +6.1 ps
clock insertion and skew, SS               engine 257.9 and 28.3 ps, block 573.1 and 63.0 ps
                                           (late change's engine 258.4 and 28.9 ps)
IR at each SRAM                            1.384% worst, 9.686 mV on VSS at u_engine_lo2's
                                           u_reorder_bank0
equivalence                                both levels and the patched engine
hand-off                                   12 comparisons (two levels, two modes, SS,
                                           TT, FF) pass, largest difference 0.001 ps
=========================================  ==========================================

::

   SRAM IR PASS: 40 SRAMs on 2 rails, worst VSS 9.686 mV (1.384%) at u_engine_lo2 u_reorder_bank0.u_regfile, limit 14.00 mV
   flat_timing: PASS
   handoff: 23 files in build/handoff

What was not run
----------------

- ``signoff run --release`` on this build. The four release runs passed on the build of run
  ``ring-reset``, whose layouts are these file for file, against the same record.
- ``.ci/run`` on a clean clone here. CI's own run of commit e4a02bb passed, in 2,671 s.
