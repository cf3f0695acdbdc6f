Hallein-VBS interface specification
===================================

This document gives what is seen at the ports of ``vbs_top`` and
``vbs_tile`` and in the register map, with the outcome wherever two
requests can meet on one address or resource. The processing that sits
behind the ports is defined in the Hallein-VBS specification.

Ports of vbs_top
----------------

======================== ===== ======= ======== ==========================================
port                     dir   width   clock    meaning
======================== ===== ======= ======== ==========================================
``core_clk``             in    1       -        1.06 GHz processing clock
``cfg_clk``              in    1       -        ``core_clk`` divided by two, rising edges aligned
``core_rst_n``           in    1       core     core reset, active low
``cfg_rst_n``            in    1       cfg      register-file reset, active low
``s_axis_tdata``         in    128     core     eight bins, bin ``8n + j`` in bits ``16j + 15:16j``
``s_axis_tvalid``        in    1       core
``s_axis_tready``        out   1       core
``s_axis_tlast``         in    1       core     last beat of a histogram
``s_axis_tuser``         in    8       core     channel, read on beat 0
``m_axis_tdata``         out   64      core     result record beat
``m_axis_tvalid``        out   1       core
``m_axis_tready``        in    1       core
``m_axis_tlast``         out   1       core     beat 3 of a record
``s_axil_awaddr``        in    12      cfg
``s_axil_awvalid``       in    1       cfg
``s_axil_awready``       out   1       cfg
``s_axil_wdata``         in    32      cfg
``s_axil_wstrb``         in    4       cfg
``s_axil_wvalid``        in    1       cfg
``s_axil_wready``        out   1       cfg
``s_axil_bresp``         out   2       cfg      always OKAY
``s_axil_bvalid``        out   1       cfg
``s_axil_bready``        in    1       cfg
``s_axil_araddr``        in    12      cfg
``s_axil_arvalid``       in    1       cfg
``s_axil_arready``       out   1       cfg
``s_axil_rdata``         out   32      cfg
``s_axil_rresp``         out   2       cfg      always OKAY
``s_axil_rvalid``        out   1       cfg
``s_axil_rready``        in    1       cfg
``scan_en``              in    1       -        scan shift enable
``scan_in``              in    20      -        scan chain inputs
``scan_out``             out   20      -        scan chain outputs; 0 to 15 through the tiles,
                                                 16 to 19 low until stitched
======================== ===== ======= ======== ==========================================

``awprot`` and ``arprot`` are not implemented. Outputs are driven from
registers.

Ports of vbs_tile
-----------------

Every input goes to a register with no logic before it, and every output
comes straight from a register.

======================== ===== ============== ===========================================
port                     dir   width          meaning
======================== ===== ============== ===========================================
``core_clk``             in    1              processing clock
``core_rst_n``           in    1              synchronous reset, active low
``fd_ready``             in    1              the next buffer is FULL
``fd_channel``           in    8              its channel
``fd_flags``             in    2              its packet flags: bit 0 short, bit 1 long
``fd_valid``             in    1              bins on ``fd_data`` this cycle
``fd_data``              in    ``16*LANES``   bin ``LANES*n + j`` in bits ``16j + 15:16j``
``fd_take``              out   1              take the next buffer
``fd_req``               out   1              request a pass
``fd_near``              out   1              with ``fd_req``: 1 for bins 0 to 127, 0 for all
``fd_release``           out   1              free the buffer
``res_valid``            out   1              a result beat
``res_data``             out   64             the beat
``res_last``             out   1              beat 3
``res_ready``            in    1              grant for one whole result
``ctl_cfar_scale``       in    8              live ``CFAR_SCALE``
``ctl_cfar_min``         in    16             live ``CFAR_MIN``
``ctl_a_min``            in    20             live ``A_MIN``
``ctl_a_max``            in    20             live ``A_MAX``
``ctl_k_min``            in    16             live ``K_MIN``
``ctl_k_max``            in    16             live ``K_MAX``
``ctl_busy``             out   1              the tile holds a buffer or an unsent result
``scan_en``              in    1              scan shift enable
``scan_in``              in    4              scan chain inputs
``scan_out``             out   4              scan chain outputs, low until stitched
======================== ===== ============== ===========================================

Register map
------------

Addresses are byte addresses on the 12-bit AXI4-Lite bus, each register 32
bits wide. Address bits 1 and 0 are ignored, so an unaligned address reaches
the register of its word. Writes honour ``wstrb``. A write to a read-only or unmapped
address is ignored, and a read of an unmapped address returns zero, both
with an OKAY response.

======= ================ ====== ============ ======================================================
address name             access reset        fields
======= ================ ====== ============ ======================================================
0x000   ``ID``           RO     0x56425301   block identifier and version
0x004   ``CONTROL``      WO     0            bit 0 COMMIT, bit 1 CLEAR; reads 0
0x008   ``STATUS``       RO     0            sticky: bit 0 short packet, bit 1 long packet,
                                             bit 2 aborted fit; bit 8 a tile is busy (live)
0x010   ``CFAR_SCALE``   RW     0x30         bits 7:0, uQ4.4 (3.0)
0x014   ``CFAR_MIN``     RW     0x0010       bits 15:0, counts
0x018   ``A_MIN``        RW     0x00010      bits 19:0, uQ16.4 (1.0)
0x01C   ``A_MAX``        RW     0xFFFFF      bits 19:0, uQ16.4
0x020   ``K_MIN``        RW     0x0020       bits 15:0, uQ0.16 (1/2048)
0x024   ``K_MAX``        RW     0x8000       bits 15:0, uQ0.16 (1/2)
0x030   ``HIST_COUNT``   RO     0            packets completed (``tlast`` accepted)
0x034   ``RESULT_COUNT`` RO     0            results sent (beat 3 accepted on ``m_axis``)
0x038   ``ABORT_COUNT``  RO     0            results sent with a non-zero abort cause
0x03C   ``SHORT_COUNT``  RO     0            short packets
0x040   ``LONG_COUNT``   RO     0            long packets
======= ================ ====== ============ ======================================================

The settings registers read back their shadow value. Bits outside a
field of a settings register are ignored on write and read as zero.
Counters are 32 bits and wrap. The counters and sticky bits are kept on
core_clk and are reset by a core reset and by CLEAR, never by a cfg reset.
The settings are reset by a cfg reset only.

Every counter and sticky bit takes its event on the core_clk edge after
the one on which the handshake that it counts is accepted, and all the
counters and bits of one event take it on the same edge.
``HIST_COUNT``, ``SHORT_COUNT``, ``LONG_COUNT`` and ``STATUS`` bits 0 and
1 count at the accepted ``tlast`` beat of a packet on ``s_axis``; ``RESULT_COUNT``, ``ABORT_COUNT`` and
``STATUS`` bit 2 count at the accepted beat 3 of a record on ``m_axis``. A
read returns the value held just before the cfg_clk edge on which
``ARADDR`` was accepted, so a read accepted two or more core_clk edges
after the handshake sees the event, and one accepted on the handshake's
edge or the next does not.

``STATUS`` bit 8 is any tile's ``ctl_busy``, read live. Results that have
left the tiles and wait for ``m_axis`` do not set it, so it can read 0
while records are still in the block.

Concurrent requests
-------------------

=============================================== =================================================
case                                            outcome
=============================================== =================================================
read and write of one register in one cycle     the read returns the value before the write
write address and write data on separate cycles the slave waits for both, then responds
COMMIT or CLEAR written to ``CONTROL``          the live registers load on the second core_clk
                                                edge, and CLEAR acts on the third, after the
                                                cfg_clk edge that raises ``BVALID`` for the write
CLEAR on the same core edge as a new event      the event is kept: the counter reads 1, the bit 1
COMMIT while a tile takes a buffer              the take sees all old or all new settings; it sees
                                                the new ones when the take is two or more core
                                                cycles after the live registers load
setting written while tiles are mid-histogram   no effect until COMMIT; a histogram keeps the
                                                settings latched at its take
setting written between COMMIT and a take       not seen by that take
writer and feeder on one SRAM pair              never on one SRAM: the writer uses only a FILLING
                                                buffer, the feeder only the READING one
core reset during a packet                      the packet is lost; the next packet after the
                                                reset is histogram 0 of tile 0, buffer 0
core reset during a result                      the result is lost; ``m_axis_tvalid`` falls
                                                without ``tlast``, and the receiver, which shares
                                                ``core_rst_n``, drops the part it has
cfg reset during an AXI4-Lite transfer          the transfer is dropped without a response; the
                                                master, which shares ``cfg_rst_n``, abandons it;
                                                a CLEAR cut by the reset may or may not have
                                                acted, which shows, since the counters keep
                                                through a cfg reset
cfg reset during traffic                        histograms in flight finish with their latched
                                                settings; later takes see the defaults
=============================================== =================================================
