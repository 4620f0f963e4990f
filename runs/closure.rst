Closure: both levels rebuilt with every class's fix, and their sign-off
========================================================================

Both levels as built from commit f8d2a26 and the commits after it that touch only the
sign-off configurations and records (``make dmt_tx-gds``, then ``make dmt_engine-eco
dmt_tx-eco-gds``), in this machine's build folder, not from a clean checkout. The fixes in
it, class by class, are recorded in ``top-grid``, ``timing-correlation``, ``top-hold`` and
``shift-pin-skew``.

Engine
------

::

   signoff run signoff/dmt_engine.toml --record

   PASS  crossings    9 of 9 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 272 s
   PASS  slack        39 of 39 items passed, 400 s
   PASS  drc          3 of 3 items passed, 516 s
         note: the deck ran on 52 of the die's 256 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 568 s
   PASS  ir           2 of 2 items passed, 757 s
   SIGNOFF PASS dmt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +19.2 ps at SS and hold +6.4 ps at FF in both modes, IR 0.330% (2.31 mV, fed at the
top's 1,000 M6 crossings a rail), 58.9 mW, clock skew 45.1 ps and port-register skew 32.2 ps
by the check's own measure. The flow's last timing read +16.67 ps and +6.36 ps; the timing
ECO had mended nine SRAM write-data paths (worst -13.2 ps on the sign-off's extraction)
before fill. Mutants left the survivors of earlier runs (1, 8, 92, 94, 109).

Top
---

The first whole run of this build passed every check it reached but failed ir and lvs on
their pending rows alone ("nothing fails under the pending row ... remove the row"), with
ir at 0.80% VDD and 0.85% VSS and lvs clean. It was stopped in drc, the stale rows were
taken out of ``signoff/pending``, and the run was made again::

   signoff run signoff/dmt_tx.toml --record

   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed, 1004 s
   PASS  clocks       13 of 13 items passed, 1046 s
   PASS  ir           2 of 2 items passed, 1308 s
         note: static, with ideal supplies: VDD at the 1230 points of power.sources; VSS at the 1364 points of power.sources
   PASS  routing      6 of 6 items passed, 1450 s
   PASS  drc          3 of 3 items passed, 2226 s
         note: the deck ran on 469 of the die's 2345 windows; --seed draws others
         note: 1298402 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dmt_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +4.5 ps at SS and hold +6.3 ps at FF over both modes, IR 0.849% (5.94 mV), 484.6 mW
with the engines' own runs, clock latency 523 ps and skew 40.1 ps over the top's registers,
port-register skew 22.9 ps, 42,698 placed cells. The drc check drew 469 windows, as many as the run of the new grid that found M4.S.2 and
M4.W.3 inside the engines (run tx_drc_v3), and judged no marker; whether it drew the same
windows was not compared. The flow's last timing read +2.06 ps and
+10.90 ps; the timing ECO had taken 25 hold cells off the bit stream's port paths before
fill.

Before and after the closure, top against the first whole runs (run ``signoff-runs``):

=========================  ========================  ==========================
figure                     before                    after
=========================  ========================  ==========================
verdict                    FAIL, 25 passed           PASS, 29 passed
setup at SS / hold at FF   +7.9 / -0.29 ps           +4.5 / +6.3 ps
IR, top                    2.27% VDD, 2.24% VSS      0.80% VDD, 0.85% VSS
IR at the SRAMs            2.71%                     1.141%
drc                        6 rules, 142,394 markers  none
lvs                        1 short                   clean
flat shift hold at FF      -20.9 ps                  +6.4 ps
top placed cells           57,611                    42,698
top hold buffers           20,439                    7,821
=========================  ========================  ==========================

What was not done
-----------------

These runs are not one ``make signoff`` from a clean checkout with an empty build folder.
The levels were built step by step in this machine's build folder and the whole runs made
one at a time, so ``make signoff`` as one invocation is still untried.

Flat timing
-----------

``make flat-timing``, both levels flat and the top alone on the engine's views, each mode
at SS and FF, with the port budgets counting from the top's own reference register::

   FIGURE flat_setup_wns_ps 1.7
   FIGURE flat_hold_wns_ps 6.4
   FIGURE clock_insertion_block_max_ps 526.2
   FIGURE clock_skew_block_ps 53.4
   FIGURE clock_insertion_engine_max_ps 253.7
   FIGURE clock_skew_engine_ps 27.7
   flat_timing: PASS

Shift-mode hold at FF, which missed by 20.9 ps on the engines' crossing paths before, reads
+6.4 ps, and no path between an engine's two trees is the worst. Setup at SS (+1.7 ps) is
on the top's own paths and equals the top's own timing. The same run with the late change's
engine (``FLAT_DIR=build/checks/flat_eco``) gave +1.7 ps and +6.3 ps and the same clock
figures.

IR at each SRAM
---------------

``python3 scripts/sram_ir.py build/signoff/dmt_engine build/signoff/dmt_tx`` on the two
whole runs above::

   SRAM IR PASS: 40 SRAMs on 2 rails, worst VSS 7.985 mV (1.141%) at u_engine_lo1 u_reorder_bank0.u_regfile, limit 14.00 mV

Project checks
--------------

``make dmt_engine-check dmt_tx-check checks check-scan VT_STAGE=final dmt_engine-equivalence
dmt_tx-equivalence`` passed: floorplan and scan targets at both levels, latency 4 cycles for
samples and tail in all eight engines, SLVT 8.5% (engine) and 11.0% (top), four-state with
no unknown control output in 400 cycles, scan shift through all 9 engine and 23 top chains,
and both routed netlists equivalent to the RTL.

The top carries 7,821 hold buffers among 42,698 cells (``make hold-buffers``): 846 on scan
inputs within one gate's branch, 1,290 on the free tree, 25 across gates, 3,993 on
functional D pins, 1,363 at output ports and 300 elsewhere. Against the 5,418 of the
``top-hold`` build, the difference is hold at FF on the engines' outputs into the
overlap-add, which the flow never repaired before it read the engine's fast view.
