First synthesis, counted by unit
================================

Both levels were synthesized at the slow corner with timing-driven mapping, clock gating and
scan-ready flops, then floorplanned, given their power grids and placed, with TAPS at the
planned 5. The engine's count by unit (``build/dmt_engine/reports/synth.units.rpt``):

========================  ======  ======
unit                      cells   flops
========================  ======  ======
u_transform               54,233  14,157
u_backend (TAPS 5)        23,135   3,472
u_frontend                 5,201   1,269
u_ring_node                  609     172
u_tables                     424     127
rest                       1,169     270
total                     84,771  19,467
========================  ======  ======

The top came to 23,851 cells, 14,386 of them in the splitter's engine buffers. Eight engines
and the top are about 702,000 cells at TAPS 5, against the planned 336,000.

The transform is the cause. An earlier version with fifteen general 16x16 twiddle multipliers
came to 82,768 cells alone; revision 2 of the specification (Q1.10 twiddles, radix-2^2 lanes)
brought it to 54,198, which is the figure above. Even so, the transform alone is above the
plan's estimate of a whole engine.

Placement at TAPS 5
-------------------

::

   dmt_engine  worst slack max -89.91   tns max -2312.64   worst slack min 23.20
   dmt_tx      worst slack max -586.15  tns max -33246.14  worst slack min 20.80

The engine's worst paths ran from the filter's tap products into the lane sums
(``u_backend.u_filter.g_lane[1].u_lane.g_tap[1].u_product...`` to ``u_lane.u_reduce.sum[18]``),
the rest from the transform's rotation stages at about -37 ps. The top's worst paths were the
resets into the engines' reset pins and the splitter's target decode across the north strip.

Decision
--------

TAPS was set to 2, the nearest of 2 to 6 to the planned size (see `taps-2`_), and the planned
size corrected in the specification.

.. _taps-2: taps-2.rst
