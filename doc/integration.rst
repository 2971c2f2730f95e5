MARKHOR-HPE integration notes
=============================

These notes are for the chip team that places the hop engine beside the
packet parser, the calendar block and the management block. The port
behaviour itself is given in *MARKHOR-HPE interface*.

Clocks and resets
-----------------

The chip drives ``clk_core`` (937.5 MHz, six times the 156.25 MHz Ethernet
reference), ``clk_reg`` (50 MHz, asynchronous to it) and ``clk_scan``
(100 MHz, shift mode only) into the north edge. The block makes clk_half and
clk_qtr itself, so the parser never sees clk_half; it finds the phase from
``ig_phase`` after every engine reset. ``rst_n`` must be low for at least two
clk_core cycles and may be released at any time; the block stretches a short
pulse. ``rst_reg_n`` resets the register port alone.

For scan, hold ``test_mode`` at 1 in every test mode and ``scan_en`` at 1 to
shift. All four functional clock roots then follow ``clk_scan``. The eight
chains run from ``scan_in[i]`` to ``scan_out[i]``, and every flop of the
block except the two divider flops is on them. ``scan_out`` is 0 while
``scan_en`` is 0.

Timing at the ports
-------------------

=========== ========= ====================== ================================================
side        clock     outside the block      notes
=========== ========= ====================== ================================================
west        clk_half  0.85 ns in and out     ``ig_phase`` 0.85 ns against clk_core
east        clk_core  0.48 ns in and out     credit loop closed in the calendar
south       clk_reg   10 ns in and out       the core half also samples ``reg_addr``,
                                             ``reg_write`` and ``reg_wdata`` directly, so
                                             they must be held from ``reg_req`` to ``reg_ack``
=========== ========= ====================== ================================================

Port budgets are measured from the mean clock arrival at the block's port
registers. The neighbours' drivers are taken as BUFx4 and their loads as
2 fF.

Neighbour rules
---------------

- The calendar must return the transmit credit of a descriptor no later than
  the cycle in which it sends that descriptor back on ``cal_rx_valid``, and
  must send a return only while it holds a recirculation credit. The engine
  grants 16 recirculation credits (``RECIRC_DEPTH``) after initialization.
- The calendar must pass every descriptor with hop 7 to egress and never
  return it.
- Descriptor arrival times must meet the two input rules of the
  specification (within 2^25 ticks of each other over any eight slots, and
  never more than 2^25 ticks back at one hop).

Power
-----

The block is fed on its M9 strap pins (VDD and VSS). Signals use M1 to M7,
and routing over the south-west keep-out is allowed on M6 and M7 only. The
static IR-drop budget of 3% belongs to this level alone, since the block is
flat, so the top must add its own drop to the block's when it shares out the
chip budget.

Hand-off views
--------------

``make final`` writes the GDS, the routed database and the netlist into
``build/markhor_hpe/``, and ``make signoff`` extracts the SPEF and runs the
sign-off. ``make views`` then writes what the chip top reads in place of the
flat block into ``build/markhor_hpe/views/``. It takes the database from
``FINAL`` and its parasitics from ``SPEF``, which default to the flow's
``6_final.odb`` and the SPEF beside it.

=========================== ==================================================
file                        contents
=========================== ==================================================
``markhor_hpe.lef``         abstract with the signal pins as placed, VDD and
                            VSS on the shapes of the M9 strap pins, and M1 to
                            M9 obstructed over the whole block
``markhor_hpe_slow.lib``    functional-mode timing model at SS
``markhor_hpe_fast.lib``    functional-mode timing model at FF
``markhor_hpe_pins.csv``    one row per port bit with direction, side, layer,
                            centre in um from the lower-left corner and the
                            clock of the port table in *MARKHOR-HPE interface*,
                            in order along each side
=========================== ==================================================

Each model is written in an OpenROAD session that reads only its own
corner's libraries. With both corners loaded, the fast model would get the
slow clock-to-output and hide hold misses at the top. The models are written
from a run-time copy of the functional SDC without ``set_driving_cell``,
because ``write_timing_model`` would add the BUFx4 on the clock port to every
arc. A SPEF that leaves a routed net of the database without parasitics stops
the run, and ``make views SPEF=`` extracts them from the database instead.

The target ends with ``scripts/check_views.py``. It fails when a view is
missing or empty, lacks a port of the netlist, or has a pin on another side or
layer than the database. It also fails when the SS clock-to-output of a
``cal_`` output is not larger than the FF one at some load of its table, and
when the database places a pin on another side than the interface.
``make views-faults`` shows the check failing on broken copies of the views.

Note that the models carry no arcs for ``ig_valid`` and ``ig_desc`` (on
``route_3`` none for ``ig_ready`` either). These are timed on clk_half, which the block makes itself, and
``write_timing_model`` relates arcs only to clocks on ports, so the top must
time the west side from the budgets above. The check lists every port without
arcs. The M9 pins lie under the M9 obstruction, so the top joins the supply on
those shapes only. The models also list VDD and VSS as inputs with no
capacitance.

On the ``route_4`` database, with its own SPEF, the views passed their check
and gave a ``cal_`` clock-to-output at the smallest load of 408 to 619 ps at
SS and 235 to 342 ps at FF (427 to 631 and 245 to 356 ps on ``route_3``). On
the ``route_1`` database they gave 408 to 600
and 240 to 344 ps, with the clk_core tree from 15 to 422 ps at SS (16 to
267 ps at FF) and the clk_reg tree from 86 to 102 ps (55 to 62 ps); the
clk_core minimum there is that of the two divider flops, which are clocked
ahead of the core mux.
