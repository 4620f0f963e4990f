Scan stitching: synchronizer stages and the snake direction
===========================================================

The review of the top's clock gates and chains left two findings on the stitcher open
(design review, Review of the top's clock gates and chains, findings 3 and 4). We measured
both on the release's layouts, fixed the stitcher, which serves both levels, and rebuilt
both levels in this machine's build folder, starting from copies of run ``release``'s
databases (``make dmt_engine-gds views THREADS=4``, then ``make dmt_tx-gds THREADS=4``).
Before is run ``release`` throughout, read from its build folder.

Synchronizer first stages
-------------------------

The old guard looked for a first stage by a D pin driven straight from a register of the
other clock. Every synchronizer has its reset gate in front of that pin, so the guard never
fired, and the chains took first stages wherever their place put them. Read from the
release's routed netlists, the fault was wider than chain 22: 5 of the top's 8 synchronizer
bits and all 9 of the engine's fed another flop's scan input. Two of the top's, as the
extended chain trace reports them on the release's top netlist read with the rebuilt
engine's (with the release's engine netlist it stops first at engine chains 5, 6 and 8)::

   dmt_tx chain 19: synchronizer stage \u_ring_node.u_command_receiver.u_toggle_sync.stage[0]$_DFF_P_
       drives \u_ring_node.u_command_receiver.seen$_DFF_P_, not ...u_toggle_sync.stage[1]$_DFF_P_
   dmt_tx chain 22: synchronizer stage \u_ring_node.u_status_sync.stage[0][1]$_DFF_P_
       drives \u_ring_node.mirror_lo[1]$_DFFE_PP_, not \u_ring_node.u_status_sync.stage[1][1]$_DFF_P_

The stitcher now finds the synchronizer flops by the wrapper's instance (``u_*_sync``) and
its ``stage`` register, and puts each bit's stages on its chain as one unit, in order, at
the first stage's place. A guard then checks every chain and stops the placement stage if
any first stage is followed by anything but the rest of its own stages. It found 8 bits (17
flops) at the top and 9 bits (19 flops) in the engine. The engine's chains therefore
changed too, and the engine was rebuilt before the top.

The guard was tried with ``SCAN_GUARD_TRIAL=22``, a switch that the flow never sets,
which swaps the first two stages of the first synchronizer on chain 22. The placement
stage, rerun in a scratch folder from the rebuilt top's power grid checkpoint, stopped
with::

   scan_stitch: trial on chain 22, u_ring_node.u_status_sync.stage\[0\]\[2\]$_DFF_P_ after its second stage
   scan_stitch: chain 22: first stage u_ring_node.u_status_sync.stage\[0\]\[2\]$_DFF_P_ drives
       u_ring_node.u_status_sync.stage\[0\]\[1\]$_DFF_P_, not its own stages in order

exited with an error and wrote no placed database. The tools' log excerpts keep the lines.
An earlier trial of the same switch, from the release's checkpoint, stopped the same way on
``stage[0][1]``.

The chain trace that the scan shift check runs now fails where a synchronizer stage other
than the last feeds anything but its own next stage. On the release's netlists it failed
engine chains 5, 6 and 8 and top chains 19 and 22, as above; it reports the first fault of
each chain only. Both rebuilt netlists pass it.

Snake direction
---------------

Within a clock gate's branch the top's chains snake through stripes 4.32 um tall. The
direction came from the stripe number, so where a branch had an empty stripe the next two
stripes ran the same way and the chain crossed the branch back. It now turns at every
stripe that holds flops. The stitcher's log gives each chain's flop-to-flop wire (centre to
centre, Manhattan) and its returns, a return being a step into a stripe that runs the same
way as the one before. The placement stage rerun from the release's power grid checkpoint
wrote the release's placed DEF again, so the three columns below share one placement:

=============================  ==================  ==================  ==================
top chains 18 to 22            release             stages together     both fixes
=============================  ==================  ==================  ==================
flop-to-flop wire              46,120 um           46,122 um           45,310 um
returns                        8, 1,465 um         8, 1,465 um         0
=============================  ==================  ==================  ==================

The review counted 33 returns and 7.0 mm; this count gives 8 and 1.47 mm on the same
46.1 mm, and we did not find which measure the review used. The engine's chains have no
stripes: 99,487 um before and 99,448 um with the stages together, on the same placement.

Rebuilt levels
--------------

The engine's first rebuild failed its own finish check::

   finish: shift hold with the pin skew range ... fast -3.7 ps at u_coef_stage.staged[18]$_DFF_P_/D
   Error: finish: shift hold short with the pin skew range: fast -3.7

The timing ECO had timed shift hold without the engine's pin skew range and found nothing
to mend. It now reads the range as the clock tree and global route stages do, and the
second rebuild put 4 delay cells on the short endpoints and finished with the check at
+2.2 ps at FF. The top took the new engine views and so was rebuilt from its floorplan,
with a new global placement.

=====================================================  ============  ============
figure                                                 release       rebuilt
=====================================================  ============  ============
top chain wire, flop to flop                           46,120 um     43,285 um
top chain returns                                      8, 1,465 um   0
engine chain wire, flop to flop                        99,487 um     99,448 um
first stages feeding another flop (top, engine)        5, 9          0, 0
top hold buffers                                       7,821         6,529
of them on scan inputs                                 2,165         1,523
engine hold buffers                                    3,434         4,018
of them on scan inputs                                 2,077         2,564
top setup at SS, flow's last timing                    +2.06 ps      +54.98 ps
top hold at FF, flow's last timing                     +10.90 ps     +7.50 ps
top setup at SS, sign-off slack (both modes)           +4.5 ps       +64.9 ps
top hold at FF, sign-off slack (both modes)            +10.9 ps      +7.5 ps
engine setup at SS, flow's last timing                 +16.67 ps     +3.01 ps
engine hold at FF, flow's last timing                  +6.36 ps      +3.80 ps
engine setup at SS, sign-off slack (both modes)        +19.2 ps      +3.5 ps
engine hold at FF, sign-off slack (both modes)         +6.4 ps       +3.8 ps
=====================================================  ============  ============

Hold buffers are counted by ``make hold-buffers`` (the engine's with the same script and the
SRAMs' LEF). The sign-off slack figures after are from::

   signoff run signoff/dmt_tx.toml --only slack -j 4 --out build/signoff/slack_tx
   PASS  slack        42 of 42 items passed, 298 s
   figures: period_ns=0.7407 setup_slack_ns=0.064871 hold_slack_ns=0.007531

   signoff run signoff/dmt_engine.toml --only slack -j 4 --out build/signoff/slack_engine
   PASS  slack        39 of 39 items passed, 590 s
   figures: period_ns=0.7407 setup_slack_ns=0.003508 hold_slack_ns=0.003784

The top's worst setup is bs_data[83] into the splitter and its worst hold a word_data flop
into a bank word, a D pin. The engine's worst setup is a ring table write into
``u_tables.g_ram[1]``, which is a crossing held to one main period (release: +24.2 ps on
it), and its worst hold is a D pin in the transform's step lanes.

The fixes reorder only parts of the chains, but every stage after placement reran on them,
and the top on a new global placement, so the timing and the buffer counts differ as from
one build to another and not by the fix alone. The engine lost 15.7 ps of setup margin at
sign-off and 2.6 ps of hold, and has 487 more hold buffers on scan inputs. The top gained
60.4 ps of setup, lost 3.4 ps of hold and has 642 fewer.

Checks
------

Each on the rebuilt levels, and each passed:

=================================================================  ===========================
command (output folder)                                            result
=================================================================  ===========================
``make check-scan VT_STAGE=final`` (``build/checks/scan``)         engine 9 chains, top 23
                                                                   chains, PASS; every chain
                                                                   128 of 128 bits out after
                                                                   exactly its length
``make dmt_tx-check dmt_engine-check``                             all targets met at both
                                                                   levels, top chains 3,053 to
                                                                   3,058 flops
``signoff run signoff/dmt_tx.toml --only crossings -j 4``          9 of 9 passed
(``build/signoff/crossings_tx``)
``signoff run signoff/dmt_engine.toml --only crossings -j 4``      9 of 9 passed
(``build/signoff/crossings_engine``)
``make feed-points``                                               both committed sets match
                                                                   the layouts
``make flat-timing`` (``build/checks/flat``)                       PASS, flat setup +3.0 ps at
                                                                   SS and hold +3.8 ps at FF
                                                                   in both modes; block clock
                                                                   insertion at most 551.0 ps,
                                                                   skew 57.2 ps at SS
``make dmt_engine-equivalence dmt_tx-equivalence``                 EQUIVALENT, both levels
``make checks VT_STAGE=final``                                     xprop and latency PASS (on
                                                                   the RTL, unchanged); SLVT
                                                                   14.8% engine, 11.3% top
=================================================================  ===========================

Against run ``release``, flat setup went from +1.7 to +3.0 ps, flat hold from +6.4 to
+3.8 ps (the engine's own worst hold), block insertion from 526.2 to 551.0 ps and skew from
53.4 to 57.2 ps, and the engine's SLVT share from 8.5% to 14.8%, all within their limits.

The crossings check does not settle either finding. Its runs note that "mode shift only
shifts scan chains, and was not searched", and it does not judge scan paths, so the
release's chains passed it too. What shows that no chain passes a first stage to another
flop, or ends on one, is the stitcher's guard in each placement stage and the chain trace
in the scan shift check, which read the same instance names.

Whole sign-off run of the rebuilt engine
----------------------------------------

With time left, the rebuilt engine went through one whole run, without ``--record`` (31
minutes on 4 cores)::

   signoff run signoff/dmt_engine.toml -j 4 --out build/signoff/dmt_engine

   PASS  lvs          7 of 7 items passed, 254 s
   PASS  slack        39 of 39 items passed, 977 s
   PASS  ir           2 of 2 items passed, 1507 s
   PASS  drc          3 of 3 items passed, 1660 s
   PASS  mutants      2 of 2 items passed, 1879 s
   FAIL  record       14 of 15 items passed, 0 s
         fail setup_slack_ns: 0.003508, recorded as 0.019173 (within 0.0148)
   SIGNOFF FAIL dmt_engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed, crossings, equivalence and gatesim among them, and
mutants left the release's survivors (1, 8, 92, 94, 109). The record check holds the main
figures within 2% of the period of release 1.0's, and the rebuild lost 15.7 ps of setup
margin against a tolerance of 14.8 ps. The miss stands in ``signoff/pending`` with its
figure. Either the margin is won back in a rebuild, or a new record is written for the
release that takes these layouts. The top's sign-off setup slack moved by +60.4 ps and the
late change's engine's by about -15 ps, so their record checks are expected to fail the
same way; neither whole run was made. The release build of these scripts (run
``release-1.0.1``) then wrote a new record with ``--record``, and the row was taken out of
``signoff/pending``.

Late change on the rebuilt engine
---------------------------------

The late change's ECO starts from the engine's routed database, so it was made again on
the rebuilt engine (``make dmt_engine-eco dmt_tx-eco-gds THREADS=4``, 11 minutes)::

   eco_cone: 90 changed registers, 9 added, 516 gates, 338 nets from the database
   eco: 907 nets rerouted
   eco: 0 violations left
   eco: cells added 527, removed 127, resized 0
   timing_eco: nothing to repair, the routed database goes on unchanged

The release's ECO added 524 and removed 126 (run ``release``), and the change's goal allows
660 added. The patched engine's flow timing reads +3.01 ps setup at SS and +3.80 ps hold at
FF, as the rebuilt engine's. ``make dmt_engine-eco-equivalence`` gave EQUIVALENT, and flat
timing with the patched engine (``make flat-timing`` with the late change's engine,
``build/checks/flat_eco``) passed with the same figures as above.

Not run
-------

* The whole sign-off of the top and of both late-change configurations. At the top only
  slack and crossings ran, so its lvs, drc, ir, routing, clocks, electrical and the rest
  are unchecked for the rebuilt layout.
* The late change's sign-off configurations, whose frozen and goals checks count the
  cells added, removed, resized and moved and the nets rerouted against the signed-off
  engine; the figures above are the ECO stage's own.
* The hand-off views and the picture of the rebuilt top.
