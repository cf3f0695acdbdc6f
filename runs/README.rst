Runs
====

Each run that decided something has a record in this folder. Slack is the
worst setup or hold slack at the SS corner with the functional constraints
of the flow, 5% derates and 28 ps (setup) or 8 ps (hold) of uncertainty.
Before the clock tree is built the clocks are ideal, so hold figures there
show only the data paths, and routed runs give their worst hold slack at FF.
Area is the area of every standard cell,
taps included, and its share of the core.

=================== ======================== ======== ======== ========= ========== ===== =====================
run                 stage reached            WNS (ps) TNS (ps) hold (ps) overflow   DRC   area
=================== ======================== ======== ======== ========= ========== ===== =====================
tile_outline_90     global placement refused n/a      n/a      n/a       n/a        n/a   5,687 um2, 72%
tile_place_112      placement                +14.7    0        +10.1     0 tiles    n/a   6,326 um2, 52%
tile_place_106      placement                +38.9    0        +10.2     0 tiles    n/a   6,224 um2, 57.0%
top_place_90        placement                -24.9    -201.3   n/a       n/a        n/a   90 um tile abstract
top_place_106_r     placement                +2.6     0        n/a       n/a        n/a   149,857 um2 core, 51.7%
tile_route_1        sign-off (OPEN)          +28.0    0        +6.1      0 edges    0     6,580 um2, 60.7%
top_route_1         sign-off (FAIL)          -74.9    -155.3   -76.3     215 edges  113   149,857 um2 core, 54.2%
top_route_2         sign-off (OPEN)          -74.9    -155.3   -76.3     215 edges  113   same database as above
top_trial_a         detailed route           +38.2    0        -77.9     0 edges    2     trial, grid and trees
top_route_3         sign-off (OPEN)          +7.1     0        -54.8     0 edges    0     149,857 um2 core, 54.2%
top_route_4         sign-off (OPEN)          +5.6     0        -67.5     0 edges    0     ECO of the above
tile_route_2        sign-off (OPEN)          +26.8    0        +3.2      0 edges    0     6,703 um2, 61.8%
top_tree_base       tree stage               +13.4    0        +7.1      n/a        n/a   trees of top_route_4
top_tree_c          tree stage               +6.0     0        +4.2      n/a        n/a   new clock structure
top_tree_d          tree stage               +5.8     0        +5.2      n/a        n/a   clock report passes
top_route_5         sign-off, DRC unfinished -18.3    -124.0   -28.8     215 edges  n/a   new ECO stage on the route of release_1_0
top_route_6         sign-off, DRC unfinished -39.9    -242.2   +4.7      203 edges  n/a   gates and port registers aligned
top_route_6v        sign-off (OPEN)          +5.3     0        +3.0      203 edges  0     Vt stage on top_route_6
top_route_7         ECO route, 139 markers   -29.5    n/a      +10.0     120 edges  139   wider alignment, abandoned
release_1_0 tile    sign-off (OPEN)          +26.8    0        +3.2      0 edges    0     repeats tile_route_2
release_1_0 top     sign-off (FAIL)          -82.0    -395.8   -37.7     n/a        9     149,857 um2 core, 55.0%
release_1_1 tile    sign-off (OPEN)          +26.8    0        +3.2      0 edges    0     repeats tile_route_2
release_1_1 top     sign-off (FAIL)          +13.4    0        +2.5      219 edges  3     3 router markers, port skew 47.6 ps
top_route_8         sign-off (FAIL)          +13.4    0        +2.5      219 edges  3     Vt trim on release_1_1, port skew 36.2 ps
top_route_9         detailed route, stopped  +14.5    0        -6.7      0 edges    n/a   keep-out border, 40 congestion rounds
release_1_2 tile    sign-off (OPEN)          +26.8    0        +3.2      0 edges    0     repeats tile_route_2
release_1_2 top     sign-off (FAIL)          +34.1    0        +2.6      0 edges    9     markers in pair channel 1, hold -0.7 ps at SS
top_eco_10          ECO route, 0 markers     n/a      n/a      n/a       n/a        0     release_1_2 ECO, 30 iterations
top_place_11        global route             -18.9    -33.3    -15.5     0 edges    n/a   register file moved above its pins, removed
top_place_12        global route             -16.5    -27.4    -22.2     0 edges    n/a   port registers only moved, check passes
top_eco_12          ECO repair, not routed   +1.9     n/a      +10.0     n/a        n/a   release_1_2 routed DB, reference order
release_1_3 tile    sign-off (OPEN)          +26.8    0        +3.2      0 edges    0     repeats tile_route_2
release_1_3 top     sign-off (FAIL)          +18.6    0        +5.4      0 edges    0     clean routing; slew on 5 pins
top_eco_13          Vt stage, not signed off +23.3    0        +0.1      n/a        0     ECO split and input margin; 3 slews
top_eco_13b         ECO repair, stopped      +23.5    n/a      +10.0     n/a        n/a   split of every detoured net, 85 nets
top_eco_14          Vt stage, not signed off +23.6    0        -8.5      n/a        0     split of long nets of any fanout; 8 slews
release_1_4 tile    sign-off (OPEN)          +26.8    0        +3.2      0 edges    0     top stopped at its detailed route
top_eco_15          Vt stage, not signed off +21.5    0        +1.5      n/a        0     split of two-pin nets only; no slew over
top_grt_ra          global route             -17.8    n/a      -12.4     0 edges    n/a   resistance-aware global route, trial
release_1_5 tile    sign-off (OPEN)          +26.8    0        +3.2      0 edges    0     repeats tile_route_2
release_1_5 top     sign-off (FAIL)          +32.8    0        -6.6      0 edges    0     no slew over; hold at two stream inputs
top_tree_nm         global route             +23.7    n/a      -21.5     0 edges    n/a   tree stage without mirroring, 6 threads
top_eco_16          ECO route, stopped       n/a      n/a      +10.0     n/a        n/a   held wires on release_1_5, route stopped
top_eco_16m         ECO route, stopped       +25.6    n/a      +10.0     n/a        280   M6 estimate; round 2 at 280 markers
release_1_6 tile    sign-off (OPEN)          +26.8    0        +3.2      0 edges    0     repeats tile_route_2
release_1_6 top     sign-off (FAIL)          +11.0    0        -4.0      0 edges    1976  clock wires kept, their patches lost
top_hb_18           tree stage               +12.1    0        +7.8      n/a        n/a   delay cells for hold, release_1_7 tree
top_fr_18           ECO route, 0 markers     n/a      n/a      n/a       n/a        0     full round on release_1_7 round 1
release_1_8 tile    sign-off (OPEN)          +26.8    0        +3.2      0 edges    0     repeats tile_route_2
top_reach_18        ECO repair, not routed   +12.0    n/a      +20.0     n/a        n/a   delay cells with far loads buffered
release_1_8 top     sign-off (FAIL)          +21.5    0        +8.3      0 edges    86    149,857 um2 core, 55.1%
top_obs_18          ECO route round          n/a      n/a      n/a       n/a        25    held nets as obstructions, check
top_eco_17          ECO route, stopped       +11.3    n/a      +20.0     n/a        n/a   release_1_6 DB; 224 clock wires lost
top_eco_17b         Vt stage, not signed off +13.7    0        +0.4      n/a        0     clock wires kept through the ECO
top_hold_17         final, not signed off    +13.7    0        +5.5      n/a        0     hold ECO stage: 4 buffers, 8 nets
release_1_7 tile    sign-off (OPEN)          +26.8    0        +3.2      0 edges    0     repeats tile_route_2
release_1_7 top     ECO route, not converged +14.2    n/a      +20.0     0 edges    865   estimates of the ECO's repair
top_align_19        tree stage               n/a      n/a      n/a       n/a        n/a   clock port buffers, release_1_8 tree
top_obs2_19         ECO route round          n/a      n/a      n/a       n/a        1     clock leaf nets released, top_obs_18 r5
top_obs3_19         ECO route round          n/a      n/a      n/a       n/a        0     held nets at an obstruction marker
release_1_9 tile    sign-off (OPEN)          +26.8    0        +3.2      0 edges    0     repeats tile_route_2
release_1_9 top     detailed route, cut      +4.1     n/a      -3.3      n/a        n/a   machine shut down during the route
top_scan_19         tree stage               +10.4    0        +9.6      n/a        n/a   scan chains by clock gate
release_1_10 tile   sign-off (OPEN)          +26.8    0        +3.2      0 edges    0     repeats tile_route_2
release_1_10 top    sign-off (FAIL)          +32.1    0        +9.0      0 edges    75    149,857 um2 core, 55.0%
top_ko_110          ECO route rounds 4, 5    n/a      n/a      n/a       n/a        0     keep-out at clock line ends
release_1_11 tile   sign-off (OPEN)          +26.8    0        +3.2      0 edges    0     shift +1,019.5 ps from scan_en
release_1_11 top    sign-off (FAIL)          +12.3    0        +8.0      0 edges    3     LVS and DRC pass; 4 pin slews
release_1_12 top    sign-off (OPEN)          +23.6    0        +7.0      0 edges    0     M3 keep-out, slew remedy; levels open
=================== ======================== ======== ======== ========= ========== ===== =====================

The records:

* ``tile_route.rst``: the tile's clock tree, routing and whole sign-off run,
  with the three stage faults met on the way.
* ``top_route.rst``: the top's clock trees (three attempts), routing, its
  whole sign-off run and the project's own checks on it.
* ``tile_route_2.rst``: the tile from synthesis with a register of its own
  for every output port.
* ``top_tree.rst``: the top's clock structure rebuilt at the tree stage
  (``top_tree_base`` to ``top_tree_d``), judged by the clock report.
* ``top_route_5.rst``: the top on the views of ``tile_route_2`` with the new
  placement steps and clock structure, the ECO stage's ways of routing its
  changes, and the sign-off figures against release 1.0.
* ``top_route_6.rst``: the top with its clock gates and port registers
  aligned to the mean, the corrected ECO stage and the Vt stage
  (``top_route_6``, ``top_route_6v``), and the wider alignment of
  ``top_route_7`` that routing undid.
* ``release_1_0.rst``: release 1.0, both levels from a clean checkout by
  one ``make signoff``, the hand-off and the ``--release`` runs.
* ``release_1_1.rst``: release 1.1, the flow of ``top_route_6v`` built
  from a clean checkout by one ``make signoff``, the hand-off and the
  ``--release`` runs.
* ``top_route_8.rst``: the markers and the late port register of release
  1.1, a stage that routed the marked nets again (stopped, removed) and the
  Vt stage's trim of late port registers.
* ``top_route_9.rst``: the keep-out's new border in the floorplan and the
  top's global route without overflow.
* ``release_1_2.rst``: release 1.2, the flow with the keep-out's border
  built from a clean checkout by one ``make signoff``, the new place of the
  router's markers and the register file's drift into the band.
* ``release_1_3.rst``: release 1.3, the port registers above their pins,
  thirty routing iterations and the ECO's reference registers, built from
  a clean checkout by one ``make signoff``; the top fails on five pin
  slews alone.
* ``top_eco_13.rst``: the ECO stage's split of detoured nets and the
  inputs' hold margin, run on release 1.3's routed database.
* ``release_1_5.rst``: release 1.5, the ECO's split of two-pin nets and
  the inputs' hold margin, built from a clean checkout by one ``make
  signoff``; the top fails on hold at two stream inputs alone, and the
  tree stage's mirroring is found not to repeat (``top_tree_nm``).
* ``top_eco_14.rst``: the coupling that the ECO's route adds to long
  straight nets, the split of slow long nets (``top_eco_14``, too wide)
  and of two-pin nets only (``top_eco_15``), on release 1.3's routed
  database, and a resistance-aware global route (``top_grt_ra``).
* ``release_1_6.rst``: release 1.6, the tree stage without mirroring and
  the ECO route that keeps the clock wires, built from a clean clone with
  the ECO stages reworked during the run; the top fails on the kept clock
  wires' lost patches, hold at FF by 4.0 ps and one slew, and flat timing
  equals the top's own figures.
* ``top_eco_16.rst``: why release 1.5 missed hold at
  ``u_ingest.channel_q[2]`` (the hold repair's estimate of an upsized
  driver's net, not the clock wires), and the ECO route that keeps routed
  wires as special nets in rounds of their own sessions (``top_eco_16``,
  ``top_eco_16m`` and the first attempts of release 1.6).
* ``release_1_7.rst``: release 1.7, not finished: the SRAM branch's new
  aim passes the clock report before the ECO at both corners, and the
  ECO's route did not converge after its first round (one short against
  a held clock leaf wire); no sign-off run of the top.
* ``top_eco_17.rst``: release 1.6's hold, slew and clock-wire misses read
  at their cause, and the trials on its routed database that shaped
  release 1.7's ECO stages: the wider hold margin and the far-load split
  (``top_eco_17``), the clock wires kept through the ECO's global route
  (``top_eco_17b``) and the hold ECO stage that routes only its own nets
  (``top_hold_17``).
* ``top_hold_cells_18.rst``: why release 1.7's ECO route kept its last
  short (bins beside ``u_ingest`` filled to 88% by BUFx2 hold chains on
  the SRAM write data), delay cells for hold (``top_hb_18``), a full ECO
  route round after a short against a clock wire (``top_fr_18``), and the
  two failures of release 1.8's first pass: delay cells on far loads
  (``top_reach_18``) and markers between routed and held nets that the
  router does not see.
* ``release_1_8.rst``: release 1.8: the top passes slack, electrical and
  clocks and fails routing and DRC on 86 and 69 markers between nets that
  the ECO's route routed and nets that it held; the ECO route's check
  rounds and the trial with held nets as obstructions (``top_obs_18``).
* ``top_clock_ports_19.rst``: the clock port buffers that bring
  ``cfg_clk``'s registers back onto the tiles (``top_align_19``), the ECO
  route's release of held nets at its last markers (``top_obs2_19``,
  ``top_obs3_19``) and the top's scan chains ordered by clock gate
  (``top_scan_19``).
* ``release_1_9.rst``: release 1.9, cut during the top's detailed route
  when its machine was shut down; figures up to the global route.
* ``release_1_10.rst``: release 1.10, both levels built and run through
  sign-off (tile OPEN on its mutants, top FAIL on routing, LVS and slew), and the
  ECO route trial with keep-out obstructions at held clock wires' line
  ends (``top_ko_110``).
* ``release_1_11.rst``: release 1.11, the tile signed off on the planned
  cells and the ``scan_en`` bound of its ``shift`` mode, the top built
  again after a constraint fix, and the hand-off of each mode's resolved
  constraints.
* ``release_1_12.rst``: release 1.12, the top built again from its ECO
  route with keep-out obstructions on M3 and a slew remedy on the final
  wires; its sign-off run is OPEN on the level check alone.
* ``top_place_12.rst``: the register file's port registers moved above
  their pins (``top_place_12``), and the ECO stage's reference registers
  and slew upsizing (``top_eco_12``).
* ``top_closure.rst``: the top's second pass (``top_trial_a``,
  ``top_route_3`` and its ECO ``top_route_4``), with the causes of the first run's misses and their
  fixes.

* ``top_first_placement.rst``: the top's outline, macro placement and
  placements, with the faults of the first one and their fixes.
* ``tile_first_placement.rst``: the first synthesis and placements of
  ``vbs_tile`` (all three rows above), with the cell counts that size the
  tile and the derivation of its outline.

``vbs_tile_route.png`` and ``vbs_top_route.png`` show the routed layouts of
``release_1_11`` (tile) and ``release_1_12`` (top) with the cells coloured by unit, the
macros and tiles outlined, the keep-out hatched, the pins on the die edge
and the upper routing layers dimmed (``make picture-units``).
``vbs_top_small.png`` is the top's picture for the README.

``vbs_tile_place.png`` shows the placed tile of ``tile_place_106``, with
the pins on the south edge and the M5 supply straps in dark blue. The cells
are coloured by unit: the tile's own logic blue, lane 0 of ``vbs_model``
orange and lane 1 yellow, ``vbs_floor`` red, ``vbs_cfar`` teal,
``vbs_solver`` green, ``vbs_accum`` purple and ``vbs_tile_ctrl`` pink.
