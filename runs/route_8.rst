First build with ECO 1 in the source
====================================

``route_8`` is the first routed build of the RTL that carries ECO 1, with the
scan order along the tree, the 7 ps hold margin at the scan inputs and the
BUFx6f leaves of ``runs/cts_8.rst``. It ran in a build folder of its own
(``build/r13``), eight threads, from the flow of ``e2fa921`` with two
differences: the tree-walk order, margins and leaves were switched on
before the tree step of this run was started, and the scan_out gates were
rebuilt by the order (fixed after the run, see below). The database was
judged by a partial sign-off (``--only placement,corners,parasitics,slack,
clocks,electrical,power,goals``) and the project's scripts. DRC, LVS, IR and
the rest of the sign-off were not run.

Two earlier starts of the same build are part of the story. The first
(placement by the previous stitch, window order) ended global routing with
2,277 hold cells and -27.2 ps of setup at SS. It was then wiped by the
flow's stamp when a setting changed, which is why each stage now follows its
own hooks. Its placement is not the one used here: the stitch by
``flow/scan_lib.tcl`` gave a different netlist, which placed at -4.25 ps
where the first had -26.4 ps.

.. image:: route_8.png

The picture was drawn by ``scripts/routed_picture.py`` from the run's
``6_final.odb``. The placement keeps the floorplan of Release 1.2.

Figures
-------

=============================== ================= ================= ==============
figure                          Release 1.2       route_8           goal
=============================== ================= ================= ==============
hold cells (``hold*``)          4,287             1,874             at most 2,143
standard-cell power at TT       9.947 mW          8.736 mW          at most 9.450
clock network power at TT       5.326 mW          4.072 mW          -
register power at TT            3.729 mW          3.742 mW          -
standard-cell area              6,383.4 um2       6,153.5 um2       below 6,383.4
SLVT share                      12.11%            14.5%             at most 12.11%
setup slack, func, SS           +2.0 ps           -13.6 ps          at least +2.0
hold slack at FF, func / shift  +3.6 / +3.3 ps    +5.4 / +5.4 ps    at least +3.3
clk_core insertion at SS        334.9 ps          354.5 ps          at most 335.0
clk_core skew at SS             49.7 ps           84.5 ps           at most 60
clock slew at TT                40.8 ps           92.0 ps (4 pins)  limit 60
=============================== ================= ================= ==============

The sign-off ended::

    FAIL  slack        fail setup/func/SS: -0.013559 ns (at least 0), u_hop_pipeline.departure_c6[0]$_DFF_P_/QN to u_hop_pipeline.departure_c6[4]$_DFF_P_/D; 23 of 14909 endpoints miss, by 0.1491 ns in all
    FAIL  clocks       fail slew/func/TT: 92.012 ps (at most 60), u_recirc_merge.u_buffer.g_entry[12].value[114]$_DFF_P_/CLK; 4 of 6814 pins over
    FAIL  electrical   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
    PASS  power        4 of 4 items passed
    figures: cell_area_um2=6153.5 power_mw=40.414 setup_slack_ns=-0.013559 hold_slack_ns=0.005402 standard_cell_power_mw=8.7359

and the project's scripts::

    PASS hold cells: 1874 (at most 2143)
    FAIL SLVT share: 6587 of 45322 cells SLVT (14.5%, limit 12.1%)
    FAIL slow clk_core insertion 354.5 ps over 335
    FAIL slow clk_core skew 84.5 ps over 60
    PASS scan shift: 8 chains of 849 to 853 flops (6809 in all, 3 lockup latches) shift 1153 cycles

What held
---------

The hold cells fell to 1,874 from 4,287. Those on scan inputs fell from
3,431 to 357 (``scripts/hold_cells.py``, endpoint class through logic). The
rest are 1,399 cells at D pins, 434 of which only the shift check of the
ingress gearbox words needs, and 118 at memory pins. The cells stage by stage
were 782 after the functional repair of the tree step, 1,255 after its shift
repair, 1,396 and 1,874 after the two repairs at global route, and eight
delay cells in the routing session. At global route the shift repair found
723 endpoints under the margin and placed 415 cells. We expect that the
registers that the global-route skew step moves onto new leaves (73 buffers,
20 launch moves) lose their leaf neighbours there, but did not check it.

The clock network drew 4.07 mW at TT, 1.25 mW less, almost all of it
internal power of the leaf buffers. Standard-cell power fell 12.2%. Area fell
230 um2, mostly in hold cells.

What failed
-----------

- Setup at SS misses by 13.6 ps at 23 endpoints, in the state loop
  (``departure_c6`` to ``departure_c6``). It read -21.5 ps after the tree
  step, -36.3 ps after the global-route skew step and -28.4 ps after the
  first detailed route, and the threshold-voltage change on the routed
  database took it to -13.6 ps with 61 swaps.
- The clk_core tree is 354.5 ps deep at SS and 84.5 ps wide, over the
  specification's 350 and 80 ps, where the tree step's estimate put the
  latest register at 322.9 ps. Four leaf pins have 92 ps of clock slew at
  TT. ``scripts/clock_breakdown.py`` on the routed database gives the
  latest register behind the clock gate of recirculation entry 12, whose
  last leaf buffer took 54.2 ps (against about 30 ps a level elsewhere)::

      clk_core at SS: 5716 sinks, insertion 354.5, earliest 270.0, mean 303.8, skew 84.5 ps
      latest 354.5 u_recirc_merge.u_buffer.g_entry[12].value[114]$_DFF_P_/CLK
        ... > markhor_branch_delay_73 (branch delay) 26.1 > markhor_branch_delay_43 (branch delay) 23.7
        > u_recirc_merge.u_buffer.g_entry[12].u_gate.u_icg (clock gate) 17.4 > ... (level 3) 40.7
        > clkbuf_4_4__f_u_recirc_merge.u_buffer.g_entry[12].entry_clk (level 4) 54.2

  The gated branches also carry up to 105.8 ps of branch delay against
  47.2 ps on the ungated tree. A BUFx6f leaf with a long routed wire is the
  likely cause, which the placement estimate of ``runs/cts_8.rst`` did not
  show. A leaf should be downsized by its load, wire included, rather than
  by its register count, and the branches balanced again after it. The
  leaves were not separated from the new placement in this run.
- The SLVT share rose to 14.5%, from the repair of the harder setup.
- The scan_out ports lost their port buffers, because the order rebuilt the
  scan_out gates and the stitch then took the buffers for the RTL's tie.
  ``flow/scan_order.tcl`` now keeps the gates and their buffers; on the tree
  of ``route_7`` all eight ports are driven by their ``output`` buffers
  again. The fix was not run through a routed build.

Not checked
-----------

DRC, LVS, IR, antenna, the function checks on the final netlist, the reset
runs and the views were not run on this database. The figures of the table
come from the partial sign-off in ``build/signoff-r13`` and the scripts
named, on ``6_final.odb`` of ``build/r13``.
