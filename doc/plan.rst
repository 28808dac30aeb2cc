=======================
The apec echo canceller
=======================

Design
======

apec removes, at each of the four receive ports of a three-phase powerline
modem, the echo of its three transmit signals. It is an affine-projection
adaptive filter of order 4 with 128 taps per transmit port, clocked at
140 MHz. Every sample period of 80 core cycles (1.75 MS/s) one sample of every
port is filtered, and once per update block of eight samples (640 cycles) the
taps are updated.

The top level ``apec`` contains a central spine and four identical hardened
partitions ``apec_channel``, one per receive port. The spine holds everything
that depends only on the transmit signals (history, Gram recursion and solver)
and the three streams. Each partition holds its own taps, filter, error history
and tap update. The spine drives the partitions over a broadcast bus, and all
four partitions work in lockstep on the same tap word in the same cycle.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - module
     - contents
   * - spine
     - ``apec_stream_input``
     - transmit input register and configuration decoder
   * - spine
     - ``apec_rx_fifo``
     - asynchronous receive FIFO and lost-sample counter
   * - spine
     - ``apec_history``
     - three ``apec_sram_256x32`` history memories, one per transmit port
   * - spine
     - ``apec_sequencer``
     - pass slot counter and regressor bus launch
   * - spine
     - ``apec_gram``
     - sliding-window Gram lags 0 to 3
   * - spine
     - ``apec_solver``, ``apec_reciprocal``
     - regularised 4x4 factorisation and inverse with one multiplier
   * - spine
     - ``apec_residual_output``
     - two-entry residual output buffer
   * - partition
     - ``apec_tap_slice`` (three)
     - ``apec_sram_64x64`` tap memory, filter lanes, tap-update MAC
   * - partition
     - ``apec_combine``
     - sum of all lanes, subtraction from the desired sample
   * - partition
     - ``apec_error_history``
     - last four residuals and step vector

Synchronisers (``apec_sync``, ``apec_reset_sync``), clock gates
(``apec_clock_gate``) and SRAMs are instantiated only through their wrappers.

Parameters
----------

Every size is a constant of the package ``apec_pkg``. The partition, the
sequencer, the reference model and the testbench read the same constants, and
no module overrides them at instantiation. An elaboration assertion checks
that ``FILTER_SLOTS * FILTER_LANES == TAPS``.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - constant
     - value
     - meaning
   * - ``FILTER_LANES``
     - 2
     - filter MAC lanes per tap slice. 1 must still elaborate and synthesise
       (see Trial synthesis), and the top-level testbench runs with it too
       (see Verification).
   * - ``TAPS``, ``TX_PORTS``, ``RX_PORTS``
     - 128, 3, 4
     - taps per transmit port, transmit ports, receive ports
   * - ``FILTER_SLOTS``
     - 64
     - ``TAPS / FILTER_LANES`` filter slots per pass
   * - ``REACH_SLOTS``, ``WRITE_SLOTS``
     - 4, 8
     - reach and write-back slots per pass
   * - ``PASS_SLOTS``
     - 76
     - slots in a pass (140 with one lane)
   * - ``SAMPLE_CYCLES``
     - 80
     - nominal sample period in core cycles (144 with one lane)
   * - ``BLOCK_SAMPLES``, ``UPDATE_CYCLES``
     - 8, 640
     - samples per update block, update period (1,152 with one lane)
   * - ``MU_FRAC``, ``MU_MAX``
     - 5, 12
     - the step size is the code divided by 32, and the largest code is
       ``MU_MAX``
   * - ``DELTA_MIN``, ``DELTA_FLOOR_SHIFT``
     - 16, 6
     - smallest regularisation, shift of the regularisation floor
   * - ``SOLVER_WIDTH``, ``SOLVER_FRAC``
     - 24, 15
     - solver word and its fractional bits
   * - ``Q_WIDTH``, ``UPDATE_SHIFT``
     - 24, 12
     - step vector word, shift of the tap increment
   * - ``SOLVER_DEADLINE``
     - 200
     - cycles from the last sample of a block to the solver result at every
       partition
   * - ``FIFO_DEPTH``, ``LOST_WIDTH``
     - 8, 10
     - receive FIFO entries, width of the lost-sample counter
   * - ``CHANNEL_SCAN_CHAINS``, ``SPINE_CORE_SCAN_CHAINS``, ``SCAN_CHAINS``
     - 4, 4, 21
     - scan chains per partition, in the spine's core domain, and at the top

Number formats
==============

All arithmetic is exact integer arithmetic with the roundings given here, and
the reference model matches the RTL bit for bit at the residual stream.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - format
   * - transmit sample x, receive sample d
     - 12-bit two's complement
   * - tap w
     - 32-bit two's complement with a gain of w / 2^31. The filter uses
       ``w18 = w[31:14]`` (18-bit signed).
   * - filter product x * w18
     - 30-bit signed
   * - filter accumulator
     - 40-bit signed, which holds all 384 products without overflow
   * - residual e
     - 16-bit signed, in units of 1/16 receive LSB
   * - Gram lag
     - 34-bit signed, exact
   * - solver word, step vector word
     - 24-bit signed, 15 fractional bits for solver words

The filter output and residual of sample n are::

   y    = sum over p = 0..2, k = 0..127 of x_p(n-k) * w18_p[k]
   e(n) = sat16(16 * d(n) - (y >>> 13))

Here ``>>>`` is an arithmetic shift right (floor division by a power of two),
and sat16 clamps to [-32768, 32767]. A receive sample that is lost or absent is
taken as d(n) = 0, and its residual is flagged in ``res_tuser``.

The pass
========

Each sample n is filtered by one pass of the sequencer over all four
partitions. A pass is exactly this sequence of slots on the regressor bus:

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 30

   * - slot
     - count
     - bus carries
     - tap SRAM
   * - HEAD, REACH 1 to 3
     - 4
     - history pairs of ages 128 to 135
     - idle
   * - FILTER 63 to 1
     - 63
     - x(n-2m) and x(n-2m-1) of every port
     - read word m
   * - LAST or LAST_END
     - 1
     - x(n) and x(n-1) from the spine's registers
     - read word 0
   * - WRITE 0 to 7
     - 8
     - nothing
     - write one updated word

The pass takes 76 slots, so 4 of the 80 cycles of a sample period are spare.
With one lane it takes 4 + 128 + 8 = 140 slots in a 144-cycle period. Tap word
m holds taps 2m (lane 0, bits 31:0) and 2m+1 (lane 1, bits 63:32), and the
filter reads the words from the oldest (m = 63) to the newest. In every filter
slot, lane 0 multiplies x(n-2m) by ``w18[2m]`` and lane 1 multiplies x(n-2m-1)
by ``w18[2m+1]``. ``apec_combine`` sums all lanes of all three slices over the
pass and forms e(n) with the desired sample of that pass.

History word a (a = n mod 256) of port p holds ``{8'b0, x_p(a-1), x_p(a)}``, so
one read gives both samples of a filter slot. Word n is written in a write slot
of pass n, after x(n) has been accepted. The last filter slot therefore takes
x(n) and x(n-1) from registers, because a read of word n would return x(n-256).

The pass for sample n starts when the pass for n-1 ends, and it waits before
its LAST slot. This is the wait state, and it is the only place where
``tx_tready`` is high. The pass waits until a transmit sample is offered, the
receive FIFO holds d(n) and the output buffer has a free entry. x(n) and d(n)
are then taken in the same cycle and the LAST or LAST_END slot is launched.
Configuration words accepted in the wait state do not end it. The spine issues
IDLE slots only in the wait state and between passes, and the partitions never
stall.

``tx_tready`` is a register, and the sequencer acts on the registered accept.
It is therefore raised one cycle before the pass reaches its wait position. A
sample that is already offered is taken as the pass arrives, and back-to-back
passes take exactly 76 cycles.

Each partition returns its residual 11 cycles after its LAST slot reaches its
ports, and the four residuals leave together on ``res_tdata``. The residual
must appear less than 80 cycles after the later of the transmit and receive
handshakes of its samples. In RTL simulation it appears 17 cycles after the
transmit handshake (5 cycles to the partition ports, 11 in the partition and
1 in the output buffer) and 24 cycles after the receive handshake when the
receive stream sets the pace. Because the pass waits for its last inputs,
extra pipeline stages add latency and do not raise the throughput.

After a core reset the spine first writes zeros to all 256 history words (the
three SRAMs in parallel) and, in 64 of those cycles, presents ZERO slots that
make every partition write zero to every word of its tap SRAMs.
``tx_tready`` stays low until this is done. The first transmit sample can
be taken at the 325th rising core_clk edge after the core reset is released
(2 synchroniser cycles, 256 zeroing cycles and 67 cycles of pass 0 up to its
wait position, the 389th edge with one lane), and ``tx_tready`` rises at the
324th. The zeroed history matters
because the Gram recursion subtracts old samples, and an exact integer lag
would keep a stale value for ever. It also makes gate-level runs, which start from random
memories, repeatable.

Projection update
=================

Block position is n mod 8, counted from the core reset. A sample with position
7 (n0) ends a block and its pass uses LAST_END. At the accept of x(n0) the
spine starts a solver job and latches for it the step code c, the
regularisation delta, the adapt enable and the mode:

#. If a committed tap clear is pending, the mode is CLEAR, the pending clear
   is consumed and ``skip_next`` is set.
#. Otherwise, if ``skip_next`` is set, or a residual of samples n0-7 to n0 was
   flagged, or adaptation is disabled, the mode is NONE and ``skip_next`` is
   cleared.
#. Otherwise the mode is UPDATE and ``skip_next`` is cleared.

A clear is checked first, so a lost entry never cancels a clear. The
``skip_next`` rule skips the block whose residuals were measured while the
clear was being written. The spine drives ``config_step_size``,
``config_update`` and ``config_clear`` from these values and holds them
stable until the next job starts. The first job is n0 = 7.

The job's result takes over in every partition at pass n0+4, and its update
is written over passes n0+4 to n0+11. This is the delayed-error form of the
algorithm, in which the residuals of a block were filtered while the previous
block's update was still being written. It is stable for a smaller step size
than the textbook algorithm (on a narrowband input the loop has roots of
modulus sqrt(0.6875 mu)). The step size is therefore limited to
``MU_MAX / 32``. The reference model's stability analysis takes the partly
written taps into account and drives the three transmit ports with tones of
different frequencies across the band. The residual settles or keeps falling
at every code up to 12, and code 13 is the first to leave more than 3 LSB
after 6,000 samples on the harmonic tone sets (see Stability), so ``MU_MAX``
is 12 (mu = 0.375).

Gram lags
---------

The spine keeps four lags over the 384 regressor samples of the window and
updates them after every accepted sample::

   r_l(n) = r_l(n-1) + sum over p of [x_p(n) x_p(n-l) - x_p(n-128) x_p(n-128-l)]

for l = 0 to 3, where samples before the core reset are zero. The job uses
``R_ij = r_|i-j|(n0 - min(i,j))`` for i, j = 0 to 3, so the lag history holds
r0 at n0 to n0-3, r1 at n0 to n0-2, r2 at n0 and n0-1, and r3 at n0. These
values are copied into the solver at the job start, because the lags move on
with the next sample.

The recursion uses one 12x12 multiplier. The products of the old samples are
formed during the pass, as the reach pairs go by, and those of the new sample
after its accept. The lags are ready 16 cycles after the accept.

Regularisation and normalisation
--------------------------------

::

   m_R       = max_i R_ii
   delta_eff = max(delta, m_R >> DELTA_FLOOR_SHIFT)
   A_ij      = R_ij + (i == j ? delta_eff : 0)          exact, 35-bit signed
   m         = max_i A_ii
   s         = bitlen(m) - 16                           m >> s lies in [2^15, 2^16)
   A'_ij     = s >= 0 ? A_ij >>> s : A_ij << -s         24-bit signed

Here bitlen(v) is the number of bits of v. Because delta is at least
``DELTA_MIN``, s lies in [-11, 19]. The floor on delta keeps every pivot
positive for a silent, constant or low-rank transmit signal, so P is finite.

Solver
------

The solver works on 24-bit signed words with 15 fractional bits, using these
operations:

::

   MUL(a, b)     = (a * b) >>> 15                       exact 48-bit product
   MAC+(c, a, b) = sat24(c + MUL(a, b))
   MAC-(c, a, b) = sat24(c - MUL(a, b))
   RCP(d)        = d > 0 ? min(floor(2^30 / d), 2^23 - 1) : 2^23 - 1
   NEG(a)        = sat24(-a)

sat24 clamps to [-2^23, 2^23 - 1]. A MUL that stands alone in the program is
also saturated with sat24, while the product inside a MAC is used exactly. The
program below gives the exact values, and any schedule that produces the same
values is allowed::

   D0  = A00;                       R0 = RCP(D0)
   L10 = MUL(A10,R0);  L20 = MUL(A20,R0);  L30 = MUL(A30,R0)
   D1  = MAC-(A11,L10,A10);         R1 = RCP(D1)
   E21 = MAC-(A21,L20,A10);         E31 = MAC-(A31,L30,A10)
   L21 = MUL(E21,R1);               L31 = MUL(E31,R1)
   T   = MAC-(A22,L20,A20);         D2  = MAC-(T,L21,E21);   R2 = RCP(D2)
   T   = MAC-(A32,L30,A20);         E32 = MAC-(T,L31,E21)
   L32 = MUL(E32,R2)
   T   = MAC-(A33,L30,A30);         T   = MAC-(T,L31,E31)
   D3  = MAC-(T,L32,E32);           R3  = RCP(D3)
   M10 = NEG(L10);  M21 = NEG(L21);  M32 = NEG(L32)
   M20 = MAC-(NEG(L20),L21,M10)
   M31 = MAC-(NEG(L31),L32,M21)
   T   = MAC-(NEG(L30),L31,M10);    M30 = MAC-(T,L32,M20)
   F10 = MUL(R1,M10);  F20 = MUL(R2,M20);  F21 = MUL(R2,M21)
   F30 = MUL(R3,M30);  F31 = MUL(R3,M31);  F32 = MUL(R3,M32)
   P33 = R3;  P23 = F32;  P13 = F31;  P03 = F30
   P22 = MAC+(R2,F32,M32)
   P12 = MAC+(F21,F31,M32);         P02 = MAC+(F20,F30,M32)
   T   = MAC+(R1,F21,M21);          P11 = MAC+(T,F31,M31)
   T   = MAC+(F10,F20,M21);         P01 = MAC+(T,F30,M31)
   T   = MAC+(R0,F10,M10);          T   = MAC+(T,F20,M20)
   P00 = MAC+(T,F30,M30)

The job's result is the symmetric matrix P, with P/2^15 approximating the
inverse of A'/2^15, and the exponent s.

The solver issues a program of 43 steps in order, and a scoreboard holds a
step back until its operands are written. Its one 24x24 multiplier is built
from three 24x9 partial products, one for each byte of b, in a three-stage
pipeline, and a fourth stage adds c to the product. The saturation and the
register write follow that stage's register, because with the add, both
compares and the write multiplexer in one cycle the path missed setup by
0.064 ns in release run R7. The reciprocal is a radix-4 restoring divider that
gives 12 digits in 14 cycles. The register file has 12 general and 4
reciprocal registers, each behind a clock gate. A job takes 124 cycles from its
start to index 10 (116 before the fourth stage).

The ten entries of P and then s are broadcast on the solver bus, and the last
word must be at every partition's ports within ``SOLVER_DEADLINE`` (200)
cycles of the accept of x(n0). The assertion ``solver_deadline`` in ``apec``
checks this at the partition ports of ``apec``. It allows 198 cycles there,
because the partition's boundary register adds one. In simulation index 10
reaches those ports at most 143 cycles after the accept (135 before the
fourth stage), in the workload and saturated tests.

Step vector
-----------

Each partition keeps its last four residuals. At the residual of a LAST_END
pass it copies them into its pending register set as e_i = e(n0-i), i = 0 to 3.
It stores the solver words in the same set, latches ``config_step_size``,
``config_update`` and ``config_clear`` with the last word (s), and then
computes::

   G_j = sum over i = 0..3 of P_ji * e_i            exact, P_ji = P_ij
   v_j = G_j * c                                    exact
   b   = bit length of max_j |v_j|
   k   = max(s - 4, b - 23)
   q_j = shift(v_j, k)

where ``shift(v, k)`` is ``v >>> k`` for k >= 0 and ``v << -k`` otherwise. The
four words share one shift, so every q_j fits in 24 bits without saturation.
When the largest word would overflow, all four are scaled down together and
the update keeps the direction of P e with a smaller length. Saturating each
word on its own turns the update away from P e on a nearly rank-one transmit
signal, and the reference model's stability analysis then finds the loop
unstable for every step code above 1 (see Stability).

The gain product is split into the two bytes of e and the step scaling into
the two 3-bit halves of c, each joined in the following add, so q is ready 29
cycles after index 10 reaches the partition's ports. At the HEAD slot with
swap = 1 (pass n0+4) the pending set becomes the active set, before the first
window of that pass is caught. With back-to-back passes that HEAD slot comes
at least 112 cycles after index 10, which leaves 83 cycles beyond the step
vector.

Stability
---------

The update uses residuals that were filtered while the previous block's update
was still being written, so the loop is stable for a smaller step than the
textbook algorithm. You can measure the bound with the reference model's
stability analysis::

   python3 model/stability.py

It takes about 20 minutes on three processes. It runs the linear loop and the
bit-exact model, with the delta floor and the shared step-vector shift in
place, on the inputs below, and it exits with an error when ``MU_MAX`` is above
the bound it finds. At commit 941dc93 it finds every step code up to
``MU_MAX`` = 12 (mu = 0.375) stable on all of them. On the sets of the last
four tone rows, code 12 does not meet the 3 LSB rule of the first two,
although its residual settles (see below). The step-vector
stability analysis at commit 28833c0, which is recorded with the runs, chose
the shared shift.

.. list-table::
   :header-rows: 1

   * - input
     - check
     - largest stable code
   * - one port at 1000 with 1100 on the fifth sample of each block, delta 1000
     - linear loop, spectral radius per block below 1
     - 46 of 0 to 63 (13 without the delta floor)
   * - the same input, one residual disturbed
     - bit-exact model
     - 52 of 0 to 63
   * - the same input, with receive noise of 1, 8 and 32 LSB and no echo
     - residual at most twice the noise
     - 12 (every code tried) with the shared shift, 1 with words saturated
       one by one
   * - tone at 0.071 cycles/sample on three ports, 120 degrees apart
     - linear loop
     - 45 of 1 to 63
   * - the same tone, switched from code 16 after 1,000 samples
     - bit-exact model
     - 41 of 0 to 63
   * - band-limited noise on three ports, switched from code 16
     - bit-exact model
     - 63 of 0 to 63
   * - tones at f0, 2 f0 and 3 f0 on ports 0, 1 and 2, 12 sets with f0 from
       0.01 to 1.0 rad/sample
     - bit-exact model from a core reset, residual at most 3 LSB after 6,000
       samples
     - 12 (code 13 leaves 4 LSB at f0 = 0.01)
   * - three tones on ports 0, 1 and 2 from the grid 0.03, 0.1, 0.4, 0.8, 1.2,
       1.6, 2.0, 2.4 and 3.1 rad/sample, 84 sets
     - bit-exact model from a core reset, residual at most 3 LSB after 6,000
       samples
     - 18 (code 19 leaves more than 3 LSB at 0.03, 0.1 and 2.0)
   * - tones at f0, 2 f0 and 3 f0 with f0 = 0.002 and 0.005 rad/sample
     - bit-exact model from a core reset for 24,000 samples, residual settled
       or falling
     - 24 (none meets 3 LSB after 6,000 samples)
   * - three tones 0.01 rad/sample apart from 0.03, 0.3 and 2.0 rad/sample,
       and 0.003 apart from 0.03 and 1.0 rad/sample
     - the same
     - 16 (code 24 flat at 15 LSB on 0.03, 0.033 and 0.036)
   * - one tone on all three ports at 0.005 and 0.03 rad/sample, with the
       phase offsets and in phase
     - the same
     - 13 (code 16 rises to 3.3 LSB at 0.03 in phase)
   * - 0.3, 0.31 and 0.32 rad/sample, echo path and noise from seeds 1 to 5
     - the same
     - 24 (code 32 grows on every seed)

On the first input the floor raises delta from 1000 to 2,052,500. Without it
the model oscillates at full scale for every code. Every job uses the
regressors of block positions 7 to 4, so on a transmit signal that repeats
every block, echo outside their span is not cancelled.

The tone sets set the bound. Each set drives port p with
x_p(n) = round(1000 sin(w_p n + 0.7 p)) from a core reset at the code under
test, or with no phase offset for the sets in phase. Every receive port
carries the echo through ``echo_path(numpy.random.default_rng(s), gain=0.3)``
plus 1 LSB rms of noise from the same generator, with s = 7 unless a seed is
given. The echo is 250 to 460 LSB rms. Two properties of the residual of the
worst receive port are measured in windows of 1,000 samples:

* Residual level. It must be at most 3 LSB, three times the noise, in the
  window that ends at sample 6,000. Codes 1 to 3 converge more slowly and are
  given 24,000, 12,000 and 12,000 samples. This is a convergence time for the
  input, not a stability limit.
* Growth. The sets in the last four rows of the table run for 24,000 samples,
  and the last 8,000 are compared with the 8,000 before them. The residual
  has settled when it is at most 3 LSB over the last 8,000 samples. It is
  falling below 0.9 times the earlier level, growing above 1.1 times, and
  flat in between. A code is stable on a set when the residual has settled
  or is falling, and the bound is the largest code up to which every code is
  stable.

The first two tone rows use the residual level, which every code up to 12
meets on them, and the last four use growth. The table below gives the
number of sets of the first two rows that are above 3 LSB after 6,000
samples at each code.

.. list-table::
   :header-rows: 1

   * - code
     - harmonic sets (12)
     - three-tone sets (84)
   * - 1 to 12
     - 0
     - 0
   * - 13
     - 1
     - 0
   * - 14, 15
     - 2
     - 0
   * - 16 to 18
     - 3
     - 0
   * - 19
     - 3
     - 2
   * - 20
     - 3
     - 4
   * - 24
     - 5
     - 7
   * - 28
     - 7
     - 29
   * - 32
     - 8
     - 45

At f0 = 0.01 rad/sample the residual is 2.7 LSB at code 12 and 4 LSB at
code 13. The first code at which any of these sets ends above a tenth of its
echo is 28, for both families. The set at 0.8, 1.6 and 2.4 rad/sample leaves
1.5 LSB at code 20, 48 LSB at code 28 and 472 LSB at code 32. The tone rows
of the first table start from a canceller that has partly converged at code
16, with small errors, and they do not show this limit.

The longer runs give the residual in LSB after 6,000 samples and after 24,000
samples, for the worst set of each kind. A residual without a mark has
settled.

.. list-table::
   :header-rows: 1

   * - set (rad/sample)
     - code 4
     - code 8
     - code 12
     - code 13
     - code 16
     - code 24
     - code 32
   * - 0.002, 0.004, 0.006
     - 47 / 18 falling
     - 35 / 16 falling
     - 27 / 12 falling
     - 25 / 12 falling
     - 22 / 11 falling
     - 15 / 7 falling
     - 13 / 6 falling
   * - 0.005, 0.01, 0.015
     - 28 / 1.3
     - 13 / 1.7
     - 37 / 2.5
     - 42 / 3.0
     - 52 / 6.5 falling
     - 51 / 22 falling
     - 34 / 27 flat
   * - 0.3, 0.31, 0.32
     - 1.1 / 1.2
     - 2.6 / 1.2
     - 10.8 / 1.3
     - 13.4 / 1.4
     - 21 / 1.5
     - 37 / 15 falling
     - 45 / 68 growing
   * - 1.0, 1.003, 1.006
     - 33 / 1.9 falling
     - 28 / 7.3 falling
     - 23 / 10.3 falling
     - 21 / 10.7 falling
     - 19 / 11.3 falling
     - 14 / 11.1 flat
     - 11 / 10.2 flat
   * - 0.005 on every port, 0.7 p offsets
     - 1.1 / 1.1
     - 4.6 / 1.1
     - 13.4 / 1.2
     - 15.6 / 1.2
     - 21 / 1.3
     - 25 / 12 falling
     - 24 / 17 falling
   * - 0.03 on every port, in phase
     - 1.4 / 1.4
     - 1.7 / 1.9
     - 2.2 / 2.6
     - 2.3 / 2.7
     - 2.7 / 3.3 growing
     - 5.1 / 5.4 growing
     - 101 / 86 falling
   * - 0.3, 0.31, 0.32, seeds 1 to 5
     - 1.2 / 1.2
     - 2.0 to 2.8 / 1.2 to 1.3
     - 7.9 to 12.1 / 1.3
     - 9.7 to 15.0 / 1.3 to 1.4
     - 15 to 24 / 1.4 to 1.5
     - 27 to 41 / 11 to 17 falling
     - 33 to 49 / 62 to 93 growing

Every code up to ``MU_MAX`` = 12 leaves a residual that settles or keeps
falling on every set, and none grows. Code 12 does not meet the 3 LSB rule
after 6,000 samples on these sets, however. On tones 0.01 rad/sample apart it
leaves 4 to 12 LSB, and on one tone at 0.005 rad/sample on the three ports
13.4 LSB. In both cases the residual is 1.2 to 2.6 LSB after 24,000 samples.
On these inputs a larger code converges more slowly, so code 4 is within
3 LSB after 6,000 samples on them, and code 8 on every set 0.01 rad/sample
apart. The largest code
that meets the rule on every set of a row is 7 for one tone on all ports and
8 for the seeds. On tones 0.003 rad/sample apart and at f0 = 0.002 and
0.005 rad/sample no code from 4 up meets it, because the input hardly tells
the tones apart within 6,000 samples. At code 12 the residual on 1.0, 1.003
and 1.006 rad/sample falls to 4 LSB and at f0 = 0.002 to 9 LSB after
60,000 samples, in a run at codes 4, 8, 12, 16 and 32 that the script does
not repeat. At f0 = 0.002 the residual at codes 12, 16 and 32 rises from 8
to 10 LSB to 13 to 14 LSB between 36,000 and 48,000 samples before it falls
again, while codes 4 and 8 fall without a rise, to 4 and 7 LSB.

Tap update
----------

In a pass n whose HEAD has active = 1 and window index k = n - n0 - 4, the
words m = (7 - k) + 8i, i = 0 to 7, are updated. For each tap t of such a
word (t = 2m in lane 0, t = 2m+1 in lane 1)::

   delta_t  = (sum over j = 0..3 of x_p(n0 - t - j) * q_j) >>> 12
   w_t(new) = sat32(w_t(old) + delta_t)     mode UPDATE
   w_t(new) = 0                             mode CLEAR

In mode NONE nothing is written. The window of a word holds the five samples
of ages 2m+k+4 to 2m+k+8 (at most 134), which all appear on the bus in reach or
filter slots before filter slot m. The tap-update MAC works on its own copy of
the window, because the next window starts arriving before it has finished.
w(old) is the word read in filter slot m of this pass, and the filter of this
pass uses the old word. WRITE slot i writes word (7 - k) + 8(7 - i), oldest
first, so the last word read is written last. A word written in pass n is used
by the filter from pass n+1 on. Over the eight passes every one of the 64 words
is written once, so a clear zeroes every tap.

Configuration
=============

Configuration words share the transmit stream with the samples and are marked
by ``tx_tuser``. The registers and their limits are given in the section
Configuration registers of the apec interface specification. Every
configuration word writes a staging copy. The word with ``tx_tlast = 1``
commits all staged values, together with any staged clear request, to the live
settings in the cycle it is accepted, so a packet takes effect as a whole.
A value is clamped when it is staged and stays staged until a later word to
its address replaces it. The staged clear request is cleared by the commit,
and a CLEAR word with value[0] = 0 never withdraws it. The live settings are
read only at a job start, and a committed packet therefore affects the first
job that starts after the commit. The update of that job is
written in passes n0+4 to n0+11 with one set of settings, even though it runs
past the next block boundary.

A core reset returns the staging and live copies to their reset values and
drops an uncommitted packet. An adc reset does not touch them.

Pairing and lost samples
========================

Transmit and receive samples are paired by order. The two streams must carry
the same number of samples over time. Keep a transmit sample offered whenever
``tx_tready`` is high, so that the receive stream sets the pace, or take both
streams from one converter clock. A transmit stream that falls behind fills
the FIFO, which is then flushed with restart. One that runs ahead waits on
``tx_tready``. The converter cannot wait,
so ``rx_tready`` is low only in reset, and every receive sample is accepted.
The receive FIFO has ``FIFO_DEPTH`` entries of 49 bits (a lost flag and
``rx_tdata``). Its storage and write pointer are in the adc_clk domain, its
read pointer is in the core_clk domain, and Gray pointers cross through
``apec_sync``. A receive sample is written at the first adc_clk edge after
its handshake, and the core sees it two core_clk edges after that write. The
write side sees a pop two adc_clk edges after it. Either can take one edge
more where the first edge falls within the synchroniser's capture window.

On every adc_clk cycle with ``rx_tvalid`` and ``rx_tready`` high, the write
side writes the sample if the lost count is zero and the FIFO is not full.
Otherwise it discards the sample and increments the 10-bit lost count. In
every cycle with a nonzero lost count, a free entry and no sample being
written, it writes one lost entry and decrements the count. A sample that
arrives in such a cycle is counted lost, so the order of samples and lost
entries is kept. The core consumes one transmit sample for each lost entry,
with d = 0, flags that residual and skips the update of its block. The
pairing therefore survives a stall of ``res_tready`` as long as the count
holds every lost sample.

When a receive sample must be counted lost while the lost count is at its
maximum of 1023 and no lost entry is written in that cycle, the FIFO has lost
a sample that it cannot account for and enters overrun. In overrun the write side writes nothing and discards every
receive sample without counting it, and the lost count is cleared. The core
treats ``rx_active`` as clear, so every residual uses d = 0 and is flagged,
and it discards every FIFO entry. Overrun ends once the FIFO is empty on both
sides. The pairing then restarts with the next sample written, and the first
residual that uses a receive sample after the restart is flagged
(``restart``) and uses its own receive sample, as after a flush. The overrun
level crosses to core_clk through ``apec_sync``, and the core's report that
it has emptied the FIFO crosses back the same way. The write side ends
overrun when it sees that report and its own copy of the read pointer equals
its write pointer, and it writes again only once the report has fallen, so
the core's discard never takes a sample written after the restart. Receive
samples that arrive after the write side has ended overrun and before the
report has fallen are discarded without a count, ahead of the restart. A
transmit sample accepted within the synchroniser's window around the core's
first sight of the overrun either takes its entry as usual or uses d = 0 and
is flagged. Either outcome keeps the pairing.

The core keeps a flag ``rx_active``. A core reset clears it, it is held clear
while the read side is held by an adc reset and in overrun, and it is set
when the FIFO read side is not empty. While it is clear, the wait state does
not wait for a receive entry, no entry is paired, and every residual uses
d = 0 and is flagged. While it is set, every accepted transmit sample pops
one entry.

If transmit samples stop while receive samples keep arriving, the FIFO fills
in the wait state. When the pass is in the wait state with ``rx_active`` set,
a free output entry, ``tx_tvalid`` low and ``FIFO_DEPTH`` entries on the read
side, the core discards those entries in consecutive cycles and sets
``restart``, which flags the next residual that takes a receive entry. That
residual still uses its own receive sample. Lost entries written later are consumed as usual. A FIFO that
fills while the pass is held by ``res_tready`` is not flushed, because it has
no free output entry, and it keeps its lost entries.

Resets
======

``core_rst_n`` is asserted asynchronously and released through a two-flop
``apec_reset_sync`` on core_clk, and it resets the whole core domain from one
tree. ``adc_rst_n & core_rst_n`` passes a second ``apec_reset_sync`` on
adc_clk, whose output drives ``rx_tready`` low at once. The FIFO write side
registers that reset and the receive handshake before it acts on them, so its
pointer and entries change only at an adc_clk edge or when its clear asserts
(below). In test mode every reset synchroniser passes its raw input.

The core sees ``adc_rst_n`` only through a two-flop ``apec_sync`` on
core_clk. The read side is held from the second core_clk edge after the one
at which that synchroniser first samples ``adc_rst_n`` low. At that edge the
read pointer and ``rx_active`` are cleared, and from then on the FIFO shows
empty, no entry is taken, and every residual uses d = 0 and is flagged. A
transmit sample accepted at an earlier edge takes its entry as usual. The
hold ends at the same edge after ``adc_rst_n`` is released. A core reset
holds the read side as well, and resets the core's copy of ``adc_rst_n`` to
held. A hold that starts during a flush ends it, since the read pointer stays
cleared and ``restart`` is cleared.

The write side's pointer, lost count, overrun and entries are cleared
through their flip-flops' reset pins by a third ``apec_reset_sync`` on
adc_clk. Its request is low only while ``adc_rst_n & core_rst_n`` is low and
the core's copy of ``adc_rst_n`` is low, that is once the read side is held,
so no entry is cleared while the core may still read it. The clear then
asserts at once, without an adc_clk edge, and whatever ``scan_en`` is. It is
released two adc_clk edges after ``adc_rst_n & core_rst_n`` rises, at the
same edge as the write side's own reset (one edge apart where the release
meets a synchroniser's capture window), before the first receive sample can
be written. The synchronisers that bring the read pointer and the end of
overrun to adc_clk have no reset, because the write side acts on them only
after it has sampled the release of its own reset. No run stops adc_clk
during a reset, so adc_clk must run throughout every reset, a core reset
included. Either reset empties the FIFO on both sides and clears the lost
count.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - cleared
     - kept
   * - core reset
     - every core register, history and taps (zeroed by the initialisation),
       lags, block position, settings, jobs, pending clear, FIFO, lost
       count and overrun
     - nothing
   * - adc reset alone
     - FIFO, lost count, overrun, ``rx_active``, ``restart``
     - taps, history, lags, block position, settings, jobs, pending clear,
       ``skip_next``

After an adc reset alone the passes go on with transmit samples only (d = 0,
flagged) until the first receive sample after the reset is in the FIFO. That
sample pairs with the next transmit sample, and its residual is not flagged.
``tx_tready`` and ``res_tvalid`` are low while the core domain is in reset or
initialising, and ``rx_tready`` is low while either side of the FIFO is in
reset. The interface gives the edge at which the first transfer can be taken
after each reset (apec interface specification, section Where requests
meet).

Either reset must stay low for at least 8 adc_clk periods (229 ns at
35 MHz). Within an adc reset, the hold must reach the core (up to 4 core_clk
periods where the fall meets the synchroniser's capture window), which
clears the write side at once, and the cleared write pointer must pass its
synchroniser to the core (up to 3 core_clk periods), all before the read
side's hold ends, at least 2 core_clk periods after the release. That needs
5 core_clk periods (36 ns), which 8 adc_clk periods cover at any adc_clk
frequency up to 35 MHz, as they cover the two edges of each reset
synchroniser. The same chain clears a pending overrun. A core reset holds
the read side at once and releases it at least 1 core_clk period after its
release, which the same minimum covers.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - clock
     - period
     - mode
     - domain
   * - core_clk
     - 7.142 ns (140 MHz)
     - func
     - everything except the receive input
   * - adc_clk
     - 28.571 ns (35 MHz)
     - func
     - receive input register, FIFO write side, lost count, the reset
       synchronisers of the write side and its clear. adc_clk may have any frequency up to 35 MHz and any
       phase relative to core_clk.
   * - core_clk, adc_clk
     - 40 ns (25 MHz)
     - shift
     - scan shift on both ports

adc_clk is asynchronous to core_clk, and the two domains meet only in the
FIFO pointers and the reset synchronisers. SDC clock names equal the port
names in both modes. The design closes timing at the slow corner (1.08 V,
125 C), and setup and hold are checked at the slow and fast corners in both
modes. The uncertainty is 200 ps for setup and 50 ps for hold.

.. list-table:: Stream port budgets
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``tx_*`` inputs
     - core_clk
     - input delay 2.5 ns
   * - ``rx_*`` inputs
     - adc_clk
     - input delay 12.9 ns
   * - ``res_*`` outputs
     - core_clk
     - output delay 3.2 ns

Clock gates are ``sg13g2_slgcp_1`` cells behind ``apec_clock_gate``, with the
enable on GATE and ``scan_en`` on the test enable (SCE), which forces them open
during shift. They are used where a register bank loads rarely: the solver
register file, the partition's pending set, the configuration registers, the
Gram lag history and the FIFO storage. A gate in front of flops with a reset
is held open while the reset is asserted. A simulation that starts with the
reset already low has no reset edge, and those flops would otherwise keep
random values.

Scan
====

Scan is full scan with ``sg13g2_sdfrbpq`` cells, and no chain mixes clock
domains. In shift mode ``scan_en`` and ``test_mode`` are 1, the reset
synchronisers are bypassed and the clock gates are open. No chain ends on the
first stage of a synchroniser.

.. list-table::
   :header-rows: 1

   * - chains
     - count
     - top index
   * - partition k, chain c
     - 4 per partition
     - 4k + c (0 to 15)
   * - spine, core_clk
     - 4
     - 16 to 19
   * - spine, adc_clk
     - 1
     - 20

In the RTL the spine's ``scan_out`` bits are tied to 0 and the partitions'
scan ports are wired through. Scan insertion replaces the ties.

Memories
========

The SRAM wrappers tie the bit masks high, since every write is a whole word,
tie BIST inputs inactive, tie ``A_DLY`` to 1 and drive ``A_MEN`` only for an
access. Every read output is captured by a register at the SRAM's pin edge with
no logic before it. The slow-corner clock-to-output of 5.2 to 5.5 ns leaves
about 0.87 ns of the period after a 5% derate, the 200 ps uncertainty and the
capture flop's setup of about 0.3 ns. Data-input hold is 1.05 ns at the slow
corner and 0.41 ns at the fast corner on the 64x64 (0.91 and 0.36 ns on the
256x32, address pins about 0.85 and 0.34 ns). That needs about two delay cells
per data pin, about 2% of the partition's cell area, within the hold-buffer
limit of 8%. Hold repair on the clock tree of an earlier partition placement
used 1,018 delay cells, 2.04% of the cell area as ``scripts/hold_share`` reads
it. Each tap SRAM has about 205 tied pins beside 138 used ones, which takes at
least 26 tie cells at the kit's fanout limit of 8. Tie cells are shared up to
that fanout within 40 um, and an SRAM's tie cells serve only its own pins, to
avoid logic cells on the SRAM's nets. The placed partition keeps 1,038 tie
cells for 5,713 tied pins and the top 52.

Floorplan
=========

The sizes in this section are derived from the synthesis and placement of
commit 3e701e2, which are runs P5 (partition) and T4 (top) in the runs table.
The plan's first estimates, made from its instance counts, are kept beside
them in the table Sizes. The top's figures rest on the partitions' abstracts
and remain estimates until the partitions are routed.

Trial synthesis
---------------

Both lane counts were synthesised at commit 9d05952, before the adders were
mapped as Kogge-Stone trees. You can repeat the comparison with
``scripts/trial_lanes``.

.. list-table:: Trial synthesis
   :header-rows: 1

   * - ``FILTER_LANES``
     - partition cells
     - without buffers
     - flops
     - area without buffers
     - spine cells
     - sample, update period
   * - 1
     - 33,329
     - 31,459
     - 4,824
     - 504,242 um2
     - 21,144
     - 144, 1,152 cycles
   * - 2
     - 38,592
     - 36,221
     - 5,115
     - 576,687 um2
     - 21,107
     - 80, 640 cycles

One lane saves about 13% of the partition's cell area, but its sample and
update periods are far above the locked throughput goals of 80 and 640
cycles. ``FILTER_LANES`` therefore stays 2.

Partition
---------

The final synthesis, with Kogge-Stone adders and the pipelined RTL, gives the
partition 48,362 cells, 45,436 of them without buffers, and 629,569 um2 of
cells without buffers. That is about 2.5 times the plan's 18,000 instances
and twice its 306,000 um2, and most of the difference was already in the
trial synthesis. Scan adds 14.5 um2 to each of the 5,388 flops (78,210 um2),
the shared tie cells take 7,770 um2 and placement repair another 35,670 um2,
so 751,220 um2 of cells are placed. The three tap SRAMs
(``RM_IHPSG13_1P_64x64_c2_bm_bist``, 784.48 x 64.36 um) add 151,470 um2.
Utilisation is counted as standard cells plus SRAMs over the core area, so at
56% the core needs 902,690 / 0.56 = 1,612,000 um2. The slice fences that
routing needs (see below) and the repair inside them then placed 58.9% on a
core of that size (run P7), so the core is 5% larger: 3,207 sites by 291 rows,
a core of 1,539.36 x 1,099.98 um at 1.40:1. A ring margin of 10.08 um at the
sides and 11.34 um at the top and bottom gives a die of 1,559.52 x 1,122.66 um.
The clock tree comes on top of this.

The SRAMs lie horizontally, flush with the west edge, which faces away from
the spine. Each sits at the top of one of three bands of about 358 um, with
its pin edge facing south to its own band of slice logic. Lane 0's logic is
placed under the half of the pin edge that carries bits 31:0 and lane 1's
under bits 63:32. The SRAMs block Metal1 to Metal4 and Metal5 runs
horizontally, so no net crosses a SRAM north to south. Between the SRAMs' ends
and the east edge, 1,539.36 - 784.48 um less the SRAM keep-out leaves a strip
of about 740 um, against the 270 um of the estimate. It holds the regressor
input registers, the combine logic, the error history and the signal pins,
which are all on the east edge (the one facing the spine in R0). Outside the
SRAMs the cells fill about 51% of the core.

Each tap slice is fenced for global placement into the rows below its own
SRAM, from the west edge as far east as its cell area needs at the placement
density with 20% growth (about 1,100 um), and no closer than 300 um to the east
edge, which is left to the shared logic. Global placement sees each slice's
cells about 20% larger than the floorplan does, so the fences are full at the
target density, and larger fences left too little room outside them (see the
run record on placement convergence). A net between cells on both sides of
a SRAM must go round its end, up to twice its 784 um length, and the placement
estimate does not see that detour. Placed without fences, 162 nets crossed a
SRAM so and global routing read -4.8 ns where placement had read -0.3 ns (run
B1). The fences are dropped before legalization, because repair and clock
buffers join no group.

Top
---

The left pair of partitions is placed R0 and the right pair MY, so every
partition's pins face the spine. The two partitions of a side are stacked with
a plain channel of 22.68 um (six rows), within the limit of 30 um. The three
history SRAMs (``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um) are
stacked at the die centre, with a capture band on each pin edge. The stream
pins, the receive FIFO and the configuration decoder sit at the south end, the
residual output register and pins at the north end. The regressor bus is
launched from one register per side at the centre, level with the middle of
the partition column.

No net crosses the SRAM stack north to south, because the SRAMs block Metal1
to Metal4 and Metal5 and TopMetal2 run horizontally. About 220 nets pass on
each side of it (regressor bus, x(n), residuals, desired samples, solver and
configuration buses, scan and history control), and each channel is sized from
that count. The vertical layers beside the stack are Metal2 and Metal4, both at
a pitch of 0.48 um. The plan counts 60% of their tracks as usable after the
router's layer adjustment, the via blockage and the power straps, which is
2 x 0.6 / 0.48 = 2.5 usable tracks per um of channel:

.. list-table:: Spine channel
   :header-rows: 1

   * - channel width
     - tracks (Metal2 + Metal4)
     - usable at 60%
     - use by 220 nets
   * - 61.7 um (540 um spine)
     - 256
     - 154
     - 143%
   * - 88 um
     - 367
     - 220
     - 100%
   * - 100 um
     - 416
     - 250
     - 88%
   * - 111.84 um (640.32 um spine)
     - 466
     - 279
     - 79%

The channels must be at least 100 um wide, which leaves about 12% of the usable
tracks for the layer changes at the channel ends. With 100 um on each side and
the SRAM keep-out the spine was taken as 640 um. It is built 640.32 um wide
(1,334 sites), which gives channels of 111.84 um beside the 416.64 um stack.

Because the partitions came out at about 2.5 times the planned instance
count, the top grows with them. Its core is 2 x 1,559.52 + 640.32 = 3,759.36 um wide and
2 x 1,122.66 + 22.68 = 2,268.00 um high, and its die is
3,779.52 x 2,290.68 um instead of the planned 2,820 x 1,600 um, which is 1.92
times the area. The channel widths follow from the net count alone and are
unchanged, but the channels are now 2,268 um long instead of 1,600 um and the
top-level routes to the spine's ends are longer (see Partition port budgets).
The spine's 24,223 cells (14,000 in the estimate) take 428,053 um2 when
placed, and with its SRAMs they fill about 40% of its 640.32 x 2,268.00 um.
The global route of the top with the partition abstracts confirms the
channels (run T5). The spine's logic is placed at half density, because at
0.62 its global route left overflowed edges in the spine (run T6).

Global routing at the top holds back 35% of Metal2 and 30% of Metal3 for pin
access, where the partition holds back 65% and 50%. With the partition's
values the spine's overflow was cleared only by detours of up to 35 times a
net's length, which left routed nets of 1.4 pF (run T9 against T8). After the
clock tree, the history SRAMs' clock pins are taken off the delay buffers with
which the tree builder had balanced them against the top's delayed register
tree, so that each SRAM is clocked ahead of its read registers, which also
eases the hold of its inputs (run T10).

Power grid
----------

Signals route on Metal1 to Metal5 at both levels. The partition's grid is
Metal1 rails, Metal5 straps over its SRAMs (crossing their Metal4 supply pins)
and TopMetal1 straps, which are its supply pins. The top adds TopMetal2 and
joins each partition's TopMetal1 pins from it. TopMetal2 lines wider than 5 um
keep 5 um apart where they run side by side for more than 50 um. The static
IR-drop limit of 3% is shared, 1.5% for the top and 1.5% for the partition.

Sizes
-----

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 28 32

   * - figure
     - estimate
     - measured (runs P13 and T8)
   * - partition instances
     - 18,000
     - 49,526 synthesised (46,593 without buffers), 56,907 routed
   * - partition standard-cell area
     - 306,000 um2
     - 788,571 um2 placed, 886,387 um2 routed
   * - partition core
     - 1,070 x 765 um
     - 1,539.36 x 1,099.98 um
   * - partition die
     - 1,090 x 785 um
     - 1,559.52 x 1,122.66 um
   * - partition utilisation over the core
     - 56%
     - 53.5% at global placement, 55.5% placed, 61.3% routed
   * - partition strip beside the SRAMs
     - 270 um
     - about 740 um
   * - top instances outside the partitions
     - 14,000
     - 24,223 (22,535 without buffers)
   * - die
     - 2,820 x 1,600 um
     - 3,779.52 x 2,290.68 um
   * - spine width
     - 640 um
     - 640.32 um
   * - spine channel width
     - 111.7 um (at least 100 um)
     - 111.84 um
   * - plain channel between partitions
     - at most 30 um
     - 22.68 um
   * - route guides across a spine channel (Metal2, Metal4)
     - 220 nets
     - 64 and 133 west, 87 and 139 east (run T5)
   * - global route overflow in the spine channels
     - none
     - none (run T5)
   * - hold-buffer share of cell area after hold repair
     - 2% (limit 8%)
     - 2.32% in the routed partition, 6.17% in the routed top

The table below is the synthesised netlist of release run R4 by unit (runs R5
and R6 synthesise the same netlists). It is
generated by ``scripts/sizes`` (``scripts/sizes/run.sh --rst`` on the
``1_synth.v`` of both levels), and you can regenerate it from any build. Each
row counts only the unit's own cells, so the solver's row leaves out its
reciprocal unit, and a unit that synthesis flattens counts as its parent's own
logic. Areas are those of the typical-corner Liberty file, and the SRAMs are
listed apart. The totals equal the instance count and cell area that Yosys
reads from each netlist.

.. list-table:: Synthesised cells by unit
   :header-rows: 1

   * - unit
     - cells
     - flops
     - buffers
     - area (um2)
   * - ``apec_channel``
     -
     -
     -
     -
   * - own logic
     - 143
     - 131
     - 4
     - 6,519
   * - ``g_slice[0].u_slice``
     - 12,146
     - 1,424
     - 764
     - 172,321
   * - ``g_slice[1].u_slice``
     - 12,406
     - 1,424
     - 798
     - 175,225
   * - ``g_slice[2].u_slice``
     - 12,406
     - 1,424
     - 798
     - 175,225
   * - ``u_combine``
     - 3,091
     - 185
     - 69
     - 33,855
   * - ``u_error_history``
     - 9,332
     - 1,123
     - 496
     - 131,644
   * - standard cells
     - 49,524
     - 5,711
     - 2,929
     - 694,789
   * - 3 SRAMs ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     -
     -
     -
     - 151,467
   * - ``apec``
     -
     -
     -
     -
   * - own logic
     - 3,524
     - 1,115
     - 219
     - 76,199
   * - ``u_gram``
     - 4,852
     - 808
     - 287
     - 74,907
   * - ``u_history``
     - 453
     - 164
     - 25
     - 10,578
   * - ``u_solver``
     - 13,530
     - 1,362
     - 1,064
     - 177,394
   * - ``u_solver.u_reciprocal``
     - 1,864
     - 104
     - 93
     - 21,114
   * - standard cells
     - 24,223
     - 3,553
     - 1,688
     - 360,193
   * - 3 SRAMs ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     -
     -
     -
     - 148,465
   * - 4 partitions ``apec_channel``
     -
     -
     -
     -

In the partition, the cells serve these functions:

- The partition's own logic is the boundary registers on its data inputs and
  outputs.
- Each tap slice holds the two filter lanes' split 12x18 multipliers and
  40-bit accumulators, the tap-update multiplier with its two copies of the
  five-sample window, the saturating tap adders and the eight-word write-back
  buffer of 512 flip-flops in front of its SRAM.
- The combine unit is the adder tree that sums the six lane sums and
  subtracts the estimate from the desired sample with saturation.
- The error history holds the ten pending P words and the last four residuals
  in gated registers, and forms the step vector with its 24x16 gain
  multiplier split into the two bytes of the residual, the scaling by the
  step code, the shared shift and the pending and active step-vector
  registers.

At the top, the cells serve these functions:

- The top's own logic contains the units that synthesis flattens into it,
  which are the transmit input register and configuration decoder, the receive
  FIFO, the sequencer, the two regressor launch register sets, the residual
  output buffer and the reset synchronisers.
- The Gram recursion is a 12x12 multiplier, four 34-bit lag accumulators and
  the lag history that a solver job copies.
- The history unit holds the access registers in front of the three history
  SRAMs, the zeroing counter and the read capture registers.
- The solver is mostly its register file of 12 general and 4 reciprocal 24-bit
  registers behind clock gates, the operand multiplexers, the four-stage
  24x24 multiply-add built from 24x9 partial products, the normalisation shifter
  and the scoreboard.
- The reciprocal unit is the radix-4 restoring divider.

The partition's 49,524 cells are 2.75 times the estimate of 18,000, and the
three tap slices hold 75% of them. The top's own 24,223 cells are 1.73 times
its estimate of 14,000, and the solver with its reciprocal unit holds 63% of
them. ``FILTER_LANES`` stays 2, because the specification's throughput of one
sample every 80 cycles and one update every 640 cycles needs two lanes (one
lane gives 144 and 1,152 cycles), and one lane would still leave the partition
at 39,311 cells (see Trial synthesis and the run record Trial synthesis and the
lane count).

Partition port budgets
======================

Every partition data input goes straight into a flip-flop, and every data
output comes from a flip-flop. ``scan_en``, ``test_mode`` and ``core_rst_n``
are exempt, because a registered scan enable would lag a cycle and a scanned
reset flip-flop would reset the partition during shift. Each path across the
partition's edge therefore runs from one register at the top to one register
in the partition, or back. The budgets are set in the partition's SDC, and the
6.94 ns left after the 0.2 ns setup uncertainty is split so that both sides
keep a similar margin. The figures are for the slow corner with the 5% derate.
Top-level distances are those of the trial top floorplan (about
3,650 x 2,200 um), and buffered routes are allowed 1 ns per mm.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - ports
     - budget
     - top
     - partition
   * - data inputs
     - input delay 4.3 ns
     - needs about 2.3 ns, margin 2.0 ns
     - gets 2.64 ns, used 0.9 ns at placement
   * - data outputs
     - output delay 4.3 ns
     - needs about 3.3 ns, margin 1.0 ns
     - gets 2.64 ns, used 0.95 ns at placement
   * - ``core_rst_n``
     - input delay 3.6 ns
     - reset tree from the spine's synchroniser to four partitions
     - gets 3.34 ns for its tree and the 0.34 ns recovery time
   * - every port in shift mode
     - 12 ns
     - 10 ns for the tester and 2 ns of route
     -

An input path starts at a launch register at the die centre. Its
clock-to-output time is about 0.6 ns, the route to the farthest partition pin
is 1.33 mm, and the split to the two partitions of a side adds about 0.3 ns,
so the top needs about 2.3 ns. Inside the partition, the input buffer, the
route and the scan flip-flop's setup time took 0.9 ns at placement. An input
delay of 4.3 ns (60% of the period) leaves the top a margin of 2.0 ns and
gives the partition 2.64 ns.

An output path starts at a partition output register, which with its output
buffer took 0.95 ns at placement. It ends at the residual output register at
the north end of the spine, up to 2.41 mm away, and with setup and selection
logic the top needs about 3.3 ns. An output delay of 4.3 ns leaves the
partition 2.64 ns and the top a margin of 1.0 ns.

The synchronised core reset needs a buffer tree on both sides, from the
spine's reset synchroniser to four partitions and from the pin to about 5,100
registers. It gets half the period, an input delay of 3.6 ns, which leaves the
partition 3.34 ns for its tree and the 0.34 ns recovery time. At the top the
four partition pins are fed from one buffer on the reset tree's root net,
apart from the spine's own registers, because at the leaves of that tree
they missed setup in release run R6 (run T12 in the runs table).

Minimum delays are 0 ns, so each level repairs its own hold. All budgets count
from the mean clock arrival at the partition's registers.

Verification
============

The reference model (``model/apec_model.py``) implements this specification
bit for bit. It takes the transmit words and, for every transmit sample, its
pairing (a receive sample, a lost entry, no receive sample, a restart after a
flush, or a core reset), and it gives every residual with its ``res_tuser``
flag, the lags, P and s of every job and the taps after every pass. A run whose
timing loses samples or resets a domain therefore has a defined expected
result. The model stops on a pivot below its assertion limit and logs every
solver saturation.

``model/make_vectors.py`` generates the testbench vectors from seeded
scenarios and writes them to ``tests/cases/``, each file with a header line
naming its generator. A case consists of the transmit words with ``tx_tuser``
and ``tx_tlast``, the receive samples, the expected residual words with their
flag, and the lengths of the three. ``model/self_check.py`` checks that P A
is close to the identity, checks the settings rules and the stored vectors,
and checks that the residual falls on the workload and tone signals.

The testbench is written from this specification by someone other than the
RTL's author. It drives the streams with the run's own timing and compares
every residual word and flag, with the stored vectors where a run has them
and otherwise with its own reference package. It never reaches inside the
design and writes no files. Each run is selected with ``+test=NAME`` (and
``+seed=N``) and reports its progress as it runs. A run can name several
tests separated by commas, and each of them then starts from its own power-up
reset. The sign-off takes at most twelve runs, so ``mixed`` and
``reset_sweep`` share one run at each seed.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 30 70

   * - run
     - stimulus
   * - ``workload``
     - vector traffic with ``tx_tvalid`` held high and a receive sample every
       sample period (20 adc_clk cycles, 36 with one lane). It measures the
       sample period, update period and residual latency and gives the
       activity for power.
   * - ``saturated``
     - ``tx_tvalid`` held high and the converter held in reset for 1,000
       cycles after the core, then random ``rx_tvalid`` gaps, then
       back-to-back passes with the solver at its longest
   * - ``resets``
     - each reset alone and both together in mid-traffic, including a core
       reset after full-scale traffic followed by 20 blocks of quiet traffic,
       adc resets with a tap clear pending or being written, and a core reset
       asserted while a pass waits with ``tx_tready`` high and ``tx_tvalid``
       low. The run fails if that reset finds ``tx_tready`` low.
   * - ``reset_sweep``
     - each reset at its minimum length, started in every adc_clk cycle of a
       sample period and in the core cycles around a FIFO read. The second
       sweep must see a transmit sample accepted at each of the first three
       core_clk edges after ``adc_rst_n`` falls. Samples at the first two
       take their entries, and one at the third takes none. With one lane the
       passes keep their phase through an adc reset while the converter's
       cadence restarts from it, so the second sweep's resets all land in
       the same core cycles; where it leaves one of the three edges
       unreached, a third sweep times each reset from the transmit accept
       that the last two accepts predict. With two lanes the second sweep
       reaches all three, and the third does not run.
   * - ``backpressure``
     - ``res_tready`` low for 900 and 1,500 cycles and then toggling at
       random, with a converter that never waits
   * - ``tx_gap``
     - ``tx_tvalid`` gaps of 6 to 20 sample periods, and one behind a held
       residual stream that must not flush
   * - ``config_positions``
     - a step-size word and a tap clear at each of the eight block positions,
       split packets, ignored addresses and a clear with adaptation off
   * - ``delta_zero``
     - the smallest delta with silent, constant, alternating and burst
       transmit, down to the smallest pivot the floor allows (2^15/65, 504),
       and the largest delta with full-scale transmit
   * - ``converge``
     - two tones at ``MU_MAX``, the second with a new echo path and a step
       code of 63 stored as ``MU_MAX``, each cancelled by at least 20 dB
   * - ``mixed``
     - random packets, transmit gaps, back-pressure, receive gaps and resets
       on band-limited noise
   * - ``mixed,reset_sweep`` with ``+seed=2`` and
       ``+verilator+rand+reset+2``
     - both tests at other clock phases, with every flop starting from a
       random value before reset
   * - ``three_tones``
     - tones at 0.8, 1.6 and 2.4 rad/sample (amplitude 1,000) on the three
       transmit ports, echoed through a 64-tap random path that decays as
       exp(-j/10) with 1 LSB rms of noise, after a step code of 63 that is
       stored as ``MU_MAX``. Over the last 500 of 6,500 samples the residual
       of every receive port must stay within 4 LSB rms.
   * - ``long_stall``
     - ``res_tready`` low for 1,095 sample periods, longer than the FIFO and
       the lost count can hold, with adaptation off and every receive sample
       tagged with its own index on each port. The residual then names the
       receive sample it used. Between restarts the index must advance by one
       for each residual, lost entries included, and a restart must follow
       the stall.

Every top-level run passes with
``signoff run signoff/apec.toml --only lock,design,bench``, and
``three_tones`` ends at 1.2 to 1.4 LSB rms on the four ports over its last
500 samples. The partition's configuration keeps the earlier list of twelve
runs, which pass with ``signoff/apec_channel.toml``. The top-level runs take
about 21 s of simulation together (8 s of it in ``three_tones``), or 32 s
with the Verilator build, and the partition's runs take 14 s, or 26 s. The scan flush
(``scripts/scan_flush``) passes through the four chains of the placed
partition netlist (1,279, 1,279, 1,279 and 1,278 flops) and through the top
with its partitions. The reset X check (``make check-reset``) passes on the
placed partition in 33 s and on the top with its four partitions in 12 min.

``tests/one_lane`` builds the same testbench with ``FILTER_LANES`` = 1 and
runs every run of the list above, which must pass as they do with two lanes;
``workload`` then reads a sample period of 144 cycles. The testbench takes
the converter's cadence and its sweeps across a sample period from
``SAMPLE_CYCLES``, so with two lanes its stimulus is unchanged. Code that only
one lane elaborates, such as the tap parity of ``apec_tap_slice``, is in no
two-lane build, so neither the sign-off's runs nor its mutants reach it. The
script therefore also builds the testbench with that parity's filter
condition inverted (the parity then advances in every slot but the filter
slots) and requires ``workload`` to fail. ``make ci`` runs it.

.. list-table:: Unit tests
   :header-rows: 1
   :widths: 30 70

   * - test
     - checks
   * - ``tests/unit/solver``
     - lags, P and s of 386 jobs, bit-exact
   * - ``tests/unit/channel``
     - residuals, q, taps and update windows over 104 passes
   * - ``tests/unit/spine``
     - a smoke run of the spine, with an adc reset alone and a ``res_tready``
       stall of 1,100 sample periods, past what the lost count holds, across
       which every paired residual keeps its receive sample

Two model scripts stand beside the bit-exact model. ``model/stability.py``
derives the largest stable step size for the delayed update with partly
written taps and tones of different frequencies on the three transmit ports,
and checks the regularisation floor (see Stability).
``model/convergence.py`` shows convergence at the step-size bound. It reaches
56.9 dB of echo return loss enhancement on a tone after 4,000 samples and
28.0 dB on band-limited noise after 24,000 samples, where 20 dB is reached by
sample 10,000.

Stage floors
------------

Each stage of the flow from placement to the routed ECO must reach a floor of
worst setup slack at the slow corner, at both levels. The route floor is read
before the routed ECO, so the ECO is never counted on to win back the setup
that routing loses. ``scripts/stage_floors`` judges every stage, and
``make signoff`` runs it at both levels.

.. list-table:: Stage floors
   :header-rows: 1
   :widths: 20 30 32 18

   * - stage
     - database
     - parasitics
     - floor (ns)
   * - placement
     - ``3_place.odb``
     - placement estimate, ideal clocks
     - -0.357
   * - clock tree
     - ``4_cts.odb``
     - placement estimate
     - -0.30
   * - global route
     - ``5_1_grt.odb``
     - global-route estimate
     - -0.25
   * - route
     - ``5_route.odb``, before the routed ECO
     - extraction
     - 0
   * - routed ECO
     - ``6_final.odb``, after the ECO and fill
     - extraction
     - 0

In release run R16 the partition reads -0.050, +0.090, -0.027, -0.140 and
+0.095 ns at these stages, and the top -0.022, +0.013, -0.024, -0.298 and
+0.073 ns. The route floor is missed at both levels, because detailed
routing repairs nothing and the extraction of the routed layout reads slower
than the global-route estimate. The routed ECO meets its floor at both
levels. The miss stands in the pending list of the sign-off configuration.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - figure
     - target
     - where it is measured
     - measured
   * - sample period
     - 80 cycles
     - ``workload``, FIGURE sample_cycles
     - 80 (mean 80.008)
   * - update period
     - 640 cycles
     - ``workload``, FIGURE update_cycles
     - 640 (mean 640.068)
   * - residual latency
     - under 80 cycles
     - ``workload``, FIGURE residual_latency_cycles
     - 17 cycles
   * - back-to-back pass
     - 76 cycles
     - ``saturated``
     - 76.000 cycles
   * - solver result at the partitions
     - under 200 cycles (198 at the assertion)
     - assertion ``solver_deadline`` in ``apec``, every run
     - at most 143 cycles
   * - mutants caught, all and control logic
     - 85% of 30, 70% of 20
     - sign-off mutant check of release run R16
     - ``apec`` 27 of 30 and 18 of 20, ``apec_channel`` 30 of 30 and 19 of 20
   * - line and branch coverage
     - 90%
     - sign-off coverage check of release run R16
     - ``apec`` 99.32% and 98.65%, ``apec_channel`` 99.49% and 99.12%
   * - placed setup slack, slow corner
     - better than -0.357 ns
     - placement of release run R16
     - ``apec_channel`` -0.050 ns (TNS -0.14 ns), ``apec`` -0.022 ns
   * - setup slack after routing, slow corner
     - 0 ns
     - sign-off and flat timing of release run R16
     - ``apec_channel`` +0.095 ns, ``apec`` +0.073 ns (sign-off and flat timing);
       hold (+0.035 and +0.0003 ns), recovery and removal met at both levels
   * - static IR drop, each level
     - 1.5%
     - sign-off of release run R16
     - ``apec_channel`` 0.14%, ``apec`` 0.21%

The mutant check draws its mutants afresh in each sign-off run. The table
lists every mutant that has survived a run, with the reason that no port
shows it where that has been worked out. In release runs R6, R7, R8 and R11 four
survived at the top (``update_active`` stuck at 1 in a tap slice's window
compare, drawn in two partitions, the ``config_valid`` reset and the solver's
``pending == 0``) and one in the partition (the ``clear_active`` reset). In
release run R14 the same four survived at the top with two more, the
``tx_tready`` reset and ``~read_running_seen`` stuck at 1 in the receive
FIFO's ``write_clear``, and the same one in R12's partition. In release run
R16 the same four survived at the top with one more, the reset of the
second stage of the write side's clear synchroniser; the ``resets`` run
caught the ``tx_tready`` reset, and ``read_running_seen`` is no longer in
the RTL.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - why no port shows it
   * - reciprocal saturation at 128
     - The delta floor keeps every pivot at 504 or more in normalised units.
   * - ``config_valid`` reset
     - The reset is redundant.
   * - ``clear_active`` reset
     - The first active pass reloads it.
   * - solver ``pending == 0``
     - It only starts the broadcast a few cycles early. The last result written
       (P22, index 7) is read seven cycles into the broadcast.
   * - error history ``gain_busy`` inverted
     - It delays q by about 15 cycles, still before the swap.
   * - ``last_word`` on every solver word
     - The final q is the same.
   * - ``is_pair`` stuck at 1
     - It collects only in IDLE and WRITE slots, where no window completes.
   * - ``slot_in[2]`` stuck at 0 in the REACH compare of ``apec_tap_slice``
     - The compare then also matches WRITE (code 6), so the slice collects in
       the eight WRITE slots of an update pass. No window ends in a WRITE
       slot, and the next pass rewrites the two window entries that it
       clears before any window completes. It shows only for a WRITE slot
       inside a window, which the spine never sends.
   * - ``tx_tready`` reset in ``apec_sequencer`` (run R14)
     - Without its reset the register stays high after a core reset asserts
       until the next core_clk edge, which clears it because the pass is
       then in reset. No testbench run of R14 asserted a core reset while
       ``tx_tready`` was high. Since commit 2f5075c the ``resets`` run does,
       and checks ``tx_tready`` at every core_clk edge in reset, and it
       fails on an RTL copy without the reset. In release run R16's mutant
       check the ``resets`` run caught it.
   * - ``~read_running_seen`` stuck at 1 in the receive FIFO's
       ``write_clear`` (run R14)
     - The write side then clears at the second adc_clk edge after its reset
       without waiting for the read side's hold. With adc_clk at 35 MHz or
       less and core_clk at 140 MHz the hold comes first anyway, within 3
       core_clk periods (21.4 ns) against at least one adc_clk period
       (28.6 ns), so no run at the specified clocks shows it. The handshake
       kept the order at any clock ratio, and no run checked that. Since
       commit b1b87f0 the write side's clear waits for ``read_running``
       itself, and ``read_running_seen`` is gone.
   * - ``u_rx_fifo.u_write_clear_sync.stage2`` never reset (run R16)
     - The write side's clear then asserts at the first adc_clk edge after
       its request falls instead of at once. adc_clk runs throughout every
       reset, which lasts at least 8 of its periods, and the read side stays
       held until at least 2 core_clk periods after the release, so the
       write side is clear before the core can read it either way, and no
       port shows the difference. The four-state reset check does not show
       it either: run on X1's placed top with that flip-flop's reset pin
       tied high, it passed (749 samples, none unknown), because the
       flip-flop's scan input is the first stage, which is clear too, so it
       takes 0 at its first edge whatever ``scan_en`` is. Only a reset with
       adc_clk stopped would show it, which the plan and the integration
       guide do not allow.
   * - ``update_active`` stuck at 1 in ``update_active && offset_hit[o+1]``
       of ``apec_tap_slice`` (run R6)
     - ``update_active`` changes only at a HEAD slot with k = 0, whose pair
       lies in no window, so the mutant differs only in passes without an
       update, where no window is handed to the MAC. An update pass writes all
       five entries of every window before it hands that window over, and the
       unit testbench compares every handed-over window with the samples of
       its own pass.
