Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Every fault that could be shown is
listed below with its fix and the test or run that covers it. A second
reading of the plan against the requirements gave cases S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A tile takes buffer h+8 a few cycles after pass 2 of h ends. The CFAR tail of h and its result beats then use h+8's settings, channel and flags.
     - high
     - Two context copies per tile, one per buffer. The CFAR and result writer read their own histogram's copy.
     - top bench ``settings`` (a setting changed between two takes) and ``workload`` (channel and flags of every result)
   * - R2
     - A counter behind a closed clock gate keeps its value through a core reset.
     - high
     - ``vbs_clock_gate`` ORs the reset of the registers behind it into the enable. The latch adds one cycle to the minimum reset length.
     - top bench ``core_reset``, ``cfg_reset`` and ``both_resets``: every readable register and output flag checked after reset
   * - R3
     - Top flops clocked up to 200 ps before the tile registers miss hold on about 900 tile inputs at FF, and tile 0's result bus misses setup over 380 um.
     - high
     - The top's tree takes the tile Liberty's clock arrival as its latency target. One register stage on the western columns' result buses.
     - flat timing across the hierarchy at SS and FF (not run yet)
   * - R4
     - With registered ports, a valid/ready result handshake sends beat 0 twice or drops a beat under backpressure.
     - medium
     - ``res_ready`` is a grant for one whole result, and the tile sends four beats back to back.
     - top bench ``backpressure``, tile bench ``grant``
   * - R5
     - A one-cycle core event launched on a cfg_clk edge is never seen by cfg_clk.
     - medium
     - Counters and sticky bits on core_clk at their sources, read as levels. Commands held for two core cycles and edge-detected.
     - top bench ``status``
   * - R6
     - At the customer's offered load results are 1,840 cycles apart, so the throughput figure measures the source.
     - medium
     - The workload saturates the input with ``m_axis_tready`` high, nine histograms a tile, divided by results less one.
     - ``FIGURE`` lines of both benches' ``workload`` runs
   * - R7
     - Fit limits written in two transfers. A take between them latches a new A range with an old k range.
     - medium
     - Shadow registers and a commit bit. The live ``ctl_`` buses change on one core edge.
     - top bench ``settings``: a take between two writes and at the commit edge
   * - R8
     - A core reset in mid-result drops ``tvalid`` without ``tlast``, and an unreset receiver merges two results.
     - medium
     - Stream neighbours share ``core_rst_n``, stated in the integration notes.
     - top bench ``result_reset``: a core reset in each beat of a result
   * - R9
     - A 130-beat packet with a gap before a late ``tlast``: the buffer is taken before the ``tlast`` and the flag is lost.
     - medium
     - A buffer becomes FULL only on the ``tlast`` beat.
     - top bench ``packets``
   * - R10
     - Saturation does not commute with the lane pre-add, so results depend on ``LANES``.
     - medium
     - Specification and model take ``LANES`` as a parameter, and saturation is decided per lane group.
     - top bench ``divergence`` (saturation on groups 27, 37 and 63), model check ``check_lanes``
   * - R11
     - The second column's upper pair overlaps the third column's pair by 15 um, and the SRAM area was taken from Liberty.
     - medium
     - Upper row placed explicitly, one pair west of the keep-out, three abutting east of it. Sizes from the LEF.
     - ``scripts/check_floorplan_top.py`` on the placed top
   * - S1
     - With the floor subtracted, the CFAR reference mean is near zero, so noise bins pass a scaled threshold, and a fixed minimum cannot serve both clear air and sunlight.
     - high
     - Pass 2 subtracts only ``A exp(-k i)`` and keeps ``F``. An aborted fit subtracts nothing.
     - model check ``check_noise_only``: clear-air scenes at F = 100 and 2,500 report no detection
   * - S2
     - After a long output stall a western tile holds two results. A stale grant lets it start the second one out of turn.
     - medium
     - ``res_ready`` is held until ``res_last`` and then low for at least one cycle. A tile must see it low before it starts another result.
     - tile bench ``grant``: grant held high over a tile with two finished results
   * - S3
     - A short packet's buffer becomes FULL before its zero padding is written, so an idle tile reads stale bins.
     - medium
     - FULL only once word 63, padding included, is written, with ``tready`` low during the padding.
     - top bench ``packets``: short packet to an idle tile
   * - S4
     - The live settings take the core reset, or open their gate for it, so a core reset loses the settings, and a commit just before a core reset is lost.
     - medium
     - Live settings and the commit detector are reset only by the cfg reset synchronized to core_clk, and their gate opens only for a commit or that reset.
     - top bench ``core_reset`` and ``cfg_reset``
   * - S5
     - Asynchronous reset assertion reaches synchronous-reset flops at different edges, and the synchronizer flops cannot be scanned.
     - medium
     - Plain two-flop synchronizers without asynchronous clear, so both reset edges are synchronous and the flops are scanned.
     - four-state reset check (``make four-state``), top bench ``both_resets``; crossings check of the final netlist not run yet
