Trial synthesis and the lane count
==================================

``scripts/trial_lanes/run.sh`` synthesises the partition and the top (with the
partition as a black box) once with ``FILTER_LANES`` = 1 and once with 2, from a
copy of ``apec_pkg`` in the build tree, and tabulates the cell counts. The
figures below are from commit 3e701e2, with Kogge-Stone adders and the
pipelined RTL. An earlier run, before those changes, gave the partition 33,329
cells with one lane and 38,592 with two.

.. list-table::
   :header-rows: 1

   * - FILTER_LANES
     - block
     - cells
     - without buffers
     - flip-flops
     - cell area (um2)
   * - 1
     - apec_channel
     - 39,311
     - 36,936
     - 5,100
     - 569,066
   * - 1
     - apec (spine)
     - 24,216
     - 22,523
     - 3,554
     - 360,755
   * - 2
     - apec_channel
     - 48,362
     - 45,436
     - 5,388
     - 662,892
   * - 2
     - apec (spine)
     - 24,223
     - 22,535
     - 3,553
     - 360,752

Neither setting comes near the plan's 18,000 instances per partition or
14,000 for the top's own logic. One lane saves 9,051 cells (19%) in each
partition. It also stretches the sample period to 144 cycles and the update
period to 1,152, and the specification's goals are 80 and 640 cycles, so
``FILTER_LANES`` stays 2.

The partition is large because of its registers. The three 8-word write-back
buffers hold 1,536 flip-flops, the update windows and their copies, the
pending and active register sets and the pipeline registers of the split
multipliers most of the rest. The sign-off size check allows 1.5 times the
planned 36,000 cells, buffers and ties aside, so the partition stands within
that bound. The instance counts are therefore about 2.5 times the plan's, and
the floorplans follow the measured area.
