TAPS 2
======

With TAPS at 2 the back end fell from 23,135 to 9,951 cells and the engine to 71,497 cells
(17,675 flops, 12,075 um2). Eight engines and a top of about 24,000 cells come to about
596,000 cells, which is the corrected planned size. The engine's die at 62% starting
utilization is 151.2 x 151.2 um.

Placement at the slow corner::

   worst slack max -13.00   tns max -180.07   worst slack min 23.44
   -13.00 u_backend.u_filter.g_lane[5].u_lane.u_reduce.carry[5] -> u_backend.u_filter.g_lane[5].u_lane.sum[28]
   -10.94 u_transform.u_lanes.g_lane[1].u_octant.imag_diagonal[8] -> u_transform.u_lanes.g_lane[1].turned_lane_real[15]
    -9.90 u_frontend.u_mapper.level_i[6] -> u_frontend.u_pre_emphasis.re_re[2][12]

The worst paths are a few picoseconds short in the filter's final sum, the transform's octant
rotation and the pre-emphasis products, which is within the 5% of the period that placement
is judged at. Threshold mix after synthesis: LVT 23.0%, RVT 75.2%, SLVT 1.8%.
