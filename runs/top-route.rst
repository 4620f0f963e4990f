Top through routing, and the fixes its first sign-off asked for
==============================================================

The top went through its clock tree, routing, fill and GDS for the first time, then through a
whole sign-off run and the project's flat timing. Both levels were rebuilt with the fixes below,
and the figures at the end are from that rebuild (``make dmt_engine-gds views dmt_tx-gds``).

Clock tree
----------

A first tree in LVT clocked the engine pins at about 380 ps and the top's registers at a mean of
633 ps and a maximum of 640 ps at SS, next to the block's 650 ps cap, because the top's registers
are balanced to the engines' own insertion (their views give it as the clock pin's tree path)::

   tree: clk insertion at slow min 365.3 mean 632.6 max 640.0 ps, skew 274.7 ps

The flow's minimum there is an engine clock pin, not a register. The top's tree is now built in
SLVT, which took the engine pins to about 260 to 300 ps and the registers' mean to about 510 ps.

Sign-off of the first routed top
--------------------------------

The first routed top had +49.2 ps of setup and +1.1 ps of hold in the flow, with 0 router
violations. ``signoff run signoff/dmt_tx.toml`` passed lock, size, structure, design, equiv,
bench, rtl, coverage, gatesim, placement, power, grid, macros, mutants, parasitics, corners,
lvs, exceptions, constrained, clocks, sdc and routing, and failed four checks::

   FAIL  crossings    fail unlisted/func: 71 crossings with no [[crossing]] entry
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: clk, ring_clk
   FAIL  slack        fail min_period/func/SS: -0.002196 ns (at least 0), u_engine_hi0/clk
   FAIL  ir           fail drop/VDD: 2.4839 % (at most 1.5), 17.4 mV at u_engine_lo3 (550.369, 266.76)
                      fail drop/VSS: 2.2313 % (at most 1.5), 15.6 mV at u_engine_hi3 (550.034, 93.96)

The run was stopped in drc after an hour, since the layout was being rebuilt, so drc, levels and
record have no verdict from it. Mutants left one new survivor: test_mode stuck at 0 at the reset
synchronizer's bypass cell, which no bench run drives.

* crossings: the entries were missing. They were added (toggles and status levels into
  synchronizers, both resets, command code and data qualified by the command toggle, refusal,
  snapshot and words per symbol qualified by the acknowledge, scan inputs).
* electrical: clk and ring_clk met the clock muxes straight from the pins. Each now drives a
  buffer at the pin.
* slack: the engine's view gave the clk pin a minimum period of 742.9 ps, its worst inner path
  as the view's session timed it. The engine's setup is now repaired to 10 ps, and the view
  gives 715.0 ps.
* ir: every engine reads 16.9 to 17.4 mV on VDD wherever it stands, while the top's own cells
  read at most 3.2 mV and no segment of the grid carries more than 3.5 mA. The drop appears to
  be that of the one node by which the check ties each engine's 59 mW to its pins, rather than
  of the top's straps. This was inferred from the check's files, not proved. Open, see the
  pending list.

Flat timing
-----------

``make flat-timing`` on the first routed top found what the top alone cannot see:

===========================  ==========  ==========
check                        flat (ps)   top alone
===========================  ==========  ==========
func SS setup, clk           -55.7       +49.2
func FF hold, clk            +1.1        +1.1
shift SS hold, scan_clk      -7.9        +28.7
shift FF hold, scan_clk      -19.5       +1.1
===========================  ==========  ==========

* Setup: 181 of 189 failing endpoints were the ring node's table writes into the engines'
  SRAMs. The SRAM write margin (660.7 ps, clock latency counted) overrode the crossing bound,
  and the top's ring tree is longer than the engine's own. The margin now applies only to paths
  from clk. The other eight were the -2.2 ps inner path above.
* Shift hold: scan_clk drives both trees, and the engine balances its two trees inside, but the
  top's trees reached hi3's and lo3's clk pins 20 to 28 ps after their ring_clk pins. Each
  engine's ring_clk pin is now delayed until it is no more than half a 17 ps step ahead of its
  clk pin (one cell at hi0 and at lo0 in the rebuilt tree).

The clock caps held: block-wide insertion 537.7 ps and skew 83.1 ps at SS, inside an engine
256.5 ps and 20.5 ps.

Trial dropped
-------------

With the top's M6 straps over the engines at half the pitch, to feed the engines' SRAMs better,
the routed top missed setup by 26 ps at the bit stream inputs and hold by 20 ps at the DAC
outputs. The engine's dense M5 straps over its SRAM columns were widened instead (0.6 um at
0.12 um spacing).

After the rebuild
-----------------

The top was rebuilt twice more after its next sign-off runs (run `signoff-runs`): once for the
ring node's running level, which logic ahead of its synchronizer formed, and once for scan_clk's
pin buffer with setup repaired to 10 ps and hold to 15 ps. The last build is the top below. The
engine was built again with the new tree script and came out identical (same DEF and views), so
the engine's judged GDS was kept.

==================================  ================  ================
figure (flow, SS unless said)       engine            top
==================================  ================  ================
die (um)                            150.77 x 151.20   669.60 x 343.44
cells from synthesis                71,488            24,996
instances without fill and taps     78,620            57,611 (8 engines)
hold buffers (tree and global       3,157             20,439
route stages)
setup WNS after routing             +25.7 ps          +2.0 ps (-0.5 ps
                                                      once extracted)
hold after routing (FF)             +8.0 ps           +11.0 ps
router violations                   0                 0
clk insertion at the registers      mean 233.0,       mean 535.7,
                                    max 251.8 ps      max 559.7 ps
SLVT share (routed netlist)         11.8%             8.3%
==================================  ================  ================

With setup repaired to 0, the build before this one left one splitter path 3.7 ps short after
routing: it runs inside link 0 from a beat counter to a link data register, and its launch is
clocked 100 ps after its capture, since the two registers sit on different gated branches of
the tree.

The top's hold buffers are many. The worst hold endpoints ahead of repair were scan inputs
between the splitter's gated banks, whose branches of the tree differ by up to about 70 ps,
since the chains are stitched by location and not by clock gate. How many of the buffers serve
such paths was not counted, and stitching by branch was not tried.
