Power and IR at the lane's steady traffic
=========================================

Release 1.0 took the power behind its IR checks from bench runs that were mostly
configuration and idle time. The engine's power run (``+test=typical``, 17.8 us) held
lnk_valid high 1.25% of the time, and the top's (``+test=workload``, 9.4 us) held bs_valid
high 17.9% and dac_valid 12.1%, with its throughput window of 24 rounds taking 7% of the run.
An engine's 58.87 mW was therefore mostly its SRAMs and its clock and flops, with 0.64 mW
in combinational cells, and the drops of run ``release`` held for a lane that is mostly
idle. We reran power and IR at both levels on runs that are the lane at typical loading in
steady state, on the layouts of run ``release``.

Steady workload runs
--------------------

Each bench has a run ``+test=steady_workload``, named in its sign-off configuration as the
power run. Power is counted only between the run's ``power_start_ns`` and ``power_end_ns``
figures, whole frames at the engine and whole rounds at the top, in which every stage is
busy.

* Engine: the top's low subband table (750 bits a symbol, the set that repeats most fields
  from one entry to the next) is written with TAB_DATA0 and TAB_DATA1 sent only where they
  change, in 287 ring frames. Then 1,000 symbols of the top's 16 low-subband payloads go
  one a frame, each queued at the start of the frame before its own, 24 beats back to back
  and 12 cycles idle, as the splitter feeds one engine of four. Every sample and tail is
  checked against the model's vectors.
* Top: configuration as in ``+test=workload``, then the start command, and only then the
  encoder, which offers two words every three cycles. That is 2 x 750 bits every 9 cycles,
  so the lane runs at 225 Gb/s with no backlog behind the splitter. 1,000 rounds are
  checked, and the run prints the throughput figures over them.

Both runs were seen to fail on a bad input: with one table entry left unwritten the engine's
run failed on the samples of the first symbol, and with the encoder at 0.66 words a cycle
the top's run underran and failed on the DAC lanes.

========================================  ==================  ==================
figure                                    engine              top
========================================  ==================  ==================
run length                                32,816 ns           35,536 ns
steady window (power counted)             6,174 to 32,601 ns  8,240 to 34,880 ns
steady share of the run                   80.5%               75.0%
link valid in the window                  66.67%              66.67%, all eight
link ready in the window                  100%                100%, all eight
bs_valid / words taken in the window      \-                  66.67% / 66.67%
dac_valid in the window                   \-                  100%
symbols in the window                     992, one a frame    4,000, four a round
========================================  ==================  ==================

The engine's lnk_valid and the top's bs_valid and dac_valid were counted by the benches and
agree with the power runs' activity, which also gives the link valid and ready of each
engine inside the top. The top's configuration takes 7.0 us, most of it the 128 table
entries at two ring frames each, which is what the ring allows. In the top's sign-off run
below, its new run took 6.5 s and all twelve runs of its bench 22.4 s, against the bench's
40 s; the engine's new run took 0.4 s and its eleven 2.5 s. The top's run gives
``symbol_cycles`` 9.0 and ``raw_gbps`` 225.0 over its 1,000 rounds (24,000 words in 36,000
cycles), and ``+test=workload`` still gives 9.0 and 225.0 over its 24.

Power by class
--------------

From the sign-off's power figures, at TT with the 2 mW estimate added to each SRAM, so
these are estimates. SRAM is the macros' power, of which 10 mW an engine is the estimate.
At the top it is the eight engines at their own run's power, taken from that run at the
release and given as ``macro_mw`` in the steady run (see Runs).

=====================  ===========  ===========  ===========  ===========
class (mW)             engine,      engine,      top,         top,
                       release      steady       release      steady
=====================  ===========  ===========  ===========  ===========
SRAM                   39.73        39.86        470.96       864.08
clock tree             5.91         8.15         4.38         4.57
flops                  12.59        33.14        7.15         12.86
combinational          0.64         26.86        2.09         15.48
total                  58.87        108.01       484.58       897.00
of it leakage          0.78         0.74         0.11         0.09
power window           17,786 ns    26,427 ns    9,376 ns     26,640 ns
=====================  ===========  ===========  ===========  ===========

The SRAMs' Liberty power hardly depends on the traffic. By instance (``power/instances.tsv``
of each run, the SRAMs' estimate left out) the transform takes most of the rise, from 8.1
to 42.2 mW, then the back end with the stitching filter from 2.8 to 8.7 mW and the front
end with the mapper and pre-emphasis from 1.8 to 4.1 mW. The typical run left them idle for
all but its 10 symbols.

IR
--

=========================================  ==================  ==================
drop (limit)                               release             steady
=========================================  ==================  ==================
engine VDD (0.5%)                          0.330%, 2.31 mV     0.338%, 2.36 mV
engine VSS (0.5%)                          0.318%, 2.23 mV     0.374%, 2.62 mV
top VDD (1.5%)                             0.805%, 5.64 mV     1.480%, 10.4 mV
top VSS (1.5%)                             0.849%, 5.94 mV     **1.510%, 10.6 mV**
worst SRAM, both levels (2%)               1.141%, 7.99 mV     1.829%, 12.81 mV
=========================================  ==================  ==================

The engine's worst points moved from the SRAMs to the transform's clock buffers::

   drop/VDD 0.33757 % (at most 0.5), 2.36 mV at clkbuf_0_u_transform_u_lanes_g_stage_3__u_stage_g_lane_3__u_delay__033_ (125.712, 29.43)
   drop/VSS 0.37443 % (at most 0.5), 2.62 mV at clkbuf_leaf_5_u_transform_u_lanes_g_stage_0__u_stage_g_lane_1__u_delay__0481_ (110.862, 64.8)

The engine's check is fed at the top's 1,000 M6 crossings a rail, so its drop stays local
and rose little with the current.

The top misses its share on VSS, and VDD passes by 0.02 points::

   PASS  power        4 of 4 items passed, 290 s
         note: activity is counted from 8239.5 to 34879.5 ns of the run's 35535.9
   FAIL  ir           1 of 2 items passed, 871 s
         fail drop/VSS: 1.5104 % (at most 1.5), 10.6 mV at u_engine_lo1 (257.767, 250.56)
   drop/VDD 1.48 % (at most 1.5), 10.4 mV at u_engine_lo2 (421.151, 250.56)

Both worst points are the nodes at which the check draws an engine's whole current, on
the middle row of its M5 pins (y = 250.56 in the north row). The grid and the feed points
are those of run ``release``, where the same points read 5.94 and 5.64 mV with the engines
at 58.87 mW. The drop grew by 1.78 and 1.84 times for engines 1.83 times as hungry, so it
is the engines' current in the same grid and not a new hot spot. Around lo1 the ir output
shows the largest segment currents on M6 (4.0 mA), M5 (3.6 mA at the pair over the middle
row), M9 (3.5 mA, into the VSS feed row at y = 242.46 on the strap at x = 316.36) and M8
(3.0 mA). The nearest VSS feed rows lie 8.1 um below the middle row and 24.3 um above it.

The IR at each SRAM still passes, with the worst rail at 12.81 mV (1.829%) against 14 mV::

   SRAM IR PASS: 40 SRAMs on 2 rails, worst VSS 12.806 mV (1.829%) at u_engine_lo1 u_reorder_bank0.u_regfile, limit 14.00 mV

Of that, 2.23 mV is the engine's own drop at the SRAM (2.23 mV in run ``release`` too,
since the SRAMs draw the same power) and 10.57 mV the top's at lo1's pins.

Grid fix
--------

We derived the fix as the specification's Top grid section derives the grid. One engine
now draws 108.0 mW, 154 mA a rail, 1.84 times the 84 mA of that derivation, so its hand sum
scales as follows:

==================================  ==========  ==========
path                                at 84 mA    at 154 mA
==================================  ==========  ==========
M5 pins, middle row to the M6 pair  1.3 mV      2.4 mV
V5 at those crossings               0.9 mV      1.7 mV
M6 pair to the M7 straps            0.7 mV      1.3 mV
V6                                  0.3 mV      0.6 mV
M7, M6 pair to M8 pair              1.1 mV      2.0 mV
V7 and V8                           0.4 mV      0.7 mV
M8 to the M9 straps                 0.6 mV      1.1 mV
M9 to the feed rows                 3.0 mV      5.5 mV
total by hand                       8.3 mV      15.2 mV
sign-off ir                         5.9 mV      10.6 mV
==================================  ==========  ==========

The terms that need no signal track are those of M8 and M9, which carry only supply. The
first proposal, M9 straps 2.4 um wide with VDD and VSS still 2.7 um apart, can't be built:
the technology LEF asks 1 um between M8 or M9 wires over 1 um wide on a long parallel run,
and the kit's deck allows M8 and M9 at most 2 um wide (M9.W.5). As a trial only, the 247 M9
straps of a copy of the routed DEF were widened to 2.4 um, which read 1.25% and 1.26%
(run ``tx_m9_trial``) and showed that the M8 and M9 terms carry most of the margin.

The grid as built keeps VDD and VSS 2.7 um apart on both layers and makes them as wide as
the 1 um spacing allows:

* M9 straps 1.7 um wide in place of 1.6, on the same centre lines, so the feed points don't
  move.
* M8 as a full mesh like M9, 1.7 um straps with VDD and VSS 2.7 um apart, 5.4 um a net, in
  place of one 1.6 um pair every 10.8 um. One VDD and VSS pair still straddles each engine's
  middle row, and every M7 strap now meets an M8 strap of its net every 5.4 um.

The top was laid out again from its grid stage with the release's engine (placement and
routing are unchanged in kind, since M8 and M9 hold no signals), and its power and ir were
run on the steady workload with the engines at 108.01 mW (run ``grid``,
``signoff run ... --only power,ir``)::

   drop/VDD 0.95214 % (at most 1.5), 6.66 mV at u_engine_hi2 (421.151, 88.56)
   drop/VSS 1.0606 % (at most 1.5), 7.42 mV at u_engine_lo0 (96.199, 250.56)

That run's strap offsets were 0.05 um off the committed ones (M9 centres 0.05 um west),
which moved its feed points by the same amount; the committed script keeps the M9 centre
lines and the feed points of release 1.0. The whole layout, the feed point check, drc and
lvs of the new grid are judged in the release build.

Runs
----

Layouts copied from the release build (``build_rel``: ``dmt_engine`` and ``dmt_tx`` with
the engine's views) into this build folder with ``cp -a``. Commands, from the project's
root:

::

   signoff run signoff/dmt_engine.toml -j 3 --only design,bench --out build/signoff/bench_engine
   signoff run signoff/dmt_tx.toml -j 2 --only design,bench --out build/signoff/bench_tx
   signoff run signoff/dmt_engine.toml -j 3 --only bench,power,ir --out build/signoff/engine_bench_power_ir
   signoff run signoff/dmt_engine.toml -j 3
   signoff run build/power/dmt_tx.toml -j 3 --only bench,power,ir --out build/signoff/dmt_tx
   python3 scripts/sram_ir.py build/signoff/dmt_engine build/signoff/dmt_tx
   signoff run build/power/dmt_tx_m9.toml -j 3 --only power,ir --out build/signoff/tx_m9_trial
   python3 scripts/sram_ir.py build/signoff/dmt_engine build/signoff/tx_m9_trial

The top's run takes each engine's power from the engine's whole run in
``build/signoff/dmt_engine/report.json``, and only from one that passed. A first top run
after the engine's ``--only bench,power,ir`` run (verdict PARTIAL) noted that "the power of
dmt_engine is only what Liberty and power.macro_mw state", counted the engines at 0 mW and
the block at 32.9 mW, and was stopped in ir. The engine's whole run then passed 28 checks
and failed only ``record``, because runs/signoff.csv still holds release 1.0's figures::

   PASS  power        4 of 4 items passed, 1577 s
         note: activity is counted from 6174.2 to 32601.1 ns of the run's 32816.4
   PASS  ir           2 of 2 items passed, 1857 s
   FAIL  record       13 of 15 items passed, 0 s
         fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_power_end_ns, bench_power_start_ns
         fail power_mw: 108.01, recorded as 58.87 (within 1.18)
   SIGNOFF FAIL dmt_engine (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its power and IR equal those of the ``--only`` run, and slack, mutants (the same five
survivors), gatesim and coverage pass with the new run among the bench's. A whole engine
run made with ``--record``, as ``make signoff`` makes it for a release, writes the new
figures. To count the engines without that, the top's run used a copy of its
configuration under the build folder that adds ``macro_mw.dmt_engine = 108.01``, the
engine's figure, to ``[power]``. The trial's configuration is a copy of that one with
``files.def`` on the widened DEF. Neither is committed.

What was not run
----------------

* The late-change configurations were not rerun for power or IR. Their benches pass with
  the new runs (``--only design,bench``). The late change's engine bench and both top
  benches now have twelve runs, the most that a bench may have.
* The whole top run, the project's flat timing and the other ``make signoff`` steps were
  not rerun: the layouts are those of run ``release``, unchanged.
