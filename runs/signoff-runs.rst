Whole sign-off of both levels, flat timing and IR at the SRAMs
==============================================================

Both levels as rebuilt in run `top-route`, with the engine's IR check fed at the top's M6
crossings (``signoff/dmt_engine.feed.toml``, 560 points a rail).

Engine
------

::

   signoff run signoff/dmt_engine.toml --record

   PASS  crossings    9 of 9 items passed, 480 s
   PASS  slack        39 of 39 items passed, 762 s
   PASS  drc          3 of 3 items passed, 891 s
   PASS  mutants      2 of 2 items passed, 935 s
   PASS  ir           2 of 2 items passed, 1121 s
         note: static, with ideal supplies: VDD at the 560 points of power.sources; VSS at the 560 points of power.sources
   figures: synth_cells=71483 die_area_um2=22796 core_area_um2=21510 cell_area_um2=13138 wire_length_um=4.3294e+05
            power_mw=58.809 period_ns=0.7407 setup_slack_ns=0.027111 hold_slack_ns=0.005999
   SIGNOFF PASS dmt_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures went into ``runs/signoff.csv``. IR read 0.440% on VDD (3.08 mV at
u_reorder_bank1.u_regfile) and 0.348% on VSS, within the engine's 0.5%. Setup at SS is
+27.1 ps and hold at FF +6.0 ps. Clock slew is at most 42.5 ps and port-register skew at most
13.4 ps at SS.

Mutants caught 28 of 30 and 17 of 20. Two survivors are new since the reset synchronizer's
bypass became a cell: test_mode stuck at 0 at the bypass (top run) and ``~test_mode`` stuck at
0 behind it (engine run). No bench run drove test_mode to 1, so both benches got a
test_mode_reset run. The other survivors are those of earlier runs.

Notes from the run: DRC ran the deck on 52 of the die's 256 windows, with 73,401 markers in 10
rules that stock blocks also break (not judged); LVS traced metal and vias to the cells' pins
with the SRAMs as black boxes; 1,228 of 53,666 compare points in the rtl check rest on 20,000
random cycles; power and IR use the 2 mW estimate for each SRAM.

The engine's bench gained its test_mode_reset run after this whole run. With it,
``signoff run signoff/dmt_engine.toml --only bench,gatesim,mutants`` passed bench (14 of 14),
gatesim (20 of 20) and mutants, with the same survivors as above. The survivor with
``~test_mode`` stuck at 0 leaves ``rst_sync_n = bypass | stage[1]`` in test mode. Since the
stage flops are cleared asynchronously by the same pin, stage[1] is 0 whenever the pin is low
and rises only after the bypass has, so that mutant behaves exactly as the design does and no
bench can catch it. The top's own survivor, test_mode stuck at 0 at the bypass cell, fails the
new top run.

Top
---

After the first run recorded in `top-route`, the top went through four more runs of the whole
sign-off. The first was stopped once crossings had found the running
level formed by logic ahead of the ring node's synchronizer (the logic joins two scheduler
registers and can glitch); the RTL now registers it. The second was stopped in drc after it
had failed electrical (scan_clk met its clock mux straight from the pin), slack (hold at FF
0.3 ps short on two paths from an engine's smp_sof), lvs (one short, below) and ir; the top was
rebuilt with a buffer at scan_clk's pin and setup and hold repaired to 10 and 15 ps. The third
found the engine's GDS rewritten by a rebuild of identical content but a new time stamp, so it
no longer matched the engine's judged run and the engines counted with no power; it was
stopped, the judged GDS was put back and the top streamed again. The last run went through:

::

   signoff run signoff/dmt_tx.toml --record

   PASS  crossings    9 of 9 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 700 s
   OPEN  slack        40 of 42 items passed, 704 s
         fail hold/func/FF: -0.000291 ns (at least 0), u_engine_hi1/smp_data[53] to g_overlap[5].u_overlap_add.capture_data[53]$_DFF_P_/D
         fail hold/shift/FF: -0.000291 ns (at least 0), the same path
   FAIL  lvs          6 of 7 items passed, 1072 s
         fail shorts: 1 shorts: VDD to VSS to _0023_ to _0058_ (the database has no metal on M4 at 3.510 171.690 um)
   OPEN  ir           0 of 2 items passed, 1388 s
         fail drop/VDD: 2.266 % (at most 1.5), 15.9 mV at u_engine_lo0 (97.887, 250.56)
         fail drop/VSS: 2.2429 % (at most 1.5), 15.7 mV at u_engine_lo1 (257.646, 250.56)
   PASS  routing      6 of 6 items passed, 1610 s
   FAIL  drc          3 of 9 items passed, 2723 s
         fail rule/M4.AUX.3: 6850 of 'M4 may not bend' at (381.24, 333.67) in dmt_tx ...
         fail rule/M4.S.1: 7896 ...   fail rule/M4.S.2: 836 ...   fail rule/M4.W.3: 578 ...
         fail rule/M5.AUX.3: 45863 ...
         fail rule/V6.S.1-2-3: 80371 of 'Min. spacing between V6 : 45nm' at (384.21, 337.23) in dmt_tx ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_symbol_cycles=9 bench_raw_gbps=225 synth_cells=24988 die_area_um2=2.2997e+05
            cell_area_um2=8561.2 power_mw=484.12 setup_slack_ns=0.007925 hold_slack_ns=-0.000291
   SIGNOFF FAIL dmt_tx (not signed off): 25 passed; failed: drc, lvs; open: ir, slack

The figures went into ``runs/signoff.csv``. The pending list now holds drc and lvs as well.

* drc: the markers start in the north strip, where the core grid's M2 to M7 via stacks meet
  the strips' rails. V6 there has pdngen's default cut pitch, which the deck's 45 nm V6
  spacing refuses, and the stacks' M3 to M6 landing pads bend and crowd (M4 and M5 rules). The
  engine's own grid stops at M5 and passed. The fix is the V6 cut pitch on that connection and
  a check of the pads; it needs the top's grid stage again.

* slack: one path, u_engine_hi1/smp_data[53] to g_overlap[5].u_overlap_add.capture_data[53],
  misses hold at FF by 0.29 ps in both modes, where the flow read +11.0 ps. One hold buffer
  on that net by a scripted change on the routed top is the fix. Listed in the pending list.
* lvs: one short joining VDD, VSS and two signal nets is reported at (3.510, 171.690) um on
  M4, the same point in two builds with different nets. The GDS there holds the M2 to M7 via
  stack of the M7 strap at x = 3.24 to 3.78 um on the rail at y = 171.72 um, beside the clock
  port buffers. The cause was not found. Listed in the pending list.
* ir: see the figures. The top's own cells read at most about 3.3 mV.

Flat timing and the clock tree caps
-----------------------------------

``make flat-timing`` on the last build:

===================  ==========  ============  ============
mode, corner, check  flat (ps)   failing ends  top alone
===================  ==========  ============  ============
func SS setup clk    +12.4       0             +0.9
func FF hold clk     +5.9        0             +6.0
func SS hold ring    +36.9       0             +72.6
shift SS hold        +3.9        0             +36.1
shift FF hold        -20.9       87            +6.0
===================  ==========  ============  ============

The 87 shift-mode ends are D pins of ring-to-main and main-to-ring paths inside the engines.
Each engine times them with its own two trees balanced, and the top reaches an engine's clk
and ring_clk pins up to about 15 ps apart after routing, in either order. scan_en is high in
that mode, so these D pins take nothing while shifting, but a capture cycle with scan_clk on
both trees would. The fix is hold margin on the engine's crossing paths for the top's pin skew.

Clock tree, clk at SS (flat): block-wide insertion min 500.7, mean 521.2, max 559.7 ps
(600.8 ps late), skew 59.6 ps at FF and 59.0 ps at SS; inside the engines at most 248.7 ps
and 29.1 ps. All within the caps of 650 and 120 ps, and 380 and 60 ps.

IR at each SRAM
---------------

``python3 scripts/sram_ir.py build/signoff/dmt_engine build/signoff/dmt_tx`` adds the engine's
drop at each SRAM to the top's drop at its engine::

   SRAM IR FAIL: 80 of 80 SRAM rails over the limit, worst VDD 18.941 mV (2.706%) at u_engine_lo0 u_reorder_bank1.u_regfile, limit 14.00 mV

The engine's part is at most 3.1 mV. The top's 15.9 mV is the open item above, so the fix is
the top's grid over the engines. The top's run gives one voltage row for each engine, so the
top's part is the same for all five SRAMs of an engine.
