Release: one make signoff from a clean checkout, and the release runs
=====================================================================

This is release 1.0's record, of commit d91f88c. Release 1.0.1 was built and signed off in
run ``release-1.0.1-rebuild`` (``runs/release-1.0.1-rebuild.rst``), from commit 921653b,
with the same command; that record gives its whole runs and project checks, and the README
its figures. Its release runs and hand-off views are in run ``release-1.0.1-repeat``
(``runs/release-1.0.1-repeat.rst``), the same commit built again on another machine.

A clean clone of commit d91f88c with an empty build folder, on this machine's 15 cores with
nothing else running::

   make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record

It built both levels from RTL to GDS, the engine's views, the late change's engine and the
top streamed with it in 22 minutes, then made the whole sign-off runs one at a time and the
project's own checks. Every figure below is from this run unless it names another.

Engine
------

::

   signoff run --record signoff/dmt_engine.toml

   PASS  crossings    9 of 9 items passed, 220 s
   PASS  lvs          7 of 7 items passed, 248 s
   PASS  slack        39 of 39 items passed, 362 s
   PASS  drc          3 of 3 items passed, 449 s
         note: the deck ran on 52 of the die's 256 windows; --seed draws others
         note: 75072 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 482 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS dmt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +19.2 ps at SS (lnk_valid into the link receiver) and hold +6.4 ps at FF (a scan
input in the transform's delay lines), the same in both modes; IR 0.330% VDD (2.31 mV) and
0.318% VSS; 58.87 mW on the workload; port-register skew 13.0 ps on clk at SS. The figures
equal those of run ``closure``, made step by step from the same layout scripts. Mutants
left the survivors of earlier runs (1, 8, 92, 94, 109).

Top
---

::

   signoff run --record signoff/dmt_tx.toml

   PASS  slack        42 of 42 items passed, 621 s
   PASS  lvs          7 of 7 items passed, 897 s
   PASS  clocks       13 of 13 items passed, 886 s
   PASS  ir           2 of 2 items passed, 1261 s
         note: static, with ideal supplies: VDD at the 1230 points of power.sources; VSS at the 1364 points of power.sources
   PASS  routing      6 of 6 items passed, 1298 s
   PASS  drc          3 of 3 items passed, 2157 s
         note: the deck ran on 469 of the die's 2345 windows; --seed draws others
         note: 1298402 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dmt_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +4.5 ps at SS (bs_data[125] into the splitter) and hold +10.9 ps at FF (a scan input
between two splitter words), the same in both modes; IR 0.805% VDD (5.64 mV) and 0.849% VSS
(5.94 mV); 484.6 mW with the engines' own runs; port-register skew 16.2 ps on clk at SS.
Run ``closure`` read hold +6.3 ps at the top, from a build made step by step in this
machine's build folder; the old whole run of the reassembled top (run ``eco``) read the
same +10.9 ps as this one. The cause of the 4.6 ps was not traced.

Late change, engine
-------------------

::

   signoff run --record signoff/dmt_engine_eco.toml

   PASS  frozen       6 of 6 items passed, 231 s
         note: clock_tree: frozen.except allows 9 changes
   PASS  slack        39 of 39 items passed, 389 s
   PASS  drc          3 of 3 items passed, 563 s
   PASS  ir           2 of 2 items passed, 787 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dmt_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures: 524 cells added, 126 removed, 0 resized, 0 moved and 1,174 nets
rerouted, against the goals of 660, 0, 0 and 1,300. The stage's own log counted 903 nets
cut and rerouted; the frozen check counts every net whose wires differ from the signed-off
engine's. Setup +18.0 ps at SS (now on the tail filter's partial sum, which the patch
changes) and hold +6.3 ps at FF, both modes; IR 0.330%, 58.90 mW. The timing ECO stage
found no endpoint within 2 ps of a miss and left the database unchanged.

Late change, reassembled top
----------------------------

::

   signoff run --record signoff/dmt_tx_eco.toml

   PASS  slack        42 of 42 items passed, 714 s
   PASS  lvs          7 of 7 items passed, 989 s
   PASS  ir           2 of 2 items passed, 1166 s
   PASS  routing      6 of 6 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 2232 s
         note: the deck ran on 469 of the die's 2345 windows; --seed draws others
         note: 1298587 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS dmt_tx_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's own layout is the signed-off one, streamed with the patched engine's GDS and timed
on its views: setup +4.5 ps and hold +10.9 ps, IR 0.805% VDD and 0.849% VSS, 484.8 mW.

Project checks
--------------

The same ``make signoff`` then ran the project's own checks, each passing::

   dmt_engine: all targets met                      (floorplan and scan targets)
   dmt_tx: all targets met
   xprop dmt_engine: PASS                           (no unknown control output in 400 cycles)
   xprop dmt_tx: PASS
   latency: PASS                                    (4 cycles, samples and tail, all eight)
   vt_share: PASS                                   (SLVT 8.5% engine, 11.0% top)
   scan dmt_engine: PASS                            (9 chains)
   scan dmt_tx: PASS                                (23 chains)
   flat_timing: PASS                                (signed-off engine)
   flat_timing: PASS                                (late change's engine)
   SRAM IR PASS: 40 SRAMs on 2 rails, worst VSS 7.985 mV (1.141%) at u_engine_lo1 u_reorder_bank0.u_regfile, limit 14.00 mV
   equivalence: dmt_engine, dmt_engine patched, dmt_tx   (each EQUIVALENT)
   signoff: 0 of 11 steps failed

Flat timing, both levels flat and the top alone on the engine's views, each mode at SS and
FF:

=====  ======  =====  ========  ===========  =========================
mode   corner  check  clock     flat (ps)    flat, late change's engine
=====  ======  =====  ========  ===========  =========================
func   SS      setup  clk       +1.7         +1.7
func   SS      hold   clk       +17.0        +17.2
func   FF      setup  clk       +168.6       +168.6
func   FF      hold   clk       +6.4         +6.3
func   SS      setup  ring_clk  +1079.9      +1079.9
func   FF      hold   ring_clk  +17.4        +17.4
shift  SS      setup  scan_clk  +2608.3      +2608.3
shift  SS      hold   scan_clk  +17.0        +17.2
shift  FF      setup  scan_clk  +3283.8      +3283.8
shift  FF      hold   scan_clk  +6.4         +6.3
=====  ======  =====  ========  ===========  =========================

No endpoint fails in any mode at either corner. Setup at SS lies on the top's own paths and
equals the top's own timing. Flat hold at FF (+6.36 ps) equals the engine's own worst hold in
its whole run, and is 4.5 ps below the top's own +10.9 ps; of the paths through the engines'
pins, the least flat hold slack at FF is +25.6 ps (lo1's smp_data[2] into the overlap-add).

Clock insertion into the block's registers at SS: 472.8 to 526.2 ps, mean 497.6 ps, skew
53.4 ps (at FF 306.0 to 350.2 ps, skew 44.2 ps); inside the engines at most 253.7 ps with a
skew of 27.7 ps. With the late change's engine the block's maximum is 526.3 ps and the rest
the same.

The whole make signoff took 2 hours 5 minutes (14:29 to 16:35 on the machine's clock).

Release runs
------------

Then ``signoff run --release`` on each configuration, one at a time on the same build, which
applies the release bars and compares the figures with the record above:

::

   signoff run --release signoff/dmt_engine.toml
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dmt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run --release signoff/dmt_tx.toml
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmt_tx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run --release signoff/dmt_engine_eco.toml
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dmt_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run --release signoff/dmt_tx_eco.toml
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmt_tx_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each release run read the same figures as its record (record: every figure within its
tolerance of runs/signoff.csv) and had nothing open. The four took 13, 39, 17 and 38 minutes
(16:37 to 18:23).

Hand-off
--------

``make handoff`` on the same build then copied 15 files into ``build/handoff/`` in 2 s
without rebuilding anything, and ``sha256sum -c MANIFEST`` read every file as OK: both GDS,
the patched engine's LEF, its Liberty at slow, typical and fast, both netlists and SPEF, the
SDC of both levels in both modes, and the integration notes.
