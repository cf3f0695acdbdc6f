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
``LANES``           2       bins evaluated per cycle in a tile (2 or 3 allowed)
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

``LANES`` is set in ``rtl/vbs_pkg.sv`` and in the model. The sums below are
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
overflow test on the operand and sum signs is exact. At three lanes it can
reach ``1.5 * 2^39``, and the sum then needs a 41-bit add.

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
reported. A reported peak's ``y`` is at least ``CFAR_MIN`` and so never
negative.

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
READING buffer of its tile, so the single port never sees both. The ingest
holds ``s_axis_tready`` low while the next buffer in rotation is not FREE.

Packet rules:

* ``tuser[7:0]`` of beat 0 is the channel. ``tuser`` is not read on other
  beats.
* ``tlast`` on beat 127 ends a normal packet.
* ``tlast`` on beat ``n < 127`` ends a short packet. The bins after beat
  ``n`` read as zero: the ingest completes the current word with zeros and
  writes zero words up to word 63, with ``tready`` low meanwhile. The
  buffer becomes FULL only once word 63 is written.
* A packet without ``tlast`` on beat 127 is long. Its later beats are
  accepted and dropped up to the beat with ``tlast``, and the buffer
  becomes FULL on that beat, so a ``tlast`` that comes after a gap in
  ``tvalid`` is still flagged in its own result.

Every packet gives exactly one result, and results leave in packet order.

Tile sequence
-------------

A tile holds two context copies, one for each buffer of its pair. A
context holds the channel, the packet flags, the settings latched at the
take, ``F``, ``A``, ``k``, the abort fields and the peaks. The CFAR and the
result writer of histogram ``h`` use ``h``'s copy while the next histogram
runs its pass 1 in the other.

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
