Late change with the unchanged wires held
=========================================

In run ``release-1.0.1`` the late change's sign-off failed one goal: 1,313 nets rerouted
against at most 1,300. The ECO stage itself destroyed and rerouted the 907 nets whose pins
the patch changed. The detailed router met 547 violations after its first pass over the new
wires and mended them by moving the wires of nets that the patch did not touch. A DEF
comparison of the signed-off engine against the patched one (a short script, not kept)
counted 288 such nets with the same pins and other wires; with two free sites beside each
new cell in place of one, 295.

Change
------

After the incremental global route, ``flow/quantizer_eco.tcl`` now hands every net whose
pins the patch left as they were to the detailed router as special wiring, shape for shape
(each wire segment and via of its wire becomes a special box of the same layer, via and
place), detaches the net's own wire, and marks the net special. The router routes only the
changed nets, around that fixed metal. Afterwards each held net loses its special boxes and
gets its own wire attached again, so its wiring is the signed-off wiring bit for bit.

The first trial held every unchanged net, and the router stopped before its first pass::

   [ERROR DRT-0073] No access point for eco_cell_439/A2 (OA21x2_ASAP7_75t_R). 2 pins have none (OA21x2_ASAP7_75t_R/A2 N: 1, OA21x2_ASAP7_75t_R/B N: 1). Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

Old wires on M1 and M2 that pass over a new cell can cover its pins, and as fixed metal the
router cannot move them aside. A net with a wire segment or via on M1 or M2 inside a new
cell's outline is therefore left free; the router may move it.

Trial
-----

On a copy of the build of run ``release-1.0.1`` (the signed-off engine's ``final.odb``
identical by SHA-1), with the script of commit 34e1f7a, ``make build/dmt_engine_eco/final.def
build/dmt_engine_eco/final.gds THREADS=8``, then ``signoff run signoff/dmt_engine_eco.toml
--only frozen,goals,routing,antenna,slack,clocks,electrical``:

::

   eco: 907 nets rerouted
   eco: 84614 nets held as fixed wiring (1524579 shapes) while the changed nets are routed, 392 free over the new cells
   eco: 0 violations left
   eco: cells added 527, removed 127, resized 0

The router's first pass left 339 violations (547 before) and its next pass none. The
sign-off's frozen, routing, slack, clocks and electrical checks passed, with setup +3.5 ps
and hold +3.8 ps as before, and:

::

   fail nets_rerouted: 1313 (at most 1300)      run release-1.0.1
   fail nets_rerouted: 1321 (at most 1300)      two free sites beside each new cell
   pass nets_rerouted: 1086 (at most 1300)      unchanged nets held

The goals check reported ``die_area_um2`` as an error in that run, since ``--only`` left out
the check that measures it. The DEF comparison counted 62 unchanged nets with other wires,
all among the 392 left free. Detailed routing of the ECO stage took 10 s.

Seen and not traced
-------------------

The flow's last timing of the patched engine reads ring_clk 1.8 ps later at SS than the
signed-off engine (insertion 237.8, 240.1 and 242.6 ps at least, on average and at most,
against 236.0, 238.2 and 240.8 ps, skew 4.8 ps in both), while clk is within 0.5 ps. No
ring_clk net is among the rerouted ones, so the change comes from coupling to the new wires,
which now run beside other metal than before; which wires was not traced. The sign-off's
clocks and slack checks passed on it, and the whole runs of the next release build judge it
again.
