MARKHOR-HPE integration notes
=============================

The hop engine is one flat block, ``markhor_hpe``. The packet parser sits on
its west edge (``ig_`` ports), the calendar block on its east edge (``cal_``
ports) and the management block on its south edge (``reg_`` ports). Clocks,
resets and scan enter on the north edge. Port behaviour is given in
*MARKHOR-HPE interface* and the function in *MARKHOR-HPE hop engine
specification*.

These notes describe ``route_6``, the best routed database so far, and every
figure comes from it unless another run is named. The hand-off views were
built from the same database (``make views VIEWS_RUN=route_6``, manifest in
the run record *Hand-off views of route_6*). The block is not signed off. Its
sign-off (``signoff_6``) meets setup in every mode and corner (+5.4 ps at SS),
and these misses are still open:

- hold at FF, -1.45 ps at one endpoint in both modes, from
  ``u_recirc_merge.rx_desc_c0[59]`` into the recirculation buffer
- slew at SS, 4 pins over the 0.32 ns limit (worst 0.368 ns) behind a hold
  cell on the input path of ``cal_rx_desc[20]``
- clock slew at TT, 63.1 ps against 60 ps at the 13 ``base_start_c5`` clock
  pins behind one clock-delay buffer
- the project's clock report at SS, with clk_core skew at 90.6 ps and the
  clk_core/clk_qtr crossing skew at 97.6 ps against 80 ps (see Clocks)

The slew miss lies inside the block between the port and its first register.
The others are on internal paths.

Outline and pins
----------------

The die is 197.64 x 154.44 um and the core lies 2.16 um inside it on every
side (193.32 x 150.12 um). The 13 memories lie inside the core, under the
abstract's obstructions. Pin centres, measured from the lower-left corner of
the die:

====== ================================= ===== ===== =============================
side   ports                             bits  layer centres along the edge (um)
====== ================================= ===== ===== =============================
north  clocks, resets, test and scan     23    M5    x 100.332 to 146.028
west   ``ig_`` (packet parser)           260   M4    y 34.188 to 152.364
east   ``cal_`` (calendar block)         262   M4    y 46.188 to 132.780
south  ``reg_`` (management block)       84    M5    x 85.452 to 94.572
====== ================================= ===== ===== =============================

The order of the west and east pins is given by the pin-order views (see
Hand-off views). The three clock pins stand together on the north edge above
the block's clock centre: ``clk_core`` at x 122.892 um, ``clk_reg`` at
123.180 um and ``clk_scan`` at 123.564 um.

Keep-out
--------

The south-west corner of the core is kept free for the port's process and
voltage monitor. The keep-out runs from (2.16, 2.16) to (32.16, 32.16) um and
holds no cells, and the rows, taps and fill stop at its east edge. Routing
blockages on M1 to M5, M8 and M9 reach from the die corner to its north-east
corner, so only M6 and M7 may cross it. We read the routed DEF of ``route_6``
with a one-off script (not kept) and found only M6 and M7 supply straps inside
the keep-out, no signal wire and no cell. Pins keep 2 um clear of it, so the west pins
start above y 34.16 um and the south pins right of x 34.16 um.

Note that the abstract obstructs every layer over the whole outline, the
keep-out included. A monitor placed there at the top will overlap those
obstructions.

Clocks
------

The chip drives ``clk_core`` (937.5 MHz), ``clk_reg`` (50 MHz, asynchronous
to it) and ``clk_scan`` (100 MHz, shift mode only) into the north edge. The
block divides clk_core by 2 and 4 into clk_half and clk_qtr behind its own
clock muxes, so neither leaves the block. The parser learns the clk_half
phase from ``ig_phase``. The divider flops sit on the clk_core trunk ahead of
the core mux, so the divided clocks reach their registers about 42 ps after
clk_core does at SS.

Insertion delay from the block's clock pin to the clock pins of its registers
and memories, read from the clock report and the clock breakdown of
``route_6`` with the derates unset (ps):

=========== ====== ============================== ================================
clock       sinks  SS, earliest to latest (skew)  FF, insertion (skew)
=========== ====== ============================== ================================
clk_core    5,716  245.8 (e) to 336.4 (90.6 (e))  204.3 (51.7), both (e)
clk_half    764    316.9 to 326.6 (9.7)           198.1 (11.3)
clk_qtr     294    318.5 to 366.5 (48.0)          214.9 (23.4), both (e)
clk_reg     49     111.1 to 112.5 (1.4)           ``route_5``: 86.1 to 87.5 (1.4)
clk_scan    6,823  ``route_5``: 283.1 to 371.8    ``route_5``: 165.9 (e) to 220.8
                   (88.7)                         (54.9 (e))
=========== ====== ============================== ================================

A figure marked (e) is an estimate. It is, or may be, set by a memory clock
pin, whose load comes from a memory model that exists at the typical corner
only. At SS the earliest clk_core sink is ``u_profile_ram1``. The clock
breakdown of ``route_6`` was not run at FF, so the FF column holds the clock
report's insertion and skew. The report names no sink, so the FF figures of
the two clocks with memories (clk_core and clk_qtr) are taken as estimates.
The clock report covers neither clk_reg nor clk_scan, and the figures that
were not read on ``route_6`` are those of ``route_5``. There the clk_scan
estimates were set by ``u_profile_ram1``. clk_scan is the shift mode's clock,
which reaches every register through the four clock muxes.

The clock report limits clk_core to 350 ps of insertion, the divided clocks to
420 ps, and every skew and clk_core crossing skew to 80 ps. ``route_6`` meets
every insertion limit (clk_core 336.4 ps, down from 363.6 ps on ``route_5``)
and fails two limits at SS: the clk_core skew (90.6 ps) and the
clk_core/clk_qtr crossing skew (97.6 ps). The clk_core/clk_half crossing
reads 53.0 ps. The run record *Clock path in SLVT, trees balanced at one
corner, changes at global route*, section Detailed routing, explains both
misses. The earliest clk_core sinks are memories on the old taps, and the
latest clk_qtr sinks are ungated registers behind branch delays that the
two-corner balance added. At FF every figure is inside its limit, with
crossings of 31.5 and 51.1 ps.

Latency seen by the top
~~~~~~~~~~~~~~~~~~~~~~~

For clock balancing at the top, each clock pin of the block is a sink whose
registers take the clock at the mean arrival below. Every port budget is
counted from that arrival (see Port timing). The mean is taken over the
clock's registers, midway between early and late arrival, and leaves the
memories out. The sign-off of ``route_6`` measured (ps):

=================== ====== ====== ====== ==================================================
clock               SS     TT     FF     reference register at SS
=================== ====== ====== ====== ==================================================
clk_core            272.5  207.5  172.3  ``u_hop_pipeline.slot_c6[41]``
clk_half            314.9  233.4  190.0  ``u_ingress_gearbox.g_entry[2].word[107]``
clk_qtr             323.5  240.0  194.7  (no port)
clk_reg             109.6  84.9   71.4   ``u_register_port.reg_rdata[21]``
clk_scan, shift     272.0  205.3  168.7  ``u_hop_pipeline.arrival_not_c5[4]``
=================== ====== ====== ====== ==================================================

clk_half is measured from the ``clk_core`` pin, since it has no pin of its
own. Its reference comes 42.4 ps after clk_core's at SS and 17.7 ps after it
at FF. On ``route_5`` the gaps were 66.6 and 29.0 ps.

These figures will change again with the next routed run. The trees of
``route_6`` were still balanced with both corners loaded. The flow now
balances them with the slow corner alone and lets the mux output serve as a
memory tap. Its tree step on the same placement (``r7`` in the run record
*Clock path in SLVT, trees balanced at one corner, changes at global route*)
gave clk_core 336.7 ps, clk_half 343.2 ps and clk_qtr 363.1 ps of insertion.
Those are placement estimates at SS, not routed figures.

Port timing
-----------

The budgets are the time outside the block, counted from the reference
arrival of the port's clock above. The neighbours' drivers are taken as BUFx4
and their loads as 2 fF. In functional mode:

============================================ ==== ========== ============ ====================================================
ports                                        dir  clock      outside (ps) registers inside the block
                                                             max / min
============================================ ==== ========== ============ ====================================================
``ig_valid``                                 in   clk_half   850 / 0      write pointer and entry write enables of the
                                                                          gearbox ring (``u_ingress_gearbox``)
``ig_desc``                                  in   clk_half   850 / 0      ring entries ``u_ingress_gearbox.g_entry[*].word``
``ig_ready``                                 out  clk_half   850 / 0      AND of ``u_ingress_gearbox.ready_half`` (clk_half)
                                                                          and ``u_clock_reset.port_open`` (clk_core)
``ig_phase``                                 out  clk_core   850 / 0      ``u_clock_reset.port_phase``
``cal_rx_valid``                             in   clk_core   480 / 0      ``u_recirc_merge.rx_valid_c0``
``cal_rx_desc``                              in   clk_core   480 / 0      ``u_recirc_merge.rx_desc_c0`` (stage C0)
``cal_tx_credit``                            in   clk_core   480 / 0      ``u_recirc_merge.tx_credit_c0``
``cal_peer_up``                              in   clk_core   480 / 0      ``u_recirc_merge.peer_up_q``, and directly
                                                                          ``u_recirc_merge.cal_rx_credit`` and the statistics
                                                                          event registers
``cal_tx_valid``                             out  clk_core   480 / 0      ``u_loss_jitter.cal_tx_valid``, which synthesis
                                                                          merged with ``stat_event[3]``
``cal_tx_desc``                              out  clk_core   480 / 0      ``u_loss_jitter.cal_tx_desc`` (stage C8)
``cal_rx_credit``                            out  clk_core   480 / 0      ``u_recirc_merge.cal_rx_credit``
``cal_link_up``                              out  clk_core   480 / 0      ``u_recirc_merge.cal_link_up``
``reg_req``                                  in   clk_reg    10,000 / 0   handshake state of the clk_reg half
                                                                          (``u_register_port.reg_state``)
``reg_write``, ``reg_addr``, ``reg_wdata``   in   clk_reg    10,000 / 0   the clk_reg half for ID and STATUS, and the core
                                                                          half's ``u_register_port.request_*`` on clk_core
``reg_ack``, ``reg_rdata``, ``reg_error``    out  clk_reg    10,000 / 0   ``u_register_port.reg_ack``, ``reg_rdata`` and
                                                                          ``reg_error``
============================================ ==== ========== ============ ====================================================

The core half samples ``reg_write``, ``reg_addr`` and ``reg_wdata`` straight
from the ports once it has seen the synchronized request, so the management
block must hold them from ``reg_req`` to ``reg_ack``. Those paths are bounded
to 11,066 ps (the 10 ns budget plus one clk_core period) without a hold check.
Every other clk_reg crossing is a handshake through ``sync_cell`` pairs and is
bounded to one clk_core period. Resets and scan ports are covered in their own
sections.

Worst slack at the ports in ``signoff_6``, functional mode, one corner at a
time (ps):

====== ========================== ========================= =========================== ==========================
side   input setup, SS            input hold, FF            output setup, SS            output hold, FF
====== ========================== ========================= =========================== ==========================
west   +246.5 ``ig_valid[1]``     +29.4 ``ig_desc[117]``    +68.5 ``ig_phase``          +14.7 ``ig_ready``
east   +195.4 ``cal_rx_desc[20]`` +12.7 ``cal_rx_valid``    +211.4 ``cal_tx_desc[0]``   +45.6 ``cal_tx_desc[58]``
south  +730.0 ``reg_wdata[17]``   +38.5 ``reg_req``         +9,127.3 ``reg_rdata[13]``  +54.7 ``reg_rdata[19]``
====== ========================== ========================= =========================== ==========================

The sign-off keeps the worst path of each endpoint, so a port shows up here
only where its path is the worst at some endpoint. ``ig_ready`` has +69.3 ps
of setup at SS, on its clk_core path from ``port_open``. The east input setup
figure is the ``cal_rx_desc[20]`` path through the hold cell of the open slew
miss. With minimum budgets of 0 ps, the neighbours' own clock-to-output and
wire delay is their hold margin at the block's inputs. At FF the east inputs
have only 12.7 ps of their own.

West side
~~~~~~~~~

The parser runs on clk_core and finds the clk_half rising edges from
``ig_phase``, which it samples at the next clk_core edge. It must launch
``ig_valid`` and ``ig_desc`` and sample ``ig_ready`` at those edges only,
since the block times them over a whole clk_half period. No hand-off view
carries that relation, so a top that times the parser on clk_core must add
the matching two-cycle relation on these paths.

The west budgets count from the clk_half reference, which comes 42.4 ps after
clk_core's at SS and 17.7 ps after it at FF. A parser register clocked at the
clk_core reference therefore sees the clk_half edge that much early. Taken
from the slacks above, that would leave ``ig_ready`` about 26.9 ps of setup at
SS and the west inputs about 11.7 ps of hold at FF. These are differences of
reported figures, not a timing run.

Resets
------

============= ====================================== =================== =====================
reset         synchronizer                           bound to the first  slack at SS
                                                     stage, no hold      (``signoff_6``)
============= ====================================== =================== =====================
``rst_n``     ``u_clock_reset.u_core_reset_sync``,   1,066 ps            +956.8 ps
              two stages on clk_core
``rst_reg_n`` ``u_clock_reset.u_reg_reset_sync``,    10,000 ps           +9,894.9 ps
              two stages on clk_reg
============= ====================================== =================== =====================

Both resets are asynchronous and low-active. ``rst_n`` must be low for at
least two clk_core cycles and may be released at any time, because the
block's sequencer stretches a short pulse into the full sequence.
``rst_reg_n`` resets the clk_reg half of the register port alone. What each
reset does at the ports is given in *MARKHOR-HPE interface*, section Resets
at the ports. On the final netlist of ``route_6`` the project's reset X-check
found the eight control outputs known from cycle 39 on, and ``cal_link_up``
rising at cycle 1,087.

Scan
----

Scan is full scan in eight chains. Every register of the block is on a chain
except the two divider flops (6,807 of the 6,809 registers). Where a chain
passes from one clock tree to the next, a DLLx1 lockup latch on the launching
clock holds the data for half a cycle. The scan chain report of ``route_6``:

========== ============= ======================================= ==============
chains     flops each    clock trees                             lockup latches
========== ============= ======================================= ==============
0 to 3, 5  851           clk_core (gated trees)                  0
4          850           clk_core (gated trees)                  0
6          851           clk_core, then clk_half                 1
7          851           clk_half, clk_qtr, then clk_reg         2
========== ============= ======================================= ==============

Each ``scan_out[i]`` is the last flop of chain ``i`` ANDed with ``scan_en``,
so it is 0 outside shift. The project's scan shift check passed on
``route_6``, shifting all eight chains for 1,151 cycles.

================= =================================== ========================================
port              func                                shift
================= =================================== ========================================
``test_mode``     0                                   1
``scan_en``       0                                   1
``clk_scan``      held low                            100 MHz, drives all four clock roots
``scan_in[7:0]``  timed on clk_core, 100 / 0 ps       timed on clk_scan, 2,000 / 0 ps outside
                  outside
``scan_out[7:0]`` 0, timed on clk_core, 100 / 0 ps    timed on clk_scan, 2,000 / 0 ps outside
                  outside
other ports       functional budgets                  timed on clk_scan, 2,000 / 0 ps outside
================= =================================== ========================================

In shift mode ``signoff_6`` read +703.1 ps of setup and +21.1 ps of hold at SS.
At FF it read the same hold miss of -1.45 ps as in functional mode, on a data
input of the recirculation buffer (from ``rx_desc_c0[59]`` to
``g_entry[11].value[59]``). The worst scan input has +16.0 ps of hold at FF.
Chain 7 begins on a clk_half register, so ``scan_in[7]`` has no arc in the
timing models.

Power
-----

The top feeds the block only on its M9 strap pins. Each supply has nine
vertical straps, 1.6 um wide at a 21.6 um pitch, from y 2.151 to 152.289 um.
The two westmost straps of each supply start at y 33.16 um, clear of the
keep-out.

====== =======================================================================
net    strap centres, x (um)
====== =======================================================================
VDD    9.56, 31.16, 52.76, 74.36, 95.96, 117.56, 139.16, 160.76, 182.36
VSS    7.56, 29.16, 50.76, 72.36, 93.96, 115.56, 137.16, 158.76, 180.36
====== =======================================================================

Below M9 the grid has M8 straps of the same width and pitch, M7 straps at 10.8 um,
M6 and M5 straps at 5.4 um and the M1 and M2 rails. The memories' M4 supply
bars are reached from the M5 straps that cross them.

The memories' Liberty views have no real energies and a typical corner only,
so the sign-off counts each memory at its power budget plus the leakage its
view still states. All power and IR figures below rest on those budgets and
are estimates.

=================== ====================================== ======== ========
memory              instances                              budget   counted
                                                           (mW)     (mW)
=================== ====================================== ======== ========
fakeram_256x128     path and profile memories (4)          3.0      3.13
fakeram_256x64      source memories (4)                    2.0      2.13
fakeregfile_128x64  state (4) and service (1) files        2.0      2.13
=================== ====================================== ======== ========

The memories add up to 31.68 mW of the block's 41.45 mW, which the sign-off
of ``route_6`` read at TT on the workload run in functional mode. The static
IR drop was read with the supplies held ideal at 27 points on the M9 straps of
each net (three a strap). It was 1.51% on VDD (10.6 mV at ``u_state_ram0``)
and 1.83% on VSS (12.8 mV at the clock buffer
``markhor_memory_clock_15_1``), against the block's limit of 3%. Because the block is flat, that limit belongs to this level alone. The top
must add its own drop when it shares out the chip's budget.

Neighbour rules
---------------

- The calendar must return the transmit credit of a descriptor no later than
  the cycle in which it sends that descriptor back on ``cal_rx_valid``, and
  must send a return only while it holds a recirculation credit. The engine
  grants 16 recirculation credits (``RECIRC_DEPTH``) after initialization.
- The calendar must pass every descriptor with hop 7 to egress and never
  return it.
- Descriptor arrival times must meet the two input rules of *MARKHOR-HPE hop
  engine specification*, section Input rules: within 2^25 ticks of each other
  over any eight slots, and never more than 2^25 ticks back at one hop.
- The management block must hold ``reg_write``, ``reg_addr`` and
  ``reg_wdata`` from ``reg_req`` until ``reg_ack``.
- The parser must change ``ig_valid`` and ``ig_desc`` and sample
  ``ig_ready`` only at the clk_half rising edges that ``ig_phase`` marks, and
  must find the phase again after every engine reset.

Hand-off views
--------------

``make views`` writes what the chip top reads in place of the flat block into
``build/markhor_hpe/views/``. It takes the database from ``FINAL`` and the
parasitics from ``SPEF``, which default to the flow's ``6_final.odb`` and the
``6_final.spef`` beside it. ``VIEWS_RUN`` names the run for the manifest and
is required::

    make views VIEWS_RUN=route_6
    make views-faults VIEWS_RUN=route_6

``make views-faults`` builds the views first. With ``SPEF=`` left empty, each corner's OpenROAD run extracts the parasitics
itself. The views of ``route_6`` were made from its own SPEF, copied to the
three corners, in about 7 minutes.

============================= =============================================== ===============================
file                          contents                                        used for
============================= =============================================== ===============================
``markhor_hpe.gds``           copy of the flow's ``6_final.gds``, with the    the chip's layout
                              memories as empty cells
``markhor_hpe.lef``           abstract: signal pins as placed, VDD and VSS    floorplan and routing at the
                              on the M9 strap shapes, M1 to M9 obstructed     top
                              over the whole block
``markhor_hpe_slow.lib``      timing model, functional mode, SS (0.63 V)      top timing without the netlist
``markhor_hpe_typical.lib``   timing model, functional mode, TT (0.70 V)      top timing at TT
``markhor_hpe_fast.lib``      timing model, functional mode, FF (0.77 V)      top hold without the netlist
``markhor_hpe.v``             netlist without fill, tap and decap cells       top timing with the netlist,
                                                                              simulation, equivalence
``markhor_hpe_physical.v``    netlist with every cell and the supplies        chip LVS and power connectivity
``markhor_hpe_slow.spef``     parasitics for SS, a copy of the flow's single  top timing with the netlist
                              extraction, because the kit's RCX rules hold
                              one corner
``markhor_hpe_typical.spef``  the same file for TT                            the same
``markhor_hpe_fast.spef``     the same file for FF                            the same
``markhor_hpe_func.sdc``      the functional SDC, read on the database at SS  block timing in the top's
                              and written back with each port budget tied     tools with the netlist and SPEF
                              to its reference register
``markhor_hpe_shift.sdc``     the same for shift mode                         the same, in shift
``markhor_hpe_pins.csv``      one row per port bit: direction, side, layer,   pin planning at the top
                              centre and the clock of the port table in
                              *MARKHOR-HPE interface*
``markhor_hpe_west_pins.csv`` the ``ig_`` pins from south to north, with      pin order of the packet parser
                              direction, layer and y
``markhor_hpe_east_pins.csv`` the ``cal_`` pins from south to north           pin order of the calendar block
``views.csv``                 manifest: file, bytes, SHA-256, run and source  tracing each view to its run
============================= =============================================== ===============================

Each corner's model is written by an OpenROAD run that reads only that
corner's libraries, because with both corners loaded the fast model would get
the slow clock-to-output and hide hold misses at the top. The models come from
a run-time copy of the functional SDC without ``set_driving_cell``, since
``write_timing_model`` would add the clock port's BUFx4 to every arc. The
typical run reads copies of the TT sequential libraries without the ICG
condition, as the flow does at SS and FF. A SPEF that leaves a routed net of
the database without parasitics stops the run.

The committed SDCs are not handed off, since they set the budgets through the
sign-off's procedures. The written SDCs carry the reference registers chosen
at SS (see Latency seen by the top). The sign-off chooses one at each corner
(for clk_core at FF, ``u_recirc_merge.u_buffer.g_entry[15].value[38]``). How far the two
readings differ at TT and FF was not measured.

Note that the models carry no arcs for ``ig_valid`` and ``ig_desc``, and
only the clk_core arc of ``ig_ready`` (through ``port_open``), not its
clk_half launch from ``ready_half``. These ports are timed on clk_half, which
the block makes itself, and ``write_timing_model`` relates arcs only to
clocks on ports. The top must time the west side with the netlist and the
hand-off SDC, or from the budgets above.

What the check covers
~~~~~~~~~~~~~~~~~~~~~

The target ends with ``scripts/check_views.py``, which compares the views with
the database they were written from. It fails in these cases:

- A view is missing or empty, a file in the folder is no view, or the
  manifest does not list exactly the views with their size, SHA-256 and the
  named run.
- The GDS has another top cell or another outline than the die.
- The abstract's size, pins, directions, pin shapes or supply shapes differ
  from the database, or a layer from M1 to M7 is not obstructed.
- A netlist's ports or instances (name and cell) differ from the database,
  with or without the physical cells.
- A SPEF names another design or other ports, or its nets are not exactly the
  routed signal nets of the database.
- A model lacks a port, marks other clock pins than the functional SDC's port
  clocks or has arcs on other clocks. The models' voltage must also rise from
  SS to TT to FF, and every ``cal_`` clock-to-output must fall from SS to TT
  to FF at every load of its table.
- A hand-off SDC sources a file, calls a procedure, uses a variable or sets
  other case analysis than the committed SDC. OpenSTA must also read it with
  the netlist and the SS SPEF without a warning and find exactly the mode's
  clocks, and its worst setup and hold slack at SS must lie within 0.5 ps of
  the committed SDC read by OpenROAD on the database.
- The pin list or a pin order differs from the database, a pin order leaves
  out a pin or is not sorted as its header says, or a pin's side or clock
  differs from the port table in *MARKHOR-HPE interface*.

It also lists every port without arcs in the SS model. ``make views-faults``
runs the check on 26 broken copies of the views and expects each to fail.

On the ``route_6`` views the check passed. Its figures::

    database: 629 signal ports, 120843 instances (72297 fill, tap and decap), 49430 routed signal nets
    GDS: markhor_hpe 197.640 by 154.440 um
    netlists: 48546 instances without physical cells, 120843 with them
    cal_ clock-to-output at the smallest load: SS 361.2 to 585.4 ps, TT 271.3 to 430.9 ps, FF 222.6 to 348.8 ps
    func SDC at SS: worst setup 5.401 ps, committed SDC in the flow 5.401 ps
    func SDC at SS: worst hold 21.072 ps, committed SDC in the flow 21.072 ps
    shift SDC at SS: worst setup 703.062 ps, committed SDC in the flow 703.062 ps
    shift SDC at SS: worst hold 21.072 ps, committed SDC in the flow 21.072 ps
    note: no timing arcs in the slow model on cal_rx_desc (2 bits), clk_scan, ig_desc (256 bits), ig_valid (2 bits), scan_en, scan_in[7], scan_out (8 bits), test_mode
    PASS views

The two ``cal_rx_desc`` bits without arcs are the cause field (bits 68:67),
which the engine ignores on input. ``make views-faults`` was not run on the
``route_6`` views. On the ``route_5`` views it passed all 26 cases.

Not covered
-----------

- The hand-off SDCs were compared with the committed ones at SS only.
- The timing models are functional mode only. Shift mode has no model.
- The models' own clock-tree figures (for example 37.4 to 314.8 ps for a
  rising clk_core at SS) were not reconciled with the clock report.
- The views' GDS is the flow's ``6_final.gds``, written before ``signoff_6``
  and not merged again since. The sign-off keeps no checksum of it, so the
  two were not compared.
- The clock breakdown of ``route_6`` was run at SS only, and neither it nor
  the clock report covers clk_scan. The clk_scan row and the clk_reg figures
  at FF under Clocks are those of ``route_5``.
- The parser figures under West side are arithmetic on reported slacks. No
  timing run with a parser was made.
- The memories are empty cells in the GDS, so nothing drawn inside them was
  checked, and their timing, power and IR figures rest on typical-only models
  and budgets.
