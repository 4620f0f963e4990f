Top placement with TAPS 2 engines
=================================

With the engines at TAPS 2 and the RTL unchanged, the placed top missed by far::

   worst slack max -727.4   tns max -26479   worst slack min 20.75

Three causes, read from the paths:

* The resets into the engines' rst_n and ring_rst_n pins. The engine's Liberty view carried
  false setup checks of about 470 ps and 756 ps on those pins, because synthesis merges the
  reset synchronizers' test-mode bypass into later gates and the view writer ignores an
  exception given with -to. The views are now written with a false path from both reset
  pins, and the top bounds the wires to the engine pins itself. The top's reset wires to the
  far column are about 590 um, so the period is now split 540.7 ps to the top and 200 ps to
  the engine (whose own reset paths are about 130 ps).
* u_splitter.position to u_splitter.ready (-531 ps) and to each link's words_held: the target
  decode and the full logic spanned the 600 um north strip. The targets of the next three
  words are now registered one-hot, each link registers how many words it has free, and
  each link keeps its own count with a spare output beat behind the engine's lnk_ready.
* The main reset synchronizer to u_scheduler.sym_apply (-239 ps): reset fanout across the
  die. Each column's links, each south slot, the splitter and the clip counter now have a
  reset synchronizer of their own, and sym_* are registered again beside each engine.

The top's synthesis sees the engines as black boxes and never sees the wires between them,
so the top alone gets a setup repair at placement (25 ps margin).

After the fixes::

   dmt_tx      worst slack max 32.86   tns max 0.00   worst slack min 20.80
   dmt_engine  worst slack max -19.96  tns max -147.32  worst slack min 22.98

The top's die is 671.3 x 343.4 um. Its worst paths are now ready to bs_ready and the
overlap-add into the combiner. The engine's change from -13.0 ps comes from its
re-placement after resynthesis with the new reset budget, not from its reset paths. The
latency check still reads 4 cycles for every engine, the four-state, SLVT (5.8% at the
placed top) and scan checks pass, both placed netlists prove equal to the RTL, and the top
testbench passes all ten runs.

Again with the routed engine's views
------------------------------------

Once the engine's views came from its routed database, the top placed in a clean checkout
at::

   worst slack max -58.01   tns max -115.09   worst slack min 16.45
   -58.01 ring_rst_n -> u_engine_hi3/ring_rst_n
   -57.08 ring_rst_n -> u_engine_lo3/ring_rst_n

The path to the far column was a chain of a dozen small buffers, 598.7 ps against the
540.7 ps bound. That bound was the main clock's, but ring_rst_n belongs to the 200 MHz ring
domain, and its copies in the main domain pass synchronizers whose release order across the
engines does not matter. It is now held to the ring ports' 2.5 ns (2.3 ns outside the
engines), while rst_n keeps its 540.7 ps. The top then placed at::

   worst slack max 33.33   tns max 0.00   worst slack min 19.00

with the worst paths in the local reset synchronizers' fan-out.

.. image:: ../doc/images/dmt_tx_place.png
   :width: 600
   :alt: placed top

The placed top: lo0 to lo3 in the north row and hi0 to hi3 in the south row, with the
top's cells in the edge strips and channels (cells too small to draw at this scale).
