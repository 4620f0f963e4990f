Short ring reset: the guard mended, both levels laid out again
===============================================================

A ring_rst_n pulse that no ring_clk edge sees reset the ring domain, but the ring end of each
ring-to-main pair cleared its toggle only at the next ring_clk edge, while the main end left
reset two clk cycles after the rise. The guard of the main-domain receivers read only the
ring domain's copy of rst_n, so it stayed open, and each receiver took the old toggle, and
the ring end's later clear, as requests. At the engine this left TAB_CMD busy set for good
and could take a coefficient copy of the reset shadows; at the top it could run an apply
round that nobody asked for or the last command again.

Change
------

Commit 3e65b67 feeds each level's guard from the ring end's own clear (both resets in the
ring domain) and clears its three flops with the main end's clear (both resets in the main
domain), so its enable is low before the main end leaves either reset and rises only after
the ring end has cleared (specification, Crossings and resets). The reset crossing lists of
all four configurations name the ring reset synchronizer's output as the guard's second
source. The guard needs both copies of a reset to see a pulse less than a main period apart;
the engine holds both within 200 ps of its pin, and the top's constraints now hold
ring_rst_n to 740.7 ps at its two copies, as they did rst_n (on the first layout of the
mended top both were reached at 376.6 ps at SS).

Tests
-----

The reset_ring run of each bench ends with pulses between two ring edges. Both fail on the
RTL of 26c7064 and pass on that of 3e65b67, in the sign-off's bench check and in the
simulator:

- Engine: a COEF write of the value it holds cut 0.4 ns after the next edge, a pulse with
  nothing in flight, and a TAB_CMD read and a TAB_CMD write each cut 1.0 ns after the edge
  that takes it. Each apply after a pulse must make the staged set live, busy must clear
  and stay clear, and the next table command must be taken.
- Top: after a STATUS clear and a new underrun, pulses 0.4 and 1.7 ns after an edge must
  leave STATUS bit 0 set; with one set applied and another staged, 22 pulses (16 at 0.05 ns
  after the edge, at each place that a ring edge takes in three rounds, and six from 0.6
  to 3.2 ns) must run no apply round.

On the RTL before the change::

   ERROR 17889130 ns cycle 24175: symbol payload 2 beat 0: smp_data fec12fcc03fe3f3fd404, expected fd022fa008fd3eafac07
   ERROR 17496713 ns cycle 23644: table read cut by a short ring_rst_n: TAB_CMD busy again with no command, reads 0001
   ERROR 13776713 ns ring: underrun after a short ring_rst_n at 0.40 ns: node 0 address 02 read 0000, expected 0001 under mask ffff
   ERROR 23477610 ns cycle 31727: slot 0 beat 0 (real pair 2076, set 1): lanes d7140d03031f05db 09ded72931fb3bcb, expected db170e03091fffdb 01d7e033310531cb

The engine's four cases were each seen failing alone in a copy of the bench that switched the
others off. A sweep of the engine's pulse start failed from 0 to about 2 ns after the edge on
the old RTL and passed from 0 to 4.4 ns on the new one. The top's flag check fails only after
two clears, and its coefficient check only for pulses 8, 10 and 11, all at 0.05 ns. The
runs grow to 20 us (engine) and 39 us (top) of simulated time.

Layouts
-------

Both levels were laid out again from the mended RTL, and the late change was applied again to
the new engine. Three things had to change on the way:

- The engine's table write data, a parity tree from the ring node's entry into both table
  SRAMs under the ring-to-main bound of 740.7 ps, came out of routing 23.9 to 28.3 ps short.
  Hold repair had padded the tree's trunk for the shift mode's short paths from the entry
  bits that join late (the ring tree may come 80 ps early at the engine's pins), and the
  timing ECO kept those cells, so it ended at -8.4 ps. The ECO now moves such padding onto
  the short paths' own branches, at the pin with the most setup slack, and then takes the
  cell out (commit f8a1d2a)::

     timing_eco: 3 hold cells taken out, 15 delay cells on shorter branches; 0 setup and 0 hold endpoints left below the margins

- The late change's ECO stage stopped on a cell that its repair had rebuilt; the new cells
  are now taken after the repair (commit 9151ba4).
- The engine is 150.336 um wide, 0.432 um narrower, so the IR feed points of both levels
  were taken again (commit 94a7137). The first whole run of the engine failed its ir check
  on the old points.

==================================  ========================  ========================
figure                              release-1.0.1-rebuild     ring-reset
==================================  ========================  ========================
engine cells (sign-off's count)     71,483                    70,975
engine die area                     22,796 um2                22,731 um2
block die area                      229,967 um2               229,374 um2
engine setup at SS / hold at FF     +3.5 / +3.8 ps            +9.6 / +6.6 ps
top setup at SS / hold at FF        +1.8 / +9.8 ps            +19.4 / +11.4 ps
flat setup at SS / hold at FF       +1.9 / +3.8 ps            +7.4 / +6.6 ps
engine power                        109.11 mW                 108.18 mW
late change, added / removed        527 / 127                 535 / 121
late change, nets rerouted          1,086                     1,120
block power                         902.9 mW                  899.1 mW
top IR, VDD / VSS                   0.970 / 1.062%            0.965 / 1.142%
==================================  ========================  ========================

Every ECO script and patch in the tree ran on the new layouts, and none became unneeded.
The top's timing ECO took one hold cell out of the scheduler's sym_skip paths, which came
out of routing 9.7 and 3.6 ps short. The late change's ECO stage added 535 cells and removed
121, and its own timing ECO found nothing to repair.

Whole runs
----------

One at a time with ``--record`` on the build, in the order of ``make signoff``. The engine's
first run (07:22) failed only its ir check, on the old feed points::

   error drop/VDD: power.sources: ['M5', 136.468, 3.948] lies on no wire of VDD

With the feed points taken again::

   SIGNOFF PASS dmt_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmt_tx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dmt_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmt_tx_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The engine run took 22 minutes, the top's 40, the late change's 15 and 39, on this machine
(15 cores). Mutants caught 28 of 30 and 18 of 20 at the engine and 28 of 30 and 20 of 20 at
the top, with the same survivors as before (1, 8, 94 and 109; 15 and 20).

After the record was committed (b19f0ec), ``signoff run --release`` ran on the same build,
one configuration at a time, each comparing its figures with the record::

   SIGNOFF PASS dmt_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmt_tx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dmt_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS dmt_tx_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks
--------------

=========================================  ==========================================
check                                      result
=========================================  ==========================================
feed points, both levels                   match the layouts
floorplan and scan targets                 all met at both levels
four-state, 400 cycles                     no control output unknown
engine port to DAC pin                     4 cycles, all eight, samples and tail
SLVT                                       11.6% engine, 9.1% top
scan shift                                 9 engine and 23 top chains pass
flat timing, signed-off engine             setup +7.4 ps at SS, hold +6.6 ps at FF
flat timing, late change's engine          setup +7.4 ps, hold +6.1 ps
clock insertion and skew, SS               engine 257.9 and 28.3 ps, block 573.1 and 63.0 ps
                                           (late change's engine 258.4 and 28.9 ps)
IR at each SRAM                            1.384% worst, 9.69 mV on VSS at u_engine_lo2's
                                           u_reorder_bank0
equivalence                                both levels and the patched engine
hand-off                                   12 comparisons (SS, TT, FF) pass, largest
                                           difference 0.001 ps
=========================================  ==========================================

What was not run
----------------

- A clean ``make signoff`` of the final commit. The build was made in one folder of a clone
  as the commits above landed, each stage rebuilt by its content sum. The whole runs ran one
  at a time, and the project's checks beside the top's whole run, on the finished layouts.
  The engine's whole run read commit 94a7137, the top's 58f658b and the late change's two
  cb0a336. The commits between them change the top's SDC (before the top was laid out
  again), the late change's crossing lists, the top bench and documents, none of which the
  engine's run reads.
- CI on a clean clone of the final commit.
