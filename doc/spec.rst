Hallein-VBS volume-backscatter suppressor: specification
========================================================

The Hallein-VBS block fits a fog-decay model to each 1,024-bin lidar
histogram and re-detects targets on the histogram with the fitted fog
removed, using a cell-averaging CFAR. One block sits on the logic die of a
stacked SPAD receiver, after histogramming. Histograms of unsigned 16-bit
counts arrive on a 128-bit AXI4-Stream, and one 64-bit result record per
histogram leaves on a second AXI4-Stream in arrival order. An AXI4-Lite
slave sets the CFAR and fit limits and reads status and counters.

The block is built as the top level ``vbs_top`` with sixteen histogram
buffers and eight identical hardened tiles ``vbs_tile``. The kit is ASAP7.
Ports, registers and the result record are defined in the interface
specification (Hallein-VBS interface specification). The reference model in
``model/`` implements every rule of this document bit for bit.

The RTL is frozen at commit ee9455a, where coverage first met 90% of lines
and branches at both levels; the RTL itself last changed in 1a093aa. A later
RTL change names its reason (a report, a review finding or a failing test)
in its commit message. Since the freeze, ``vbs_top`` links the tile scan
chains in its RTL, for the sign-off equivalence and RTL checks.

Parameters
----------

=================== ======= ==================================================
name                value   meaning
=================== ======= ==================================================
``LANES``           2       bins evaluated per cycle in a tile (the RTL supports 2)
``BINS``            1,024   bins per histogram
``NEAR_BINS``       128     bins 0 to 127, the fit window
``FLOOR_FIRST``     768     bins 768 to 1023 give the floor
``ITERATIONS``      4       Gauss-Newton iterations, always run unless aborted
``TILES``           8       tiles in the block
``REF_BINS``        16      CFAR reference bins on each side
``GUARD_BINS``      2       CFAR guard bins on each side
``PEAKS``           4       peaks reported per histogram
``RESULT_BEATS``    4       64-bit beats per result record
=================== ======= ==================================================

``LANES`` is set in ``rtl/vbs_pkg.sv`` and in the model. The RTL supports 2
only: the CFAR stops elaboration at any other value, and the feeder's word
select needs the 256-bit word to divide by ``16*LANES``. The sums below are
formed over lane groups of ``LANES`` consecutive bins, and saturation is
decided once per group, so results depend on ``LANES``. Group ``g`` holds
bins ``LANES*g`` to ``LANES*g + LANES - 1`` that lie below 128.

Number formats
--------------

All arithmetic is two's-complement fixed point. ``Qm.n`` is a number with
``n`` fractional bits, ``uQm.n`` an unsigned one. ``>>`` is an arithmetic
shift right, which truncates toward minus infinity. A product is truncated
by the shift stated for it and nothing else.

============================ ========== ===== ==========================================
quantity                     format     bits  definition
============================ ========== ===== ==========================================
bin ``b[i]``                 uQ16.0     16    input count, ``i`` = 0 to 1023
floor sum ``S_fl``           uQ24.0     24    sum of ``b[768..1023]``
floor ``F``                  uQ16.8     24    ``F = S_fl`` read as uQ16.8 (mean of 256 bins)
near sum ``M0``              uQ23.0     23    sum of ``b[0..127]``
near moment ``M1``           uQ30.0     30    sum of ``i*b[i]`` over ``i`` = 0 to 127
corrected ``M0c``            Q.8        33    ``(M0 << 8) - (S_fl << 7)``
corrected ``M1c``            Q.8        40    ``(M1 << 8) - 8128*S_fl``
decay ``k``                  uQ0.16     16    per bin
amplitude ``A``              uQ16.4     20    counts above the floor
argument ``x``               uQ10.16    26    ``k*i``
decay factor ``E``           uQ1.15     16    ``exp(-x)`` by table, 32768 is 1.0
model value ``mv``           uQ16.4     20    ``(A*E) >> 15``
residual ``r``               Q17.4      22    ``(b << 4) - (F >> 4) - mv``
term ``t_EE``                uQ1.16     17    ``(E*E) >> 14``
term ``t_iEE``               uQ8.16     24    ``i*t_EE``
term ``t_iiEE``              uQ15.16    31    ``i*t_iEE``
term ``t_Er``                Q18.14     32    ``(E*r) >> 5``
term ``t_iEr``               Q25.14     39    ``i*t_Er``
sums ``S_EE`` to ``S_iEr``   Q.16/Q.14  40    saturating sums of the terms, see below
solver values                float      16+10 mantissa and exponent, see below
fog-free bin ``y[i]``        Q17.0      17    ``b[i] - (mv[i] >> 4)``
CFAR reference ``ref``       Q22.0      22    sum of 32 reference bins
CFAR scale ``s``             uQ4.4      8     register ``CFAR_SCALE``
CFAR minimum                 uQ16.0     16    register ``CFAR_MIN``
============================ ========== ===== ==========================================

``F`` is kept in the bins that the CFAR sees. It enters only the fit.

Exponential table
-----------------

``E`` is ``exp(-x)`` by a 64-entry table at steps of 1/8 with linear
interpolation::

    T[j]  = floor(exp(-j/8) * 32768 + 0.5)      j = 0 to 63
    T[64] = 0
    if x >= 8.0 (x >= 2^19 as an integer):  E = 0
    else:  j = x[18:13],  f = x[12:0]
           E = T[j] - (((T[j] - T[j+1]) * f) >> 13)

``T[0]`` is 32768, so ``E`` needs 16 unsigned bits. ``T[63] - T[64]`` is
12, which makes the last segment end at zero instead of exp(-8), an error
of 0.0003 that the fit absorbs. The table is generated by
``model/gen_exp_rom.py`` into ``rtl/vbs_exp_rom.sv``.

Processing of one histogram
---------------------------

A tile takes a full buffer and runs these steps on it.

1. **Pass 1.** All 1,024 bins are read. The floor estimator forms ``S_fl``,
   ``M0`` and ``M1``, then ``F``, ``M0c`` and ``M1c``.
2. **Start guess.** ``k0 = M0c / (M0c + M1c)`` and ``A0 = k0 * M0c``, in
   the solver's float arithmetic (below). For a pure decay above the floor,
   ``M0c`` is about ``A/(1 - exp(-k))`` and ``M1c`` about
   ``A exp(-k)/(1 - exp(-k))^2``, so ``k0`` is about ``1 - exp(-k)``,
   slightly below ``k``, and ``A0`` is about ``A``.
3. **Four iterations.** Bins 0 to 127 are read again for each iteration.
   For each bin the lanes evaluate ``E``, ``mv``, ``r`` and the five terms
   with the current ``A`` and ``k``. The five sums are formed over the lane
   groups. The solver then computes the Gauss-Newton step and updates ``A``
   and ``k``.
4. **Pass 2.** All 1,024 bins are read again. The lanes subtract the fitted
   fog, ``y[i] = b[i] - (mv[i] >> 4)`` with the final ``A`` and ``k``, and
   the CFAR scans ``y``. After an aborted fit nothing is subtracted:
   ``y[i] = b[i]``.
5. **Result.** The result record of four beats is sent when the collector
   grants it.

The model is ``h(i) = F + A exp(-k i)`` over bins 0 to 127.

Sums
----

Each sum starts at zero at the first group of an iteration. For each lane
group the terms of its bins are added without loss (the pre-add), and the
group total is added to the 40-bit sum::

    s = S + G
    if s >  2^39 - 1:  S = 2^39 - 1,  saturated
    if s < -2^39:      S = -2^39,     saturated
    otherwise          S = s

The five sums are ``S_EE``, ``S_iEE``, ``S_iiEE`` (uQ.16, never negative)
and ``S_Er``, ``S_iEr`` (Q.14). The first group on which any sum saturates
aborts the fit (cause 1) and its number is reported. The remaining groups
of that pass are not accumulated.

Solver arithmetic
-----------------

The solver works on values ``m * 2^e`` with a signed 16-bit mantissa ``m``
and a signed 10-bit exponent ``e``. A value is normalized: ``m`` lies in
``[2^14, 2^15)`` or ``[-2^15, -2^14)``, or it is zero (``m = 0``, with a
zero flag in hardware; its exponent is ignored). No input reaches the
exponent's range limits. The operations, in the model's notation::

    norm(x, e):       integer x of any width at exponent e
        x == 0:       zero
        n = bitlen(x if x >= 0 else ~x) - 15
        m = x >> n  (n >= 0),  x << -n  (n < 0)
        result (m, e + n)

    mul(a, b):        norm(ma * mb, ea + eb)        zero if either is zero

    sub(a, b):        a - b
        a zero:       norm(-mb, eb)
        b zero:       a
        e = max(ea, eb)
        result norm((ma >> min(e - ea, 17)) - (mb >> min(e - eb, 17)), e)

    recip(a):         ma > 0 only
        norm(floor(2^30 / ma), -30 - ea)

    fix(a, n):        a * 2^n rounded half-even to an integer
        zero:         0
        s = ea + n
        s >= 0:       v = ma << s, clamped to [-2^25, 2^25 - 1]
        s < -17:      v = 0
        otherwise     q = ma >> -s,  rem = ma - (q << -s),  half = 2^(-s-1)
                      v = q + 1 if rem > half or (rem == half and q odd) else q

``mul`` truncates the product by its normalizing shift. ``fix`` is the only
rounding step, at the parameter update.

Start guess
-----------

::

    if M0c <= 0 or M1c <= 0:     abort, cause 3, iteration 0
    f0 = norm(M0c, -8),  f1 = norm(M0c + M1c, -8)
    kf = mul(f0, recip(f1))
    af = mul(kf, f0)
    k0 = fix(kf, 16),  A0 = fix(af, 4)
    range test on (A0, k0):      abort, cause 3, iteration 0

The divisor is ``M0c + M1c`` rather than ``M1c``. The plain ratio
``M0c/M1c`` is ``exp(k) - 1`` and gives ``A0`` near ``A exp(k)``, which
fails the range test for fits that are inside it (``k`` above 0.405 with
the default ``K_MAX`` of 0.5, or ``A`` above ``65535 exp(-k)``). The sum
is below ``2^38`` and positive whenever both terms are.

Gauss-Newton step
-----------------

With ``E_i = exp(-k i)`` and the residual ``r_i``, the normal equations of
the model in ``(A, k)`` are, after the second row is divided by ``-A`` and
``u = A dk`` is introduced::

    S_EE  dA - S_iEE  u = S_Er
    S_iEE dA - S_iiEE u = S_iEr

so that, with ``D = S_EE S_iiEE - S_iEE^2``, ``dA = (S_iiEE S_Er - S_iEE S_iEr)/D``
and ``dk = (S_iEE S_Er - S_EE S_iEr)/(A D)``. One reciprocal serves both::

    fEE  = norm(S_EE,  -16)   fiEE = norm(S_iEE, -16)   fiiEE = norm(S_iiEE, -16)
    fEr  = norm(S_Er,  -14)   fiEr = norm(S_iEr, -14)
    D    = sub(mul(fEE, fiiEE), mul(fiEE, fiEE))
    if D is not positive:        abort, cause 2
    NA   = sub(mul(fiiEE, fEr), mul(fiEE, fiEr))
    NU   = sub(mul(fiEE, fEr),  mul(fEE, fiEr))
    fA   = norm(A, -4)
    R    = recip(mul(fA, D))
    dA   = mul(mul(NA, fA), R)
    dk   = mul(NU, R)
    A'   = A + fix(dA, 4)
    k'   = k + fix(dk, 16)
    range test on (A', k'):      abort, cause 3

The range test passes when ``max(A_MIN, 1) <= A' <= A_MAX`` and
``K_MIN <= k' <= K_MAX``, with the settings latched for this histogram.
``A' >= 1`` keeps ``mul(fA, D)`` positive for the next reciprocal.

Divergence and abort
--------------------

A fit is aborted by the first of these events:

===== ============================================ ==================
cause event                                        iteration reported
===== ============================================ ==================
1     a sum saturates on a lane group              1 to 4, and the group
2     ``D`` is zero or negative                    1 to 4
3     a start guess or an update is out of range   0 to 4
===== ============================================ ==================

An aborted fit stops at once. Pass 2 then subtracts nothing, and the
record reports the cause, the iteration and, for cause 1, the group. ``A``
and ``k`` in the record are the last values that passed the range test,
or zero when none did.

The residual terms carry 14 fractional bits so that cause 1 is reached by
histograms far from a decay above the floor (bins that rise across the fit
window, for example) and never by a fog scene, whose sums stay below 1% of
the limit. At two lanes the largest group total is below ``2^39``, so the
overflow test on the operand and sum signs is exact. At three lanes, which
the RTL does not support, it could reach ``1.5 * 2^39`` and the sum would
need a 41-bit add.

Cause 2 cannot be reached from a histogram. ``S_EE``, ``S_iEE`` and
``S_iiEE`` depend on ``k`` alone, and over all 65,536 values of ``k`` the
solver's ``D`` is at least 0.25 of ``S_EE * S_iiEE``. The test is kept as a
guard and is exercised on the solver alone.

CFAR
----

The CFAR scans ``y[i]`` for ``i`` = 0 to 1023. Bins ``i-18`` to ``i-3``
form the left reference and ``i+3`` to ``i+18`` the right one; bins
``i-2`` to ``i+2`` are the cell and its guard bins. ``L`` is valid for
``i >= 18`` and ``R`` for ``i <= 1005``::

    ref = L + R        both valid
    ref = 2 R          i < 18
    ref = 2 L          i > 1005

A bin is detected when ``512 y[i] > s ref`` and ``y[i] >= CFAR_MIN``. The
first compares ``y`` with ``s/16`` times the mean of 32 reference bins
without a division. A detected bin is a peak when
``y[i] >= y[i-1]`` (or ``i = 0``) and ``y[i] > y[i+1]`` (or ``i = 1023``),
so a flat top reports its last bin.

The four strongest peaks are reported, in order of falling ``y``, and a
tie goes to the lower bin. ``peak count`` is the number reported (0 to
4). ``detections`` counts all detected bins (0 to 1,024).

Result record
-------------

Four beats of 64 bits, ``res_last`` and ``m_axis_tlast`` on beat 3.

==== ======= ===========================================================
beat bits    field
==== ======= ===========================================================
0    7:0     channel, from ``tuser[7:0]`` of the packet's first beat
0    8       short packet: ``tlast`` before beat 127, zero bins padded
0    9       long packet: beats after the 128th dropped up to ``tlast``
0    11:10   abort cause (0 fitted)
0    14:12   abort iteration
0    21:16   abort lane group (cause 1)
0    26:24   peak count
0    55:32   ``F``, uQ16.8
1    19:0    ``A``, uQ16.4
1    47:32   ``k``, uQ0.16
1    58:48   detections
2    9:0     bin of peak 0
2    31:16   ``y`` of peak 0
2    41:32   bin of peak 1
2    63:48   ``y`` of peak 1
3    9:0     bin of peak 2
3    31:16   ``y`` of peak 2
3    41:32   bin of peak 3
3    63:48   ``y`` of peak 3
==== ======= ===========================================================

Every bit not listed is zero, and so is every field of a peak that is not
reported. The abort iteration and the abort lane group are zero when the
cause is 0, and the group is zero unless the cause is 1. A reported peak's
``y`` is at least ``CFAR_MIN`` and so never negative.

Histogram buffers
-----------------

Histogram ``h``, counted from the end of the last core reset, goes to tile
``h mod 8`` and to buffer ``(h div 8) mod 2`` of that tile's pair. Each
buffer is one ``fakeram7_64x256`` (64 words of 16 bins) behind the wrapper
``vbs_sram``. Word ``w`` holds bins ``16w`` to ``16w + 15``, bin ``16w + m``
in bits ``16m + 15`` to ``16m``. Beat ``n`` of a packet carries bins ``8n``
to ``8n + 7``, so beats ``2w`` and ``2w + 1`` form word ``w``.

A buffer is in one of four states:

========= =========================================== ==========================
state     meaning                                     left by
========= =========================================== ==========================
FREE      holds nothing                               first beat of its packet
FILLING   being written by the ingest                 last word written
FULL      holds a complete histogram                  the tile's take
READING   owned by its tile                           the tile's release
========= =========================================== ==========================

The writer writes only a FILLING buffer and the feeder reads only the
READING buffer of its tile, so the single port never sees both.
``s_axis_tready`` is low only during a short packet's padding and while the
next buffer in rotation is not FREE; there is no turn-around cycle between
packets.

Packet rules:

* ``tuser[7:0]`` of beat 0 is the channel. ``tuser`` is not read on other
  beats.
* ``tlast`` on beat 127 ends a normal packet.
* ``tlast`` on beat ``n < 127`` ends a short packet. The bins after beat
  ``n`` read as zero: the ingest completes the current word with zeros and
  writes zero words up to word 63, with ``tready`` low meanwhile. It writes
  one zero word a cycle, the completed half word included, so after a short
  packet of ``b`` beats ``tready`` is low for ``64 - floor(b/2)`` cycles.
  The buffer becomes FULL only once word 63 is written.
* A packet without ``tlast`` on beat 127 is long. Its later beats are
  accepted and dropped up to the beat with ``tlast``, which makes the
  buffer FULL, so a ``tlast`` that comes after a gap in ``tvalid`` is
  still flagged in its own result.

Every packet gives exactly one result, and results leave in packet order.

Tile sequence
-------------

A tile holds two context copies, one for each buffer of its pair. A
context holds the channel, the packet flags, the settings latched at the
take, ``F``, ``A``, ``k``, the abort fields and the peaks. The CFAR and the
result writer of histogram ``h`` use ``h``'s copy while the next histogram
runs its pass 1 in the other.

A buffer becomes FULL on the core_clk edge after its ``tlast`` beat (for a
short packet, after its last zero word), and a free tile takes it on the
third core_clk edge after that. With the COMMIT timing of the interface
specification (Concurrent requests), a packet into an idle tile uses a
COMMIT whose ``BVALID`` rose on or before the edge of its ``tlast`` beat.

The feeder protocol, with every signal registered at both ends:

* ``fd_ready`` is high while the buffer that the tile takes next is FULL.
  ``fd_channel`` and ``fd_flags`` describe that buffer.
* The tile raises ``fd_take`` for one cycle to take the buffer, when its
  previous buffer is released and the context copy of the new one holds no
  unsent result. It latches ``fd_channel``, ``fd_flags`` and every
  ``ctl_`` setting from its input registers in that cycle.
* ``fd_req`` for one cycle asks for a pass, with ``fd_near`` high for bins 0
  to 127 and low for all bins. ``fd_valid`` is then high for exactly 64 or
  512 consecutive cycles, each carrying bins ``2n`` (``fd_data[15:0]``) and
  ``2n + 1`` (``fd_data[31:16]``) in order. The stream never stalls. A new
  request is made only after the last bin of the previous pass has arrived.
* ``fd_release`` for one cycle frees the buffer after the last bin of
  pass 2 has arrived.

The result protocol: ``res_ready`` is a grant for one whole result. The
collector raises it only when it can take four beats, holds it until
``res_last`` arrives, and then holds it low for at least one cycle. A tile
that has a result to send and sees ``res_ready`` high, having seen it low
since its previous ``res_last``, sends the four beats on consecutive cycles
with ``res_valid`` high and ``res_last`` on the fourth. The collector takes
them without back-pressure. It grants the tiles in rotation, tile
``h mod 8`` for histogram ``h``, so the result stream keeps packet order.

Settings
--------

Settings are written over AXI4-Lite into shadow registers on cfg_clk. A
write of 1 to ``CONTROL.COMMIT`` copies every shadow register into the live
``ctl_`` registers on one core_clk edge, so a tile that takes a buffer sees
all old or all new settings, never a mixture. A tile uses the settings
latched at its take for the whole histogram.

Clocks
------

``core_clk`` runs at 1.06 GHz (943 ps). ``cfg_clk`` runs at half that rate
(1,886 ps), divided outside the block from the same source, with each
rising edge on a rising edge of ``core_clk`` at the ports. The two clocks
are timed together and every path between them is timed in one core_clk
period. The tile has ``core_clk`` only.

Events that cfg_clk must see never cross as one-cycle pulses. Counters and
sticky bits live on core_clk beside their sources, and the register file
samples their levels. A command from cfg_clk (commit, clear) is a level
held for one cfg_clk cycle, two core_clk cycles, which the core side
detects by its rising edge.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. Each is sampled by a
two-flop synchronizer without asynchronous clear (``vbs_reset_sync``) on
its own clock, so both edges of every internal reset are synchronous and
the synchronizer flops are scanned like any other. Every register has a
synchronous reset. ``vbs_clock_gate`` opens for the reset of the registers
behind it, so a register behind a closed gate still takes its reset.

.. list-table::
   :header-rows: 1

   * - event
     - resets
     - keeps
   * - ``core_rst_n`` alone
     - buffers and their states, tiles, both streams, counters, sticky status
     - shadow and live settings
   * - ``cfg_rst_n`` alone
     - shadow and live settings, AXI4-Lite state
     - histograms in flight, which finish with their latched settings

The live settings and the core side's commit and clear detectors are reset
by ``cfg_rst_n`` through a second synchronizer on core_clk, never by
``core_rst_n``, and their clock gate opens only for a commit or that reset.
A commit accepted just before a core reset is therefore still applied.

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` and ``m_axis_tvalid`` are low while the core reset is
asserted inside the block, and ``s_axil_awready``, ``wready``, ``arready``,
``bvalid`` and ``rvalid`` are low while the cfg reset is. A result packet
cut by a core reset is lost at both ends, because the stream neighbours
share ``core_rst_n``.

Minimum reset lengths, from the synchronizer, the tile's registered reset
input, the clock gate's latch and the reset distribution registers:

================ ========================================== ===================
reset            stages before every register is reset      minimum assertion
================ ========================================== ===================
``core_rst_n``   2 synchronizer, 1 distribution, 1 tile      8 core_clk cycles
                 input, 1 clock-gate latch
``cfg_rst_n``    2 synchronizer, 1 distribution, 1 clock-    8 cfg_clk cycles
                 gate latch (on core_clk: 2 synchronizer,
                 1 latch)
================ ========================================== ===================

The port registers (``s_axis_tready``, ``m_axis_tvalid`` and the AXI4-Lite
ready and valid outputs) take the synchronizer's output directly, and the
logic behind them takes it one distribution register later, so a port
never accepts a transfer while the logic behind it is in reset. After a
reset is released at the port, the first transfer can be accepted on the
fourth edge of its clock.

Outlines
--------

Both outlines were fixed at RTL freeze and stand as goals on the die area
in the sign-off limits, at most 11,150 um2 for the tile and 153,600 um2
for the top. Utilization is the area of every standard cell, taps included
and fill and decap left out, over the core. At the top the cells of the top
and of the eight tiles are counted with the sixteen SRAMs, over the core
less the keep-out. The floorplan checks accept 58% within 4 points in the
tile and 54% within 3 points at the top.

The tile outline comes from its first placed netlist. Run
``tile_place_112`` placed the synthesized tile on a 112 um square, where
its cells and taps covered 6,326 um2 after port buffers, repair and
legalization. At 58% that needs a core of 10,907 um2.

.. list-table:: Outline of vbs_tile
   :header-rows: 1

   * - quantity
     - value
   * - site, row height
     - 0.054 um, 0.27 um
   * - cells and taps, placed (``tile_place_112``)
     - 6,326 um2
   * - core for 58%
     - 10,907 um2, a square of 104.44 um
   * - core in whole sites and rows
     - 1,935 sites by 387 rows, 104.49 x 104.49 um, 10,918 um2
   * - core to die edge
     - 0.54 um (two rows) on each side
   * - die
     - 105.57 x 105.57 um, 11,145 um2
   * - utilization
     - 57.0% placed (``tile_place_106``), 60.7% routed (``tile_route_1``)

The top's width is the row of four tiles and three tile channels of
11.9 um, with 0.1 um of room for the tiles to snap to the tracks. Its
height is the largest of three heights. The keep-out's centre lies at 55%
of the height, so its lower edge rises with the outline, and the rule that
keeps it clear of the lower SRAM row sets the height. At the 54% height the
keep-out would lie on the lower SRAM row, which is why the placed top first
came out below 54%.

.. list-table:: Outline of vbs_top
   :header-rows: 1

   * - quantity
     - value
   * - tile outline
     - 105.57 x 105.57 um
   * - tile cells and taps (``tile_place_106``)
     - 6,224 um2
   * - top cells, synthesized
     - 1,812 um2
   * - SRAM, from its LEF
     - 33.25 x 46.8 um, 1,556 um2, 24,898 um2 for sixteen
   * - cell area as defined above
     - 76,504 um2
   * - core width, 4 x 105.57 + 3 x 11.9 + 0.1, in whole sites
     - 458.08 um (8,483 sites)
   * - height for 54%, (76,504 / 0.54 + 45 x 45) / 458.08
     - 313.7 um
   * - height for a 16 um channel between the SRAM rows,
       2 x (105.57 + 5 + 46.8) + 16
     - 330.7 um
   * - height for 2.5 um between the lower SRAM row and the keep-out,
       (1.08 + 105.57 + 5 + 46.8 + 2.5 + 22.5) / 0.55 - 2 x 1.08
     - 331.4 um
   * - core in whole rows
     - 458.08 x 331.56 um (1,228 rows), 151,882 um2
   * - core to die edge
     - 1.08 um (four rows) on each side
   * - die
     - 460.24 x 333.72 um, 153,592 um2, 1.38 to 1
   * - core less the keep-out
     - 149,857 um2
   * - utilization
     - 51.7% placed (``top_place_106_r``), 54.2% routed (``top_route_4``)

The routed top reaches 54.2% on the same outline because its cells grew
after placement. The sign-off runs give the routed tile 6,580 um2 of cells
(``tile_route_1``) and the top's own logic 3,010 um2 (``top_route_4``).

Floorplan of vbs_tile
---------------------

The tile holds standard cells only. Its core has 387 rows of 1,935 sites,
with a tap cell (``TAPCELL_ASAP7_75t_L``, also used as end cap) every
25 um, which gave 778 taps and 774 end caps (``tile_place_106``). The
floorplan check allows 30 um between taps. Signals route on M2 to M5, and
nothing of the tile reaches above M5.

Every signal pin lies on the south edge. The pins are spread evenly along
the edge, 2 um clear of each corner, in five groups from west to east,
each group by port with bits ascending. They alternate between M3
and M5, each on the free track of its layer nearest its even position,
and an M5 track within 0.1 um of a supply strap is not used. Each pin is
0.2 um deep. The 223 pins give a pitch of 0.455 um.

.. list-table:: Pins of vbs_tile, south edge, west to east
   :header-rows: 1

   * - group
     - ports
     - pins
     - distance from the west edge
   * - feeder
     - ``fd_ready``, ``fd_channel``, ``fd_flags``, ``fd_valid``,
       ``fd_data``, ``fd_take``, ``fd_req``, ``fd_near``, ``fd_release``
     - 48
     - about 2.2 to 23.6 um
   * - result
     - ``res_valid``, ``res_data``, ``res_last``, ``res_ready``
     - 67
     - about 24.1 to 54.2 um
   * - clock and reset
     - ``core_clk``, ``core_rst_n``
     - 2
     - about 54.6 and 55.1 um
   * - control
     - ``ctl_cfar_scale`` to ``ctl_k_max``, ``ctl_busy``
     - 97
     - about 55.5 to 99.2 um
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 9
     - about 99.7 to 103.3 um

Every input pin reaches the D pin of one register through buffers and, at
most, the AND gate of that register's synchronous reset. Every output pin
is driven by a register through buffers and inverters, since the scan flop
has only QN. These port registers must lie in the quarter of the tile that
faces its pins, with the centre of each within 0.25 of the outline height
(26.4 um) of the south edge. The scan ports are exempt, as they connect to
the ends of the chains. In ``tile_route_1`` the ``fd_near`` register,
which synthesis merged with ``u_ctrl/accum_clear_q``, lies 30.9 um from
the south edge and misses the rule. It is an open item.

Floorplan of vbs_top
--------------------

The top holds the eight tiles in two rows with the SRAM band between them.
Positions are given from the die's lower left corner, for the lower left
corner of each macro.

.. list-table:: Macros of vbs_top (``top_place_106_r``)
   :header-rows: 1

   * - macros
     - orientation
     - position
   * - ``u_tile_0`` to ``u_tile_3``, north row
     - R0, pins facing south
     - x 1.15, 118.66, 236.02, 353.52 um, y 227.07 um
   * - ``u_tile_4`` to ``u_tile_7``, south row
     - MX, pins facing north
     - the same x, y 1.08 um
   * - ``u_sram_t_0`` and ``u_sram_t_1``
     - MY and R0
     - west and east SRAM of tile t's pair, pin edges facing the pair
       channel
   * - pair 0, upper row
     - MY, R0
     - x 12.62 and 61.87 um, y 175.30 um
   * - pairs 1 to 3, upper row
     - MY, R0
     - abutting from x 165.57 um to 413.07 um, y 175.30 um
   * - pairs 4 to 7, lower row
     - MY, R0
     - centred on their tiles' columns, y 111.70 um

Tile ``t`` and tile ``t + 4`` share column ``t``. The band between the
tile rows is 120.4 um tall. From south to north it holds a 5 um gap, the
lower SRAM row (y 111.70 to 158.50 um), a channel of 16.8 um, the upper
SRAM row (y 175.30 to 222.10 um) and a 5 um gap. A pair is 82.5 um wide,
two SRAMs and a 16 um pair channel, which holds the feeder's select logic
and the write-bus drivers (the floorplan check accepts 14 to 18 um). The
upper row cannot centre pairs 1 to 3 on their tiles, because the keep-out
lies in it. Pair 0 stays on its tile, 20.5 um west of the keep-out, and
pairs 1 to 3 abut each other from 5 um east of it, so pairs 1 and 3 lie
35 um east and west of their tiles' centres. Every feeder pin of a tile
must lie within 150 um of its pair channel, and the floorplan script stops
on any that does not. Macros either abut or keep 2 um apart, and none lies
within 2 um of the keep-out. The nearest is the lower SRAM row, 2.55 um
below it.

The ingest sits in the channel between the SRAM rows under the north-edge
stream pins, the collector at its east end and the register file under the
south-edge pins. The write data is registered once for each SRAM row.

.. list-table:: Channels of vbs_top
   :header-rows: 1

   * - channel
     - width
     - contents
   * - between neighbouring tiles of a row (six)
     - 11.9 um planned, 11.79 to 11.93 um placed (``top_place_106_r``),
       at most 12 um
     - repeaters, taps and fill only
   * - between a tile row and its SRAM row
     - 5 um
     - top logic
   * - pair channel
     - 16 um
     - feeder select, write-bus drivers
   * - between the SRAM rows
     - 16.8 um
     - ingest, collector, register file, trunks of the clock branches

Soft placement blockages cover the six tile channels during global
placement, and logic cells that repair and legalization still put there
are moved 6 um into the band before the legal placement. In ``top_route_4``
four tie cells of the register file remain in the channel between tiles 5
and 6, which is an open item.

The TSV keep-out is 45 x 45 um, centred at 30% of the die width (138.07 um)
and 55% of the die height (183.55 um). It spans x 115.57 to 160.57 um and
y 161.05 to 206.05 um. It lies in the space left between pair 0 and
pair 1, where it covers the channel between the SRAM rows (all but its
southern 2.55 um) and the lower 30.75 um of the upper SRAM row. It lies
21 um below the north tiles. It carries a placement
blockage and a routing obstruction on every layer from M1 to M9, the rows
are cut around it, the power grid has no strap in it, and no bump pad
touches it. The clock trunks of the top run 2 um south of it.

The top routes signals on M2 to M7. Over the tiles and the SRAMs only M6
and M7 are free, and M6 is the only horizontal layer there, so global
routing keeps 95% of the M6 and M7 tracks and 75% of the others. M8 and M9
carry power only.

.. list-table:: Pins of vbs_top
   :header-rows: 1

   * - ports
     - edge
     - region
     - layer
   * - ``s_axis_*``
     - north
     - above the tile channels between columns 1 and 2 and between
       columns 2 and 3
     - M7
   * - ``m_axis_*``
     - east
     - within 30 um of the middle of the SRAM band (y 136.9 to 196.9 um)
     - M6
   * - ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``,
       ``s_axil_*``
     - south
     - above the tile channel between columns 1 and 2, the clocks and
       resets within 10% of the die width of the middle
     - M7
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - above the tile channel between columns 2 and 3
     - M7

Within its region the pin placer orders the pins, at least one track
apart. North and south pins lie only above tile channels, whose rows take
the port buffers, and each port buffer is moved to its pin before repair.

The port registers of the top must lie near the edge of their interface.
Inputs must reach registers before any macro pin, and outputs come from
registers through buffers.

.. list-table:: Port registers of vbs_top
   :header-rows: 1

   * - ports
     - bound for the register centres
     - distance
   * - ``s_axis_*``
     - north of the lower SRAM row's south edge
     - 222.0 um from the north edge
   * - ``m_axis_*``
     - in the east quarter of the die
     - 115.06 um from the east edge
   * - ``s_axil_*``
     - south of the upper SRAM row's south edge
     - 175.3 um from the south edge

In ``top_route_4`` the collector's output registers behind
``m_axis_tdata`` lie 119 to 121 um from the east edge (36 faults), which is
an open item.

Clock trees
-----------

Every clock gate is an instance of ``vbs_clock_gate`` around the kit's
``ICGx1_ASAP7_75t_L``. Its test enable is ``scan_en``, so every gated
register shifts, and the synchronized reset of its domain is ORed into its
enable. The tile has twelve gates and the top's own logic nineteen. Trees
are built from ``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f`` in LVT with
a ``BUFx12f`` root.

In the tile the tree builder makes one ``core_clk`` tree with clock wires
estimated on M5. It put the clock gates on a tree of their own and
balanced it against the register tree with seven delay buffers. The
constraints are then read again, so that the port budgets count from the
registers' mean clock arrival, and setup and hold are repaired at SS and
FF together with a 10 ps hold margin for flat timing.

.. list-table:: Clock of vbs_tile (``tile_route_1``)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - latency, midway between early and late arrival (sign-off)
     - 215 ps
     - not recorded
   * - skew (sign-off)
     - 25 ps
     - not recorded
   * - late arrival at the 6,722 registers (clock report)
     - 223 to 251 ps
     - 131 to 147 ps
   * - clock tree path in the tile's Liberty view, min and max
     - 167.7 and 206.2 ps
     - 104.5 and 126.0 ps
   * - hold buffers from the repair after the tree
     - 1,821
     -

The top's tiles clock their registers one tile insertion delay behind
their pins. The top's own registers and SRAMs are therefore clocked late
as well, so that the registered boundary needs few hold buffers and the
tile's 60% rule holds in both directions. Each of ``core_clk`` and
``cfg_clk`` is built in six steps at the tree stage, and trimmed in a
seventh on the routed database:

1. Each clock gate is placed at the centre of the registers it clocks. The
   tile and SRAM clock pins are taken off the net, and the tree builder
   makes the register tree over the top's registers and clock gates, with
   gated and free branches balanced level by level and a buffer at least
   every 50 um. The tree is built without the builder's obstruction
   handling and its buffers are legalized out of the TSV keep-out
   afterwards, because that handling pushed a branch buffer to the
   keep-out's corner, 110 um from its leaves. No buffer is added after the
   tree.
2. The tiles hang on an H-tree of ``BUFx12f``, with a root and two half
   buffers on a trunk, a buffer for each column and a leaf buffer at each
   tile clock pin. Where the tree's middle falls on the keep-out, the trunk runs
   2 um south of it.
3. Each clock port whose net reaches a load more than 20 um away gets a
   ``BUFx12f`` beside the pin that drives every load. Without it
   ``core_clk``'s port net ran 158 um to the tile and SRAM roots with a
   278 ps slew there, and the placement estimate put that net 28 ps later
   than the extracted route of release 1.8, so that every ``core_clk``
   group moved against the ``cfg_clk`` registers by as much: the clock
   report read the ``cfg_clk`` registers +30.3 ps from the tiles where
   this stage had estimated +3.6 ps, while the 21-buffer ``cfg_clk``
   chain itself matched its estimate within 5.1 ps. On release 1.8's tree
   database the stage now puts the tiles' registers at 490.4 ps instead
   of 539.7 ps. The later of the two ``core_clk`` groups then sets the target. Where the top's
   registers arrive after the tiles, a chain of ``BUFx12f`` ahead of the
   tile root delays the tiles; otherwise a chain at the clock port, ahead
   of every load except the tile branch, delays the registers. The target
   is the late arrival at the tile clock pins plus the tile view's maximum
   clock tree path, each group is judged by its late arrival, and a buffer
   adds about 18 ps.
4. The sixteen SRAM clock pins hang on an H-tree of their own, four columns
   of four, with its trunk placed as in step 2 and a delay chain at its own
   root. The chain is aimed 15 ps after the target: aimed 5 ps ahead of
   it, the routed top of release 1.6 clocked the SRAMs 30.7 ps ahead of
   the tiles' registers at SS and 19.4 ps at FF, over the clock report's
   30 ps at SS.
5. Each clock gate whose registers' mean arrival lies more than 16 ps
   before the clock's mean over the top's registers gets one ``BUFx12f``
   ahead of its clock pin per round, for up to four rounds, since one such
   buffer adds 30 to 40 ps there. A gate more than 10 ps late is tapped
   from an earlier net up to two levels above it, within 40 um, through a
   buffer beside it.
6. Each port register, found as an end of a timed path from an input or to
   an output, that lies more than 12 ps from its clock's mean gets a clock
   buffer of its own beside it. An early register is tapped from its own
   leaf net, a late one from a net up to two levels above, within 40 um and
   with at most three such taps a net. The chains are then trimmed or
   lengthened by one buffer a round on the new estimate. Sign-off counts the
   port budgets from that mean and holds these registers within 5% of the
   period of it.
7. On the routed database, after the ECO, each port register more than
   40 ps after the mean of its clock's port registers has the buffers ahead
   of it, leaf first, swapped to super-low Vt, which keeps every wire. A
   swap stays only if the register moves earlier, the worst offset does not
   grow and hold keeps its floor (``top_route_8``: ``u_settings.commit_last_q``
   from +47.0 to +34.9 ps with its leaf buffer).

The ECO stage on the routed database keeps the clock wires as routed. Its
route holds every clock net as a special net whose shapes the detailed
router treats as fixed, routes every signal net again on its guides (the
changed ones on new guides from an incremental global route), and gives
each clock net its own wire back; each route runs in a session of its
own. Where a round leaves markers, the next routes again the nets that the
markers name, and rounds 3 and 5 route every signal net again with each
clock net that a marker has named, since a few hundred nets released
among held wires did not converge (``runs/release_1_7.rst``). The router
does not see corner spacing, end-of-line rules or metal spacing at a via
pad between a net that it routes and a held net's fixed shapes, so each
round whose route leaves no marker is checked in a session of its own with
every net regular, and the next round routes again both nets of each
marker between a routed and a held net (release 1.8's round 1: 106 such
markers, all between signal and clock nets). The held nets' shapes are
obstructions of the block for the route, whose rules the router applies to
the wires it routes, but not those that a held shape's own line end or
corner sets, so the next round also routes again a held signal net that a
check names and, from round 2, a held clock leaf net (one that drives only
register, clock gate or macro pins, or one load within 20 um), and where
the router's own marker lies against an obstruction, every held net with a
shape within 0.1 um of it (trials from release 1.8's round-4 database,
whose check kept 86 markers between routed and held nets: 25 after a
round with obstructions, 1 after a second one). The stage stops if a clock net that no marker named came out with
other wires (``runs/top_eco_16.rst``). The clock wires are detached from
their nets while the stage's incremental global route runs, which would
otherwise rip them up through its overflow (224 of 586 clock nets in
``top_eco_17``). The stage repairs hold to 20 ps on its estimate, since its
route of every signal net loses up to 20 ps of it (``runs/top_eco_17.rst``).

Hold repair at the top inserts the kit's HB4xp67 delay cell alone, about
34 ps at FF against 12 to 16 ps for BUFx2 on 1.4 times its width, at the
tree stage, the global route and the ECO: with BUFx2 the write data of
``u_sram_1_1`` took about ten a bit, and with the ECO's buffers the bins
beside its ``u_ingest`` registers reached 88% of their area, where the
ECO's route could not clear a short. A delay cell drives at most 23 fF, so
the ECO gives each one whose farthest load lies over 20 um from it a
BUFx6f beside it, and repairs hold again with buffers for the delay that
the slow net had given. The hold ECO stage, which mends misses of a few
ps, uses the buffers (``runs/top_hold_cells_18.rst``).

A hold ECO stage follows the Vt stage: on the routed database's own
extraction the endpoints under 5 ps of hold get hold buffers, and only
their nets are routed while every other net, clock and signal, is held
(``top_hold_17``: 4 buffers, 8 nets, FF hold from +0.4 to +5.5 ps).

The alignment estimates clock wires on M5. On ``top_route_4`` the tree
stage's M5 estimate put the registers and SRAMs within 5 ps of the offsets
from the tiles that the extracted top showed, where M7 read them 27 and
32 ps early. The clock port nets carry no double-spacing rule, because their
pins sit one track from their neighbours.

The project's clock report holds the mean arrival of the top's
``core_clk`` registers, ``cfg_clk`` registers and SRAM clock pins within
30 ps of the tiles' mean register arrival, all by late arrival, and the
spread of each register group within 100 ps. The sign-off run holds the
skew at the port registers within 47 ps.

.. list-table:: Clocks of vbs_top at SS (``top_route_4``)
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - ``core_clk`` registers from the tiles' register arrival
     - +36.0 ps
     - 30 ps
   * - ``cfg_clk`` registers from the tiles' register arrival
     - +56.0 ps
     - 30 ps
   * - spread of the ``core_clk`` registers
     - 159 ps
     - 100 ps
   * - SRAM clock pins from the tiles' register arrival
     - 95.3 ps early
     - 30 ps
   * - port skew, SS, TT and FF
     - 100, 90 and 82 ps
     - 47 ps
   * - mean port register arrival
     - 463 ps
     -

These figures come from the clock structure that ``top_route_4`` was built
with, whose SRAM branch was tapped at the end of a chain of three buffers.
The structure above was measured on the tree stage of ``top_route_5``,
before routing:

.. list-table:: Clocks of vbs_top at the tree stage (``top_route_5``)
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``core_clk`` registers from the tiles' register arrival
     - -5.0 ps
     - -25.9 ps
   * - ``cfg_clk`` registers from the tiles' register arrival
     - +0.3 ps
     - -2.4 ps
   * - SRAM clock pins from the tiles' register arrival
     - -22.8 ps
     - -11.9 ps
   * - spread of the ``core_clk`` registers
     - 87.2 ps
     - 59.6 ps

Routed, the same structure drifts apart. On ``top_route_5``, whose ECO
stage routes every net again on its earlier guides, the clock report at SS
reads the ``core_clk`` registers -11.9 ps, the ``cfg_clk`` registers
+33.1 ps and the SRAM clock pins -20.8 ps from the tiles' 518.5 ps, with a
spread of 102.2 ps, and the sign-off's port skew is 60.7, 53.7 and 48.9 ps
at SS, TT and FF. In release 1.0, whose ECO routed every net from a new
global route, the spread was 125.5 ps and the port skew 77.0 ps at SS.

With steps 5 and 6 (``top_route_6v``) the sign-off holds every port
register within the 47 ps of port skew at every corner. The clock report
on the routed top reads the ``core_clk`` registers -13.6 ps, the ``cfg_clk``
registers +24.1 ps and the SRAM clock pins -26.1 ps from the tiles' 523.0 ps
at SS with a spread of 108.8 ps, and the ``core_clk`` registers -30.6 ps from
the tiles at FF, so the spread at SS and the offset at FF stay just over the
report's bounds. The 35 registers behind ``g_feeder[6]``'s pass gate, which
step 5 found no earlier net within reach for, set the late end.

Release 1.1, the same flow built from a clean checkout, did not repeat
those figures exactly: its clock report reads the ``core_clk`` registers
-18.0 ps, the ``cfg_clk`` registers +20.2 ps and the SRAM clock pins
-23.6 ps from the tiles' 528.1 ps at SS with a spread of 109.4 ps, and its
port skew is 47.6 ps at SS (``u_settings.commit_last_q``, late on a leaf
whose buffer drives a 12 fF net with a 59 ps input slew), 0.5 ps over the
bound.

In the ``shift`` mode both clock ports run at 5 ns (200 MHz) with their
rising edges aligned as in ``func``, and ``scan_en`` high opens every clock
gate. In ``func`` case analysis holds ``scan_en`` low. In ``shift`` it is
timed with both of its values. The tile times it as an input on
``core_clk`` with half the shift period outside, as its other scan inputs.
The top bounds it from its pin to one shift period
(``set_max_delay 5000 -ignore_clock_latency``) with no hold check, because
the tester changes it only with both clocks stopped, at least one shift
period after the last rising edge and one before the next; the bound
reaches every SE and clock-gate test-enable pin, the tiles' through the
setup arcs of their views. The tile's flow constraints leave ``scan_en``
free with three periods for setup (two for hold), so that placement does
not treat it as a one-cycle signal and hold repair still sees the shift
paths. At the top the case analysis on ``scan_en`` is lifted while the
ports are buffered and while hold is repaired.

Scan chains
-----------

Every flop is swapped for ``SDFHx1`` after synthesis by an OpenDB script,
because OpenROAD's scan replacement fails on ASAP7, and the chains are
stitched by location after global placement. ``SDFHx1`` has only QN, so a
chain inverts at every flop. A chain never mixes clocks, and a
synchronizer's first stage is always followed directly by its second.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - chain
     - clock
     - flops
   * - ``vbs_tile``
     - 0 to 3
     - ``core_clk``
     - the tile's flops in four stripes of equal count, west to east
   * - ``vbs_top``
     - ``4j + k``, 0 to 15
     - ``core_clk``
     - ``scan_in[4j+k]``, chain ``k`` of tile ``2j``, chain ``k`` of tile
       ``2j + 1``, ``scan_out[4j+k]``
   * - ``vbs_top``
     - 16 to 18
     - ``core_clk``
     - the top's own ``core_clk`` flops in three stripes, west to east,
       each clock gate's flops one after another
   * - ``vbs_top``
     - 19
     - ``cfg_clk``
     - the top's ``cfg_clk`` flops

Each chain runs north up the west half of its stripe and back south down
its east half, so both of its ends lie at the south edge, beside the scan
pins. At the top a chain takes the flops of one clock gate one after
another, each next flop the nearest one left, and the gate groups in the
order of their centres, so that a shift path spans two branches of the
clock tree only where the chain passes from one gate's flops to the
next: 20 such paths in the four chains, where the chains stitched by
location alone on release 1.8 had 869 of their 2,758 shift paths between
two gates' flops, with 993 hold buffers on them, 1.14 a path against 0.42
between flops on one leaf net. The shift wiring fell from 37.5 mm to
9.2 mm (distance from driver to scan input, on release 1.9's global
placement). The tiles' chains cross from one tile to the next at the
tiles' own clock pins, which the tile H-tree clocks within 23 ps of each
other. The links through the tiles are part of the top's RTL, and the top's
own chains are stitched in the layout, where each ``scan_in`` gets a buffer
beside its pin. Tiles ``2j`` and ``2j + 1`` are neighbours in one row.

The scan flush on the final netlists of ``top_route_1`` shifted through
all 20 chains, 56,534 flops, in 3,482 shift cycles, which is 17.4 us at
5 ns. It passes on the netlists of ``top_route_3`` and ``top_route_4`` too.

Power grid
----------

The tile has M1 and M2 rails along its rows and M5 straps, which are its
supply pins. The top reaches them from M6.

.. list-table:: Grid of vbs_tile
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - M1, M2
     - rails on the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - a VDD and a VSS strap 0.072 um apart, first at 2.7 um
     - 0.12 um
     - 5.4 um

The top's grid covers the whole core, tiles included, from M6 up, and its
M1, M2 and M5 cover the band and the channels. Its supply pins are on M9.

.. list-table:: Grid of vbs_top
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch
   * - M1, M2
     - rails on the rows of the band and the channels
     - 0.018 um
     - 0.54 um
   * - M5
     - straps in the band, stopped 1 um short of every tile edge
     - 0.12 um
     - 2.16 um
   * - M5 over each SRAM
     - straps across the SRAM's M4 rails, with a 1 um halo around it
     - 0.12 um
     - 2.16 um
   * - M6
     - straps over the core
     - 0.288 um
     - 4.32 um
   * - M7
     - straps over the core
     - 0.544 um
     - 10.8 um
   * - M8
     - two straps of each rail, 4.4 um apart
     - 2 um
     - 20 um
   * - M9
     - three straps of each rail, 4.4 um apart, under each bump column
     - 2 um
     - 40 um

The tiles' M5 signal pins sit on their edges, so the band's M5 straps stop
1 um short of each tile to avoid shorting the wires into those pins.
pdngen drops a strap from a group whose gap to the next is under about
2.4 um, which sets the 4.4 um spacing within a group. The cut arrays
between M6 and M7 and between M8 and M9 are given their own pitch, because
the defaults break the via spacing rules.

Power enters through bumps on M9. Each rail has a 16 um pad every 40 um
in both directions, and the VSS array is offset from the VDD array by
20 um in both directions. A pad lies over a group of three M9 straps of its
rail and feeds each of them at five points, 3 um apart. Pads that would
touch the keep-out are left out.

.. list-table:: Bumps of vbs_top, pad centres
   :header-rows: 1

   * - rail
     - columns (x)
     - rows (y)
     - pads
   * - VDD
     - 30.48 um and every 40 um to 430.48 um (11)
     - 46.86 um and every 40 um to 286.86 um (7)
     - 73, four left out at the keep-out
   * - VSS
     - 10.48 um and every 40 um to 450.48 um (12)
     - 26.86 um and every 40 um to 306.86 um (8)
     - 95, one left out at the keep-out

The static IR-drop limit is 3% per rail. The drops of the two levels add,
so it is shared out as 1% inside a tile and 2% in the top's grid down to
the tile pins. The top's analysis takes each SRAM at 2.5 mW and each tile
at the power of its own workload run (17.6 mW in ``tile_route_1``). The
SRAM figure is an assumption, not a model, so the top's drop is an
estimate.

.. list-table:: Static IR drop
   :header-rows: 1

   * - level
     - limit
     - measured
     - run
   * - ``vbs_tile``
     - 1%
     - 0.38% (2.7 mV)
     - ``tile_route_1``
   * - ``vbs_top``, one 1.6 um strap of each rail on M8 and M9
     - 2%
     - 2.52% at the tiles, grid alone (estimate)
     - run record Second pass on vbs_top, Causes and fixes
   * - ``vbs_top``, the grid above
     - 2%
     - 1.35% at the tiles, grid alone (estimate)
     - run record Second pass on vbs_top, Causes and fixes
   * - ``vbs_top``
     - 2%
     - 1.36% VDD, 1.54% VSS (estimate)
     - ``top_route_3``, ``top_route_4``
   * - both levels, sum of the worst figures
     - 3%
     - 1.92% (estimate)
     - ``tile_route_1`` and ``top_route_4``

The block takes 235.9 mW in the workload run at TT (``top_route_4``), an
estimate because it counts the SRAMs at 2.5 mW each.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C), hold at SS and FF, with parasitics
extracted from the routed database.

.. list-table:: Clocks and margins
   :header-rows: 1

   * - item
     - value
   * - ``core_clk``
     - 943 ps in ``func``, 5,000 ps in ``shift``
   * - ``cfg_clk``
     - 1,886 ps in ``func``, 5,000 ps in ``shift``
   * - uncertainty
     - 28 ps setup, 8 ps hold, every clock and mode
   * - on-chip variation
     - cell and net delays derated by 5% early and late
   * - SRAM
     - cell delays derated by a further 10%, because its Liberty is a
       typical view only
   * - port driver and load
     - ``BUFx2_ASAP7_75t_L`` on every input, 5 fF on every output

Port budgets count from the clock's mean arrival at the level's registers,
not from the clock port, once the tree is built. The sign-off command's
constraint procedure picks the register clock pin nearest that mean as the
reference.

.. list-table:: Port budgets of vbs_top
   :header-rows: 1

   * - ports
     - clock
     - outside, ``func``
     - outside, ``shift``
   * - ``s_axis_*`` in and ``s_axis_tready`` out
     - ``core_clk``
     - 425 ps (518 ps inside)
     - 2,500 ps
   * - ``m_axis_*`` out and ``m_axis_tready`` in
     - ``core_clk``
     - 380 ps (563 ps inside)
     - 2,500 ps
   * - ``s_axil_*``
     - ``cfg_clk``
     - 943 ps, 50% of 1,886 ps
     - 2,500 ps
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``core_clk``
     - 471.5 ps
     - 2,500 ps
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``cfg_clk``
     - 943 ps
     - 2,500 ps
   * - ``core_rst_n``, ``cfg_rst_n``
     - none
     - at most 943 ps from the port to the first synchronizer stage, no
       hold check
     - as ``func``
   * - ``scan_en``
     - none
     - held low
     - at most 5,000 ps from the port to every SE and clock-gate
       test-enable pin, the tiles' included, no hold check

In ``func`` the setup paths through the tiles' scan pins are false. With
``scan_en`` low every scan flop selects D, so a tile's ``scan_in`` is
never sampled, and its ``scan_out`` reaches only the next tile's
``scan_in`` or a ``scan_out`` port. Their hold stays checked, because the
same wires shift in ``shift``.

Every tile port has 60% of the period outside in ``func`` (565.8 ps, which
leaves 377.2 ps inside) and 50% in ``shift`` (2,500 ps). The top
keeps to the 60% in both directions, with its registers clocked at the
tiles' register arrival. A path from a top register or SRAM must reach a
tile input pin within 565.8 ps of the clock edge at the tile's registers.
A tile output leaves its pin within 377.2 ps, so the top has 565.8 ps, less
uncertainty, from the pin to its capturing register. Flat timing across
both levels checks the rule.

The top's flow times the tiles on their Liberty views, and sign-off times
them flat. ``write_timing_model`` gives each clocked output arc of the view
one table, the tile's late path without derates, and the top reads that
table for early analysis too. The flow therefore scales the view's cell
delays for early analysis by the constraints' early derate (0.95) times the
smallest ratio of early to late arrival at any tile output, which the view
stage measures without derates at each corner and writes beside the view.
On the ``tile_route_2`` database the ratios are 0.919 at SS, 0.925 at TT
and 0.931 at FF, all at ``res_valid`` (the ``res_data`` outputs lie at 0.937
and 0.947 at SS and FF), which gives the top an early derate of 0.873 on the
tile views with SS and FF loaded. On the path from ``u_tile_0`` ``res_data[6]``
into ``u_result_stage_0`` at FF this reads the data 6.4 ps earlier than
flat timing, where the unscaled view read it 8.5 ps later (computed from the
path's rows in the record ``tile_view_hold``, not run). Sign-off needs no
such scaling.

The feeder path is the top's critical path. It runs from the SRAM clock
through the read, the 256-to-32 select in the pair channel and at most
150 um of repeated wire to the tile's input register, in one cycle with no
register in the top.

.. list-table:: Feeder path budget
   :header-rows: 1

   * - part
     - time
   * - top's share, 60% of 943 ps
     - 565.8 ps
   * - SRAM access, 218 ps typical, derated by 10% (estimate)
     - 240 ps
   * - 256-to-32 select
     - about 70 ps
   * - wire of at most 150 um and its repeaters
     - about 256 ps remaining
   * - SRAM clock ahead of the tile registers (step 4 of the clock plan)
     - about 40 ps more

A tile feeder pin more than 150 um from its pair channel is a floorplan
fault. In ``top_place_106_r``, with ideal clocks and a tile view without
its tree, the path from ``u_sram_1_0`` to ``u_tile_1/fd_data[12]``
arrived at 533.8 ps (239.8 ps of SRAM access, 294 ps of select and wire),
with 315 ps of slack against the tile register (estimate).

The result buses of the two western columns (tiles 0, 1, 4 and 5) run about
380 um to the collector at the east end, so each has one register stage
(``vbs_result_stage``) in the band. The grant protocol absorbs the extra
cycle. The other four tiles drive the collector directly.

The accumulator loop is the tile's critical path and stays one register.
It must close at SS with scan flops, clock gates, 5% OCV and 28 ps of
uncertainty. The SRAM inputs need about 50 ps of hold at every corner
(estimate), which delay cells on the write path provide.

.. list-table:: Measured timing
   :header-rows: 1

   * - figure
     - value
     - run
   * - tile setup, ``func``, SS
     - +26.8 ps
     - ``release_1_5`` (as ``tile_route_2``)
   * - tile setup, ``shift``, SS
     - +2,280 ps
     - ``release_1_5`` (as ``tile_route_2``)
   * - tile hold, SS and FF
     - +14.4 ps and +3.2 ps
     - ``release_1_5`` (as ``tile_route_2``)
   * - accumulator loop, placed tile, SS
     - +43.0 ps
     - ``tile_place_106``
   * - top setup, SS (estimate)
     - +21.5 ps
     - ``release_1_8``
   * - top hold, SS, TT and FF (estimate)
     - +8.3, +11.4 and +9.7 ps
     - ``release_1_8``
   * - flat setup and hold, SS (estimate)
     - +21.5 ps and +8.3 ps
     - ``release_1_8``
   * - flat hold, FF (estimate)
     - +5.0 ps
     - ``release_1_8``
   * - accumulator loops in flat timing, every tile
     - +43.1 ps setup at SS, +83.9 ps hold at SS, +38.8 ps hold at FF
     - ``release_1_5``
   * - feeder paths in flat timing (estimate)
     - +165.4 ps setup at SS, +227.7 ps hold at FF
     - ``release_1_5``
   * - paths across the tiles' input pins in flat timing (estimate)
     - +31.3 ps hold at FF
     - ``release_1_5``

Every timing figure of ``vbs_top`` includes SRAM paths timed on the
typical-only SRAM view, so each is an estimate. The accumulator loops lie
inside the tiles and rest on no SRAM view, and their setup in flat timing
equals the tile's own (``top_route_1``). In ``release_1_0`` the top missed
setup by 82.0 ps and hold by 37.7 ps, after its ECO stage had routed every
net again from a new global route; the ECO and Vt stages of ``top_route_6v``
close both, and release 1.1, built by one ``make signoff`` from a clean
checkout, meets both (+13.4 ps setup, +2.5 ps hold at FF), as does
release 1.3 (+18.6 ps setup, +5.4 ps hold at FF). Release 1.5 meets setup
(+32.8 ps) and misses hold at FF by 6.6 ps at two stream input paths;
release 1.6 meets setup (+11.0 ps) and misses hold at FF by 4.0 ps on
three endpoints.
