====
Runs
====

Every run that decided something, newest last. WNS and TNS are setup at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 22 ps uncertainty as the flow reports them; hold is the worst
hold slack at the same stage. Areas are standard-cell area from synthesis. A dash means the
stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `first-synthesis`_
     - dmt_engine (TAPS 5)
     - placement
     - 84,771
     - -89.9
     - -2,313
     - +23.2
     - \-
     - \-
     - 14,240
   * - `first-synthesis`_
     - dmt_tx (TAPS 5 engines)
     - placement
     - 23,851
     - -586
     - -33,246
     - +20.8
     - \-
     - \-
     - 4,801
   * - `taps-2`_
     - dmt_engine (TAPS 2)
     - placement
     - 71,497
     - -13.0
     - -180
     - +23.4
     - \-
     - \-
     - 12,075

   * - `top-placement`_
     - dmt_tx (TAPS 2 engines)
     - placement
     - 25,349
     - +32.9
     - 0
     - +20.8
     - \-
     - \-
     - 4,955
   * - `top-placement`_
     - dmt_engine (reset budget 200 ps)
     - placement
     - 71,497
     - -20.0
     - -147
     - +23.0
     - \-
     - \-
     - 12,075
   * - `engine-route`_
     - dmt_engine
     - GDS
     - 80,593
     - +4.3 (sign-off +10.4)
     - 0
     - +8.3 (sign-off +8.2)
     - 0 (499 gcell edges above the adjusted capacity, all with free tracks)
     - 0
     - 14,039
   * - `engine-signoff`_
     - dmt_engine
     - sign-off, whole run
     - 71,492 (synthesized)
     - +10.4
     - 0
     - +8.2
     - \-
     - 0
     - 13,128
   * - `top-placement`_
     - dmt_tx (routed engine views)
     - placement
     - 25,349
     - +33.3
     - 0
     - +19.0
     - \-
     - \-
     - 4,955
   * - `top-route`_
     - dmt_tx (first routed, SLVT tree)
     - GDS, sign-off without drc
     - 54,396 instances
     - +49.2
     - 0
     - +1.1
     - 0 (gcell edges above the adjusted capacity, all with free tracks)
     - 0
     - 4,939
   * - `top-route`_
     - dmt_engine (rebuilt: setup margin 10 ps, wider SRAM straps)
     - GDS
     - 78,620 instances
     - +25.7
     - 0
     - +8.0
     - \-
     - 0
     - 12,019
   * - `top-route`_
     - dmt_tx (rebuilt: SLVT tree, port buffers, ring pin delays)
     - GDS
     - 50,724 instances
     - +33.4
     - 0
     - +1.9
     - \-
     - 0
     - 4,939
   * - `top-route`_
     - dmt_tx (rebuilt: running level registered)
     - GDS
     - 49,233 instances
     - -3.7
     - -3.7
     - +5.9
     - \-
     - 0
     - 4,952
   * - `top-route`_
     - dmt_tx (rebuilt: scan_clk buffer, setup margin 10, hold margin 15)
     - GDS
     - 57,611 instances
     - +2.0
     - 0
     - +11.0
     - \-
     - 0
     - 4,952
   * - `signoff-runs`_
     - dmt_engine (whole sign-off, SIGNOFF PASS)
     - sign-off
     - 71,483 (synthesized)
     - +27.1
     - 0
     - +6.0
     - \-
     - 0
     - 12,019
   * - `signoff-runs`_
     - dmt_tx (whole sign-off)
     - sign-off
     - 24,996 (synthesized)
     - +7.9
     - 0
     - -0.3
     - \-
     - 0
     - 4,952
   * - `engine-eco`_
     - dmt_engine (late change, ECO)
     - routed, filled, views and GDS
     - 529 added, 130 removed
     - +27.6
     - 0
     - +6.5
     - \-
     - 0
     - 13,178 (placed)
   * - `top-hold`_
     - dmt_tx (rebuilt: clock gates at their banks, chains by gated branch)
     - GDS
     - 39,892 instances
     - +44.5
     - 0
     - +11.2
     - \-
     - 0
     - 4,952
   * - `timing-correlation`_
     - dmt_tx (routed top of `top-route` through the timing ECO, sign-off slack and routing)
     - sign-off
     - 70,860 instances before fill
     - +7.9
     - 0
     - +2.2
     - \-
     - 0
     - 4,952
   * - `timing-correlation`_
     - dmt_tx (both levels rebuilt with the fixed flow, sign-off slack and routing)
     - sign-off
     - \-
     - +17.2
     - 0
     - +11.2
     - \-
     - 0
     - 4,952
   * - `shift-pin-skew`_
     - dmt_engine (pin skew range of 80 ps in hold repair)
     - GDS, sign-off slack only
     - 71,488 (synthesized)
     - +15.7 (sign-off +22.5)
     - 0
     - +8.8 (sign-off +8.6)
     - \-
     - 0
     - 12,019
   * - `shift-pin-skew`_
     - dmt_tx (ring pins balanced at SS, pin skew checks)
     - GDS, flat timing
     - 24,996 (synthesized)
     - +14.0
     - 0
     - +7.7
     - \-
     - 0
     - 4,952
   * - `closure`_
     - dmt_engine (pin skew range, SRAM strap pads, timing ECO)
     - GDS, whole sign-off PASS
     - 71,483
     - +19.2 (sign-off)
     - 0
     - +6.4 (sign-off)
     - \-
     - 0
     - 12,019
   * - `closure`_
     - dmt_tx (new grid, gates at banks, fast views, timing ECO)
     - GDS, whole sign-off PASS
     - 24,988
     - +4.5 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0
     - 4,952
   * - `eco`_
     - dmt_engine (late change on the closure engine)
     - GDS, whole sign-off FAIL on two own goals
     - 637 added, 126 removed
     - +16.6 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0
     - \-
   * - `release`_
     - dmt_engine (one make signoff, clean clone of d91f88c)
     - GDS, whole sign-off PASS
     - 71,483
     - +19.2 (sign-off)
     - 0
     - +6.4 (sign-off)
     - \-
     - 0
     - 12,019
   * - `release`_
     - dmt_tx (same run)
     - GDS, whole sign-off PASS
     - 24,988
     - +4.5 (sign-off)
     - 0
     - +10.9 (sign-off)
     - \-
     - 0
     - 4,952
   * - `release`_
     - dmt_engine_eco (same run)
     - GDS, whole sign-off PASS, goals met
     - 524 added, 126 removed
     - +18.0 (sign-off)
     - 0
     - +6.3 (sign-off)
     - \-
     - 0
     - \-
   * - `release`_
     - dmt_tx_eco (same run)
     - GDS, whole sign-off PASS
     - 24,988
     - +4.5 (sign-off)
     - 0
     - +10.9 (sign-off)
     - \-
     - 0
     - 4,952
   * - `handoff-sdc`_
     - dmt_engine_eco and dmt_tx, hand-off SDC
     - plain SDC, port slacks within 0.69 ps of the sign-off's
     - \-
     - +4.9 (top, func SS, port)
     - \-
     - +13.6 (engine, shift FF, port)
     - \-
     - \-
     - \-
   * - `mutants`_
     - dmt_engine (bench of this change, release netlists)
     - bench, coverage, gatesim; mutants 28 of 30 and 18 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `mutants`_
     - dmt_tx (same bench as the release)
     - bench, coverage; mutants 28 of 30 and 20 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - `power-workload`_
     - dmt_engine (release layout, power on the steady workload)
     - whole sign-off, FAIL on record alone
     - 71,483
     - +19.2 (sign-off)
     - 0
     - +6.4 (sign-off)
     - \-
     - 0
     - 12,019
   * - `power-workload`_
     - dmt_tx (release layout, engines at 108.0 mW)
     - sign-off bench, power and ir
     - 24,988
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4,952
   * - `scan-stitch`_
     - dmt_engine (rebuilt from placement: synchronizer stages together, timing ECO with the
       pin skew range)
     - GDS and views, whole sign-off FAIL on record only (setup 15.7 ps below the release's)
     - 71,483 (synthesized)
     - +3.5 (sign-off)
     - 0
     - +3.8 (sign-off)
     - \-
     - 0
     - 12,019
   * - `scan-stitch`_
     - dmt_tx (rebuilt from floorplan on the new engine views: synchronizer stages together,
       snake turning at every stripe that holds flops)
     - GDS, sign-off slack and crossings only
     - 24,988 (synthesized)
     - +64.9 (sign-off)
     - 0
     - +7.5 (sign-off)
     - \-
     - 0
     - 4,952
   * - `power-workload`_
     - dmt_tx (grid: M8 mesh, M8 and M9 at 1.7 um, laid out again from the grid)
     - GDS, sign-off power and ir
     - 24,988
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4,952
   * - `release-1.0.1`_
     - dmt_engine (one make signoff, clean clone of 1dad12d)
     - GDS, whole sign-off PASS
     - 71,483
     - +3.5 (sign-off)
     - 0
     - +3.8 (sign-off)
     - \-
     - 0
     - 12,019
   * - `release-1.0.1`_
     - dmt_tx (same run)
     - GDS, whole sign-off PASS
     - 24,988
     - +1.8 (sign-off)
     - 0
     - +9.8 (sign-off)
     - \-
     - 0
     - 4,952
   * - `release-1.0.1`_
     - dmt_engine_eco (same run)
     - GDS, whole sign-off FAIL on goals (1,313 nets rerouted)
     - 527 added, 127 removed
     - +3.5 (sign-off)
     - 0
     - +3.8 (sign-off)
     - \-
     - 0
     - \-
   * - `release-1.0.1`_
     - dmt_tx_eco (same run)
     - GDS, whole sign-off FAIL on levels (the late change engine's verdict)
     - 24,988
     - +1.8 (sign-off)
     - 0
     - +9.8 (sign-off)
     - \-
     - 0
     - 4,952

   * - `eco-held-wires`_
     - dmt_engine_eco (copy of the release-1.0.1 build, unchanged nets held as fixed wiring)
     - GDS, sign-off frozen, goals, routing, slack, clocks and electrical; 1,086 nets rerouted
     - 527 added, 127 removed
     - +3.5 (sign-off)
     - 0
     - +3.8 (sign-off)
     - \-
     - 0
     - \-
   * - `handoff-sdc`_
     - dmt_engine_eco and dmt_tx, hand-off SDC a corner (release-1.0.1 build)
     - plain SDC, port slacks within 0.001 ps of the sign-off's at SS, TT and FF
     - \-
     - +6.0 (top, func SS, port)
     - \-
     - +9.7 (engine, shift FF, port)
     - \-
     - \-
     - \-

   * - `release-1.0.1-rebuild`_
     - dmt_engine (one make signoff, clean clone of 921653b)
     - GDS, whole sign-off PASS
     - 71,483
     - +3.5 (sign-off)
     - 0
     - +3.8 (sign-off)
     - \-
     - 0
     - 12,019
   * - `release-1.0.1-rebuild`_
     - dmt_tx (same run)
     - GDS, whole sign-off PASS
     - 24,988
     - +1.8 (sign-off)
     - 0
     - +9.8 (sign-off)
     - \-
     - 0
     - 4,952
   * - `release-1.0.1-rebuild`_
     - dmt_engine_eco (same run)
     - GDS, whole sign-off PASS (1,086 nets rerouted)
     - 527 added, 127 removed
     - +3.5 (sign-off)
     - 0
     - +3.8 (sign-off)
     - \-
     - 0
     - \-
   * - `release-1.0.1-rebuild`_
     - dmt_tx_eco (same run)
     - GDS, whole sign-off PASS
     - 24,988
     - +1.8 (sign-off)
     - 0
     - +9.8 (sign-off)
     - \-
     - 0
     - 4,952

   * - `release-1.0.1-repeat`_
     - dmt_engine and dmt_tx (clean clone of 243f27a on another machine)
     - GDS, record runs PASS, four release runs PASS
     - 71,483 / 24,988
     - +3.5 / +1.8 (sign-off)
     - 0
     - +3.8 / +9.8 (sign-off)
     - \-
     - 0
     - 12,019 / 4,952
   * - `ci-time`_
     - dmt_engine and dmt_tx at 14 threads (a build of 63a7ce8, and CI on a clean clone of
       6349963)
     - GDS, the same final DEF and GDS as the release build at 8 threads
     - 71,483 / 24,988
     - +3.5 / +1.8 (the same layouts)
     - 0
     - +3.8 / +9.8 (the same layouts)
     - \-
     - 0
     - 12,019 / 4,952

   * - `ring-reset`_
     - dmt_engine and dmt_tx (the mended guard, 3e65b67, with the late change)
     - GDS, record runs and release runs PASS in all four configurations
     - 70,975 / 24,967
     - +9.6 / +19.4 (sign-off)
     - 0
     - +6.6 / +11.4 (sign-off)
     - \-
     - 0
     - 11,970 / 4,950
   * - `clean-signoff`_
     - dmt_engine and dmt_tx (one make signoff, clean clone of e4a02bb, with the late change)
     - GDS, whole sign-off PASS in all four configurations and every project check; layouts
       equal to those of ``ring-reset`` file for file
     - 70,975 / 24,967
     - +9.6 / +19.4 (sign-off)
     - 0
     - +6.6 / +11.4 (sign-off)
     - \-
     - 0
     - 11,970 / 4,950

   * - `clip-snapshot`_
     - dmt_engine and dmt_tx (one make signoff, clean clone of 0baf47c, the top bench's clip
       snapshot while running)
     - GDS, whole sign-off PASS in all four configurations and every project check; final
       DEF and record equal to those of ``clean-signoff``
     - 70,975 / 24,967
     - +9.6 / +19.4 (sign-off)
     - 0
     - +6.6 / +11.4 (sign-off)
     - \-
     - 0
     - 11,970 / 4,950

.. _first-synthesis: first-synthesis.rst
.. _taps-2: taps-2.rst
.. _top-placement: top-placement.rst
.. _engine-route: engine-route.rst
.. _engine-signoff: engine-signoff.rst
.. _top-route: top-route.rst
.. _signoff-runs: signoff-runs.rst
.. _engine-eco: engine-eco.rst
.. _top-hold: top-hold.rst
.. _timing-correlation: timing-correlation.rst
.. _shift-pin-skew: shift-pin-skew.rst
.. _top-grid: top-grid.rst
.. _closure: closure.rst
.. _eco: eco.rst
.. _release: release.rst
.. _handoff-sdc: handoff-sdc.rst
.. _mutants: mutants.rst
.. _power-workload: power-workload.rst
.. _scan-stitch: scan-stitch.rst
.. _release-1.0.1: release-1.0.1.rst
.. _eco-held-wires: eco-held-wires.rst
.. _release-1.0.1-rebuild: release-1.0.1-rebuild.rst
.. _release-1.0.1-repeat: release-1.0.1-repeat.rst
.. _ci-time: ci-time.rst
.. _ring-reset: ring-reset.rst
.. _clean-signoff: clean-signoff.rst
.. _clip-snapshot: clip-snapshot.rst
