First whole sign-off of the engine
==================================

The routed engine (run `engine-route`) went through a whole run of the sign-off command::

   signoff run signoff/dmt_engine.toml --out build/signoff/dmt_engine_full

Twenty-five checks passed, among them bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, placement, macros, grid, routing, drc, lvs, power, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions. Three failed::

   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 593 crossings with no [[crossing]] entry
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 0.70671 % (at most 0.5), 4.95 mV at sram_clock4013 (13.284, 28.08)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for dmt_engine
   figures: synth_cells=71492 die_area_um2=22861 cell_area_um2=13128 power_mw=58.931
            setup_slack_ns=0.010356 hold_slack_ns=0.008179

* crossings: the configuration had no [[crossing]] entries yet. They were added for the
  toggle synchronizers, the status flags, the resets and the data that the toggles qualify
  (table index, entry and write, coefficient shadows, table read result). A rerun of the
  crossings check then left 82 crossings, all from the raw ring_rst_n into ring-domain
  flops: synthesis merges the reset synchronizer's test-mode bypass into the gates after
  it, where test_mode = 0 no longer blocks the path. The bypass has to stay a cell of its
  own. Open.
* ir: the drop was judged with both rails fed over their whole M5 pins, and VSS still reaches
  0.707% near the SRAM clock buffers in the south-west corner. The specification wants the
  engine's check fed only where the top's M6 straps will cross, which will read worse, so
  the M5 straps over the SRAM columns need to be denser before that change. Open.
* record: runs/signoff.csv gets its first row from a whole run with ``--record``. Open.

Notes from the run: DRC ran the flow's deck on 52 of the die's 256 windows, with 59,487
markers in 13 rules that stock blocks also break (not judged); LVS traced metal and vias to
the cells' pins with the SRAMs as black boxes; 1,224 of 53,666 compare points in the rtl
check rest on 20,000 random cycles (the pre-emphasis products); power (58.9 mW) and IR use
the 2 mW a macro estimate for the SRAMs, so both are estimates.
