Late change on the signed-off engine
====================================

The rounding quantizer (specification, Late change) went into the engine of the closure
build (run ``closure``) with ``make dmt_engine-eco``, and the top was streamed again with it
(``make dmt_tx-eco-gds``). The first trial of the stage, on the engine of the previous
session, is recorded in ``engine-eco``; the patch, the model test and the bench are the same.

Stage
-----

::

   eco_cone: 90 changed registers, 9 added, 515 gates, 338 nets from the database
   eco: 0 spare cells in the database
   eco: new cells start in 83.9 x 59.9 um at (15.9, 4.0), 66% used, 1723.0 um2 free for 53.2 um2
   eco: 1120 nets rerouted
   eco: 0 violations left
   eco: cells added 637, removed 126, resized 0
   timing_eco: nothing to repair, the routed database goes on unchanged

Of the 637 cells added, 524 are the new cones and 113 the repair's, 105 of them hold buffers
that the repair on estimated wires put on the new paths after speeding them up. The first
whole run of the patched engine failed parasitics on 44 nets: the nine new flops carried
bare brackets in their names, which a DEF reader takes for bus bits, so their clock pins
fell off the extracted nets. New cells now take the database's escaped names.

Sign-off
--------

::

   signoff run signoff/dmt_engine_eco.toml --record

   PASS  frozen       6 of 6 items passed, 250 s
         note: clock_tree: frozen.except allows 9 changes
   PASS  parasitics   3 of 3 items passed, 390 s
   PASS  slack        39 of 39 items passed, 392 s
   PASS  drc          3 of 3 items passed, 534 s
   PASS  rtl          7 of 7 items passed, 699 s
   FAIL  goals        3 of 5 items passed, 0 s
         fail cells_moved: 6 (at most 0)
         fail nets_rerouted: 2105 (at most 1300)
   SIGNOFF FAIL dmt_engine_eco (not signed off): 28 passed; failed: goals

Every check of the sign-off command passed on the patched engine; it failed two of the
change's own goals, which now stand in ``signoff/pending`` with their causes as far as they
are known. Frozen kept ports, pins, pin order, outline and the clock tree, with the nine new
flops allowed on it. The copy's bench passed its rounding run::

   NOTE rounding: mean error 0.0430 LSB over 4030 samples, bound 0.0814 LSB
   NOTE rounding: ties 164 up and 202 down, saturated 10 high and 6 low

and the copy's model test read -0.4894 LSB for truncation against +0.0105 LSB for rounding
over 83,505 samples (``make eco-model``). The patched netlist is equivalent to the patched
RTL (``make dmt_engine-eco-equivalence``).

Before and after
----------------

The frozen check's figures, and WNS from the whole runs (engine) and from flat timing
(both levels, every mode):

=====================================  =================  =================
figure                                 signed off         after the change
=====================================  =================  =================
instances added / removed / resized    \-                 637 / 126 / 0
instances moved, nets rerouted         \-                 6, 2,105
engine setup WNS at SS (both modes)    +19.2 ps           +16.6 ps
engine hold WNS at FF (both modes)     +6.4 ps            +6.3 ps
flat setup WNS at SS, func and shift   +1.7 ps            +1.7 ps
flat hold WNS at FF, func and shift    +6.4 ps            +6.3 ps
engine IR, power                       0.330%, 58.9 mW    0.330%, 58.9 mW
=====================================  =================  =================

The flat setup WNS lies on the top's own paths in both, so the change leaves it as it was.

Reassembled top
---------------

``make dmt_tx-eco-gds`` streamed the signed-off top's routed DEF with the patched engine's
GDS and views; the top's own layout is unchanged, since the engine kept its outline, pins and
port timing (flat timing above). The first whole run of ``signoff/dmt_tx_eco.toml``
passed lock, size, structure, design, equiv, rtl, bench, crossings, coverage, gatesim, grid,
parasitics, electrical, placement, corners, slack (42 of 42), macros and power, and then
stopped with a traceback in drc, ir and routing when the machine's disk filled
(``OSError: [Errno 28] No space left on device``), so it has no verdict. Made again with
space cleared::

   signoff run signoff/dmt_tx_eco.toml --record

   ERROR frozen       0 of 1 items passed, 20 s
         error run: frozen.start is the final layout itself
   PASS  slack        42 of 42 items passed
   PASS  lvs          7 of 7 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  routing      6 of 6 items passed, 1237 s
   PASS  drc          3 of 3 items passed, 2033 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL dmt_tx_eco (not signed off): 28 passed; failed: frozen; open: levels

Every other check passed on the top with the patched engine. The configuration carried a
[frozen] table that started at the signed-off top's DEF, which is the reassembled top's DEF
too, since the top's layout does not change, and the command refuses a start that is the
final layout itself. The table is taken out, as there is no ECO of the top to freeze
(``--only frozen`` then reads N/A). levels stays open on the engine's run, whose two goals
fail. The whole run was not made again after that change.
