Partition routed and signed off, first passes
=============================================

Runs B1 and P7 in the runs table. Both took ``apec_channel`` from placement to
a routed database, a GDS and its hand-off views (abstract, Liberty at slow,
typical and fast, each written in a session of its own, netlist, SPEF and
SDC), and ran the whole sign-off command on the result
(``signoff run signoff/apec_channel.toml``).

B1 (placement without slice fences, commit 8ad1ac7) ended in SIGNOFF FAIL
with setup at -5.72 ns, because nets across the tap SRAMs detoured round
their ends (``slice_fences.rst``). Its equivalence, RTL and gate-level checks
also failed, because its synthesised netlist had been rebuilt from later RTL
than its layout. DRC, LVS, antenna, grid and static IR drop (0.15%) passed.

P7 (fenced placement, commit 5af0753) was routed with no violation left after
detailed routing and no antenna violation. The sign-off command then gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size, structure, crossings
     - pass
   * - equiv, rtl
     - pass (415 of 17,360 compare points of rtl rest on 20,000 random cycles)
   * - placement, macros, grid, routing, antenna, power, ir, lvs
     - pass
   * - corners, parasitics, clocks, sdc, constrained, exceptions, goals
     - pass
   * - slack
     - fail: setup -1.094 ns at slow (305 of 11,275 endpoints, TNS -148.3 ns),
       recovery -0.880 ns from ``core_rst_n`` (62 of 287 endpoints); hold
       passes at every corner
   * - electrical
     - fail: 11 slew misses on tap SRAM address pins (worst 0.938 ns against
       0.595 ns), 4 capacitance misses (an SRAM read output at 76.9 fF against
       64 fF)
   * - gatesim
     - fail: every run from the second random start, at the first clock edge
       (the testbench judged the residual stream before the reset had acted);
       the testbench was corrected after this run, and the workload run from
       that start then passed on the synthesised netlist
   * - record
     - fail: no row in ``runs/signoff.csv`` yet
   * - drc
     - pass (the kit's deck, 1,184 s)

The worst setup paths are the filter lanes' partial products from the SRAM
read register and the update window's load, both logic depth inside the
fenced bands. The clock tree adds to them: flip-flops behind clock gates sit
up to 1.8 ns later than ungated ones, and the builder balances the two kinds
only coarsely. The recovery misses come from the reset tree against that same
clock spread.

The run ended in SIGNOFF FAIL with 26 checks passed and gatesim, slack,
electrical and record failed.

A second whole run on the same layout, after the testbench correction and with
``--record`` (which wrote ``runs/signoff.csv``), passed gatesim on both netlists
from every start, and DRC and LVS again. Its only misses were slack and
electrical, which stand in the pending list, so that run reads SIGNOFF OPEN
once the two rows it cleared (gatesim, record) are taken out of the list.

What was tried and not kept: a third stage in the filter product (three 4-bit
digits of x and a joining stage) stopped global placement from converging
(5,554 iterations, placed -9.1 ns), and was taken back.
