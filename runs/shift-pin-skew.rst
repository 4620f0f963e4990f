Shift-mode hold between an engine's two clock pins
==================================================

Flat timing of the signed-off build (run `signoff-runs`) missed shift-mode hold at FF by
20.9 ps on 87 D pins, all on paths from the ring tree to the main tree inside the engines.
In the shift mode scan_clk reaches an engine at both clk and ring_clk, and the engine times
its crossings with the two pins at the same instant. The top balanced the pins at SS alone
and on the placement estimate. The worst path shows what the engine never sees::

   u_engine_hi2/ring_clk pin, early, FF    173.5 ps
   u_engine_hi2/clk pin, late, FF          221.2 ps
   slack                                   -20.9 ps (VIOLATED)

Read on the routed top with the 5% derate, the late arrival at one pin less the early
arrival at the other came to 33.9 to 47.5 ps at FF and 51.3 to 61.0 ps at SS. Half of it or
more is the derate on the two branches from the clock muxes (about 45 ps at SS and 31 at
FF, summed over both pins), and the rest is the offset of the pins' mean arrivals, which
routing had moved by 7 to 16 ps against the estimate. A budget of 20 ps would not have
covered the derate alone.

Fix
---

* A budget of 80 ps at both corners, derived in the specification (Clocking, Engine clock
  pins in the shift mode) and stated in the integration notes.
* The engine's flow reads ``flow/pin_skew_dmt_engine.sdc`` (ring_clk source latency of
  -80 to +80 ps against clk) into the shift mode before hold repair after the clock tree and
  after global routing, and checks shift hold with it on the extracted wires at finish.
  Reconvergence credit gives the range back to paths inside one tree. The first try put
  the range into the engine's committed shift SDC, and the sign-off's sdc check refused it
  (``fail read/shift: ring_clk: set a source latency on the clock, not on a pin or port``).
* The top balances each engine's ring_clk pin at SS in steps of one SLVT buffer, to within
  half a step, and checks the pin skew at both corners after the clock tree and again in
  the finish stage. Both checks fail their stage; each was seen to fail on a real build
  below, and the finish check of the engine failed on a trial range of 150 ps.

Builds of the top with the balance rules tried, and the worst pin skew of each (ps):

=====================================================  ============  =============
balance of the ring_clk pins                           clock tree    after routing
=====================================================  ============  =============
mean of SS and FF, rounded late, RVT cells             71.3 (lo3)    not routed
SS, within half an RVT step                            63.2          70.2 (hi0)
SS, rounded late, SLVT cells                           66.2          77.3 (hi3)
SS, within half an SLVT step (kept)                    56.3          54.7
=====================================================  ============  =============

The budget was 70 ps in the first three, and the two routed ones failed the finish check.
Routing moved the offset by -17 to +14 ps over these builds, in either direction, so the
budget was raised to 80 ps and the rounding centered.

After
-----

Engine, rebuilt from the clock tree with the range in its repair (``make THREADS=4
dmt_engine-gds views``): hold buffers 4,156 in the tree and global route stages against
3,157, design area 14,147 against 14,048 um2, flow setup WNS +15.7 ps (was +25.7) and hold
+8.8 ps (was +8.0). The finish check read::

   finish: shift hold with the pin skew range slow 15.4 ps ... fast 8.8 ps ...

With the range in place the worst crossing endpoints at FF read +10.2 ps from the ring tree
to the main tree, +18.3 ps the other way and +14.1 ps from ring_in and scan_in[8], so
they hold at least 90 ps of hold slack without it. At SS every crossing endpoint holds
more than 150 ps. ``signoff run signoff/dmt_engine.toml --only slack --out
build/signoff/shift_engine`` passed: setup +22.5 ps (func SS), hold +8.6 ps (FF), against
+27.1 and +6.0 ps before.

Top, rebuilt from synthesis on the new engine views (``make THREADS=4 dmt_tx-gds``), with
the settings as committed: setup +14.0 ps and hold +7.7 ps in the flow after extraction,
0 router violations. Pin skew from the finish stage on the extracted wires (ps):

==============  ======  ======
engine          SS      FF
==============  ======  ======
u_engine_hi0    50.8    36.6
u_engine_hi1    51.2    31.8
u_engine_hi2    51.9    42.1
u_engine_hi3    52.6    39.9
u_engine_lo0    49.4    40.8
u_engine_lo1    53.9    33.3
u_engine_lo2    54.7    45.9
u_engine_lo3    49.4    37.4
==============  ======  ======

Two trials of the top's repair margins followed, each rebuilt from synthesis and not kept:
hold repaired to 25 ps, then also setup to 15 ps. Their largest pin skew was 54.1 and
59.7 ps at SS, 44.4 and 50.3 ps at FF.

Flat timing
-----------

``make THREADS=4 flat-timing``, flat WNS in ps with failing endpoints in parentheses. A is
the top as committed, B and C the two trials:

=====  ======  =====  ==========  ============  ============  ============  ============
mode   corner  check  clock       before        A             B             C
=====  ======  =====  ==========  ============  ============  ============  ============
func   SS      setup  clk         +12.4 (0)     +14.0 (0)     -2.9 (1)      +15.7 (0)
func   SS      setup  ring_clk    +696.3 (0)    +954.0 (0)    +932.8 (0)    +843.0 (0)
func   SS      hold   clk         +21.4 (0)     +15.4 (0)     +15.4 (0)     +7.1 (0)
func   SS      hold   ring_clk    +36.9 (0)     +37.9 (0)     +37.9 (0)     +37.9 (0)
func   FF      setup  clk         +186.4 (0)    +191.7 (0)    +203.4 (0)    +189.1 (0)
func   FF      setup  ring_clk    +1601.9 (0)   +1715.7 (0)   +1713.5 (0)   +1677.0 (0)
func   FF      hold   clk         +5.9 (0)      -3.3 (54)     +6.5 (0)      -9.4 (123)
func   FF      hold   ring_clk    +15.4 (0)     +15.0 (0)     +15.0 (0)     +15.0 (0)
shift  SS      setup  scan_clk    +2272.1 (0)   +2551.9 (0)   +2529.5 (0)   +2441.0 (0)
shift  SS      hold   scan_clk    +3.9 (0)      +15.4 (0)     +15.4 (0)     +7.1 (0)
shift  FF      setup  scan_clk    +3122.9 (0)   +3271.2 (0)   +3269.3 (0)   +3232.3 (0)
shift  FF      hold   scan_clk    -20.9 (87)    -7.5 (185)    +6.5 (0)      -13.7 (210)
=====  ======  =====  ==========  ============  ============  ============  ============

No crossing path inside an engine failed in A, B or C. On A, a flat session of the shift
mode at FF, reporting paths from the engines' ring node registers into the main tree and
back, read the worst at +47.8 ps (lo2, a table index into an SRAM write pin) and +59.8 ps
(lo0, table read data into the ring node), where the build before read -20.9 ps.

Flat timing still fails, on the top's own paths:

* Bit stream inputs, flat only (A: 54 ends in func and 184 in shift at FF, C: 122 and
  199). The minimum input delay of bs_data into the splitter's word registers counts from
  the mean clock arrival. The flat session takes an engine register as its reference, about
  15 ps earlier than the top's own reference in the splitter, so the top's repair sees
  these paths 6 to 10 ps easier than flat timing does. A repair to 25 ps (B) covered it
  once, C did not.
* The top's own view. One overlap-add capture from an engine's smp_data was 0.9 ps short at
  FF in A, and in C that path and one splitter scan link were up to 3.2 ps short. In B one path
  inside the splitter's link 6 (read_pointer[1] to lnk_data[5], through weak LVT AND and OA
  gates) missed setup at SS by 2.9 ps.

These follow from the top being placed again on the new engine views, and they move from
build to build. The fix belongs to the bit stream's input budget or to the flat session's
reference for it, not to the engines' clock pins.

Clock caps from A: block insertion at most 546.6 ps, engine insertion at most 247.8 ps,
block skew 71.6 ps and engine skew 24.7 ps, against 650, 380, 120 and 60.

Not run: the top's sign-off, and the engine's sign-off beyond the slack group. The flat
timing before is the run recorded in `signoff-runs`. A was built again after the trials
and gave the same flow figures, pin skews and flat timing.
