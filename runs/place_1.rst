First placement of the whole RTL
================================

The trial netlist (RTL at commit ``1543ebf``, ``RECIRC_DEPTH`` 12) was taken
through synthesis, floorplan and placement with ``make place`` on eight
threads, in 13 minutes (synthesis 1:40, floorplan 1:25, placement 9:44). Two
runs gave the same placed database.

Size
----

Synthesis at the slow corner gave 36,410 cells (4,448 um2 of standard cells
and 9,831 um2 of macros). The die script counts every flop at the area of its
scan twin (5,064 um2 of cells) and sizes the core for 53% at 1.3:1, which gave
a core of 191.16 x 147.96 um and a die of 195.48 x 152.28 um. The placed
design holds 43,571 instances: 38,665 standard cells (6,175 scan flops, 2
divider flops, 3 lockup latches and 33 clock gates among them), 4,893 taps and
end caps, and the 13 memories. Placed utilization is 54.0%.

Timing
------

Timing-driven global placement and the stock repair left clk_core at -76 ps
at SS (ideal clocks, 5% derate on cells and nets, 10% on the memories,
uncertainty and scan in). The worst groups were::

    rate_c4 -> service_c5 (service multiply, 31 levels)      -80 ps   25 endpoints
    jitter_low_c5 -> offset_c6                               -67 ps   11 endpoints
    near2_c4 -> base_start_c5                                -64 ps   24 endpoints
    departure_c6 -> departure_c6 (the loop)              -53 to -67 ps  28 endpoints

An earlier RTL was at -119 ps; shortening the loop in ``1543ebf`` (sign-only
idle and drop tests against pre-inverted times, adders parallel to the loop
select) took about 40 ps off. A setup repair after detailed placement
(``flow/place_repair.tcl``) then closed the rest.

=========== ======== ================ ================
mode        clock    setup WNS at SS  hold WNS at FF
=========== ======== ================ ================
func        clk_core -0.4 ps          -6.3 ps
func        clk_half +297 ps          +15 ps
func        clk_qtr  +158 ps          -1.6 ps
func        clk_reg  +8,835 ps        +15 ps
shift       clk_scan +4,521 ps        -6.3 ps
=========== ======== ================ ================

The hold misses are the memories' input hold before a clock tree exists, and
are left to the tree stage. The placed worst slack is inside the target of 5%
of the clk_core period (-53 ps).

Checks
------

``make check-flow`` found no unmatched SDC name, no unconstrained endpoint,
no illegal placement and no unconnected supply. ``make check-floorplan``
passed (utilization, keep-out empty of cells and pins, pin sides, memory
orientation R0 or MY, eight chains, routing layers). ``make early`` gave
SIGNOFF PARTIAL with all five of its checks passing. The SLVT share was
10.7% of cells.

Not judged here: the clock tree (the stock tree tried on a copy missed setup
by 587 ps and hold by 573 ps, see ``cts_stock.rst``), routing, and the pins
beside the north memories, which must route over them on M5 to M7.
