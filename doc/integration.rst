MARKHOR-HPE integration notes
=============================

The hop engine is one flat block, ``markhor_hpe``. The packet parser sits on
its west edge (``ig_`` ports), the calendar block on its east edge (``cal_``
ports) and the management block on its south edge (``reg_`` ports). Clocks,
resets and scan enter on the north edge. Port behaviour is given in
*MARKHOR-HPE interface* and the function in *MARKHOR-HPE hop engine
specification*.

Every figure here comes from ``route_5``, the latest complete routed database,
unless another run is named. Its sign-off (``signoff_5``) is not clean.
Setup misses by 30.1 ps at SS (24 endpoints, the worst on the state loop),
one scan input misses hold by 7.0 ps at FF in both modes, and the project's
clock report fails on two limits (see Clocks). The misses are on internal
paths.
``route_6`` has reached global routing only.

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
corner, so only M6 and M7 may cross it. We read the routed DEF of ``route_5``
with a one-off script (not kept) and found only M6 and M7 supply straps inside
the keep-out, and no signal wire. Pins keep 2 um clear of it, so the west pins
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
the core mux, so the divided clocks reach their registers about 67 ps after
clk_core does at SS.

Insertion delay from the block's clock pin to the clock pins of its registers
and memories, read from the clock report and the clock breakdown of
``route_5`` with the derates unset (ps):

=========== ====== ============================== ==============================
clock       sinks  SS, earliest to latest (skew)  FF, earliest to latest (skew)
=========== ====== ============================== ==============================
clk_core    5,716  285.4 (e) to 363.6 (78.2 (e))  164.6 (e) to 219.5 (54.9 (e))
clk_half    764    379.4 to 398.6 (19.2)          206.2 to 223.2 (16.9)
clk_qtr     294    380.1 to 410.5 (30.4)          210.0 to 229.2 (e) (19.2 (e))
clk_reg     49     138.6 to 140.1 (1.5)           86.1 to 87.5 (1.4)
clk_scan    6,823  283.1 to 371.8 (88.7)          165.9 (e) to 220.8 (54.9 (e))
=========== ====== ============================== ==============================

A figure marked (e) is an estimate. It is set by a memory clock pin
(``u_profile_ram1`` for the earliest clk_core and clk_scan sinks,
``u_source_ram3`` for the latest clk_qtr sink at FF), whose load comes from a
memory model that exists at the typical corner only. clk_scan is the shift
mode's clock, which reaches every register through the four clock muxes.

The clock report limits clk_core to 350 ps of insertion, the divided clocks to
420 ps, and every skew and clk_core crossing skew to 80 ps. ``route_5`` fails
two of them at SS: clk_core insertion (363.6 ps) and the clk_core/clk_qtr
crossing skew (97.3 ps). The run record *Clock insertion breakdown of the
route_5 database* explains both. At FF every figure is inside its limit.

Latency seen by the top
~~~~~~~~~~~~~~~~~~~~~~~

For clock balancing at the top, each clock pin of the block is a sink whose
registers take the clock at the mean arrival below. Every port budget is
counted from that arrival (see Port timing). The mean is taken over the
clock's registers, midway between early and late arrival, and leaves the
memories out. The sign-off of ``route_5`` measured (ps):

=================== ====== ====== ====== ==================================================
clock               SS     TT     FF     reference register at SS
=================== ====== ====== ====== ==================================================
clk_core            317.5  232.9  185.0  ``u_hop_pipeline.slot_c5[73]``
clk_half            384.1  274.4  214.0  ``u_ingress_gearbox.g_entry[1].word[22]``
clk_qtr             383.7  274.3  213.1  (no port)
clk_reg             136.9  104.0  85.6   ``u_register_port.reg_rdata[24]``
clk_scan, shift     327.4  238.5  188.2  ``u_hop_pipeline.slot_c1[48]``
=================== ====== ====== ====== ==================================================

clk_half is measured from the ``clk_core`` pin, since it has no pin of its
own. Its reference comes 66.6 ps after clk_core's at SS and 29.0 ps after it
at FF.

These figures will change with the next routed run. The flow now builds the
whole clock path in SLVT and balances the trees with the slow corner alone.
The tree-step trials of ``route_6`` (run record *Clock path in SLVT, trees
balanced at one corner, changes at global route*) are placement estimates at
SS, not routed figures. The last of them, ``r6g``, gave clk_core 343.5 ps,
clk_half 343.2 ps and clk_qtr 363.1 ps of insertion, so the divided clocks
should come much closer to clk_core than on ``route_5``.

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

Worst slack at the ports in ``signoff_5``, functional mode, one corner at a
time (ps):

====== ========================= ========================= =========================== =========================
side   input setup, SS           input hold, FF            output setup, SS            output hold, FF
====== ========================= ========================= =========================== =========================
west   +183.3 ``ig_valid[1]``    +40.4 ``ig_desc[15]``     +68.6 ``ig_phase``          +8.3 ``ig_ready``
east   +226.3 ``cal_rx_desc``    +3.2 ``cal_rx_desc[3]``   +203.7 ``cal_link_up``      +43.4 ``cal_tx_desc``
south  +655.8 ``reg_addr[2]``    +36.7 ``reg_req``         +9,152.8 ``reg_rdata[9]``   +54.3 ``reg_rdata[24]``
====== ========================= ========================= =========================== =========================

The sign-off keeps the worst path of each endpoint, so a port shows up here
only where its path is the worst at some endpoint. ``ig_ready`` has +70.5 ps
of setup at SS, on its clk_core path from ``port_open``. With minimum budgets
of 0 ps, the neighbours' own clock-to-output and wire delay is their hold
margin at the block's inputs. At FF the east inputs have only 3.2 ps of
their own.

West side
~~~~~~~~~

The parser runs on clk_core and finds the clk_half rising edges from
``ig_phase``, which it samples at the next clk_core edge. It must launch
``ig_valid`` and ``ig_desc`` and sample ``ig_ready`` at those edges only,
since the block times them over a whole clk_half period. No hand-off view
carries that relation, so a top that times the parser on clk_core must add
the matching two-cycle relation on these paths.

The west budgets count from the clk_half reference, which comes 66.6 ps after
clk_core's at SS and 29.0 ps after it at FF. A parser register clocked at the
clk_core reference therefore sees the clk_half edge that much early. Taken
from the slacks above, that would leave ``ig_ready`` about 3.9 ps of setup at
SS and the west inputs about 11.4 ps of hold at FF. These are differences of
reported figures, not a timing run.

Resets
------

============= ====================================== =================== =====================
reset         synchronizer                           bound to the first  slack at SS
                                                     stage, no hold      (``signoff_5``)
============= ====================================== =================== =====================
``rst_n``     ``u_clock_reset.u_core_reset_sync``,   1,066 ps            +952.6 ps
              two stages on clk_core
``rst_reg_n`` ``u_clock_reset.u_reg_reset_sync``,    10,000 ps           +9,892.4 ps
              two stages on clk_reg
============= ====================================== =================== =====================

Both resets are asynchronous and low-active. ``rst_n`` must be low for at
least two clk_core cycles and may be released at any time, because the
block's sequencer stretches a short pulse into the full sequence.
``rst_reg_n`` resets the clk_reg half of the register port alone. What each
reset does at the ports is given in *MARKHOR-HPE interface*, section Resets
at the ports. On the final netlist of ``route_5`` the project's reset X-check
found the eight control outputs known from cycle 39 on, and ``cal_link_up``
rising at cycle 1,087.

Scan
----

Scan is full scan in eight chains. Every register of the block is on a chain
except the two divider flops (6,807 of the 6,809 registers). Where a chain
passes from one clock tree to the next, a DLLx1 lockup latch on the launching
clock holds the data for half a cycle. The scan chain report of ``route_5``:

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
``route_5``, shifting all eight chains for 1,151 cycles.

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

In shift mode ``signoff_5`` read +699.9 ps of setup and +1.9 ps of hold at SS.
At FF it read the one hold miss of -7.0 ps, a scan input inside the
recirculation buffer (from ``write_ptr[0]`` to ``g_entry[2].value[125]``).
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

The memories add up to 31.68 mW of the block's 40.52 mW, which the sign-off
of ``route_5`` read at TT on the workload run in functional mode. The static
IR drop was read with the supplies held ideal at 27 points on the M9 straps of
each net (three a strap). It was 1.50% on VDD (10.5 mV at ``u_state_ram0``)
and 1.75% on VSS (12.2 mV at ``u_state_ram1``), against the block's limit of
3%. Because the block is flat, that limit belongs to this level alone. The top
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

    make views VIEWS_RUN=route_5
    make views-faults VIEWS_RUN=route_5

``make views-faults`` builds the views first. With ``SPEF=`` left empty, each corner's OpenROAD run extracts the parasitics
itself. The views of ``route_5`` were made from its own SPEF, copied to the
three corners, in about 10 minutes.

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
(for clk_core at FF, ``u_recirc_merge.rx_desc_c0[83]``). How far the two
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

On the ``route_5`` views the check passed. Its figures::

    database: 629 signal ports, 118655 instances (71321 fill, tap and decap), 48206 routed signal nets
    GDS: markhor_hpe 197.640 by 154.440 um
    netlists: 47334 instances without physical cells, 118655 with them
    cal_ clock-to-output at the smallest load: SS 408.7 to 618.1 ps, TT 297.5 to 443.5 ps, FF 235.1 to 349.3 ps
    func SDC at SS: worst setup -30.058 ps, committed SDC in the flow -30.058 ps
    func SDC at SS: worst hold 8.457 ps, committed SDC in the flow 8.457 ps
    shift SDC at SS: worst setup 699.925 ps, committed SDC in the flow 699.925 ps
    shift SDC at SS: worst hold 1.931 ps, committed SDC in the flow 1.931 ps
    note: no timing arcs in the slow model on cal_rx_desc (2 bits), clk_scan, ig_desc (256 bits), ig_valid (2 bits), scan_en, scan_in[7], scan_out (8 bits), test_mode
    PASS views

The two ``cal_rx_desc`` bits without arcs are the cause field (bits 68:67),
which the engine ignores on input. ``make views-faults`` on the same views
passed all 26 cases.

Not covered
-----------

- The hand-off SDCs were compared with the committed ones at SS only.
- The timing models are functional mode only. Shift mode has no model.
- The models' own clock-tree figures (for example 42.1 to 341.8 ps for a
  rising clk_core at SS) were not reconciled with the clock report.
- The views' GDS was merged again from the same database after
  ``signoff_5``, so its SHA-256 differs from the one the sign-off recorded.
  The database is the same file.
- The parser figures under West side are arithmetic on reported slacks. No
  timing run with a parser was made.
- The memories are empty cells in the GDS, so nothing drawn inside them was
  checked, and their timing, power and IR figures rest on typical-only models
  and budgets.
