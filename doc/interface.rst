============================
apec interface specification
============================

``apec`` has three AXI4-Stream interfaces. The transmit stream carries
samples and in-band configuration packets on core_clk, the receive stream
carries converter samples on adc_clk, and the residual stream returns the four
cancelled receive samples on core_clk. Inside, the spine drives the four
``apec_channel`` partitions over a regressor bus, a desired-sample port, a
solver bus and three configuration lines, and each partition returns one
residual per pass. Formats, roundings and the algorithm are specified in the
apec echo canceller plan.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 140 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, asserted low asynchronously, released through a
       synchroniser
   * - ``adc_clk``
     - in
     - 1
     -
     - 35 MHz converter clock, asynchronous to core_clk. adc_clk may have
       any frequency up to 35 MHz and any phase relative to core_clk.
   * - ``adc_rst_n``
     - in
     - 1
     -
     - converter-side reset, asserted low asynchronously at ``rx_tready``,
       taken by the FIFO write side at an adc_clk edge and by the core
       through a synchroniser
   * - ``tx_tdata``
     - in
     - 36
     - core_clk
     - sample word or configuration word
   * - ``tx_tuser``
     - in
     - 1
     - core_clk
     - 1 marks a configuration word
   * - ``tx_tlast``
     - in
     - 1
     - core_clk
     - 1 on the last word of a configuration packet, ignored on sample words
   * - ``tx_tvalid``
     - in
     - 1
     - core_clk
     -
   * - ``tx_tready``
     - out
     - 1
     - core_clk
     -
   * - ``rx_tdata``
     - in
     - 48
     - adc_clk
     - four receive samples
   * - ``rx_tvalid``
     - in
     - 1
     - adc_clk
     -
   * - ``rx_tready``
     - out
     - 1
     - adc_clk
     - low only while either side of the receive FIFO is in reset
   * - ``res_tdata``
     - out
     - 64
     - core_clk
     - four residuals
   * - ``res_tuser``
     - out
     - 1
     - core_clk
     - 1 when the residual is not a valid cancellation result
   * - ``res_tvalid``
     - out
     - 1
     - core_clk
     -
   * - ``res_tready``
     - in
     - 1
     - core_clk
     -
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronisers
   * - ``scan_in``
     - in
     - 21
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 21
     -
     - chain outputs

The residual stream has no ``tlast``. The scan ports carry 21 chains.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 70

   * - ``scan_in``, ``scan_out`` bits
     - chains
   * - 4k to 4k+3 (k = 0 to 3)
     - chains 0 to 3 of partition k
   * - 16 to 19
     - the spine's core_clk chains
   * - 20
     - the spine's adc_clk chain

Stream words
------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - word
     - bits
     - field
   * - transmit sample (``tx_tuser`` = 0)
     - [12p+11:12p]
     - x_p, transmit port p = 0 to 2
   * - configuration word (``tx_tuser`` = 1)
     - [35:32]
     - register address
   * - configuration word (``tx_tuser`` = 1)
     - [31:0]
     - value
   * - receive sample
     - [12k+11:12k]
     - d_k, receive port k = 0 to 3 (partition k)
   * - residual
     - [16k+15:16k]
     - e_k, receive port k = 0 to 3

Handshakes
----------

``tx_tready`` is high only in the wait state of a pass, and only when the
receive side is ready and the output buffer has a free entry::

   d_ready   = rx_active ? fifo_not_empty : 1
   tx_tready = wait_state & d_ready & out_free

``tx_tready`` is a register, so it follows these conditions one cycle late.
It rises one cycle before the pass reaches its wait position, because the
sequencer acts on the registered accept. A sample that you offer then is
taken as the pass arrives, and back-to-back passes take exactly 76 cycles.
It is low while the core domain is in reset or initialising.

A sample word accepted in the wait state ends the wait. x(n) is taken, d(n)
is popped in the same cycle if ``rx_active`` is set, and the residual
follows. The residual leaves at most 20 core cycles plus one adc_clk period
after the later of the transmit handshake and the receive handshake of its
samples (one core cycle more where a synchroniser's capture window is met).
That is 24 core cycles with adc_clk at 35 MHz, and under 80 core cycles for
any adc_clk above 2.4 MHz.

``rx_tready`` is high whenever the FIFO write side and its synchronised copy
of the core reset are both out of reset. Every receive sample that you offer
then is accepted, either into the FIFO or counted as lost, as described in
the section Pairing and lost samples of the apec echo canceller plan.

The output buffer holds two results. ``res_tvalid`` is low while the core
domain is in reset or initialising. If you hold ``res_tready`` low, the
buffer fills and the pass then stays in its wait state, so no residual is
dropped.

.. list-table:: Residual flag
   :header-rows: 1
   :widths: 40 60

   * - ``res_tuser`` is 1 when
     - d used
   * - the paired receive entry is a lost entry
     - 0
   * - ``rx_active`` was 0, or the read side was held or in overrun, at the
       transmit handshake
     - 0
   * - it is the first residual that takes a receive entry after a receive
       flush or an overrun (``restart``)
     - the paired entry, or 0 for a lost entry

In every other case ``res_tuser`` is 0.

Configuration registers
=======================

You configure the canceller with packets of configuration words on the
transmit stream. A packet is committed by its word with ``tx_tlast`` = 1,
whatever its address, and takes effect at the next job start, as described
in the section Configuration of the apec echo canceller plan. Each word is
clamped by the rule below when it is written to the staging copy. A staged
value stays until a later word to its address replaces it, so a packet
commits the last staged value of every register, including those it does not
write. The staged clear request is cleared when a packet commits.

.. list-table::
   :header-rows: 1
   :widths: 8 12 26 10 44

   * - address
     - name
     - field
     - reset
     - rule
   * - 0
     - STEP
     - value[5:0], step code c (mu = c / 32)
     - 8
     - A code above ``MU_MAX`` (12) is stored as ``MU_MAX``. value[31:6] is
       ignored.
   * - 1
     - DELTA
     - value[31:0], unsigned
     - 4096
     - A value below ``DELTA_MIN`` (16) is stored as ``DELTA_MIN``.
   * - 2
     - ENABLE
     - value[0], adapt enable
     - 1
     - value[31:1] is ignored.
   * - 3
     - CLEAR
     - value[0] = 1 requests a tap clear
     - 0
     - value[0] = 0 does nothing. A committed request stays pending until the
       next job start.
   * - 4 to 15
     -
     -
     -
     - Accepted without effect. The word still commits the packet when
       ``tx_tlast`` is 1.

A core reset returns the staging and live copies to their reset values,
clears a pending clear and drops an uncommitted packet. An adc reset leaves
them as they are.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one register,
memory word, FIFO entry or handshake.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - configuration word in the wait state
     - Accepted while ``tx_tready`` is high, that is when d(n) is in the
       FIFO or ``rx_active`` is clear, and an output entry is free. It
       updates the staging copy (and the live settings at ``tx_tlast``) and
       the pass goes on waiting for a sample word. A configuration word
       therefore waits, like a sample, while the pass waits on the receive
       side or on the output buffer.
   * - configuration word outside the wait state
     - Not accepted, because ``tx_tready`` is low.
   * - packet split by sample words
     - Allowed. The staged values wait, and nothing is committed before the
       word with ``tx_tlast`` = 1.
   * - ``tx_tlast`` = 1 on a sample word
     - Ignored. It commits nothing.
   * - two words to one address in a packet
     - The later word's value is committed.
   * - CLEAR with value[0] = 0 after one with value[0] = 1 in a packet
     - The clear request stays staged and is committed.
   * - packet without a CLEAR word after a packet with a clear
     - No clear is requested, because the commit of the first packet cleared
       the staged request.
   * - two clears committed before one job start
     - One clear is carried out.
   * - packet commit against a job start
     - Both are transmit handshakes, so they never fall in the same cycle. A
       packet committed before the accept of x(n0) applies to the job of n0.
       One committed after it applies to the job of n0+8.
   * - commit while a job's update is being written
     - ``config_step_size``, ``config_update`` and ``config_clear`` hold the
       running job's values until the next job start. The running update
       keeps its settings.
   * - tap clear against the block's update
     - The clear job writes zeros to every tap word in place of that job's
       update, through the same write-back slots. The next block's update is
       skipped.
   * - lost entry or flagged residual in a block with a pending clear
     - The clear is carried out. A lost entry never cancels a clear.
   * - adc reset during a clear or update
     - No effect on jobs. The clear or update is written in full, and the
       pending clear and ``skip_next`` are kept.
   * - filter read and tap write of one word in a pass
     - The filter of pass n uses the old word. The new word is used from pass
       n+1 on.
   * - receive sample while the lost count is nonzero
     - The sample is counted lost, even if the FIFO has room, so samples and
       lost entries stay in order. If the FIFO has room a lost entry is written
       in the same cycle, so the count is unchanged.
   * - receive sample into a full FIFO
     - Accepted, discarded and counted lost. One lost entry is written for it
       when an entry is free.
   * - receive sample counted lost with the lost count at 1023 and no lost
       entry written in that cycle
     - The FIFO has lost a sample that it cannot account for and enters
       overrun. In overrun the write side writes nothing and discards every
       receive sample without counting it, and the lost count is cleared. The
       core treats ``rx_active`` as clear, so every residual uses d = 0 and is
       flagged, and it discards every FIFO entry. Overrun ends once the FIFO
       is empty on both sides. The pairing then restarts with the next sample
       written, and the first residual that uses a receive sample after the
       restart is flagged (``restart``) and uses its own receive sample, as
       after a flush.
   * - receive overrun in the wait state without transmit
     - When ``rx_active`` is set, an output entry is free, ``tx_tvalid`` is
       low and the read side holds ``FIFO_DEPTH`` entries, the core discards
       those entries in consecutive cycles and flags the next residual.
       ``tx_tready`` stays low until the flush has ended. Lost entries written
       afterwards are consumed as usual.
   * - receive overrun while ``res_tready`` holds the pass
     - No flush, because no output entry is free. The lost entries are kept
       and the pairing is preserved while the lost count holds them.
   * - either reset against the FIFO
     - Either reset empties both sides and clears the lost count and overrun.
       The core takes ``adc_rst_n`` through a two-flop synchroniser on
       core_clk, and an adc reset puts the read side in reset at the second
       core_clk edge after the one at which that synchroniser first samples
       ``adc_rst_n`` low. A transmit sample accepted while the read side is
       in reset, including that edge, takes no entry. Its residual uses d = 0
       and is flagged. A transmit sample accepted at an earlier edge takes its
       entry, which the write side clears only once the read side is in
       reset. A core reset puts the read side in reset with the rest
       of the core domain, and no transmit sample is accepted then.
   * - core reset in mid-traffic
     - Samples in the pipeline and results in the output buffer are dropped,
       and no residual appears for them.
   * - first receive access after a reset
     - The first receive sample can be taken at the third rising adc_clk
       edge after the later of the two releases (``rx_tready`` rises at the
       second). It is written to the empty FIFO. Where the release falls
       within the reset synchroniser's capture window, each of these edges
       can be one later.
   * - first transmit access after a core reset
     - The first sample can be taken at the 325th rising core_clk edge
       after ``core_rst_n`` rises (the 389th with one lane). ``tx_tready``
       rises at the 324th, after 2 synchroniser cycles, 256 initialisation
       cycles and the cycles of pass 0 up to its wait position, or one edge
       later where the release falls within the synchroniser's capture
       window. The first sample accepted is x(0), with block position 0.
   * - first receive sample after an adc reset alone
     - Passes go on with d = 0 and flagged residuals until the sample is in
       the FIFO and ``rx_active`` is set. The sample then pairs with the next
       transmit sample accepted, and that residual is not flagged.

Partition ports
===============

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
   * - ``core_rst_n``
     - in
     - 1
     - the spine's synchronised core reset
   * - ``regressor_data``
     - in
     - 72
     - slot data
   * - ``regressor_word``
     - in
     - 6
     - slot word
   * - ``regressor_slot``
     - in
     - 3
     - slot code
   * - ``desired_sample``
     - in
     - 12
     - d_k(n), 0 when lost or absent
   * - ``desired_valid``
     - in
     - 1
     - 1 exactly in the cycle the LAST or LAST_END slot is on the ports
   * - ``solver_data``
     - in
     - 24
     - solver word
   * - ``solver_index``
     - in
     - 4
     - solver word index
   * - ``solver_valid``
     - in
     - 1
     -
   * - ``config_step_size``
     - in
     - 6
     - step code c of the current job
   * - ``config_update``
     - in
     - 1
     - the current job's mode is UPDATE
   * - ``config_clear``
     - in
     - 1
     - the current job's mode is CLEAR
   * - ``residual_sample``
     - out
     - 16
     - e(n) of this partition's receive port
   * - ``residual_valid``
     - out
     - 1
     - 1 for one cycle per pass, 11 cycles after the LAST or LAST_END slot
       is on the ports, equal in all four partitions
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
   * - ``scan_in``
     - in
     - 4
     -
   * - ``scan_out``
     - out
     - 4
     - tied to 0 in the RTL, replaced by scan insertion

Every data input goes straight into a flip-flop and every data output comes
from a flip-flop. ``scan_en``, ``test_mode`` and ``core_rst_n`` are exempt.
All four partitions get the same bus values in the same cycle.

Regressor bus
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 12 30 50

   * - code
     - slot
     - ``regressor_word``
     - ``regressor_data``
   * - 0
     - IDLE
     - 0
     - 0
   * - 1
     - HEAD
     - {swap, active, 0, k[2:0]}
     - reach pair 0 (ages 128 and 129)
   * - 2
     - REACH
     - i = 1 to 3
     - reach pair i (ages 128+2i and 129+2i)
   * - 3
     - FILTER
     - m = 63 down to 1
     - x(n-2m) and x(n-2m-1)
   * - 4
     - LAST
     - 0
     - x(n) and x(n-1), sample n does not end a block
   * - 5
     - LAST_END
     - 0
     - x(n) and x(n-1), sample n ends a block
   * - 6
     - WRITE
     - i = 0 to 7
     - 0
   * - 7
     - ZERO
     - tap word address 0 to 63
     - 0

In a pair slot, port p's younger sample is in [24p+11:24p] and its older
sample in [24p+23:24p+12]. Ages are counted from the pass's own sample n. A
pass is exactly HEAD, REACH 1 to 3, FILTER 63 to 1, LAST or LAST_END and WRITE
0 to 7. IDLE slots appear only just before the LAST or LAST_END slot and
between passes. ZERO slots appear only in the initialisation after a core
reset, and every word 0 to 63 is presented once.

.. list-table:: HEAD word
   :header-rows: 1
   :widths: 10 12 78

   * - bits
     - field
     - value
   * - 5
     - swap
     - 1 when k is 0. The partition's pending set becomes its active set at
       this slot.
   * - 4
     - active
     - 1 in passes n0+4 to n0+11 of a job n0 started since the core reset, so
       it is 1 from pass 11 on. With active = 0 the partition writes no taps.
   * - 3
     -
     - 0
   * - 2:0
     - k
     - window index, n - n0 - 4

In pass n with active = 1 and window index k, WRITE slot i writes word
(7 - k) + 8(7 - i).

With ``FILTER_LANES`` = 1 the filter slots run for tap index j = 127 down to 1,
followed by LAST or LAST_END for j = 0. ``regressor_word`` carries j[6:1] and
the slot's parity selects the tap within the word, so every word is presented
twice, odd tap first. This variant must elaborate and synthesise with 140
slots per pass. The top-level testbench runs with it as well (see the
section Verification of the apec echo canceller plan), and the partition's
unit test simulates only the two-lane bus.

Solver bus
----------

Each job's result is sent as eleven words with ``solver_valid`` = 1.

.. list-table::
   :header-rows: 1

   * - ``solver_index``
     - ``solver_data``
   * - 0 to 9
     - P00, P01, P02, P03, P11, P12, P13, P22, P23, P33
   * - 10
     - s in [5:0], sign-extended to 24 bits
   * - 11 to 15
     - never sent

The order of indices 0 to 9 is free, and index 10 is sent last. The index 10
word must reach the partitions' ports within 200 cycles of the accept of
x(n0). An assertion in ``apec`` counts from that accept to the cycle in which
``apec`` drives index 10 and fails at 199, because the partition's boundary
register adds one cycle. The partition latches ``config_step_size``,
``config_update`` and ``config_clear`` with the index 10 word. The spine holds
these three lines stable from one job start to the next.
