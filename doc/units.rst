Units
=====

The RTL is one module per file in ``rtl/``. The top, ``garwolin_bmt``, only
connects the units below. Internally every reset is active high and
synchronous: ``rst`` in the core domain and ``ring_rst`` in the ring domain,
each from a ``bmt_reset_sync``. ``test_en`` is ``scan_en`` and goes to the
test enable of every ``bmt_clock_gate``, whose ``rst`` input is the unit's own
reset.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contains
   * - ``u_capture``
     - ``bmt_srs_capture``
     - clk
     - input registers, run framing, shift and k at the first flag
   * - ``u_chan_est``
     - ``bmt_chan_est``
     - clk
     - four complex 12 x 8 multiplies, shift, rounding, saturation
   * - ``u_cov``
     - ``bmt_cov``
     - clk
     - broadcast, 32 multipliers, 16 accumulators, S hold
   * - ``u_update``
     - ``bmt_update``
     - clk
     - ``bmt_sched``, ``bmt_ltu``, ``bmt_metric_pre``, ``bmt_metric_lane`` x ``LANES``,
       ``bmt_search``, ``bmt_tracker``, ``bmt_record`` and the five SRAMs
   * - ``u_regs``
     - ``bmt_regs``
     - clk
     - registers, counters, ``USER_CFG``, snapshot, core side of the ring handshake
   * - ``u_ring_cdc``
     - ``bmt_ring_cdc``
     - both
     - request, acknowledge and reset-state synchronizers
   * - ``u_ring_node``
     - ``bmt_ring_node``
     - ring_clk
     - packet decode, forwarding, replies
   * - ``u_dlbus``
     - ``bmt_dlbus``
     - clk
     - three register stages, no reset, no gating

The SRAM instances inside ``u_update`` are ``u_ram_r0``, ``u_ram_r1``,
``u_ram_pwr``, ``u_ram_trk0`` and ``u_ram_trk1``, each a ``bmt_sram_64x256``
or ``bmt_sram_64x28`` wrapper holding ``u_mem``.

Stream to job
-------------

``cap_*`` are registered. ``cap_valid`` marks a subcarrier of an open run,
``cap_first`` the first of a run, and ``cap_end`` the last subcarrier of a run
that reached 16 and will start a job. ``cap_user``, ``cap_shift`` and ``cap_k``
hold the run's values. ``cfg_user`` selects the ``USER_CFG`` entry that
``u_regs`` returns on ``cfg_shift`` and ``cfg_k`` in the same cycle.

``u_chan_est`` delays ``valid``, ``first``, ``end``, ``user`` and ``k`` by its
own fixed latency and gives the 8-bit estimates of port p in bits 8p+7 to 8p
of ``est_i`` and ``est_q``.

``u_cov`` pulses ``s_valid`` once for each ``est_end``, a fixed number of
cycles later. ``s_data`` holds entry e in bits 32e+31 to 32e, and ``s_data``,
``s_user`` and ``s_k`` stay stable from that pulse until the next one, at
least 16 cycles later.

Memory requests
---------------

``u_regs`` asks ``u_update`` for SRAM access on behalf of the ring.
``rq_valid`` rises with ``rq_write``, ``rq_group`` (0 R, 1 TRK, 2 PWR),
``rq_user``, ``rq_part`` and ``rq_wdata`` stable, and stays high up to and
including the cycle in which ``u_update`` pulses ``rq_done``. ``u_regs`` drops
it at the next edge.

A group is laid out as one 512-bit vector in which part n is bits 16n+15 to
16n. R entry e is bits 32e+31 to 32e (``u_ram_r0`` holds entries 0 to 7 and
``u_ram_r1`` entries 8 to 15). TRK has ``trk0`` in bits 27 to 0 and ``trk1``
in bits 59 to 32. PWR has wide beam b in bits 16b+15 to 16b. Unused bits are
0.

A read returns the whole group on ``rq_rdata`` in the ``rq_done`` cycle, all
zero when the covering valid bit is clear. A write merges ``rq_wdata`` into
part ``rq_part`` of the word that holds it, by a read and a write that no job
of the same user separates, and when the covering bit is clear it writes every
covered word with zeros around the part and then sets the bit.

``ev_job``, ``ev_drop`` and ``ev_rsat`` are one-cycle pulses: a job started,
a record dropped, a job clamped an R entry. ``ev_short`` and ``ev_framing``
come from ``u_capture`` the same way.

Ring handshake
--------------

``u_ring_node`` drives ``req``, ``write``, ``addr`` and ``wdata`` from
flip-flops in the ring domain, and holds the last three stable while ``req``
is high. ``u_ring_cdc`` synchronizes ``req`` into the core domain and the
core's ``ack`` back, and passes ``write``, ``addr``, ``wdata``, ``rdata`` and
``error`` straight through, since they are stable whenever the other side
samples them. It also synchronizes the core's ``rst`` into the ring domain
(``core_in_reset``) and the ring's ``ring_rst`` into the core domain
(``ring_in_reset``). ``u_regs`` holds ``rdata`` and ``error`` stable while
``ack`` is high.

Job datapath
------------

``bmt_ltu``, ``bmt_metric_pre`` and ``bmt_metric_lane`` each have a fixed
latency from their input valid to their output valid, given in ``bmt_pkg``
(``LTU_LATENCY``, ``PRE_LATENCY``, ``LANE_LATENCY``), and accept a new input
in every cycle. ``bmt_ltu`` takes ``r_old`` already zeroed for a user whose R
bit is clear, and ``k_minus_1`` as ``USER_CFG`` holds it.

``terms`` from ``bmt_metric_pre`` is ``TERMS_WIDTH`` bits: the trace
R_00 + R_11 + R_22 + R_33 as a signed 34-bit value in bits 33 to 0, then one
132-bit field for each pair in the order 01, 02, 03, 12, 13, 23, pair j
starting at bit 34 + 132j.

.. list-table::
   :header-rows: 1

   * - Bits of the pair field
     - Content
   * - 31:0
     - a = Re R_pq
   * - 63:32
     - b = Im R_pq
   * - 96:64
     - F(a - b), signed 33-bit
   * - 97
     - 1 when 181 (a - b) is not a multiple of 256
   * - 130:98
     - F(a + b), signed 33-bit
   * - 131
     - 1 when 181 (a + b) is not a multiple of 256

A lane forms F(b - a) as -F(a - b) - 1 when the remainder bit is set and as
-F(a - b) otherwise, and F(-a - b) from F(a + b) alike. It takes the grid
beam g of the codeword on ``grid`` in its ``issue`` cycle, and returns the
16-bit power and g on ``out_grid``.
