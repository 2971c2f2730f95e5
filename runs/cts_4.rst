Memory taps chosen by arrival (failed)
======================================

This run (``build/be-b``, clusters of 40 within 60 um as in ``cts_3.rst``)
chose each memory's tap by clock arrival instead of distance. For every net of
the memory's own ungated tree it read the arrival at the driver, took the mean
over the leaf nets less one buffer (25 ps) as the target, and picked the net
with the least ``|arrival - target| + 0.2 ps/um x distance``.

What happened
-------------

The arrivals of the tree levels lie 25 to 40 ps apart at SS, so a leaf
arrival close to the target beat every nearby net, however far the leaf was::

    markhor memory clock: u_path_ram0.u_macro/clk on clknet_leaf_67_clk_core_g_regs at 316.6 ps for 302.5, 165.7 um away
    markhor memory clock: u_source_ram0.u_macro/clk on clknet_0_clk_qtr_regs at 317.3 ps for 322.2, 29.2 um away

The path memories then sat at the end of 150 to 166 um of clock wire:

=============================== ========= ========= =========
figure (ps)                      cts_3 SS  cts_4 SS  cts_4 FF
=============================== ========= ========= =========
clk_core insertion               417.9     524.5     348.8
clk_core skew                    89.3      195.9     155.3
clk_qtr insertion                458.8     458.8     270.9
clk_core/clk_qtr crossing skew   130.3     130.3     77.5
=============================== ========= ========= =========

The flow read setup -27.5 ps, hold -38.0 ps and setup TNS -364 ps after
repair (both corners), better than ``cts_3.rst`` because the late memory
clocks give the memory read paths more time. That gain rests on skew that
breaks the specification's limit, so the change was not kept, and the
committed ``clock.tcl`` keeps the nearest-leaf taps of ``cts_2.rst``.

What the next tree needs
------------------------

* A tap must lie within about 30 um of its memory, and among those the
  arrival decides.
* The clk_qtr register tree has three delay buffers from the builder ahead of
  its only leaf level, and the source memories can only hang below them. The
  source memories need a tap of their own from the clk_qtr root, or the lane
  flops near them must be balanced with the memories as one group.
* clk_core sinks reach 407 ps even without memories. The balance buffer
  behind the core mux, the split buffer of the register tree and the root
  delay buffer add about 60 ps on top of five H-tree levels, so the
  350 ps limit needs one of them gone.
