Rounding quantizer as an ECO on the routed engine
=================================================

The late change (specification, Late change) went into the routed and filled engine with
``make dmt_engine-eco``. The patches in ``eco/`` were applied to a copy of the sources under
``build/eco/src/``, the copy's vectors were made again from its model, and the patched RTL was
synthesized with the engine's own settings. The stage then copied the fan-in of every changed
register from that netlist into the database.

Plan
----

The first synthesis of the patched RTL showed why spare gates alone could not have done it.
Truncation never reads bit 12 of a filter sum, so synthesis had left that bit of each lane's
sum register, and of the tail's, without a flop. The patch needs them back::

   eco_cone: 90 changed registers, 9 added, 517 gates, 339 nets from the database

The changed registers are ``smp_data`` and ``tail_data``. Where a net of the new cones
computes the same logic as a net of the database (buffers aside, down to the same registers
and ports), the database's net is used, so the reset logic and parts of the lanes' final
adders are taken from the database and not copied. The engine has no spare cells, that is
no gate that drives nothing (``eco: 0 spare cells in the database``), so the new cells are
placed in the fill beside the output registers::

   eco: new cells start in 79.9 x 52.8 um at (17.2, 4.1), 66% used, 1445.0 um2 free for 53.4 um2

The nine new flops are scan flops. Each one is clocked from the leaf net of a flop of the
same sum and joins the chain just ahead of it. Chain 0 now has 2,199 flops and chain 1 has
2,192, against 2,191 before.

Results
-------

Every cell of the signed-off engine was held while the new ones were legalized and repaired.
The router left no violations. The first three sign-off runs below read the patched copy
and layout, and the last the signed-off engine::

   signoff run signoff/dmt_engine_eco.toml --only lock,design,bench --out build/signoff/eco_bench
   signoff run signoff/dmt_engine_eco.toml --only frozen,placement,routing,slack,goals --out build/signoff/eco_layout
   signoff run signoff/dmt_engine_eco.toml --only routing --out build/signoff/eco_routing
   signoff run signoff/dmt_engine.toml --only slack --out build/signoff/eco_before

.. list-table::
   :header-rows: 1

   * - figure
     - signed off (eco_before)
     - after the ECO (eco_layout)
   * - setup WNS, func at SS
     - +27.1 ps
     - +27.6 ps
   * - hold WNS, func at FF
     - +6.0 ps
     - +6.5 ps
   * - cells added
     - \-
     - 529
   * - cells removed
     - \-
     - 130
   * - cells resized
     - \-
     - 0
   * - cells moved
     - \-
     - 0
   * - nets rerouted
     - \-
     - 1,182
   * - router violations
     - 0
     - 0

Of the added cells, 526 are the new cones (517 gates and 9 flops) and the rest are the
repair's buffers and one rebuilt gate on the new paths. frozen (pins, pin order, outline,
ports, clock tree with the nine new flops excepted), placement, slack and goals (the four
goals of the change and the locked outline) passed. In that run the routing check stopped
with an error, since the machine's memory ran out and the kernel killed one of its tile
sessions (exit -9). Run alone afterwards (``eco_routing``), routing passed. The placed cell
area is 13,178 um2. The patched netlist is equivalent to the patched RTL (``make
dmt_engine-eco-equivalence``, 51 s with the copy's synthesis hints; the signed-off engine's
hints left it inconclusive after 18 minutes). The scan shift check on the patched netlist
passed all nine chains. The bench of the copy passed all eleven runs, and its rounding run
gave::

   NOTE rounding: mean error 0.0430 LSB over 4030 samples, bound 0.0814 LSB
   NOTE rounding: ties 164 up and 202 down, saturated 10 high and 6 low

The top's bench on the patched copy (run ``eco_top_bench``, lock, design and bench only)
also passed, at 9 cycles a symbol and 225 Gb/s.

The copy's model test measured a mean error of -0.4894 LSB for truncation and +0.0105 LSB
for round-to-nearest over 83,505 samples of the vectors, against a bound of 0.0667 LSB.

Checks seen to fail
-------------------

* The copy's bench with the frozen quantizer put back (run ``eco_bench_broken``) failed every
  run, the rounding run among them.
* The copy's model test with the frozen vectors in place of the new ones failed, with the
  vectors at -0.4894 LSB against the bound.
* The ECO stage with the room check raised to 40 times the new cells' area stopped with
  ``eco: no room for the new cells beside the quantizers``.

Not checked
-----------

The whole sign-off of the patched engine was not run, so coverage, mutants, gate simulation,
crossings, power, IR, DRC and LVS are not judged on it yet. The top was not reassembled:
``signoff/dmt_tx_eco.toml`` and the ``dmt_tx-eco-gds`` rule are written but were not run,
and flat timing with the patched engine was not run either.
