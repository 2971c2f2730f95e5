Clock insertion breakdown of the route_5 database
=================================================

The clock report of ``route_5`` failed on the clk_core insertion at SS (363.6 ps
against 350) and on the clk_core/clk_qtr crossing skew (97.3 ps against 80).
To see where those picoseconds go, we split every sink's insertion delay into
the stages of the clock network on the final database of ``route_5``
(``6_final.odb`` with ``6_final.spef``) and the committed SDC files. Nothing
in the flow or the database was changed. All figures are in ps.

The new ``scripts/clock_breakdown.py`` reads the database one corner and one
mode at a time (functional mode for the engine clocks and clk_reg, shift mode
for clk_scan), with the derates unset as in ``scripts/clock_report.py``. From
each sink's clock pin it walks back to the port pin by pin, reading the latest
arrival of the rising edge at every pin from OpenSTA, and it checks that the
walk follows the timer's own latest clock path to the sink. Sinks are those of
the clock report (registers and memories, without the clock gates and the
dividers). The run was::

    python3 scripts/clock_breakdown.py --odb .../base/6_final.odb --spef .../base/6_final.spef \
        --threads 2 --work ... --json .../figures.json

It took 4 minutes for both corners and both modes. Its totals are those of
the clock report at both corners:

=================== ======= ============ ========= =========== =========
clock at SS          sinks   insertion    earliest  mean        skew
=================== ======= ============ ========= =========== =========
clk_core             5,716   363.6        285.4     325.1       78.2
clk_half             764     398.6        379.4     392.4       19.2
clk_qtr              294     410.5        380.1     391.3       30.4
clk_reg              49      140.1        138.6     139.3       1.5
clk_scan (shift)     6,823   371.8        283.1     335.4       88.7
=================== ======= ============ ========= =========== =========

Breakdown at SS
---------------

In the tables below each stage is a cell arc (its input to its output) with
the wire that follows it up to the next cell or the sink. The port wire runs
from the port to the first cell. A level is a tree buffer of the builder,
counted from the clock mux or from the clock gate. Figures are over the sinks
that pass the stage, and a count such as ``(x3)`` is the mean number of cells
in that stage. The last column is the mean arrival after the stage over the
section's sinks. In a section row it gives the sinks' arrival, min / mean /
max.

clk_core
~~~~~~~~

=================== ===== ===================== ===================== =====================
stage               sinks cell min / mean / max wire min / mean / max mean arrival after
=================== ===== ===================== ===================== =====================
**register tree**   2,940                                             311.3 / 324.1 / 339.4
port wire           2,940 -                     23.1                  23.1
trunk buffer        2,940 36.7                  0.5                   60.3
clock mux           2,940 47.2                  0.7                   108.2
level 1             2,940 43.4                  3.1 / 3.5 / 4.1       155.1
level 2             2,940 31.1 / 31.6 / 32.4    1.0 / 1.8 / 3.8       188.6
level 3             2,940 29.9 / 31.1 / 32.9    1.7 / 3.6 / 4.6       223.3
level 4             2,940 28.1 / 29.7 / 31.8    0.5 / 1.7 / 3.2       254.7
level 5             2,940 27.3 / 33.4 / 39.3    0.6 / 2.7 / 7.7       290.8
level 6             2,940 27.7 / 32.7 / 38.1    0.1 / 0.7 / 2.5       324.1
**gated trees**     2,767                                             302.1 / 326.2 / 363.6
port wire           2,767 -                     23.1                  23.1
trunk buffer        2,767 36.7                  0.5                   60.3
clock mux           2,767 47.2                  4.6                   112.2
gate feed           2,767 44.7                  8.8 / 12.7 / 14.6     169.6
branch delay (x1.5) 1,251 33.9 / 45.3 / 91.3    0.1 / 0.3 / 1.2       190.2
clock gate          2,767 20.3 / 23.4 / 26.4    0.1 / 0.2 / 0.3       213.7
level 1             2,767 29.6 / 31.6 / 38.8    0.9 / 4.0 / 12.1      249.3
level 2             2,767 28.8 / 35.7 / 40.5    0.2 / 5.7 / 19.9      290.7
level 3             2,398 26.7 / 35.9 / 42.7    0.2 / 1.7 / 9.5       323.2
level 4             256   25.0 / 29.9 / 35.5    0.2 / 2.0 / 11.6      326.2
useful skew         5     21.6 / 24.7 / 25.5    0.0 / 0.2 / 0.2       326.2
**memories**        9                                                 285.4 / 314.8 / 340.6
port wire           9     -                     23.1                  23.1
trunk buffer        9     36.7                  0.5                   60.3
clock mux           9     47.2                  0.7 / 2.0 / 4.6       109.5
gate feed           3     44.7                  12.4 / 12.8 / 13.0    128.7
branch delay (x1.7) 3     37.6 / 55.6 / 91.3    0.3 / 0.5 / 1.0       147.4
level 1             6     43.4                  0.6 / 2.4 / 4.1       177.9
level 2             3     31.1 / 32.0 / 32.4    1.0 / 1.1 / 1.2       188.9
level 3             3     29.9 / 31.9 / 32.9    0.5 / 3.3 / 4.6       200.7
level 4             2     31.2                  1.6 / 2.4 / 3.2       208.1
level 5             2     30.9 / 32.0 / 33.0    1.8 / 2.7 / 3.7       215.8
memory tap (x2.8)   9     38.0 / 89.2 / 127.7   2.7 / 9.8 / 19.4      314.8
=================== ===== ===================== ===================== =====================

The root costs 108 to 112 ps before any tree: 23.1 ps of wire from the port to
``markhor_trunk`` at the clock centre, 36.7 ps in that BUFx12 and 47.2 ps in
the AO22x2 of the core mux. The register tree then adds six BUFx12 levels of
28 to 43 ps, with little wire (3.6 ps at most on average for a level), and its
sinks are within 28 ps of each other. The gated trees are as late on average
(326.2 against 324.1) but spread over 61 ps.

The latest sinks sit behind gated branches that carry branch delay, and the
first five of them have one BUFx2 each:

=================================================== ====== ======= ========================
clock gate                                           sinks  BUFx2   arrival min / mean / max
=================================================== ====== ======= ========================
u_recirc_merge.u_buffer.g_entry[0].u_gate.u_icg      126    1       336.1 / 347.6 / 363.6
u_recirc_merge.u_buffer.g_entry[3].u_gate.u_icg      126    1       335.7 / 344.5 / 353.6
u_recirc_merge.u_buffer.g_entry[5].u_gate.u_icg      126    1       337.4 / 344.2 / 353.4
u_recirc_merge.u_buffer.g_entry[8].u_gate.u_icg      126    1       329.0 / 340.4 / 352.1
u_ingress_gearbox.u_output_gate.u_icg                126    1       330.7 / 340.7 / 351.2
u_register_port.g_staging[2].u_staging_gate.u_icg    32     3       346.1 / 347.4 / 349.3
=================================================== ====== ======= ========================

The tree step gave these branches their buffer because it read them 15 to 18
ps early on placement parasitics (``markhor branch`` lines of its log, for
example 321.5 ps for ``g_entry[0]`` against 337.1 ps for the latest branch).
Routed, they are now the late ones. The latest sink,
``u_recirc_merge.u_buffer.g_entry[0].value[94]$_DFF_P_/CLK``, is reached as
follows (cell, then wire):

=============================================================== ========= ====== ======
instance                                                        cell      delay  wire
=============================================================== ========= ====== ======
clk_core (port)                                                 -         -      23.1
markhor_trunk                                                   BUFx12    36.7   0.5
u_clock_reset.u_core_mux.u_ao22                                 AO22x2    47.2   4.6
markhor_gate_feed_clk_core_g                                    BUFx16f   44.7   13.0
markhor_branch_delay_21                                         BUFx2     35.8   0.5
u_recirc_merge.u_buffer.g_entry[0].u_gate.u_icg                 ICGx1     20.3   0.1
clkbuf_0_u_recirc_merge.u_buffer.g_entry[0].entry_clk           BUFx12    30.0   6.0
clkbuf_1_0_0_u_recirc_merge.u_buffer.g_entry[0].entry_clk       BUFx12    35.5   19.5
clkbuf_4_7_0_u_recirc_merge.u_buffer.g_entry[0].entry_clk       BUFx12    42.5   3.6
=============================================================== ========= ====== ======

That is 292.7 ps in cells and 70.9 ps in wires. The skew of 78.2 ps is set by
the memories, not the registers. ``u_profile_ram1.u_macro/clk`` is the
earliest sink at 285.4 ps, 39.8 ps ahead of the clock's mean. Its tap hangs on
level 1 and has four BUFx12 (120.6 ps in cells), chosen by the tree step's
estimate of 313.7 ps. Without the memories the skew of clk_core would be
61.5 ps.

clk_half and clk_qtr
~~~~~~~~~~~~~~~~~~~~

=================== ===== ===================== ===================== =====================
stage               sinks cell min / mean / max wire min / mean / max mean arrival after
=================== ===== ===================== ===================== =====================
clk_half
**gated trees**     756                                               388.5 / 392.5 / 398.6
port wire           756   -                     23.1                  23.1
trunk buffer        756   36.7                  4.7                   64.6
divider             756   81.8                  0.4                   146.8
divider output      756   30.3                  11.4                  188.4
clock mux           756   58.2                  6.8                   253.3
gate feed           756   36.8                  0.6 / 0.8 / 1.1       291.0
clock gate          756   20.6 / 21.0 / 21.7    0.1 / 0.2 / 0.2       312.1
level 1             756   38.4 / 38.9 / 39.2    1.9 / 4.6 / 6.6       355.6
level 2             756   34.7 / 36.0 / 37.0    0.2 / 0.9 / 3.7       392.5
**register tree**   8                                                 379.4 / 382.9 / 386.3
clock mux           8     58.2                  1.3                   247.8
branch delay (x3)   8     71.2                  0.3                   319.4
level 1             8     29.0                  2.3 / 4.5 / 6.8       352.9
level 2             8     28.4 / 29.6 / 30.9    0.1 / 0.4 / 0.6       382.9
clk_qtr
**gated trees**     264                                               380.1 / 389.4 / 395.0
port wire           264   -                     23.1                  23.1
trunk buffer        264   36.7                  4.8                   64.6
divider             264   84.0                  0.9                   149.5
divider output      264   23.6                  4.6                   177.7
root delay          264   26.4                  0.1                   204.2
clock mux           264   46.8                  1.0                   252.0
gate feed           264   38.6                  2.9 / 6.2 / 9.2       296.8
clock gate          264   22.2 / 22.8 / 23.5    0.1 / 0.2 / 0.2       319.8
level 1             264   29.6 / 32.2 / 34.0    0.8 / 4.1 / 8.2       356.1
level 2             264   28.2 / 32.3 / 35.8    0.2 / 1.0 / 6.1       389.4
**register tree**   26                                                408.0 / 408.9 / 410.5
clock mux           26    46.8                  3.4                   254.4
branch delay (x3)   26    94.6                  0.6                   349.5
level 1             26    27.1                  0.9 / 1.1 / 1.2       377.7
level 2             26    29.4 / 29.8 / 30.3    0.8 / 1.5 / 2.8       408.9
**memories**        4                                                 394.4 / 402.6 / 408.2
clock mux           4     46.8                  3.4                   254.4
branch delay (x1.5) 4     36.6 / 51.5 / 66.5    0.1 / 0.3 / 0.4       306.2
memory tap (x2.5)   4     67.1 / 84.7 / 101.8   6.0 / 11.6 / 16.4     402.6
=================== ===== ===================== ===================== =====================

The register trees and memories of a divided clock share the rows from the
port to the root delay with its gated trees, so those rows are not repeated.
The divided root is the long part. From the trunk buffer's output to the mux
output clk_half takes 187 ps (4.7 ps of wire, 81.8 ps of clock-to-output in
the DFFHQNx3 divider, 30.3 ps in the INVx4 behind it, 11.4 ps of wire to the
mux and 58.2 ps in the AO22x2), where clk_core takes 47.7 ps. clk_qtr takes
191 ps, including a BUFx2 of root delay (``markhor_root_delay_0``, 26.4 ps).
Behind their muxes the divided trees are 72 to 77 ps shorter than the core
tree on average, which does not make up for it, so the divided clocks reach
their sinks about 67 ps after clk_core.

The latest clk_qtr sinks (408.0 to 410.5 ps) are the 26 ungated registers
behind three BUFx2 of branch delay (94.6 ps), which the tree step added when it
read that tree 68 ps early. The memory taps of clk_qtr come off the same
chain, so ``u_source_ram2`` and ``u_source_ram3`` follow at 407.1 and 408.2
ps.

clk_reg and clk_scan
~~~~~~~~~~~~~~~~~~~~

clk_reg has no limit. Its 49 registers are reached at 138.6 to 140.1 ps:
45.6 ps of wire from the south port to the reg mux, 36.8 ps in the mux and two
BUFx12 levels. In shift mode clk_scan enters the four muxes through
``markhor_scan_trunk`` (40.3 ps) and the scan delay buffers, then follows the
functional trees:

====== ===== =========== ============ ========== ========================
mux    sinks trunk wire  scan delay   clock mux  arrival min / mean / max
====== ===== =========== ============ ========== ========================
core   5,716 1.5         none         49.4       293.6 / 333.4 / 371.8
half   764   24.0        70.4 (x3)    48.9       341.3 / 354.4 / 360.6
qtr    294   18.2        66.6 (x3)    45.4       324.3 / 335.5 / 354.7
reg    49    17.2        121.1 (x6)   23.4       283.1 / 283.9 / 284.6
====== ===== =========== ============ ========== ========================

The port wire of clk_scan is 24.6 ps. Behind the core mux clk_scan reaches
every sink 8.3 ps after clk_core does, because its port wire, trunk buffer,
trunk wire and mux are 1.5, 3.6, 1.0 and 2.2 ps slower. The clk_reg tree is
reached 87 ps before the latest core sink.

Crossings
---------

The crossing skew is the spread of the arrivals of every flop that launches or
captures a path between clk_core and a divided clock. Each side spreads over
17 to 36 ps, and the gap between the sides makes up the rest.

============================ ====== ============== ============== ======
crossing at SS               flops  clk_core side  divided side   skew
============================ ====== ============== ============== ======
clk_core/clk_half            272    321.1 to 351.2 379.4 to 396.3 75.2
clk_core/clk_qtr             561    313.2 to 349.3 381.2 to 410.5 97.3
============================ ====== ============== ============== ======

The pairs that set the skew are these. For clk_half the latest flop is
``u_ingress_gearbox.g_entry[1].word[10]$_DFF_P_`` (396.3 ps, clk_half,
captured from ``u_ingress_gearbox.new_desc[10]$_DFF_P_``), behind the divider,
the half mux (64.9 ps with its wire), the gate feed (37.5), the
``g_entry[1]`` gate (21.6) and two levels (45.3 and 38.5). The earliest is
``u_ingress_gearbox.read_index[2]$_SDFFE_PP0P_`` (321.1 ps, clk_core, launching
into ``u_ingress_gearbox.write_count[0]$_SDFF_PP0_``) on the register tree,
with six levels of 29.9 to 47.4 ps each and no branch delay.

For clk_qtr the latest flop is ``u_generator.svc_wen$_SDFF_PP0_`` (410.5 ps,
captured from ``u_clock_reset.rst_half$_DFFE_PN_``), on the ungated clk_qtr
tree behind ``markhor_root_delay_0`` (26.6), the qtr mux (50.1), the three
branch BUFx2 (36.8, 30.0 and 28.4) and two levels (27.9 and 33.0). The
earliest is ``u_register_port.core_rdata[28]$_SDFFCE_PP0P_`` (313.2 ps,
clk_core, launching into ``u_generator.src_done$_SDFFE_PP0P_``) on the
register tree. No window of 80 ps holds every flop of this crossing. The best
one (315.7 to 395.0 ps) leaves out 31 flops: two clk_core flops
(``core_rdata[28]`` and ``core_rdata[21]``), the 26 ungated clk_qtr registers
and the memories ``u_source_ram1`` to ``u_source_ram3``.

Why the divided clocks are late
-------------------------------

The root delay step of ``flow/clock.tcl`` was meant to bring the three means
within half a buffer of each other, and its log read 330.8, 339.6 and 323.0 ps
for clk_core, clk_half and clk_qtr. The tree step runs with both corners
loaded. To compare, we loaded the same routed database once with both corners
in one OpenROAD run (a script kept outside the repository) and read
``mean_clock_arrival`` at the slow corner, with the derates unset in both
cases:

=========== ================= =====================
clock       slow corner alone both corners loaded
=========== ================= =====================
clk_core    317.1             317.1
clk_half    383.7             327.3
clk_qtr     383.3             326.2
=========== ================= =====================

With both corners loaded, the early latency of a divided clock at the slow
corner is taken with the fast corner's delay up to its divider. For one
clk_half register (``u_ingress_gearbox.g_entry[2].word[73]``) that run gave an
early latency of 267.8 ps and a late one of 398.6 ps at the slow corner. The
mean, taken midway between them, is 56 ps short. On this database the
two-corner reading puts the divided clocks 10 ps behind clk_core instead of
67. The tree step read its own figures the same way, on placement parasitics,
so it found the three clocks within 17 ps of each other and put its only
buffer (the 26.4 ps ahead of the clk_qtr mux) on a divided clock.
This is the mirror image of the hold reading at FF described in
``route_5.rst``. With correct figures the step could not have balanced the
means by delaying clk_core either, since that would have taken clk_core to
about 430 ps.

What would cut each figure
--------------------------

The three SLVT rows were measured with ``--what-if``, which swaps cells to
their SLVT version in memory before the walk (ASAP7 cells of every threshold
voltage share one footprint, so the extracted parasitics still apply). Nothing
is re-placed or rerouted. ``slvt-buffers`` takes every clock tree buffer,
``slvt-root`` the four muxes, the two dividers and the cells from each divider
to its mux (the root delay BUFx2 among them), and ``slvt-both`` all of these.
Each was run at SS in functional mode::

    python3 scripts/clock_breakdown.py --odb ... --spef ... --corners slow --modes func \
        --threads 2 --what-if slvt-root --work ...

The other rows are read off the breakdown and are estimates.

=================================================== ========= ========= ========= ========= =========
change at SS                                        clk_core  clk_half  clk_qtr   core/half core/qtr
=================================================== ========= ========= ========= ========= =========
as routed                                           363.6     398.6     410.5     75.2      97.3
SLVT clock buffers, 1,000 cells                     320.4     371.9     371.7     88.0      97.3
SLVT muxes, dividers and divider outputs, 9 cells   353.8     361.4     372.3     48.1      69.3
both, 1,008 cells                                   310.9     335.1     339.3     60.9      74.6
no BUFx2 on the five latest clk_core branches       349.3     -         -         about 100 -
no ``markhor_root_delay_0``                         -         -         384.0     -         70.8
INVx4 next to the half mux                          -         about 388 -         about 65  -
one BUFx2 and one tap buffer less on clk_qtr        -         -         395.0     -         81.8
NDR on the root, gate feed and levels 1 and 2       about 334 about 370 about 390 -         -
=================================================== ========= ========= ========= ========= =========

SLVT clock buffers alone cut clk_core by 43 ps, but the deeper core tree gains
more than the divided trees, so the clk_half crossing gets worse (88.0). The
nine root cells in SLVT cut the divided roots by about 37 ps and bring both
crossings inside 80 ps, while clk_core stays 3.8 ps over its limit. Both
together meet every limit at SS, with 39 ps left on clk_core and 5.4 ps on the
clk_qtr crossing. Their clk_core skew is 68.6 ps.

Taking the branch BUFx2 off the five latest clk_core branches (about 36 ps
each) makes ``g_staging[2]`` the latest branch at 349.3 ps. The
``u_ingress_gearbox.u_output_gate`` flops are clk_core flops of the clk_half
crossing, though, and moving them 34 ps earlier would take that crossing to
about 100 ps. Without that one branch clk_core would stay at 351.2 ps. This
lever therefore needs an earlier clk_half root as well.

Removing the clk_qtr root delay moves every clk_qtr flop by 26.5 ps, and the
crossing figure follows from the script's shift table (77.3 ps at -20 and 57.3
at -40). At FF, moving a divided root 60 ps earlier still leaves the crossings
at 63.5 and 48.1 ps, so these changes do not put the fast corner at risk.

A non-default rule of double width and double spacing roughly halves the
resistance of a net, and the latest clk_core path has 70.9 ps of wire (23.1 on
the port net, 13.0 after the gate feed, 19.5 after level 2, 6.0 after level 1
and 4.6 after the mux). Half of that is about 30 ps, and the cells behind the
faster wires would gain from the sharper slews as well. The latest clk_half
and clk_qtr paths have 56.0 and 41.1 ps of wire. The port net and the trunk
are shared by the three engine clocks, so they move insertion but not the
crossings, and we did not estimate the crossings for this row. These gains
need rerouting and were not measured.

A shallower divided root is the lever that helps insertion and crossings
together. The library has a Q-output flop (DFFHQx4), which would remove the
INVx4 stage (30.3 ps on clk_half and 23.6 ps on clk_qtr) if the divider were
built with its other polarity.

The clk_qtr crossing flops can also be drawn together. Taking
``markhor_branch_delay_32`` (28.4 ps) out of the chain ahead of the ungated
clk_qtr tree, and one buffer out of the taps of ``u_source_ram1`` to
``u_source_ram3``, brings 29 of the 31 outlying flops inside the window. The
skew would then be 81.8 ps, set by the gated clk_qtr flops at 395.0 ps and the
two ``core_rdata`` flops at 313.2 and 313.4 ps. With those two clocked 2 ps
later it would be 79.3 ps.

Fast corner
-----------

At FF every figure is inside its limit and equal to the clock report's:
clk_core 219.5 ps (skew 54.9), clk_half 223.2 (16.9), clk_qtr 229.2 (19.2),
clk_reg 87.5, clk_scan 220.8, crossings 36.3 and 49.1 ps. The latest
clk_qtr crossing flops at FF are ``u_source_ram3`` and ``u_source_ram2``
(229.2 and 228.7 ps) and the earliest clk_core flop is again
``core_rdata[28]`` (180.2 ps).

Checks of the script
--------------------

``tests/clock_breakdown_faults.py`` (``--odb``, ``--spef`` and ``--work`` as
above) runs the script on four bad inputs and expects exit 1 and a failure
that names the cause: a missing SPEF, a database
without the clk_core net, a clk_core port whose net reaches nothing, and a
tree without ``markhor_trunk``. The first run had three cases. Its case without
the clk_core net was a miss: the script stopped with exit 1, but its headline
said only that OpenROAD had stopped, without the clock's name. Destroying the
net takes the port with it, so OpenROAD stopped on the SDC. The script now
quotes OpenSTA's error lines in its headline (``port 'clk_core' not found``).
A second run, made while that case was briefly replaced by the port case,
passed its three cases. The case was then put back beside the port case, and
the last run reads::

    PASS missing SPEF: exit 1, FAIL clock breakdown: no file .../none.spef
    PASS no clock net: exit 1, FAIL clock breakdown: openroad stopped in func mode at the slow corner (exit 1): [WARNING STA-0366] port 'clk_core' not found.; [WARNING STA-0366] port 'clk_core' not found.; [ERROR STA-0130] pin  not found.
    PASS clk_core port cut off: exit 1, FAIL clock breakdown: func slow: clk_core has no sinks
    PASS no trunk buffer: exit 1, FAIL clock breakdown: clk_core: no trunk buffer on any path, so its breakdown can't be computed
    clock_breakdown_faults: 4 passed, 0 failed

Not checked
-----------

The what-if runs were made at SS in functional mode only. Their effect on
setup and hold, on leakage and on the SLVT share (10.9% of cells on
``route_5``, about 2 points more with 1,008 clock cells) was not looked at.
The register files' write clock pins (``wclk``) are not among the clock
report's sinks, and their arrivals were not read here either. The changes
read off the breakdown were not tried.
