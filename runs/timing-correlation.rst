Flow and sign-off timing, and the timing ECO stage
==================================================

The top's last whole sign-off (run `signoff-runs`) missed hold at FF by 0.29 ps on
``u_engine_hi1/smp_data[53]`` into ``g_overlap[5].u_overlap_add.capture_data[53]``, while the
flow's finish report gave +11.0 ps of hold. That +11.0 ps was the flow's worst hold over the
whole top, on a scan hop from ``u_splitter.g_link[2].u_link.spare_valid`` into the SI pin of
``g_bank[3].word[197]``, which the sign-off reads at +13.5 ps. The flow read the engine path
itself at +159.0 ps, and its worst setup at SS was -0.46 ps where the sign-off read +7.9 ps.

Cause
-----

We timed the signed-off database in sessions of our own. The first used the sign-off's own
method (OpenROAD, the same netlist, SDC, SPEF, Liberty files and derates), and it gave -0.291 ps
at FF and +7.925 ps at SS, as the sign-off does. We then changed one factor at a time towards
the flow's setup. Hold at FF on the engine path:

=====================================================================  ============  ========
session                                                                slack (ps)    change
=====================================================================  ============  ========
sign-off's method in OpenROAD                                          -0.291
the same in the layout tool, one corner                                -0.300        -0.01
libraries as the flow reads them, analysis type left unset             -0.300        0
the router's own extraction in place of the sign-off's                 +6.396        +6.70
the engine's slow view at the fast corner as well                      +159.013      +152.62
the flow's own session (two corners, both modes)                       +159.013      0
=====================================================================  ============  ========

* The flow read the engine's slow view at both corners. ``read_libraries`` added the level's
  ``ADDITIONAL_LIBS`` (``dmt_engine_slow.lib``) to each corner, so that the fast corner
  timed the engine's clock to output at 340.5 ps instead of 190.6 ps. No hold repair at FF
  ever saw the engine outputs.
* The router's extraction differs from the sign-off's. On the same wires it gives 7.5% more
  total capacitance but a third less coupling, and the capture clock of this path arrived
  8.5 ps earlier than in the sign-off's SPEF. The platform's via resistances were set in both
  sessions.
* Derates (5% early and late from the SDC, and no instance with only a typical view at the
  top), the 8 ps hold uncertainty, propagated clocks and CRPR were the same on both sides. The
  SPEF is one file for every corner on both sides, since ASAP7 has one set of rules.
* The engine's fast view itself reads the clock to output 1.6 ps later than flat timing on the
  sign-off's parasitics of both levels, which gives this path -1.92 ps flat. The views were
  written from the router's extraction of the engine. With the engine's final SPEF from the
  sign-off's extraction, the new views read the path at -1.88 ps, as flat timing does.

At SS on ``bs_data[72]``, the sign-off's +7.925 ps became +4.568 ps in the layout tool,
+0.942 ps on its extraction and -0.464 ps in the flow's session. The first step is the SDC
helper's reference register for the port budget, which the helper chooses in its own way in
each tool (mean 538.4 ps against 536.8 ps, reference late arrival 578.2 against 574.7 ps). The
last is the choice of a register nearest the mean at both corners at once. The extraction also
made register paths at SS 13 to 15 ps worse in the flow than at sign-off.

Fix
---

* ``flow/setup.tcl`` reads a level's own fast libraries at the fast corner
  (``ADDITIONAL_FAST_LIBS``, the engine's fast view for the top in ``flow/dmt_tx.mk``).
* ``flow/extract.tcl`` extracts the routed DEF and the final DEF in OpenROAD with the platform's
  via resistances, as the sign-off does. It reproduced the sign-off's SPEF of the top exactly.
  ``flow/route.tcl`` now writes ``route.def`` and leaves its timing to the next stage, and the
  last timing comes from ``flow/finish_timing.tcl`` on the final SPEF, with scan_en held as the
  SDC holds it.
* ``flow/timing_eco.tcl`` (``make dmt_tx-timing-eco``) runs between routing and fill. It reads
  the routed database on the sign-off's extraction, reports it as the route stage, and finds
  every endpoint of both modes below 2 ps at either corner. Setup misses go to
  ``repair_timing -setup``, and hold misses get BUFx2 delay cells in front of the endpoint by
  ``insert_buffer -load_pins``, at most four, while the endpoint keeps its setup margin. Only
  new and resized cells may move in legalization. The nets of every new, resized or moved cell
  lose their wires, and an incremental global route and ``detailed_route`` follow. With no
  miss the database goes on unchanged. ``finish.tcl`` reads its result (``timing_eco.odb``).
  The margins and the delay cell are each level's ``TIMING_ECO_SETTINGS``.

Results
-------

The new stage ran on the routed top of run `top-route` and found 11 hold endpoints below 2 ps
(the engine's views were rewritten from the new extraction, which brought the engine outputs
1.6 ps earlier)::

   timing_eco: 0 setup endpoints below 2.0 ps, 11 hold endpoints below 2.0 ps
   timing_eco: miss -1.88 ps at g_overlap[5].u_overlap_add.capture_data[53]$_DFF_P_/D
   timing_eco: g_overlap[5].u_overlap_add.capture_data[53]$_DFF_P_/D now 11.53 ps after 1 delay cells
   timing_eco: 11 delay cells added, 0 cells resized, 37 nets to route again
   timing_eco: 0 violations left

The stage took about 2 minutes with its extraction, and detailed routing 2 s of that. Run once more on
its own result, it found no endpoint below 2 ps and left the 70,860 components unchanged. On the
engine it found none, and the engine's final DEF was the same as before. The sign-off on the
result::

   signoff run signoff/dmt_tx.toml --only slack,routing --out build/signoff/timing_eco
   FAIL  slack        42 of 44 items passed
         fail pending/hold/func/FF: nothing fails under the pending row dmt_tx:slack:hold/func/FF: remove the row
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.007925 hold_slack_ns=0.002221

The two pending rows were then removed, and ``--only slack`` (``build/signoff/timing_eco_slack``)
passed 42 of 42 items.

Slack in ps, functional mode. Before is the signed-off database, where "fixed flow" is the new
finish timing on that same database with the sign-off's views. After is the same routed top
through the timing ECO, with the engine views of the fixed flow.

============================================  ======  ========  ======  ==========  ========  ======
path                                          corner  sign-off  flow    fixed flow  sign-off  flow
                                                      before    before  before      after     after
============================================  ======  ========  ======  ==========  ========  ======
hi1 smp_data[53] to g_overlap[5] capture      FF      -0.29     159.01  -0.30       10.56     10.57
hi1 smp_data[55] to g_overlap[5] capture      FF      1.16      145.12  1.17        11.80     11.81
lo0 smp_data[7] to g_overlap[0] capture       FF      1.44      144.15  1.41        10.99     11.00
hi1 smp_data[44] to g_overlap[5] capture      FF      2.17      146.96  2.20        11.70     11.73
bs_data[72] to u_splitter.word_data[72]       SS      7.93      -0.46   4.74        7.93      4.74
bs_sof to u_splitter.synced                   SS      22.30     13.15   18.66       22.30     18.66
g_overlap[1] sum_data[45] to g_slot[1]        SS      30.96     16.16   30.95       30.98     30.97
u_splitter link 2 beat[2] to lnk_data[0]      SS      34.21     21.18   34.16       34.21     34.16
worst hold at FF                                      -0.29     11.04   -0.30       2.22      2.29
worst setup at SS                                     7.93      -0.46   4.74        7.93      4.74
============================================  ======  ========  ======  ==========  ========  ======

Register paths now agree within 0.05 ps. Port paths read up to 3.6 ps worse in the flow, from
the SDC helper's reference register, which leaves the flow on the safe side for setup.

Rebuilt with the fixed flow
---------------------------

``make dmt_tx-finish`` then rebuilt both levels with the final scripts. The engine came out
identical to the signed-off one, and its timing ECO found nothing. The top's clock tree and
global route now repaired hold at FF against the engine's fast view, and its timing ECO found
no endpoint below 2 ps and left the routed top unchanged::

   timing_eco: 0 setup endpoints below 2.0 ps, 0 hold endpoints below 2.0 ps
   timing_eco: nothing to repair, the routed database goes on unchanged

   signoff run signoff/dmt_tx.toml --only slack,routing --out build/signoff/timing_eco_rebuilt
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   figures: setup_slack_ns=0.017184 hold_slack_ns=0.011236

The flow's finish report gave +17.15 ps of setup at SS and +11.30 ps of hold at FF. The four
engine paths above read +73.06, +58.53, +44.48 and +56.90 ps in the flow and +73.03, +58.50,
+44.48 and +56.84 ps at sign-off, and ``bs_data[72]`` read +55.24 ps against +55.30 ps.

Not run or not checked
----------------------

* The trial on the routed top of run `top-route` used ``make -o build/dmt_tx/route.odb``, and
  ``route.def`` was written from that database by ``read_db`` and ``write_def``. Its files
  are kept in ``build/dmt_tx_trial/``; ``build/dmt_tx/`` now holds the rebuilt top.
* The setup branch met no miss here. With a setup margin of 10 ps on the same top it found 19
  bit stream endpoints, inserted 10 buffers, resized 263 cells and routed 761 nets again with 0
  violations, but left some endpoints under that margin (RSZ-0062). That result was not
  extracted or signed off. The DRT-1231 retry never ran, and the form of that message is a
  guess.
* The run above used the stage's first file names. The final scripts, run by hand on the same
  routed top, wrote the same final DEF byte for byte and the same SPEF but for its date.
* Only slack and routing were run. GDS, LVS, DRC, antennas and flat timing were not run on the
  result.
