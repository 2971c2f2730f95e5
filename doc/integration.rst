MARKHOR-HPE integration notes
=============================

The hop engine is one flat block, ``markhor_hpe``. The packet parser sits on
its west edge (``ig_`` ports), the calendar block on its east edge (``cal_``
ports) and the management block on its south edge (``reg_`` ports). Clocks,
resets and scan enter on the north edge. Port behaviour is given in
*MARKHOR-HPE interface* and the function in *MARKHOR-HPE hop engine
specification*.

These notes describe ``route_15``, the layout of ``bb87db6`` on the frozen
outline, and ``signoff_15``, its whole sign-off from the same checkout. Its RTL
carries ECO 1 and the mended east credit loop with 27-bit credit counts, and
its synthesis maps every multiply to a radix-4 Booth multiplier and every
chain of adds to a carry-save adder tree. One ``make final NUM_CORES=8`` built
``route_15`` from a clean clone of ``bb87db6``, and ``make signoff
NUM_CORES=8`` then signed it off and ran the project's scripts. The routing
session gives a register clock pin with more than 60 ps of clock slew at SS a
clock buffer of its own. In ``route_15`` that is one buffer, ahead of
``u_hop_pipeline.rate_c4[8]``, whose clock pin had 66.5 ps of slew at SS. The
global-route step clocks the clk_core registers of a crossing with a divided
clock later where they are more than 60 ps ahead of that crossing's latest
register, with one BUFx2 for each run of at most four such registers on a
leaf net. In ``route_15`` these were 127 registers of the ingress gearbox's
output (``new_desc`` and the like) on 39 buffers, and the clk_core/clk_half
crossing skew at SS went from 60.7 ps in ``route_14`` to 55.5 ps. The step
leaves the lockup latch ``scan_lockup_6_0`` alone, and at both corners that
latch is now the earliest clk_core end of the crossing. The sign-off's record
check compared this run's figures with those recorded by the sign-off of
``route_13``, and passed. Every figure comes from ``route_15`` unless another
run is named, and the views of this database were built and checked as the
views run ``route_15``.

``signoff_15`` gave SIGNOFF PASS, with 29 checks passed. It meets setup and
hold in both modes at SS, TT and FF. The worst setup slack is +6.0 ps
(functional mode at SS) and the worst hold slack +5.9 ps (FF, both modes).

The released design is still Release 1.2. Release 1.1's database is
``route_7``, which ``make signoff`` built from a clean checkout of
``f0a554a`` and ``signoff_7`` signed off (SIGNOFF PASS, 28 checks, worst
setup +2.2 ps at SS and worst hold +3.5 ps at FF). The release runs of
Release 1.0 (``release_2``, commit ``c0c0bcf``) and Release 1.1
(``release_3``, commit ``6463aa8``) built that database byte for byte and
built and checked the hand-off views from it (run records *Release run of
c0c0bcf* and *Release run of 6463aa8*). Release 1.1 changed the timing models
alone, which now carry the divided clocks' arcs (run record *Divided-clock
arcs in the timing models*). Release 1.2 is the database of ECO 1 on
``route_7``, which changes the clk_reg half of the register port alone (run
record *ECO 1: a request raised as rst_reg_n rises runs once*). Its release
run (run record *Release run of 96d92e0*, commit ``96d92e0``) built
``route_7`` again byte for byte, made the ECO and gave SIGNOFF PASS for both,
and built and checked the hand-off views from the ECO database. A top that
reads the views of Release 1.2 takes its figures from the run records of
``route_7`` and of the ECO, not from these notes.

The memories have timing and power views at the typical corner only, and the
power views hold no real energies. Every figure that rests on those views is
an estimate. That covers timing on paths to and from memory pins (neither
worst slack above is on such a path), clock arrivals at memory clock pins,
and every power and IR figure. The sections below mark them.

Outline and pins
----------------

The die is 197.64 x 154.44 um and the core lies 2.16 um inside it on every
side (193.32 x 150.12 um). The outline and the pin positions below have been
frozen since RTL freeze, and every build takes them as they are. The 13 memories lie inside the core, under the
abstract's obstructions. Pin centres of ``route_15``, measured from the
lower-left corner of the die (read from the views' pin list, which agrees with
the abstract):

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
corner, so only M6 and M7 may cross it. We read the routed DEF and database
of ``route_7`` with one-off scripts (not kept) and found no signal wire, no
cell and no row inside the keep-out, only the M6 and M7 supply straps and the
vias between them. On ``route_15`` the project's floorplan check found no
instance inside it on the placed database, and the views' check found no
shape of the final database over it on a layer other than M6, V6 and M7. Pins
keep 2 um clear of it, so the west pins start above y 34.16 um and the south
pins right of x 34.16 um.

Over the keep-out, from the die corner to (32.16, 32.16) um, the abstract
obstructs only the block's own shapes, which are the M6 and M7 supply straps.
It leaves M1 to M5, M8 and M9 open, so a monitor placed there at the top
meets no obstruction of the block on those layers.

Clocks
------

The chip drives ``clk_core`` (937.5 MHz), ``clk_reg`` (50 MHz, asynchronous
to it) and ``clk_scan`` (100 MHz, shift mode only) into the north edge. The
block divides clk_core by 2 and 4 into clk_half and clk_qtr behind its own
clock muxes, so neither leaves the block. The parser learns the clk_half
phase from ``ig_phase``. The divider flops sit on the clk_core trunk ahead of
the core mux, so the divided clocks reach their registers later than clk_core
does. At SS in ``route_15`` the mean arrivals of clk_half and clk_qtr come
about 47 ps and 30 ps after that of clk_core (see Latency seen by the top).

Insertion delay from the block's clock pin to the clock pins of its registers
and memories, read from the clock report and the clock breakdown of
``route_15`` with the derates unset (ps):

=========== ====== ============================== ================================
clock       sinks  SS, earliest to latest (skew)  FF, earliest to latest (skew)
=========== ====== ============================== ================================
clk_core    5,764  264.2 (e) to 323.0 (58.8 (e))  166.9 (e) to 203.1 (36.2 (e))
clk_half    764    326.6 to 337.4 (10.8)          194.6 to 210.0 (15.4)
clk_qtr     294    287.2 (e) to 328.1 (40.9 (e))  166.9 (e) to 200.1 (33.1 (e))
clk_reg     51     134.7 to 137.1 (2.4)           82.8 to 85.3 (2.5)
clk_scan    6,873  229.0 (e) to 318.1 (89.0 (e))  133.5 (e) to 199.5 (65.9 (e))
=========== ====== ============================== ================================

A figure marked (e) is an estimate. It is set by a memory clock pin, whose
load comes from a memory model that exists at the typical corner only. In
``route_15`` the earliest clk_qtr and clk_scan sink at both corners is
``u_source_ram0``, which the clk_qtr mux reaches through two tap buffers. The
latest clk_core sink at both corners is a register. At both corners the
earliest clk_core sink is the clock pin of ``u_path_ram0``, 0.1 ps ahead of
the earliest register, so the skew of clk_core is an estimate at SS and FF.
The clk_core memories take the clock from 264.2 to 283.3 ps at SS and from
166.9 to 181.2 ps at FF. The clock report and the breakdown agree within
0.1 ps on the insertion and skew of the three clocks they share. The clock
report does not read clk_reg or clk_scan, so those rows come from the
breakdown alone. clk_scan is the shift mode's clock, which reaches every
register through the four clock muxes.

The clock report limits clk_core to 350 ps of insertion, the divided clocks to
420 ps, and every skew and clk_core crossing skew to 80 ps. ``route_15``
meets every limit at both corners. At SS clk_core has 323.0 ps of insertion,
which is 27.0 ps inside its limit, and 58.8 ps of skew. clk_half has 337.4 ps
and 10.8 ps, clk_qtr 328.1 ps and 40.9 ps. The clk_core/clk_half and
clk_core/clk_qtr crossings read 55.5 and 49.0 ps. At FF the insertion is
203.1 ps for clk_core, 210.0 ps for clk_half and 200.1 ps for clk_qtr, and
the crossings read 35.1 and 28.0 ps.
The clk_core/clk_qtr crossing starts at a clk_core register at SS and at
``u_source_ram0`` at FF, so its FF figure is an estimate like the clk_qtr
skew.

Latency seen by the top
~~~~~~~~~~~~~~~~~~~~~~~

For clock balancing at the top, each clock pin of the block is a sink whose
registers take the clock at the mean arrival below. Every port budget is
counted from that arrival (see Port timing). The mean is taken over the
clock's registers, midway between early and late arrival, and leaves the
memories out. The reference register of each port clock is the register
nearest that mean, which the sign-off picks at each corner. The table gives
the one picked at SS. Each hand-off SDC carries the one picked at its own
corner. The sign-off of
``route_15`` (``signoff_15``) measured (ps):

=================== ====== ====== ====== ==================================================
clock               SS     TT     FF     reference register at SS
=================== ====== ====== ====== ==================================================
clk_core            279.1  211.6  174.8  ``u_recirc_merge.u_buffer.g_entry[6].value[42]``
clk_half            326.1  244.7  202.3  ``u_ingress_gearbox.g_entry[2].word[2]``
clk_qtr             309.2  229.0  186.1  (no port)
clk_reg             134.1  100.9  83.0   ``u_register_port.reg_state[2]``
clk_scan, shift     274.5  207.7  171.2  ``u_recirc_merge.u_buffer.g_entry[7].value[35]``
=================== ====== ====== ====== ==================================================

clk_half is measured from the ``clk_core`` pin, since it has no pin of its
own. Its reference comes 47.0 ps after clk_core's at SS and 27.5 ps after it
at FF. On ``route_7`` the gaps were 11.8 and 2.5 ps.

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
``cal_peer_up``                              in   clk_core   480 / 0      ``u_recirc_merge`` credit counts, the input register
                                                                          and ``cal_rx_credit``, ``u_loss_jitter.cal_tx_valid``,
                                                                          and the statistics event registers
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

Worst slack at the ports in ``signoff_15``, functional mode, one corner at a
time, taken from the endpoint slacks of the sign-off's timing runs (ps):

====== ======================== ========================== ========================== =========================
side   input setup, SS          input hold, FF             output setup, SS           output hold, FF
====== ======================== ========================== ========================== =========================
west   +62.2 ``ig_valid[1]``    +33.1 ``ig_desc[102]``     +20.8 ``ig_ready``         +43.3 ``ig_ready``
east   +34.5 ``cal_peer_up``    +15.9 ``cal_rx_desc[85]``  +221.2 ``cal_tx_desc[84]`` +41.0 ``cal_tx_desc[46]``
south  +663.4 ``reg_wdata[15]`` +21.5 ``reg_req``          +9,168.6 ``reg_rdata[9]``  +53.5 ``reg_ack``
====== ======================== ========================== ========================== =========================

The sign-off keeps the worst path of each endpoint, so an input port shows up
here only where its path is the worst at some endpoint. The west output setup
figure is ``ig_ready`` on its clk_core path from ``port_open``, and
``ig_phase`` has +21.4 ps. The south input setup figure is a ``reg_wdata``
path under the 11,066 ps bound. With minimum budgets of 0 ps, the neighbours'
own clock-to-output and wire delay is their hold margin at the block's inputs.
At FF the east inputs have only 15.9 ps of their own.

West side
~~~~~~~~~

The parser runs on clk_core and finds the clk_half rising edges from
``ig_phase``, which it samples at the next clk_core edge. It must launch
``ig_valid`` and ``ig_desc`` and sample ``ig_ready`` at those edges only,
since the block times them over a whole clk_half period. The timing models
give these ports their arcs against clk_core, taken at the clk_core edge that
is also a clk_half edge (see Hand-off views). No view carries the two-cycle
relation, so a top that times the parser on clk_core must add
``set_multicycle_path -setup 2`` and ``-hold 1`` on the paths into
``ig_valid`` and ``ig_desc``. ``ig_ready`` has two launches, which the models
give as two clk_core arcs that the top cannot tell apart: ``port_open`` on
clk_core, which the block times in one clk_core cycle, and ``ready_half`` on
clk_half, about 41 ps later at SS. Timing ``ig_ready`` in one clk_core cycle
covers both.

The west budgets count from the clk_half reference, which in ``signoff_15``
comes 47.0 ps after clk_core's at SS and 27.5 ps after it at FF. A parser
register clocked at the clk_core reference therefore sees the clk_half edge
that much early. Taken from the slacks above, that would leave ``ig_ready``
about 26.2 ps short of setup at SS and the west inputs about 5.6 ps of hold
at FF. These are differences of reported figures, not a timing run. Note that
``ig_ready`` has no setup margin left against such a parser.

Resets
------

============= ====================================== =================== =====================
reset         synchronizer                           bound to the first  slack at SS
                                                     stage, no hold      (``signoff_15``)
============= ====================================== =================== =====================
``rst_n``     ``u_clock_reset.u_core_reset_sync``,   1,066 ps            +936.9 ps
              two stages on clk_core
``rst_reg_n`` ``u_clock_reset.u_reg_reset_sync``,    10,000 ps           +9,864.0 ps
              two stages on clk_reg
============= ====================================== =================== =====================

Both resets are asynchronous and low-active. ``rst_n`` must be low for at
least two clk_core cycles and may be released at any time, because the
block's sequencer stretches a short pulse into the full sequence.
``rst_reg_n`` resets the clk_reg half of the register port alone. It must be
low across at least one rising edge of clk_reg, since it is sampled there,
and since ECO 1 a request raised at its rise is served exactly once. What each
reset does at the ports is given in *MARKHOR-HPE interface*, section Resets
at the ports. On the final netlist of ``route_15`` the project's reset X-check
found the eight control outputs known from cycle 39 on, and ``cal_link_up``
rising at cycle 1,087.

Scan
----

Scan is full scan in eight chains. Every register of the block is on a chain
except the two divider flops (6,857 of the 6,859 registers). Where a chain
passes from one clock tree to the next, a DLLx1 lockup latch on the launching
clock holds the data for half a cycle. The scan chain report of ``route_15``:

========== ============= ======================================= ==============
chains     flops each    clock trees                             lockup latches
========== ============= ======================================= ==============
0          856           clk_core (gated trees)                  0
1, 3       858           clk_core (gated trees)                  0
2, 4, 5    857           clk_core (gated trees)                  0
6          857           clk_core, then clk_half                 1
7          857           clk_half, clk_qtr, then clk_reg         2
========== ============= ======================================= ==============

Each ``scan_out[i]`` is the last flop of chain ``i`` ANDed with ``scan_en``,
so it is 0 outside shift. The project's scan shift check passed on
``route_15``, shifting all eight chains for 1,158 cycles.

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

In shift mode ``signoff_15`` read +854.6 ps of setup and +14.9 ps of hold at
SS, the hold on the scan path from ``u_hop_pipeline.slot_c6[56]`` to
``u_loss_jitter.out_desc_c7[56]``. At FF it read the same worst hold of
+5.9 ps as in functional mode, on the scan path from
``u_hop_pipeline.slot_c6[0]`` to ``u_loss_jitter.out_desc_c7[0]``, which
touches no memory. The worst scan input has +10.4 ps of hold at FF in
functional mode and +10.7 ps in shift (``scan_in[1]``). Chain 7 begins on a
clk_half register, so the timing models give ``scan_in[7]`` its arcs against
clk_core in the same way as the west inputs (see Hand-off views).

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
are estimates. ``signoff_15`` counted:

=================== ====================================== ======== ========
memory              instances                              budget   counted
                                                           (mW)     (mW)
=================== ====================================== ======== ========
fakeram_256x128     path and profile memories (4)          3.0      3.13
fakeram_256x64      source memories (4)                    2.0      2.13
fakeregfile_128x64  state (4) and service (1) files        2.0      2.13
=================== ====================================== ======== ========

The memories add up to 31.68 mW of the block's 40.37 mW, which ``signoff_15``
read at TT on the workload run in functional mode. The static IR drop was read
with the supplies held ideal at 27 points on the M9 straps of each net (three
a strap). It was 1.51% on VDD (10.6 mV at ``u_state_ram0``) and 1.74% on VSS
(12.2 mV at ``u_state_ram1``), against the block's limit of 3%. Because the
block is flat, that limit belongs to this level alone. The top must add its
own drop when it shares out the chip's budget.

Neighbour rules
---------------

- The calendar must return the transmit credit of a descriptor no later than
  the cycle in which it sends that descriptor back on ``cal_rx_valid`` (any
  earlier cycle is allowed), and must send a return only while it holds a
  recirculation credit. The engine grants 16 recirculation credits
  (``RECIRC_DEPTH``) after initialization.
- The calendar must not give the engine more than 134,217,727 transmit
  credits at once. A credit beyond that is lost, not wrapped. To keep one
  visit per cycle it must keep the engine's credits above the returns it
  holds by more than the descriptors in the pipeline, about ten, so a
  calendar that keeps a return's credit until it sends the return back
  needs about twice as many credits as returns it holds.
- The calendar must drop every descriptor it holds when it lowers
  ``cal_peer_up``, the one driven in that first cycle included, and when
  ``cal_link_up`` falls, and must never send back a descriptor that the
  engine sent before.
- ``cal_peer_up`` may be low for a single clk_core cycle. The engine sends
  nothing after its rise until the calendar has given a new credit.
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
``build/markhor_hpe/views/``. It takes the build's final database,
``build/markhor_hpe/results/asap7/markhor_hpe/base/6_final.odb``, and builds
it first if needed. At the commit of Release 1.2 it took the database of
ECO 1 instead (``eco1/6_final.odb``), which was that release's layout. The
parasitics come from ``SPEF``, which defaults to the ``6_final.spef`` beside
it. ``VIEWS_FINAL`` names another database. ``VIEWS_RUN`` names the run for
the manifest and is required::

    make views VIEWS_RUN=release_5
    make views-faults VIEWS_RUN=release_5

``make views-faults`` builds the views first. With ``SPEF=`` left empty, each
corner's OpenROAD run extracts the parasitics itself. The views of the
``route_7`` database in ``views_3`` were made from its own SPEF, copied to the
three corners, in about seven minutes, of which the measured arcs take about
70 s a corner. In ``release_4`` the views of the ECO database, with the six
SDC sessions, their check and the fault test took 23 minutes together. The
views of ``route_15`` with the check and the fault test of ``bb87db6`` took
about 34 minutes, beside the sign-off and the project's scripts on the same
machine.

================================== =============================================== ===============================
file                               contents                                        used for
================================== =============================================== ===============================
``markhor_hpe.gds``                copy of the flow's ``6_final.gds``, with the    the chip's layout
                                   memories as empty cells
``markhor_hpe.lef``                abstract: signal pins as placed, VDD and VSS    floorplan and routing at the
                                   on the M9 strap shapes, M1 to M9 obstructed     top
                                   over the whole block, in the keep-out only
                                   the M6 and M7 straps
``markhor_hpe_slow.lib``           timing model, functional mode, SS (0.63 V)      top timing without the netlist
``markhor_hpe_typical.lib``        timing model, functional mode, TT (0.70 V)      top timing at TT
``markhor_hpe_fast.lib``           timing model, functional mode, FF (0.77 V)      top hold without the netlist
``markhor_hpe.v``                  netlist without fill, tap and decap cells       top timing with the netlist,
                                                                                   simulation, equivalence
``markhor_hpe_physical.v``         netlist with every cell and the supplies        chip LVS and power connectivity
``markhor_hpe_slow.spef``          parasitics for SS, a copy of the flow's single  top timing with the netlist
                                   extraction, because the kit's RCX rules hold
                                   one corner
``markhor_hpe_typical.spef``       the same file for TT                            the same
``markhor_hpe_fast.spef``          the same file for FF                            the same
``markhor_hpe_func_slow.sdc``      the functional SDC, read on the database at SS  block timing in the top's
                                   and written back with each port budget tied     tools at SS with the netlist and
                                   to its reference register                       SPEF
``markhor_hpe_func_typical.sdc``   the same at TT                                  the same at TT
``markhor_hpe_func_fast.sdc``      the same at FF                                  the same at FF
``markhor_hpe_shift_slow.sdc``     the shift SDC, written at SS                    the same, in shift
``markhor_hpe_shift_typical.sdc``  the shift SDC, written at TT                    the same, in shift
``markhor_hpe_shift_fast.sdc``     the shift SDC, written at FF                    the same, in shift
``markhor_hpe_pins.csv``           one row per port bit: direction, side, layer,   pin planning at the top
                                   centre and the clock of the port table in
                                   *MARKHOR-HPE interface*
``markhor_hpe_west_pins.csv``      the ``ig_`` pins from south to north, with      pin order of the packet parser
                                   direction, layer and y
``markhor_hpe_east_pins.csv``      the ``cal_`` pins from south to north           pin order of the calendar block
``views.csv``                      manifest: file, bytes, SHA-256, run and source  tracing each view to its run
================================== =============================================== ===============================

Each corner's model is written by an OpenROAD run that reads only that
corner's libraries, because with both corners loaded the fast model would get
the slow clock-to-output and hide hold misses at the top. The models come from
a run-time copy of the functional SDC without ``set_driving_cell``, since
``write_timing_model`` would add the clock port's BUFx4 to every arc. The copy
has no port delays and no ``set_load`` either. ``write_timing_model`` sets
them aside itself, but with the loads read the clock-to-output tables of the
Release 1.0 views came out 1.3 to 7.0 ps above the paths' own delays at SS,
and 0.9 to 3.8 ps at FF (run record *Divided-clock arcs in the timing
models*). The typical run reads copies of the TT sequential libraries without
the ICG condition, as the flow does at SS and FF. A SPEF that leaves a routed
net of the database without parasitics stops the run.

``write_timing_model`` relates arcs only to clocks on ports, so on its own it
drops every path that starts or ends on clk_half or clk_qtr. These are the
setup and hold of ``ig_valid``, ``ig_desc`` and ``scan_in[7]``, and the
clk_half launch of ``ig_ready``. Each corner run therefore measures every
path from an input and to an output as ``write_timing_model`` does (no
derates, no port constraints, the latency of the capture clock from the
``clk_core`` pin through the divider) and adds the divided-clock figures to
the model as arcs of clk_core, whose rising edges carry every divided-clock
edge. An input gets a ``setup_rising`` and a ``hold_rising`` arc with the worst
margin over its registers. ``ig_ready`` gets a copy of its clk_core
clock-to-output arc, moved by the difference of the two launches, since both
leave through the same AND gate. The same run measures the clk_core paths
too, so that the check can hold the method against the tool's own arcs. At SS
the added arcs of the ``route_15`` views read as below, over every bit and
both transitions. Four
``ig_desc`` bits (67, 68, 195 and 196, the cause fields) reach no register and
have no arcs.

=================== ================= ================= ====================================
port                setup (ps)        hold (ps)         clock-to-output, rise / fall, at
                                                        2.88 fF
=================== ================= ================= ====================================
``ig_valid[1:0]``   660.1 to 764.9    121.2 to 149.4
``ig_desc[255:0]``  -131.5 to -33.4   92.3 to 184.8
``scan_in[7]``      93.1 to 150.5     -114.1 to -43.0
``ig_ready``                                            458.4 / 480.3 ps (``port_open``:
                                                        417.0 / 419.3 ps)
=================== ================= ================= ====================================

clk_reg keeps the tool's own arcs, which were not measured again.

The committed SDCs are not handed off, since they set the budgets through the
sign-off's procedures. Each mode's SDC is read in the session of each corner
and written back there, so that every file carries the reference registers
that the sign-off chooses at its corner (see Latency seen by the top; for
clk_core at FF on ``route_15``,
``u_hop_pipeline.jitter_bound_c4[8]``). A chip
top reads the file of the corner that it times. Up to Release 1.1 one SDC a
mode was written at SS and timed at every corner. On the ECO 1 database that
SDC read 8.6 ps of shift hold at TT, where the committed SDC reads 5.1 ps,
because the worst shift hold at TT is now a port path (``reg_addr`` into the
register port's request registers) and the reference register differs by
corner.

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
- Over the keep-out the abstract obstructs a layer other than M6, V6 and M7,
  leaves a shape of the database on those layers open, or obstructs more of
  them than the block's shapes. The database itself must have M6 and M7
  straps there and no shape on another layer.
- A netlist's ports or instances (name and cell) differ from the database,
  with or without the physical cells.
- A SPEF names another design or other ports, or its nets are not exactly the
  routed signal nets of the database.
- A model lacks a port, marks other clock pins than the functional SDC's port
  clocks or has arcs on other clocks. The models' voltage must also rise from
  SS to TT to FF, and every ``cal_`` clock-to-output must fall from SS to TT
  to FF at every load of its table.
- A model's arcs against clk_core are not exactly the paths that its corner
  run measured, within 0.01 ps. This holds the tool's own clk_core arcs
  against the measurement as well as the added divided-clock arcs. A
  clock-to-output arc is read at the pin's own load, where its table gives
  the path's delay back. The measured figures must exist and include clk_core
  and clk_half.
- A hand-off SDC sources a file, calls a procedure, uses a variable or sets
  other case analysis than the committed SDC. OpenSTA must also read it with
  the netlist and the SPEF at its own corner without a warning and find
  exactly the mode's clocks, and its worst setup and hold slack must lie
  within 0.5 ps of the committed SDC read by OpenROAD on the database at that
  corner.
- The pin list or a pin order differs from the database, a pin order leaves
  out a pin or is not sorted as its header says, or a pin's side or clock
  differs from the port table in *MARKHOR-HPE interface*.

It also lists every port without arcs in the SS model. ``make views-faults``
runs the check on 35 broken copies of the views and expects each to fail
with its own message.

On the views of ``route_15`` the check passed. Its figures::

    database: 629 signal ports, 120758 instances (74062 fill, tap and decap), 47702 routed signal nets
    GDS: markhor_hpe 197.640 by 154.440 um
    netlists: 46696 instances without physical cells, 120758 with them
    slow model: 1932 clk_core arc figures equal the measured paths (910 on clk_core, 1022 on clk_half)
    typical model: 1932 clk_core arc figures equal the measured paths (910 on clk_core, 1022 on clk_half)
    fast model: 1932 clk_core arc figures equal the measured paths (910 on clk_core, 1022 on clk_half)
    cal_ clock-to-output at the smallest load: SS 376.3 to 575.5 ps, TT 278.3 to 417.1 ps, FF 222.8 to 330.4 ps
    markhor_hpe_func_slow.sdc at SS: worst setup 5.999 ps, committed SDC in the flow 5.999 ps
    markhor_hpe_func_slow.sdc at SS: worst hold 14.883 ps, committed SDC in the flow 14.883 ps
    markhor_hpe_shift_slow.sdc at SS: worst setup 854.641 ps, committed SDC in the flow 854.641 ps
    markhor_hpe_shift_slow.sdc at SS: worst hold 14.883 ps, committed SDC in the flow 14.883 ps
    markhor_hpe_func_typical.sdc at TT: worst setup 54.760 ps, committed SDC in the flow 54.760 ps
    markhor_hpe_func_typical.sdc at TT: worst hold 9.154 ps, committed SDC in the flow 9.154 ps
    markhor_hpe_shift_typical.sdc at TT: worst setup 925.547 ps, committed SDC in the flow 925.547 ps
    markhor_hpe_shift_typical.sdc at TT: worst hold 9.154 ps, committed SDC in the flow 9.154 ps
    markhor_hpe_func_fast.sdc at FF: worst setup 75.217 ps, committed SDC in the flow 75.217 ps
    markhor_hpe_func_fast.sdc at FF: worst hold 5.887 ps, committed SDC in the flow 5.887 ps
    markhor_hpe_shift_fast.sdc at FF: worst setup 963.554 ps, committed SDC in the flow 963.554 ps
    markhor_hpe_shift_fast.sdc at FF: worst hold 5.887 ps, committed SDC in the flow 5.887 ps
    note: no timing arcs in the slow model on cal_rx_desc (2 bits), clk_scan, ig_desc (4 bits), scan_en, scan_out (8 bits), test_mode
    PASS views

All twelve worst slacks of the hand-off SDCs equal the committed SDC's, and
each equals the figure of ``signoff_15`` for its mode and corner. The check
also compares the worst setup and hold slack from the inputs and to the
outputs in each file, and those 24 figures are equal too. The ports without
arcs are the descriptors' cause fields, which reach no register, the mode
pins, which the functional SDC holds constant, and ``scan_out``, which
functional mode holds low.

``make views-faults`` on the ``route_15`` views passed all 35 cases. The
worst shift hold at TT (+9.154 ps) lies inside the block, so the case that
hands the SS shift SDC off for TT is caught by the port-path figures (worst
hold from the inputs 17.600 ps against the committed SDC's 18.142 ps). The
check of ``77eea87`` compared only the block's worst slacks and missed that
case's own message on the views of ``route_11``, which is why the port-path
figures were added (run record *Booth multipliers and the routing session's
patches*).

The views of Release 1.2 (``release_4``, the ECO 1 database) passed the check
of their commit with all twelve slacks equal, and all 32 of its fault cases
(run record *Release run of 96d92e0*). The views of ``views_3`` (the
``route_7`` database, one SDC a mode) passed the check of their day, with all
31 fault cases.

Not covered
-----------

- The timing models are functional mode only. Shift mode has no model.
- The models' own clock-tree figures (for example 39.5 to 298.3 ps for a
  rising clk_core in the SS model of ``route_15``) were not reconciled with the
  clock report.
- The flow's ``6_final.gds`` is merged again by every later ``make final``
  call, and the project steps of ``make signoff`` make several. In
  ``route_7`` the copies differ only in the GDS date records (BGNLIB and
  BGNSTR). We compared, record by record, the copy in the first views build
  with the file left after the project steps, which the rebuilt views copy
  unchanged. The sign-off keeps no checksum of the GDS it read.
- clk_reg and clk_scan are held to no limit of the project's clock report,
  which does not read them.
- The parser figures under West side are arithmetic on reported slacks. No
  timing run with a parser was made.
- The memories are empty cells in the GDS, so nothing drawn inside them was
  checked, and their timing, power and IR figures rest on typical-only models
  and budgets.
