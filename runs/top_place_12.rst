Register file port registers and the ECO's reference registers
==============================================================

Release 1.2 failed the own port-register check (``u_regs.rdata_q`` up to
195.9 um from the south edge, bound 175.3 um), signoff's clock slew at TT
(71.5 ps on ``u_regs.address_held_q``, limit 60 ps), hold at SS by 0.7 ps
(``s_axis_tdata[78]`` to ``u_ingest.low_q[78]``) and the pin slew limit on
two pins (``runs/release_1_2.rst``). Two runs on that release's databases,
at 8 threads a stage, looked at the causes before release 1.3.

Port registers (run ``top_place_12``)
-------------------------------------

The read-data registers and ``address_held_q`` sat between x 200 and
212 um and y 181 and 206 um, at the end of one cfg_clk leaf
(``clknet_3_5__leaf_cfg_clk_regs``, 10 sinks, 87.7 um of wire from its
BUFx12f at 221.4, 158.5 um); that leaf is the clock slew miss. Moving the
whole register file into the lower SRAM row's gap (``top_place_11``) had
cost 33 ps of setup at global route. Reading that run's paths on its
global-routed database (placement estimates) put the worst ones on the
ingest's control, ``s_axis_tlast`` to ``u_ingest.done_q[2]`` through an
AND4, and not in the register file.

The new step (commit aacfd1b) moves only the port registers: the register
behind each ``s_axil`` output and every register that an ``s_axil`` input
reaches, where it lies north of the upper SRAM row's south edge less 5 um,
into the gap (212.6 to 247.6 um in x, 106.65 to 175.3 um in y, 5 um
inside). On release 1.2's global placement it moved 11 of 76 registers.

=============================== ============== ==============
stage (flow, SS)                release 1.2    top_place_12
=============================== ============== ==============
placement, setup                +22.5 ps       +22.5 ps
tree stage, setup / hold        +17.5 / +6.7   +14.4 / +6.7
global route, before repair     +30.9 / -26.1  +13.6 / -41.1
global route, after repair      +14.5 / -6.7   -16.5 / -22.2
port-register check             FAIL (routed)  PASS (global-routed)
=============================== ============== ==============

Release 1.2's global-route figures are those of ``top_route_9``, which
repeated that release's stages exactly up to global routing.

The port-register check (scripts/check_final.py, on
``5_1_grt.odb``) passed: ``s_axil`` registers within 171.3 um of the south
edge. After repair, the global route missed setup by 16.5 ps (TNS
-27.4 ps) and hold by 22.2 ps. The paths, read on the same database routed
again with the stage's settings (which repeated both figures):

* setup: ``s_axis_tlast`` to ``u_ingest.done_q[7]``, the ingest's control
  as in ``top_place_11``, 2 endpoints below zero;
* hold at FF: ``u_tile_0/fd_req`` to ``g_feeder[0].u_feeder.req_q``
  and 16 more feeder handshake registers; the capture clock's leaf
  ``clkbuf_leaf_11_core_clk_regs`` (BUFx8, 5 sinks, 7.9 fF) reads 63.5 ps
  and ``clkbuf_2_1_0_core_clk_regs`` 60.7 ps, where their wires run long
  on the global routes.

The hold repair at global route reported 576 endpoints fixed with 61
buffers (release 1.2: 541 endpoints, 283 buffers), and the route that
follows it changed the clock wires above. Neither cause lies in the
register file. Routed timing is repaired by the ECO stage on the
extracted database; the step is kept for release 1.3, whose record gives
the routed result.

ECO stage (run ``top_eco_12``)
------------------------------

Sign-off's hold report for ``u_ingest.low_q[78]`` counts the input budget
from ``u_ingest.data_north_q[45]``, clocked at 437.5 ps; the flow's ECO
and Vt stages, on their own extraction, counted it from
``u_result_stage_0.data_q[10]`` at 448.2 ps and read +10.0 ps where
sign-off read -0.7 ps. The SDC picks that register at the mean clock
arrival as it is read, and the flow read it before the parasitics; read
after them, the flow chose a register that moved the path to +1.5 ps.
Commit fa815c3 reads the parasitics first in the ECO, Vt and final report
steps, as sign-off does.

The two pins over the slew limit at sign-off (``place9906/A`` 359 ps,
``place10755/A`` 321 ps at SS) read the same on the flow's extraction of
the final database. The first is driven by an INVx4 over 130 um to three
loads, which the ECO's upsizing (buffers only, within 10% of the limit)
did not take; the second's net was lengthened by the ECO's own route. The
upsizing now takes inverters (to INVx13) and nets within 20% of the limit.

The ECO's first step on release 1.2's routed database with both changes:
setup +35.2 ps before repair (+18.7 ps with the old order) and +1.9 ps
after it, hold -12.8 ps before and +10.0 ps after repair with 32 buffers; 86 drivers upsized
(8 before), 449 new or resized cells, 886 nets touched. Its route was not
run.
