Top-level global route and the spine channels
=============================================

Run T5 in the runs table (global route stage of commit a95d8b7, top placed on
the partition abstracts). It answers the plan's review finding R9: whether the
channels beside the history SRAM stack hold the nets that pass the stack north
to south.

Each channel is 111.84 um wide, 233 tracks on each vertical layer. The global
route had no overflow on any layer, and the count of route guides across the
middle of each channel was:

.. list-table::
   :header-rows: 1

   * - channel
     - Metal2 guides
     - Metal4 guides
     - tracks a layer
   * - west
     - 64
     - 133
     - 233
   * - east
     - 87
     - 139
     - 233

The busier layer (Metal4) uses 60% of the tracks, so the channels hold their
nets with room for the layer changes at their ends. The design-wide figures
from the router::

   Metal2   130100   59659   45.86%   0 / 0 / 0
   Metal3   225016   84781   37.68%   0 / 0 / 0
   Metal4   320744   66517   20.74%   0 / 0 / 0
   Metal5   375715   37506    9.98%   0 / 0 / 0

Timing at this global route was -0.974 ns of setup (TNS -96.0 ns) and
-0.725 ns of hold before repair, against -0.229 ns and -0.023 ns after the
clock tree. The top was not routed in detail in this run.
