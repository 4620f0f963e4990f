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

.. _first-synthesis: first-synthesis.rst
.. _taps-2: taps-2.rst
.. _top-placement: top-placement.rst
.. _engine-route: engine-route.rst
.. _engine-signoff: engine-signoff.rst
