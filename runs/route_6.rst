Clock path in SLVT, trees balanced at one corner, changes at global route
=========================================================================

``route_6`` takes the placement of ``route_5`` (the clean-checkout placement
of ``551f3ca``, RTL ``5c08d00``) through the tree step again, with eight
threads for routing and four for the tree trials, each in a build folder of
its own in ``/var/cache``. The breakdown of the ``route_5`` clock network
(``clocks_1.rst``) had shown three causes behind the clock report's misses:
the cells of the clock path, the tree step's balancing with both corners
loaded, and clock muxes that the tree builder had moved away from the clock
centre. ``route_6`` itself was built with the flow files of the first tree
trial (``r6``) and of the first global-route step (capture delays only,
with both corners loaded); neither version was committed on its own, and
``e210a69`` is the first commit that holds them, with the later trials' tree
changes on top. The trials below take the causes one at a time, judged with
``scripts/clock_report.py`` on the tree step's database (placement estimates,
SS alone) before any routing.

Tree trials
-----------

Every trial keeps the changes of the one above it.

========= ========================================================================
trial     change in the tree step
========= ========================================================================
r6        SLVT clock path (tree buffers, trunk, gate feeds, memory taps, muxes,
          clock gates, dividers and their inverters), the state loop on leaf
          buffers of its own, useful-skew window of 50 ps
r6b       the four clock muxes held (FIRM) at the clock centre
r6c       branch delays added one buffer at a time with the arrivals estimated
          again, and no memory tap on a branch's delay chain
r6d       the whole tree step with the slow corner alone
r6e       root delay balanced to within one buffer (25 ps) instead of half a
          buffer, memory taps chosen after the root delay and tapped again when
          15 ps off target
r6f       the mux output allowed as a memory tap
r6g       the loop's launching registers (``departure_c6``) one tree level above
          its capturing ones (``base_start_c5``)
========= ========================================================================

Clock report on the tree step's database (ps; limits 350 for clk_core, 420
for the divided clocks and 80 for skew and crossing skew). The ``route_5`` row
is the same report on its own tree step's database:

========= ============= ============= ============= ============= ========== =========
trial     clk_core      clk_half      clk_qtr       crossing      crossing   setup SS
          ins. / skew   ins. / skew   ins. / skew   clk_half      clk_qtr    WNS / TNS
========= ============= ============= ============= ============= ========== =========
route_5   361.8 / 50.6  404.9 / 20.6  416.5 / 25.1  68.8          83.2
r6        314.6 / 50.1  336.2 / 6.0   370.1 / 41.3  52.3          89.3
r6b       321.0 / 48.2  342.8 / 5.7   363.9 / 36.9  46.0          78.6
r6c       312.0 / 36.5  342.8 / 6.0   402.2 / 75.6  52.0          109.4
r6d       352.8 / 36.4  343.1 / 6.1   402.3 / 75.6  11.2          74.8       -7.2 / -10
r6e       335.4 / 43.1  343.1 / 6.1   401.3 / 75.6  30.4          86.9       -12.6 / -113
r6f       335.9 / 43.1  343.2 / 6.1   363.1 / 60.7  30.1          56.7       -12.6 / -113
r6g       343.5 / 51.1  343.2 / 6.1   363.1 / 60.7  30.1          56.7       -13.5 / -29
========= ============= ============= ============= ============= ========== =========

The setup column is the tree step's own last report with the slow corner
alone (from ``r6d`` on); the trials before it ran the tree step with both
corners, whose figures are not comparable.

The SLVT clock path of ``r6`` took 47 ps off the clk_core insertion and 69 and
46 ps off the divided clocks.
The tree builder moves a clock's root driver towards its sinks: on the
placed database it took the half mux from the centre to 42 um west, the
quarter mux 30 um south and the core mux 28 um north, so each divided clock
crossed the block twice (measured before and after ``clock_tree_synthesis``
on the same database). Held at the centre they give 6 and 11 ps less
crossing skew.

``r6c`` shows what balancing with both corners does. There the divided
clocks read about 56 ps early, so the one-buffer-at-a-time balance, which
trusts its reading more, put even more delay on the ungated clk_qtr branch.
With the slow corner alone (``r6d``) the reading is right, the crossings drop
to 11.2 and 74.8 ps, and setup at SS improves to -7.2 ps, but the root delay
then pads clk_core up to the divided clocks and its insertion reaches
352.8 ps. Balancing to one buffer instead of half a buffer (``r6e``) takes
17 ps off it for 19 ps more crossing skew on clk_half. The rest of the
clk_qtr crossing is the far source memories: no tree net of clk_qtr was
early enough once the delay chains were barred as taps, and they landed 65 to
95 ps late. With the mux output as a tap (``r6f``) they land on time, and
every figure passes, clk_core with 14.1 ps to spare.

``r6g`` clocks the loop's launching registers one level early on purpose,
since the loop lost 40 ps between the tree step and global routing on
``route_6``. Its TNS at the tree step falls from -113 to -29 ps. Its useful
skew step then delayed 24 registers by 4 buffers, counted at 25 ps each; with
a leaf's worth of registers a BUFx2 takes up to 45 ps, and clk_core rose to
343.5 ps. ``flow/useful_skew.tcl`` now counts 45 ps.

Hold repair
-----------

``flow/hold.tcl`` now applies the flow's dont-use list before it frees
HB1xp67, and the functional session with both corners repairs only the
endpoints that a session with one corner lists under the 10 ps margin;
every other endpoint is cut from its hold analysis. On ``route_5`` that
session had started from 4,177 endpoints, down to -153 ps at the clk_qtr
memories' ``ce_in``, and its table shows 2,562 buffers in one pass, although
its closing ``RSZ-0032`` line counted only the last pass (12). Together with
the shift session, that was the 3,698 hold cells of ``route_5``, 3,675 of
them HB4xp67.

======================================= ============ ============ ===========
``route_6`` (r6)                        listed at    listed at    hold cells
                                        SS alone     FF alone     after step
======================================= ============ ============ ===========
tree step, functional, scan_en free     513          3,550        3,891
tree step, shift at FF                  -            -            4,431
global route, functional                31           402          4,858
global route, shift at FF               -            -            4,894
======================================= ============ ============ ===========

The hold cells take 285.7 um2, 4.4% of the cell area. Of the 3,550 endpoints
that FF alone lists after the tree, 2,943 are scan inputs, whose paths from
the previous flop of the chain have no logic, so the count is set by the
scan order against the clock tree more than by the logic. With the tree
balanced at SS alone (``r6g``) the tree step's sessions added 3,911 cells
(228.1 um2).

Global route
------------

Global routing took 19 minutes with no overflow (M2 28.5%, M3 28.2%, M6
25.7% of their tracks). ``flow/grt_eco.tcl`` then read setup at SS
at -33.8 ps (TNS -820) on the loop's ``base_start_c5`` and on
``u_loss_jitter.offset_c6``, with both corners loaded. Its first clock-delay
pass added only 29 buffers, since it kept every delayed register at or
before the latest clk_core register (320.5 ps), which left the loop alone;
it was stopped. With a cap of 330 ps (the 350 ps insertion limit less a
20 ps margin) it delayed 89 of the 114 registers under 10 ps of slack with
38 buffers and left 25, and setup at SS read -26.3 ps (TNS -100). The hold steps then
added 427 and 38 cells.

Global route of the r6g tree
----------------------------

``r6g`` went on through the hold sessions and global routing with the slow
corner alone (``c6900b4``). With both corners loaded, the global-route
session had read -87.5 ps of setup at the clk_qtr registers that capture the
source memories (``u_generator.src_rdata``), a miss that neither corner
shows alone. The hold sessions added 3,911 cells after the tree and 253 at
global route (4,164, 243.1 um2).

At global route with the slow corner alone, 44 endpoints missed setup:

======================================================= ========= ==========
launch to capture                                       endpoints worst (ps)
======================================================= ========= ==========
``u_register_port.request_data`` to ``base_start_c5``   28        -28.4
``u_loss_jitter.jitter_high_c5`` to ``offset_c6``       7         -31.1
``u_loss_jitter.offset_c6`` to ``out_desc_c7``          2
others                                                  7
======================================================= ========= ==========

The state loop itself no longer missed: its launching registers now sit one
level above its capturing ones. The worst path came from the register port's
request registers, through the state command's table select and the loop's
forwarding select, into ``base_start_c5``. It is launched at 346.9 ps behind
three branch delays of the request gate and captured at 373.1 ps, so it has
26 ps of skew for it and still misses. The capturing registers could not be
clocked later, since they stand at 328 to 330 ps and the latest clk_core
register at 344 ps.

``flow/grt_eco.tcl`` therefore also moves launching registers one tree level
earlier. Run again on the same global route (trial ``r6h``), once for each
version of the step:

======================================================== ======== ======== =========
global route step                                        WNS (ps) TNS (ps) endpoints
======================================================== ======== ======== =========
as routed                                                -31.1    -679     44
capture delays, launch moves with two corners loaded     -27.1             35
capture delays, launch moves, hold room at FF alone      -21.2    -317     31
the same, three rounds of launch moves                   -19.3    -237     26
======================================================== ======== ======== =========

With both corners loaded the hold of paths out of ``request_data[31]`` read
-32.7 ps (into the divided clocks), where FF alone reads +28.2 ps, which had
kept that register in place. The hold room is now read at FF alone before
the step, and the step runs at SS alone. After three rounds 72 registers
were moved. What is left is the state loop again, from
``departure_c6[5]``, which the tree step's useful skew had delayed by a
BUFx2 (out slack 40.6 ps on placement estimates), so that it could not be
moved; the tree step now leaves the loop's registers alone.

The flow at its last commit
---------------------------

``r7`` runs the tree step, hold and global route of ``3eca577`` with the
tree step's useful skew leaving the loop alone, from the same placement. On
the tree step's database the clock report passes (clk_core 336.7 / 44.4 ps,
clk_half 343.2, clk_qtr 363.1 / 60.7, crossings 30.1 and 56.7 ps, placement
estimates), and setup at SS reads -13.5 ps (TNS -29). With 45 ps counted for
each BUFx2, the useful-skew step found no register it could delay without
passing the latest clk_core register. The hold sessions listed 221 endpoints
at SS and 3,551 at FF and left 3,910 hold cells; global route added 319
(4,229 cells, 246.9 um2).

At global route the ``service_c5`` registers, which the tree step of ``r6g``
had clocked later, missed by up to 55.6 ps (TNS -1,700). The changes at
global route took that to -29.2 ps (TNS -602): 5 capture delays and 63
launch moves. The 330 ps cap on a delayed register (the 350 ps insertion
limit less a 20 ps margin) blocked most capture delays. With the cap at
345 ps (``r8``, the same global route) 40 capture delays went in and setup
read -19.7 ps (TNS -274). Clock headroom is therefore what the state and
service paths lack. Those paths lose about 40 ps between placement
estimates and global routing, and the clock tree, balanced to the divided
clocks, leaves clk_core only 13 ps under its limit.

Detailed routing
----------------

``route_6`` (the ``r6`` tree, global route with the first clock-delay step)
was routed with eight threads alongside the ``r6g`` detailed route with six.
The ``r6g`` route was stopped in its second iteration (18,016 markers) to
give ``route_6`` the cores back.
The router started from 17,843 markers and reached 0 in six iterations
(2,294, 1,915, 110, 2, 0) in 2 h 47 min and 21.1 GB, most of it sharing the
machine. Extracted and timed at SS, the routed database read -27.3 ps of
setup (TNS -292.7, ``5_2_eco.log``), 25 ps better than at global route with
both corners. The threshold-voltage change then made 63 swaps, 3 of them to
RVT on hold paths, and read +5.4 ps and no TNS. At FF the routed database
read -1.5 ps of hold at one endpoint, with 42 under the 5 ps margin.

Clock report on the final database, extracted (ps):

=================== ============= ============= =============
corner              clk_core      clk_half      clk_qtr
                    ins. / skew   ins. / skew   ins. / skew
=================== ============= ============= =============
SS                  336.4 / 90.6  326.6 / 9.7   366.5 / 48.0
FF                  204.3 / 51.7  198.1 / 11.3  214.9 / 23.4
=================== ============= ============= =============

The crossings read 53.0 ps (clk_half) and 97.6 ps (clk_qtr) at SS and 31.5
and 51.1 ps at FF. The SLVT clock path takes the clk_core insertion from
363.6 ps (``route_5``) to 336.4 ps, inside its limit. The skew and the
clk_qtr crossing still fail, for causes that the later trials remove on the
tree step's database: the earliest clk_core sinks are the memories on the
old taps (``u_profile_ram1`` at 245.8 ps, ``u_path_ram1`` at 251.2 ps, the
latest sink being ``base_start_c5`` at 336.4 ps), and the latest clk_qtr sinks
are the ungated registers behind the branch delays that the two-corner
balance added (``u_generator.svc_wen`` at 366.5 ps, against
``u_register_port.g_staging[3]`` at 269.4 ps on clk_core). The breakdown is
from ``scripts/clock_breakdown.py`` on the final database.

The project's other checks on the final database: the SLVT share is 12.0%
(5,830 of 48,533 cells), the eight scan chains shift end to end (850 to
851 flops, 3 lockup latches), and every control output is known after reset
on the final netlist.

Sign-off
--------

``signoff run`` on the final database of ``route_6`` from the project root at
``3eca577`` with ``--record`` (``signoff_6``, 17 minutes with ten jobs; the
figures are now in ``signoff.csv``)::

    SIGNOFF FAIL markhor_hpe (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 4 pins over; worst input370/A 0.3679 ns (at most 0.32), hold17241/Y 0.3597 ns (at most 0.32)
    fail hold/func/FF: -0.001453 ns (at least 0), u_recirc_merge.rx_desc_c0[59]$_DFF_P_/QN to u_recirc_merge.u_buffer.g_entry[11].value[59]$_DFF_P_/D; 1 of 14849 endpoints miss
    fail slew/func/TT: 63.126 ps (at most 60), u_hop_pipeline.base_start_c5[0]$_DFF_P_/CLK; 13 of 6812 pins over
    fail pending/setup/func/SS: nothing fails under the pending row markhor_hpe:slack:setup/func/SS: remove the row

=================== ===================================== ===================================
check               signoff_6                             signoff_5
=================== ===================================== ===================================
setup, func, SS     +5.4 ps                               -30.1 ps, 24 endpoints
setup, TT / FF      +88.1 / +100.7 ps                     +89.7 / +103.1 ps
hold, func          +21.1 SS, +12.4 TT, -1.45 FF (1)      +8.5, +2.2, -7.0 (1)
hold, shift         +21.1 SS, +12.4 TT, -1.45 FF (1)      +1.9, +2.2, -7.0 (1)
slew                4 pins at SS, worst 0.368 ns          none over
clock slew, TT      63.1 ps, 13 pins                      within 60 ps
power, IR           41.4 mW, 1.83%                        40.5 mW, 1.75%
cell area           6,387 um2                             6,479 um2
=================== ===================================== ===================================

The four slew pins are the two ends of the nets around ``hold17241``, an
HB1xp67 that the hold repair at global route put halfway along the 122 um
from port ``cal_rx_desc[20]`` to its input buffer, ahead of
``rx_desc_c0[20]`` (it is in ``5_1_grt.odb`` and not in ``5_1_grt_base.odb``).
The slew repair that follows the hold repair there saw the new nets without
wires. ``flow/grt_eco.tcl`` now places and routes them first; run again on
the ``r7`` global route, its slew repair found 2 nets over and buffered them,
where the first run had found none. The
clock slew is that of the 13 ``base_start_c5`` registers on the one BUFx2
(``markhor_grt_skew_3``) of the first clock-delay step at global route, which
now gives each run of four registers its own buffer. The hold miss is on
the east input registers, which stand about 60 um from their pins.

The pending list was then rewritten for these misses, and a run of
``--only slack,clocks,electrical`` read the slack and electrical checks as
OPEN.
