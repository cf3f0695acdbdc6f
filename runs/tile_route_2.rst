Tile from synthesis with its own port registers
===============================================

The tile's ``fd_near`` output came from the register that also drives the
accumulator clear (``u_ctrl/accum_clear_q``), because synthesis merges equal
registers. That register serves loads across the tile and was placed
30.9 um from the south edge against the 26.4 um bound of the port-register
rule. Synthesis now marks every register that drives a module output with
``keep`` before the merge (69 registers), so each output port has a register
of its own. The RTL is unchanged. The tile was then taken once from
synthesis to its views and a whole ``signoff run`` (run ``tile_route_2``,
commit f15d8e0, layout scripts as in ``tile_route_1``).

Synthesis gives 42,299 cells against 41,999, with 6,724 flops against
6,722. The placement-stage port-register check passes with all 213 port
registers within 26.4 um of the south edge.

=============================== =============== =============== ================
figure                          ``tile_route_1`` ``tile_route_2`` bound
=============================== =============== =============== ================
synthesis cells                 41,999          42,299          at most 56,000
placed cells                    45,969          46,514          none
setup, SS (func)                +28.0 ps        +26.8 ps        at least 0
hold, FF (func)                 +6.1 ps         +3.2 ps         at least 0
hold, SS (func)                 +14.0 ps        +14.4 ps        at least 0
utilization                     60.7%           61.8%           58 +/- 4%
static IR drop                  0.38%           0.40% (2.8 mV)  at most 1%
power, workload, TT             17.6 mW         17.6 mW         none
clock latency / skew (signoff)  215 / 25 ps     214 / 30 ps     none
DRC, LVS, routing               clean           clean           clean
port registers (own check)      1 fault         pass            26.4 um
=============================== =============== =============== ================

The whole sign-off run is OPEN with 27 groups passed and the control-logic
mutants as the only open item (13 of 20, 65%), as before. Setup and hold
at FF came out 1.2 and 2.9 ps below ``tile_route_1``, within what a new
placement moves. Hold repair after the tree inserted 1,811 buffers, and 67
more on the global routes. Detailed routing was clean after its last
iteration in 24 minutes on 8 threads (14.4 GB at the peak).

The views for the top are written from this database with its SPEF, one
corner a session and without port drivers. Their clock tree paths are
165.7 and 208.9 ps at SS and 101.5 and 128.2 ps at FF. The top has not been
run on these views yet, so its figures still come from ``top_route_4`` on
the views of ``tile_route_1``.
