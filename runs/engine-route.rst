Engine through routing and GDS
==============================

The engine went on from placement through the clock tree, global and detailed routing,
finishing and the GDS merge, and its views were written from the routed database. Each
stage's report, at the slow corner with the flow's estimates up to routing and extracted
parasitics after it:

==========  =========  =========  ==========  ==========
stage       WNS (ps)   TNS (ps)   hold (ps)   area (um2)
==========  =========  =========  ==========  ==========
place       -20.0      -147       +23.0       13,680
cts         +15.3      0          +9.9        13,962
grt         +6.4       0          +10.2       14,039
route       +4.3       0          +8.3        14,039
==========  =========  =========  ==========  ==========

The clock tree hangs the SRAM clock pins on the register tree. Insertion delay after
routing::

   clk       slow  min 233.5  mean 242.1  max 254.0 ps  skew 20.5 ps
   clk       fast  min 140.4  mean 147.5  max 157.2 ps  skew 16.7 ps
   ring_clk  slow  min 265.1  mean 266.2  max 267.2 ps  skew 2.1 ps

against the engine's cap of 380 ps, the plan's mean of 290 ps and 60 ps of skew. Detailed
routing on M2 to M5 ended with ``Number of violations = 0``. Global routing left 499 gcell
edges above the adjusted capacity, all of them with free tracks. The final netlist has
80,593 standard cells, 11.9% of them SLVT.

The sign-off command's timing and layout groups on this database (``--only`` runs)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   figures: setup_slack_ns=0.010356 hold_slack_ns=0.008179 timed_endpoints=71819
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   N/A   antenna      the kit has no antenna rules

Paths that touch the SRAMs are estimates, since their views are typical only. The layout
group's figures came from the same flow on an earlier copy of this database.
