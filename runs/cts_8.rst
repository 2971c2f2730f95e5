Scan order, hold margins and leaf buffers on the tree of route_7
=================================================================

Release 1.2 carries 4,287 hold cells, and 3,431 of them serve scan inputs
(run record *Power and hold cells of the Release 1.2 database*). The chains
were stitched by location after global placement, before any tree existed,
so most neighbours hang from different leaf nets. The derates on the part of
two clock paths that the neighbours do not share then cost the hold check
9.2 ps (median), and the repair pays for it with a delay cell. Neighbours on
one leaf net needed none.

We tried the orders on the tree step's database of ``route_7``
(``4_1_cts.odb``, the tree before hold repair), so that each order meets
the same tree. Each order was made by ``flow/scan_order.tcl`` and timed by
the flow's own hold probe (``flow/hold.tcl`` with ``MARKHOR_HOLD_PROBE=1``,
shift mode, FF alone, placement estimates), which lists the endpoints under
10 ps. Four threads, one session each.

Orders
------

The first version took the flops of each tree from the latest clk_scan
arrival down, nearest first within a window of arrivals. It cut the scan
inputs under the margin by half but left most neighbours on different
leaves. The version that stands walks the tree depth first from its root,
so that the flops of a leaf follow each other and a leaf comes next to its
siblings, children taken from the latest arrival down and the units of a
leaf nearest first.

==================== ========== ============ =========== ========== =========
order                chain wire scan inputs  scan inputs scan input all ends
                     (mm)       under 10 ps  under 7 ps  misses     under 10
==================== ========== ============ =========== ========== =========
placement stitch     35.6       2,937        2,332       666        3,856
arrival, 0 ps window 265.4      553          301         19         1,462
arrival, 2 ps window 22.5       1,331        1,067       57         2,247
arrival, 4 ps window 19.7       1,408        1,134       85         2,327
arrival, 8 ps window 18.7       1,486        1,203       178        2,404
tree walk            34.1       284          213         53         1,200
==================== ========== ============ =========== ========== =========

The tree walk put 5,488 of the 6,799 neighbour pairs on one leaf net, where
the placement stitch had 1,344::

    markhor scan order: neighbours on one leaf net before 1344, after 5488
    markhor scan order: chain wire 35572 um before, 34097 um after
    markhor scan order: steps later than the window before 647 (worst 22.0 ps), after 125 (worst 20.0 ps)

The 899 D pins under 10 ps in shift mode (mostly the ingress gearbox words
behind ``ig_desc``) do not depend on the order and stay in every row.

Hold margins
------------

``scripts/hold_gap.tcl`` timed the Release 1.2 database at FF twice, once on
the flow's estimate and once on the sign-off's SPEF, and listed every
endpoint under 40 ps. The gap is the estimate's slack less the extracted
one, so a positive gap is an estimate that reads too good.

============ ============ ====== ====== ====== ====== ======
class        estimate     ends   median 95th   99th   max
============ ============ ====== ====== ====== ====== ======
scan input   placement    6,533  0.0    3.7    6.4    19.8
D pin        placement    2,239  -0.8   4.4    11.1   22.7
memory pin   placement    262    2.8    11.8   14.4   17.8
scan input   global route 6,532  0.4    3.5    5.1    13.9
D pin        global route 2,216  0.0    3.8    6.2    16.0
memory pin   global route 308    2.4    8.6    12.3   13.7
============ ============ ====== ====== ====== ====== ======

The shift-mode figures are shown (ps). The functional mode gave the same
figures at the scan inputs and the memory pins and 3.8 ps (95th percentile)
at the D pins on the placement estimate.

The scan inputs are now repaired to the hold target at FF (3.3 ps) plus the
95th percentile of their gap, 7 ps at both stages, and the other endpoints
keep the flow's 10 ps, since their gap is wider and a miss there costs
cells in the routing session. The routing session still mends anything
under 5 ps on extracted parasitics.

Leaf buffers
------------

Every leaf of the tree is a ``BUFx12_ASAP7_75t_SL``, and the 255 leaf buffers
drew 3.03 of the 9.95 mW of Release 1.2's standard cells at TT. With every
leaf of ``route_7``'s tree swapped for a ``BUFx6f_ASAP7_75t_SL`` and the
placement estimate made again (slow corner, the flow's clock wire RC)::

    before clk_core n=5709 min 71.0 max 327.3 spread 256.2
    after clk_core n=5709 min 71.0 max 324.0 spread 252.9
    worst slack max -5.82   (before)
    worst slack max -6.06   (after)

and ``report_power`` put a leaf buffer at 2.3 uW at SS where it had been
4.2 uW (a third of the internal power). The level above sees half the
input capacitance, so the latest clk_core register came 3 ps earlier. The
tree step now gives leaves of up to 24 registers a BUFx6f, ahead of its
branch balancing. The clock slew and skew of that tree were not measured
here, only on the routed build that follows.

Threshold-voltage recovery
--------------------------

A recovery pass was tried that moves each cell one threshold voltage slower
(SLVT to LVT, LVT to RVT, flops included, since an RVT ``SDFHx1`` takes
about 13% less clock-pin energy than an LVT one) where every pin keeps the
margin of setup slack at SS. It works in rounds, reads the parasitics again
after each round, and takes a change back when a pin of the cell falls under
the margin. It is not in the flow, because no version yet keeps the worst
setup slack where it was:

- After global routing, on the first build with ECO 1 in the source, the
  first round moved 15,036 cells and setup at SS went from -27.2 to -54.2 ps.
  A swap drops the global routes of the cell's nets, clock leaves among them.
  With the dropped nets routed again before each check it still went from
  -36.3 to -49.3 ps.
- On the routed database of ``route_7``, with the extraction read again
  after each round and no estimator running, three rounds kept 7,466 swaps
  whose own pins all held 10 ps, yet the worst slack fell from +2.2 to
  -46.9 ps. The path started at a clk_qtr register clocked 35 ps late: the
  divider flops and the gates that make the divided clocks drive no net
  that the database or the timer counts as a clock, and they had been
  swapped. With the 15 cells ahead of the clock sources kept, the worst
  slack fell to +0.08 ps, and with the drivers of each cell's inputs checked
  as well, to +0.75 ps. The pass then takes every swap back, so it ends where
  it began.

The cause of the last 1.5 ps is not found. The pass stays out of the flow
until it is, and the power target is open.

Not checked
-----------

- The orders were compared on the probe's estimate, not routed, and on
  ``route_7``'s tree, not on a tree of the current RTL.
- The gap was measured on the final tree of Release 1.2, not on the trees
  that its repair steps saw.
- The leaf swap was timed on placement estimates at SS only.
- The recovery pass was run on ``route_7``'s databases, not on a routed
  database of the current RTL.
