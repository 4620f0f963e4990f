Top power grid, IR and DRC
==========================

The first routed top failed sign-off ir (2.27% VDD, 2.24% VSS against the top's 1.5%), drc
(six rules, about 142,000 markers) and lvs (one short). This run record covers the grid that
replaced it and the GDS merge fault behind the short and most of the markers.

GDS merge
---------

The grid generator names a via by its layers and cut count, so the top and the engine each
defined ``VIA45_1_9_58_58``, with different pads. The merge read the engine's GDS into the
top's layout, and KLayout added the engine's shapes to the top's cell of the same name, so
all 27,603 of the top's copies of that via carried the engine's 96 nm M4 pad. 3,830 of them
touched signal wires on the next M4 track, which joined VDD, VSS and 102 signal nets into one
island: the one LVS short the check printed. All M4.AUX.3, M4.S.1 and M5.AUX.3 markers and
708 of the 836 M4.S.2 markers lay within 50 nm of these pads. The via cells now carry the
design's name, and the merge stops if a macro's GDS would add to one of the DEF's vias. On a
10 um window of the old top, the kit's deck then found none of the four rules (74, 80, 4 and
220 markers before).

IR
--

The IR check draws each engine's current from the middle row of its M5 pins and feeds the
top at its sources. Reproduced with the kit's IR solver on the grid alone (engines at
58.8 mW, the top's cells left out), the first grid read 2.24%; with the engines' M5 pins
made ideal (and rows 38.16 um apart) it read 0.79%. So about 1.5 points lay in the engine's pins between the middle
row and the nearest M6 crossing, 2.7 um away, and the rest mostly in M8 and M9 at 43.2 um a
net. The same set-up, run top-grid (``scratch`` runs of the solver, not committed), on the
grids tried:

========================================================  =========  =========
grid and feed rows                                         VDD        VSS
========================================================  =========  =========
first grid, feed every 4 um along the M9 straps           2.24%
M6 at 5.4 a net, M8/M9 at 10.8, rows 38.16 um apart       2.29%
same with the M5 pins ideal                               0.28%
M6/M8 pairs on the middle rows, rows 2.64 um apart        0.67%      0.67%
M6 pairs every 6 um (none over the pins), same rows       0.68%      0.68%
M9 at 5.4 a net, rows 38.16 um apart, not aligned         1.00%      1.16%
same, rows 32.4 um apart, middle rows between a pair      0.98%      0.97%
M7 at 2.7 a net as well, rows 32.4 um apart (built)       0.80%      0.81%
========================================================  =========  =========

The pairs at 5.4 um first left 62 router violations, all where a pair lay over the engines'
pin rows at their north and south edges; pairs every 6 um avoid the edges. A review of the
grid before routing showed that rows 2.64 um apart can't be built by a chip grid, which led
to the alternating rows 16.2 um apart and the denser M7 and M9. The engine's own IR check on
the denser feed points read 0.296% (run eng_ir_v2, 1,080 points a rail), against 0.44% on
the first grid's 560.

On the routed top with the pairs every 6 um and M9 at 10.8 um a net, sign-off ir read 1.01%
on VDD with the feed rows of that grid (run tx_irlvs_v3); VSS was not reached, since that run
was stopped once the grid changed again.

DRC
---

The kit's deck on the routed top with pairs every 6 um (run tx_drc_v3, the check's sample of
469 windows) found no marker of the grid's own: V6.S.1-2-3 went from 80,371 to none. Two
rules remain, both inside the engines at their SRAM power vias:

::

   fail rule/M4.S.2 128 of 'Min. horizontal spacing between M4 : 40nm' at (514.93, 159.28) ...
   fail rule/M4.W.3 566 of 'M4 vertical width may not be an even integer multiple of its
        minimum width' at (509.30, 194.11) ...

They lie at the same place in every engine (for example the 96 nm M4 pad of the engine's
``VIA45_1_5_58_58`` at engine (2.256, 19.104)); the engine's own drc, which runs on another
sample of windows, did not draw them.

IR of the top's own cells
-------------------------

Both sign-off ir runs above counted the engines only as far as their Liberty views state,
since the engine's own run predates its rebuild: 13.6 mW in all, the top's cells alone. On
the routed top with M7 at 2.7 um and M9 at 5.4 um a net (run tx_irlvs_v5) that alone read
1.60% on VDD, at the clock tree's root buffers on the west strip's east end (20.25,
155.79 um)::

   Worstcase IR drop: 1.12e-02 V
   Percentage drop  : 1.60 %

The rails there fall linearly from the M5 strap at 10.26 um to 20.8 um: the next strap, at
21.06 um, fell inside the engines' halo and was not built, so 10 um of rail carried the root
buffers' current. The M5 straps in the strips and channels now repeat every 2.7 um,
alternating VDD and VSS, which puts a strap of each net at 18.36 and 15.66 um there. The same
run's lvs passed every item; its only failure was the pending row of the old short, which
the GDS merge fix removed.
