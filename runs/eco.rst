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

Moved cells and rerouted nets (run ``eco-trace``)
-------------------------------------------------

The stage was run again, stopped and probed, on the engine built from a clean clone of
commit d6a0b62 (the same layout scripts as ``closure``), with the figures counted from the
DEFs against the signed-off engine's.

*Moved cells.* The same six cells moved as in the whole run. Printing their places after
each step showed them in place after the first legalization and moved after the repair.
Don't-touch keeps an old cell's master but not its place: the repair legalizes each buffer
that it inserts and shifts neighbours to make room. The old cells are now locked as well for
the length of the repair, and the stage stops if any old cell stands elsewhere than at the
start. With the lock taken out again the stage stopped as it should::

   eco: hold13495 moved from 137484 7290 to 137592 7290
   Error: ... eco: 6 cells of the signed-off engine moved

*Rerouted nets.* Of the nets that the signed-off engine and the patched one share, 1,285 had
other wires, of which 473 had other pins and 812 only neighbours' wires (trial A, the lock
alone). 511 of those 812 lay at x below 25 um and y 75 to 135 um, by the ring node, far from
the quantizers. The repair timed the whole engine on estimated wires, found hold misses on
old paths there whose routed timing passed, and buffered them, since their nets were free;
the router then moved the wires around the new buffers. The unchanged nets are now held as
well (don't-touch) during the repair, so that only the nets whose pins the patch changes can
take buffers; each new cell also keeps one free site on either side.

=====================================  ========  ========  ========  ========
trial                                  A         B         E         F
=====================================  ========  ========  ========  ========
old cells locked during the repair     yes       yes       yes       yes
one free site beside each new cell     no        yes       no        yes
unchanged nets held                    no        no        yes       yes
cells added                            637       630       531       524
nets cut by the stage                  1,120     1,113     910       903
shared nets with other wires           1,285     1,208     556       523
new nets                               647       640       541       534
old cells moved                        0         0         0         0
=====================================  ========  ========  ========  ========

Trials C and D (B with the global router's layer adjustment at 0.10 and 0.0) gave 1,166
and 1,226 shared nets with other wires, so the global router's room was not the cause. F is
the stage now. On the sign-off extraction of F's routed DEF, setup WNS was +16.65 ps and
hold WNS +6.31 ps, as before the change to the stage, and the timing ECO stage found nothing
to repair. The whole runs on it are recorded below.

Whole runs of the stage as it is (run ``release``)
--------------------------------------------------

The clean ``make signoff`` of commit d91f88c (``release``) built the frozen engine, ran
this stage on it and made both late-change configurations' whole runs::

   eco: 524 cells of the new cones
   eco: 126 cells removed
   eco: 84637 unchanged nets held during repair
   eco: 903 nets rerouted
   eco: 0 violations left
   eco: cells added 524, removed 126, resized 0
   timing_eco: nothing to repair, the routed database goes on unchanged

   signoff run --record signoff/dmt_engine_eco.toml
   PASS  frozen       6 of 6 items passed, 231 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dmt_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   signoff run --record signoff/dmt_tx_eco.toml
   SIGNOFF PASS dmt_tx_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The frozen check counted 524 cells added, 126 removed, 0 resized, 0 moved and 1,174 nets
rerouted; the last counts every net whose wires differ from the signed-off engine's, where
the stage's 903 are the nets it cut. Both of the change's goals that failed before
(cells_moved, nets_rerouted) pass, and ``signoff/pending`` is empty.

=====================================  =================  =================
figure (run ``release``)               signed off         after the change
=====================================  =================  =================
instances added / removed / resized    \-                 524 / 126 / 0
instances moved, nets rerouted         \-                 0, 1,174
engine setup WNS at SS (both modes)    +19.2 ps           +18.0 ps
engine hold WNS at FF (both modes)     +6.4 ps            +6.3 ps
top setup WNS at SS (both modes)       +4.5 ps            +4.5 ps
top hold WNS at FF (both modes)        +10.9 ps           +10.9 ps
flat setup WNS at SS, func and shift   +1.7 ps            +1.7 ps
flat hold WNS at FF, func and shift    +6.4 ps            +6.3 ps
engine IR, power                       0.330%, 58.87 mW   0.330%, 58.90 mW
=====================================  =================  =================

The engine's worst setup path moves onto the tail filter's partial sum, which the patch
changes (+18.0 ps); the flat setup WNS stays on the top's own paths.
