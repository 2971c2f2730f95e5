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
block except the two divider flops is on them.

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
sign-off. The LEF abstract, the Liberty views and the pin order for the two
neighbours are not written yet.
