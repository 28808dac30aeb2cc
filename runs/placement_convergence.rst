Global placement convergence
============================

Runs P9 to P12 and G6 to G8 in the runs table. They decided that global
placement keeps none of its timing-driven resizes, and that the tap slices'
fences keep their size.

Every fenced run of the partition since P6 had ended global placement the same
way. The Nesterov loop brought the overflow down to about 0.4, and from there
the wire length grew by a fifth to a third every ten iterations until the
placer stopped and took an earlier snapshot (run P9)::

   770 |   0.3108 |  2.143496e+06 |  +23.87% |
   780 |   0.2698 |  2.875046e+06 |  +34.13% |
   ...
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  791 overflow: 0.249 HPWL: 3539684104

The wire length at the snapshot was 2.6 times that at an overflow of 0.57. The
log of the same run gives the cause. Each slice's fence held 311,000 um2, and
global placement saw 196,000 um2 of cells in it, 63% of the fence against a
target density of 0.63. The fence had been sized for the cells at the
floorplan with 20% growth, but scan flops and the placer's pin-density
allowance had already used that growth, so the fences could not reach the
target and the density penalty pulled their cells apart.

Run P10 took the retimed tap slice (commit 2d10c68) through the same flow, and
global placement failed outright. Its timing-driven trial repair grew the cells
by 66% (``Total timing-driven delta area: 565115.30 (+66.26%)``). The
partition read -32.3 ns after global placement, and legalization in placement
stopped with DPL-0036 on 280 cells.

Runs G6 to G8 took P10's floorplan through global placement and placement with
the resizes dropped (``-keep_resize_below_overflow 0``):

.. list-table::
   :header-rows: 1

   * - run
     - global placement
     - fence growth
     - wire length at the end of global placement (m)
     - placed WNS (ns)
     - placed TNS (ns)
   * - P9
     - routability and timing driven, resizes kept
     - 1.2
     - 3.54
     - -0.371
     - -13.7
   * - P10
     - routability and timing driven, resizes kept
     - 1.2
     - diverged
     - -32.3 after global placement, not legal
     - \-
   * - G6
     - routability and timing driven, no resizes
     - 1.2
     - 1.71
     - -0.294
     - -3.17
   * - P11, P12
     - routability and timing driven, no resizes
     - 1.6, 1.35
     - 18.6, 18.2 (not converged)
     - not placed
     - \-
   * - G7
     - timing driven only, no resizes
     - 1.2
     - 1.76
     - -0.186
     - -4.36

Both G6 and G7 still diverged at an overflow of 0.25, but from half the wire
length. Runs P11 and P12 then gave the fences 1.6 and 1.35 times the slices'
floorplan area. Both reached the limit of 300 um short of the east edge, which
left the shared logic 248,000 um2 of cells in 431,000 um2 of free area, and
global placement ran to its iteration limit with an overflow of 0.75 and 18 m
of wire length. The fences stay at 1.2 times, and the partition continues from
G6 (run P13).

Not checked: G8, a run with no fences at all, was stopped for cores before it
finished.
