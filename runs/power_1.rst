Power and hold cells of the Release 1.2 database
================================================

This run measures the database of Release 1.2 as it stands, before any change
to the flow. It is the ECO 1 database of ``release_4``
(``eco1/6_final.odb``, SHA-1 ``09002ac360b387177cf9b592b1471bd38de5cbd2``),
read with the parasitics, activity and memory budgets of its sign-off run.
We counted and classified its hold cells, split its power at TT by the kind
of cell, and set the clock arrivals of scan chain neighbours in shift mode
against the hold cells on their scan inputs. Nothing in the database or the
flow was changed.

What was run
------------

Four new scripts ran on the database, each session with at most four
threads (the two modes of ``scripts/hold_cells.py`` and the sessions of
``scripts/power_split.py`` run two at a time with two threads each). With
``B`` for the release build folder ``/var/cache/markhor/release4/build`` and
``S`` for its sign-off folder ``$B/signoff-full-eco1``::

    ODB=$B/markhor_hpe/results/asap7/markhor_hpe/eco1/6_final.odb
    python3 scripts/hold_cells.py --odb $ODB --estimate --json hold_cells_estimate.json
    python3 scripts/hold_cells.py --odb $ODB --spef $S/parasitics/FF.spef \
        --compare hold_cells_estimate.json --json hold_cells.json
    python3 scripts/power_split.py --odb $ODB --spef-tt $S/parasitics/TT.spef \
        --spef-ff $S/parasitics/FF.spef --activity $S/activity/activity.tcl \
        --memory-views $B/markhor_hpe/lib --signoff $S/report.json --json power_split.json
    python3 scripts/chain_neighbours.py --odb $ODB --spef $S/parasitics/FF.spef \
        --chains $B/markhor_hpe/reports/asap7/markhor_hpe/eco1/markhor_scan_chains.rpt \
        --out <scratch> --json chain_neighbours.json
    python3 tests/hold_cells_faults.py --odb $ODB --work <scratch>/faults

The timed hold-cell run took 115 s, the estimate run about 2 min, the power
split 103 s and the chain run 29 s. The fault test passed its seven cases in
11 s. Timing at FF uses the kit's libraries with the sequential views
without the ICG condition, as the flow and the sign-off do, and the
committed functional and shift SDCs with propagated clocks. Both modes read
the same worst hold as the sign-off (+3.57 ps in func, +3.32 ps in shift).
The sign-off extracted one SPEF and copied it for SS, TT and FF, so the
corners differ here by their libraries alone.

Hold cells
----------

The database holds 4,287 cells named ``hold*`` with 250.3 um2 (4,268
``HB1xp67_ASAP7_75t_R`` and 19 ``BUFx2_ASAP7_75t_R``). The route ECO of
``route_7`` added seven more delay cells under the name
``markhor_route_hold_*`` (0.41 um2). The run table counts 4,294 for
``signoff_eco1``, which includes those seven although its rule is the name
``hold*``. Half of the Release 1.2 count is therefore 2,143 by the name
rule (2,147 with the seven).

A cell is classed by the pins that its output reaches through buffers,
delay cells and other hold cells. Where that is a logic gate, the worst hold
path through the gate gives the endpoint beyond. The mode is the one whose
worst hold path into that endpoint has the smaller slack at FF. The library's
SI and D checks have no scan-enable condition, so both modes time both pins.
Where the two slacks lie within 0.5 ps (nearly every scan input) the pin
decides, and an SI or a lockup latch D goes to shift, any other pin to func.

==================== ======= ======== ===================== ======= ========
sink reached         cells   um2      endpoint beyond logic cells   um2
==================== ======= ======== ===================== ======= ========
scan input           3,388   197.6    scan input            3,431   200.1
functional D         415     24.5     functional D          825     48.4
memory pin           4       0.2      memory pin            31      1.8
logic gate           420     24.5     port                  0       0
scan input and gate  44      2.6
functional D and     16      0.9
gate
==================== ======= ======== ===================== ======= ========

=========================== ======= ======== ===================================
mode and clock pair         cells   um2      decided by
=========================== ======= ======== ===================================
shift, clk_scan to clk_scan 3,972   231.7    3,419 ties, 506 by slack, 47 shift only
func, clk_core to clk_core  312     18.5     74 ties, 238 by slack
func, clk_core to clk_half  3       0.2      slack
=========================== ======= ======== ===================================

The 553 functional-D cells that shift mode decides serve mostly the ingress
gearbox words, timed from the ``ig_desc`` ports under the tester's input
budget. The script read::

    endpoint class endpoints cells on path median slack   spare at 5 ps  spare at 10 ps
    scan input          3045          3431         18.2             949             123
    functional D         500           896         32.1             484             322
    memory pin            26            31         19.4               4               1
    functional D cells that only shift mode needs (the other mode keeps 10 ps without them, or does not time the endpoint): 265
    slack here minus slack in hold_cells_estimate.json, at each cell's worst endpoint (ps)
    scan input       3431    -0.4   -3.7    3.0          3431
    functional D      825     4.1   -2.0    7.8           605

The spare counts take the hold cells on a path as equal and are upper
bounds. The estimate run times the same database on the flow's placement
wire estimate (``set_wire_rc -clock -layer M5``), as the hold step does. At
the scan inputs it agrees with the SPEF to -0.4 ps (median), and at the
register inputs it reads 4.1 ps less slack. Note that it runs on the final
tree, not on the tree that the hold step saw.

Power at TT
-----------

Power was read as the sign-off reads it: TT libraries, TT SPEF, the port
loads and drivers of the functional SDC and no clocks, the workload activity
of ``activity.tcl`` on all 163,435 pins, and the memory views without their
placeholder energies with their clocked arcs read as combinational. Without
that last step OpenSTA drops the activity behind the memory outputs (8,599
pins were left at zero in a first try). Each memory then counts at its
budget of 3.0 or 2.0 mW on top of its view.

The classes are taken in this order. Memories are the macros, hold cells the
``hold*`` cells, and the clock network is every cell with an output that
carries a clock in func or shift mode (buffers, inverters, clock gates, the
clock muxes and the scan trunk). Registers are the remaining flops and
latches, including the dividers and the three lockup latches. Everything
else is other logic, apart from fill, decap and tap cells, which draw no
power.

============== ======= ======== ======== ========= ======= ======== ====== ==========
class          cells   area um2 internal switching leakage total    share  leakage FF
                                (mW)     (mW)      (mW)    (mW)            (mW)
============== ======= ======== ======== ========= ======= ======== ====== ==========
clock network  1,679   313.7    3.366    1.895     0.065   5.326    53.5%  0.040
registers      6,814   2,483.4  3.632    0.077     0.020   3.729    37.5%  0.012
hold cells     4,287   250.3    0.005    0.008     0.000   0.014    0.1%   0.000
other logic    35,186  3,336.0  0.324    0.480     0.076   0.879    8.8%   0.048
memories       13      9,831.4  0.000    0.003     1.676   31.678   -      1.676
all                             7.326    2.462     1.837   41.626          1.775
============== ======= ======== ======== ========= ======= ======== ====== ==========

The shares are of the 9.947 mW of the standard cells, and the memories'
total holds their 30.0 mW of budgets. The standard-cell area adds up to
6,383.4 um2, the sign-off's figure. Grouped as the sign-off groups them, this
run gives its figures to 0.00001 mW::

    power_mw                   41.6256   41.6256 -0.00000
    clock_power_mw              5.3258    5.3258 -0.00000
    sequential_power_mw         3.7291    3.7291 +0.00000
    combinational_power_mw      0.8925    0.8925 +0.00000
    macro_power_mw             31.6782   31.6782 -0.00000
    PASS power split: 41.6256 mW at TT, the sign-off's figures within 0.001 mW

The split here differs from the sign-off's groups in two ways. The sign-off's
clock group is found in func mode alone, so the ten cells that carry only
clk_scan (scan trunk and scan delays, 0.0001 mW) count there as logic, and
its combinational figure holds the hold cells (0.879 + 0.014 = 0.893 mW).

Leakage at FF is lower than at TT, because the kit's FF libraries are
characterized at 0 C and the TT libraries at 25 C. The memories have one
view for every corner, so their leakage does not change.

=========== ======= ====== ======== ====== ============ ============
VT          cells   share  area um2 share  leakage TT   leakage FF
                                           (mW)         (mW)
=========== ======= ====== ======== ====== ============ ============
SLVT        5,807   12.1%  828.1    13.0%  0.131        0.082
LVT         12,769  26.6%  2,955.5  46.3%  0.027        0.015
RVT         29,390  61.3%  2,599.8  40.7%  0.003        0.002
=========== ======= ====== ======== ====== ============ ============

Of the clock network's 5.33 mW, the 1,079 ``BUFx12_ASAP7_75t_SL`` buffers
draw 5.08 mW. The 255 leaf buffers draw 3.03 mW, the 640 buffers above them
0.95 mW and the 53 memory clock taps 0.59 mW. Of the registers' 3.73 mW,
3.63 mW is in the 3,027 registers behind no clock gate (1.2 uW each), and
0.10 mW in the 3,787 gated ones. These figures were summed from the
instance table of ``power_split.json`` and the gate of each register that
the chain run lists.

Scan chain neighbours
---------------------

The chain run rebuilt the eight chains from the netlist (6,809 scan flops
and three lockup latches) and found the lengths and ends of the scan chain
report. It times every scan input in shift mode at FF. The arrival
difference is the nominal clk_scan arrival at the capture flop's CLK minus
that at the launch flop's CLK. The effective skew is what the hold check
sees, the capture clock's late arrival less the launch clock's early one
after the derates and the CRPR credit.

======== ======================= ========== ======================= ==========
ps       nominal difference      mean hold  effective skew          mean hold
         pairs (with hold cells) cells      pairs (with hold cells) cells
======== ======================= ========== ======================= ==========
< -10    382 (45)                0.12       47 (1)                  0.02
-10..-5  436 (138)               0.32       43 (0)                  0.00
-5..0    2,651 (1,050)           0.40       372 (1)                 0.00
0..5     2,505 (1,218)           0.51       2,252 (70)              0.03
5..10    459 (331)               1.00       1,119 (536)             0.48
10..15   209 (164)               1.30       1,385 (1,133)           0.82
15..20   107 (61)                0.95       940 (778)               0.88
>= 20    49 (33)                 1.16       640 (521)               1.33
======== ======================= ========== ======================= ==========

===================== ======= ============ =============== ================
neighbours            pairs   mean arrival mean effective  pairs with hold
                              difference   skew (ps)       cells (mean)
                              (ps, abs.)
===================== ======= ============ =============== ================
same leaf net         1,317   0.2          0.2             0 (0.00)
same gate, other leaf 154     2.0          3.5             7 (0.05)
other gate or none    5,327   4.6          11.4            3,033 (0.64)
===================== ======= ============ =============== ================

A scan input needs hold cells when the effective skew exceeds the launch
flop's CLK-to-QN delay plus the SI wire, less the SI hold time and the
8 ps hold uncertainty of the shift SDC. The run read::

    threshold: CLK to QN 29.6 ps (early derate) + SI wire 0.2 ps - SI hold 5.1 ps - uncertainty 8.0 ps = 16.7 ps of effective skew for zero slack, 6.7 ps with the flow's 10 ps margin
    measured: slack without the hold-cell delay plus the effective skew, median 16.8 ps

The effective-skew histogram turns at 5 to 10 ps, as that estimate says. On
the nominal axis there is no sharp step, because the derates on the part of
the two clock paths that is not shared add 0 to 15 ps (9.2 ps median). Two
neighbours on one leaf share their whole clock path and need no cell, while
neighbours under different gates share only the path above the gate feed
and need a cell at zero nominal skew.

The clk_scan arrival at each tree's registers in shift mode at FF (ps):

========== ========= ======= ======= ======= ========== ========
tree       registers nominal nominal spread  early min  late max
                     min     max
========== ========= ======= ======= ======= ========== ========
clk_core_g 5,707     157.5   195.8   38.3    143.8      205.6
clk_half   764       170.4   185.5   15.1    158.3      194.8
clk_qtr    290       166.4   178.0   11.6    152.0      186.9
clk_reg_g  51        141.0   143.5   2.5     130.5      150.7
========== ========= ======= ======= ======= ========== ========

The two dividers see clk_core only in shift mode and are left out.

What this suggests
------------------

Fewer hold cells. 3,431 of the 4,287 cells (80%) serve scan inputs. The
chains are ordered by placement stripes, so 5,327 of 6,798 neighbour pairs
sit under different clock gates or none. The scan flops hang on 769 leaf
nets (8.9 flops each) under 39 gates. Chains ordered leaf by leaf would have
about 780 pairs that change leaf. At today's 0.64 cells for each such pair
that is about 500 scan-input cells instead of 3,431, and about 1,360 hold
cells in all, under the target of 2,143. This is an estimate that assumes
the leaf clusters cost little scan wire. It was not tried.

The margin is a smaller lever. The flow's estimate agrees with the sign-off
at the scan inputs (-0.4 ps median), so there is no estimator pessimism to
recover there. Keeping 5 ps instead of 10 ps at the scan inputs would spare
at most 949 cells (123 at 10 ps), since one HB1xp67 adds about 15 ps. At the
register inputs the estimate reads 4.1 ps low and up to 484 cells could go
at 5 ps. A further 265 register-input cells are needed only by the shift
check of D pins, which a scan flop ignores while scan_en is 1. Most of them
are fed from the ``ig_desc`` ports, and the sign-off keeps the hold check of
a clocked port, so they stay.

Lower standard-cell power at TT. The clock network takes 5.33 mW (53.5%) and
the leaf buffers alone 3.03 mW, every one a BUFx12 driving about nine flops.
Smaller leaf buffers are the largest lever. The registers take 3.73 mW
(37.5%), and the 3,027 ungated registers hold 3.63 mW of it. Gating them
would need an RTL change, which this release does not make. Their clock pin
energy is fixed by the flop's threshold voltage instead: the TT view of an
``SDFHx1`` gives a mean internal energy of 0.511 on the clock pin in RVT
against 0.591 in LVT (about 13% less), and 0.476 against 0.492 fF of pin
capacitance. Hold cells take 0.014 mW,
since the workload holds clk_scan still and the scan paths barely toggle, so
removing them saves area rather than power. SLVT leakage is 0.131 mW at TT
(81% of the standard-cell leakage, 1.3% of the standard-cell power).

Smaller standard-cell area. Of 6,383 um2, other logic holds 3,336 um2 (of
which 333 um2 in 3,920 placement buffers ``place*``), registers 2,483 um2,
the clock network 314 um2 (252 um2 in BUFx12) and hold cells 250 um2 (3.9%).
The scan reorder above would take about 170 um2 (2.7%), and downsizing the
leaf buffers would take part of the 60 um2 that they occupy.

Not checked
-----------

- The reorder, the margin and the SDC exception were estimated from this
  database and not tried in the flow.
- The spare counts take the cells on each worst path as equal and do not
  look at other endpoints that a cell may also serve.
- Power is at the workload's zero-delay activity, so glitch power is left
  out, as in the sign-off. Dynamic power at FF was computed but not
  compared with anything.
- The memory views have no real energies and one corner, so the memories'
  figures are the budgets plus the views' leakage, at every corner.
- The estimate run is timed on the final tree and parasitic estimates, not
  on the database that the hold step repaired.
