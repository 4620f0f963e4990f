Top hold buffers, by class and by cause
=======================================

The routed top of `top-route`_ carried 20,448 hold buffers beside 24,996 synthesized cells.
We counted them by the endpoints that each serves (``make hold-buffers``), found the cause
in the clock tree's uncommon paths, and rebuilt the top with the clock gates at their banks
and the chains stitched one gated branch at a time. The engine's stages ran again, since
shared scripts changed, and its DEF, netlist, SPEF, LEF and Liberty views came out byte for
byte the same as before.

Count before the change
-----------------------

Nearly every scan input had a hold buffer, 1.3 on average, whichever branches its two flops
sat on. The chains ran west to east through bands of the whole die, so they stepped between
the splitter's word banks at almost every flop. The clock path of two neighbours on a chain
parted high in a tree of up to 18 levels, which is deep because the top's registers are
balanced to the engines' own insertion, and the 5% derate on some 300 ps of uncommon path
ate the slack of a shift path. Before repair, two word_data flops 2 um apart showed this at
FF::

   -21.37  386.55   clock reconvergence pessimism
           -10.83   slack (VIOLATED)

Two flops of one bank had +18.9 ps, since their paths are common down to the gate. The
repair after the tree left 8,678 hold buffers, and the one after global routing added
11,770 more for scan inputs left under the 15 ps margin.

Fix
---

* Each clock gate is placed at the middle of its registers after the first global placement
  (``CLOCK_GATE_PLACEMENT``).
* The chains are stitched within a gated branch first and by location second. Each band is
  taken one gate's branch at a time, and the chain snakes through stripes 4.32 um tall
  within it (``SCAN_STRIPE``).
* After the tree, a gated branch that is early against the free registers by more than half
  a delay step gets delay cells at its gate (``CLOCK_GATE_BALANCE``). In this run every
  branch was within that, and none were added.

All three are settings of the top only, and the hold margin stays at 15 ps.

Each idea was judged at the tree first, in scratch runs of the placement and tree stages
with one setting left out. The figures are the hold buffers in the tree stage's database
and its setup WNS after repair. Setup at this stage swings by up to 190 ps from run to run
on the reset synchronizers' and the splitter's control paths, and the repair after global
routing closed it in the full run.

=====================================  ============  ==============
tree stage                             hold buffers  setup WNS (ps)
=====================================  ============  ==============
before                                 8,678         -53.9
gates at their banks only              6,210         -134.5
chains by gated branch only            3,667         -150.8
both, with the balance step            3,231         +42.4
=====================================  ============  ==============

Results
-------

Before is the routed top of `top-route`_, and after is ``make dmt_tx-gds`` with these
settings, which gave the same final DEF when run twice. Skew between gated branches is the
spread of the mean clock arrival of the 40 gates' registers, and its distance to the free
registers' mean, on the extracted final database.

=============================================  =============  =============
figure                                         before         after
=============================================  =============  =============
hold buffers                                   20,448         5,418
of them, scan inputs behind one gate           3,844          1,434
scan inputs on the free tree                   4,327          1,013
scan inputs, one end gated and one free        1,155          0
scan inputs behind two gates                   6,619          18
scan inputs from a port or an engine           6              6
functional D pins                              2,593          1,662
SRAM inputs                                    0              0
engine scan_in pins                            67             84
other engine inputs                            75             182
output ports                                   1,233          678
other inputs                                   529            341
cells without taps                             57,603         39,892
top cell area (um2)                            8,947          7,626
hold buffers after the tree                    8,678          3,231
hold buffers added after global routing        11,770         2,187
setup WNS, finish (ps)                         -0.5           +39.3
hold WNS, finish (ps)                          +11.0          +11.2
gated branches, SS (ps)                        531 to 559     512 to 529
free registers' mean, SS (ps)                  521            507
gated branches, FF (ps)                        357 to 381     331 to 347
free registers' mean, FF (ps)                  348            334
power, TT workload (mW)                        13.65          13.29
of it, clock / combinational (mW)              4.19 / 2.32    4.35 / 1.80
static IR drop, VDD (mV)                       3.27           3.52
static IR drop, VSS (mV)                       1.90           2.40
=============================================  =============  =============

Power and IR are from ``signoff run signoff/dmt_tx.toml --only power,ir`` on the same power
grid, fed over the M9 pin shapes, with the engines counted only as far as their Liberty
views state. Both drops pass the top's 1.5% share. The worst drop sits at a clock buffer
in both, and moved with the rebuilt tree. The ir check also failed on its stale pending row,
since nothing fails under it, in both runs.

``signoff run signoff/dmt_tx.toml --only slack,electrical`` on the rebuilt top passed
electrical and every timing item of slack. Setup read +41.7 ps at SS and hold +7.1 ps at
FF in both modes, against +39.3 and +11.2 ps in the flow::

   setup/func/SS | 0.041722 ns (at least 0), bs_data[51] to u_splitter.word_data[51]$_DFF_P_/D
   hold/func/FF | 0.007113 ns (at least 0), u_engine_hi3/smp_data[41] to g_overlap[7].u_overlap_add.capture_data[41]$_DFF_P_/D

The pending rows for hold at FF in both modes then had nothing under them, and were
removed. The SLVT share of the top is 9.8% (8.3% before).

Not checked
-----------

The whole sign-off and flat timing were not run on the rebuilt top. Equivalence of its
routed netlist to the RTL, the scan shift simulation through all 23 chains and the
floorplan and scan check passed. The banks of lo0 and of the four hi links still lie in
the vertical and middle channels rather than in the north strip above their columns. The
scan buffers that remain, one for every five or six scan inputs, were not traced to their
paths.

.. _top-route: top-route.rst

The figures above come from a build with the first power grid. The build that was signed
off (run ``closure``) also has the new grid, the engines' fast view at the fast corner and the
timing ECO; there the top carries 7,821 hold buffers, the difference being hold at FF on the
engines' outputs into the overlap-add, which the flow had never repaired before it read the
engine's fast view.
