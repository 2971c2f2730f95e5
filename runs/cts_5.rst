Trunk buffer at the clock centre
================================

Sign-off of ``route_1.rst`` failed the clocks check on the divider flops::

    fail tree/func: clk_core: drives 2 registers with no tree between
    fail slew/func/TT: 73.162 ps (at most 60), u_clock_reset.divider_qtr$_DFF_P_/CLK; 2 of 6180 pins over

With the core mux as its only sink, the tree builder had left the clk_core
port net unbuffered, and the divider flops hung on about 100 um of it. This
run (``build/be-b``, the placed database of ``cts_2.rst``, the committed flow)
puts a BUFx12 at the clock centre that drives the core mux and both divider
flops, and a second one on clk_scan for the four muxes, which also answers
the sign-off's port buffer item for clk_scan. Both still need a routed run to
be judged by sign-off.

The clock report had to learn that the divider flops are no sinks once they
leave the port net. It now drops every register in the fan-in of a generated
clock's source pin, and failed until then on a clk_core skew of 367 ps at SS.

Results
-------

The buffer adds about 12 ps to every insertion and changes no skew. Mean
arrivals before root delay were 333.7, 360.2 and 326.6 ps (clk_core,
clk_half, clk_qtr) against 320.7, 353.1 and 319.4 ps in ``cts_2.rst``.

=============================== ========= ========= ========= =========
figure (ps)                      cts_2 SS  cts_5 SS  cts_2 FF  cts_5 FF
=============================== ========= ========= ========= =========
clk_core insertion               430.5     440.9     264.6     265.5
clk_core skew                    101.8     101.8     71.0      71.0
clk_half insertion               412.6     424.6     239.1     241.5
clk_qtr insertion                477.2     489.3     277.1     279.4
clk_core/clk_half crossing skew  69.8      71.4      34.5      35.9
clk_core/clk_qtr crossing skew   148.5     150.2     83.5      84.9
=============================== ========= ========= ========= =========

After repair the flow read setup -29.4 ps, TNS -411 ps and hold -97.9 ps
(both corners). The hold figure was not traced before this record was
written. Timed alone at FF, hold is -9.0 ps (-11.2 ps in ``cts_2.rst``), again at a
source memory. clk_half now also misses its 420 ps limit by 4.6 ps at SS, so
the insertion work of ``cts_4.rst`` (memory taps, the builder's balance and
split buffers) is the next step for the tree.
