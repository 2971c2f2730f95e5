First own clock tree, three failed starts
=========================================

This run added ``clock_centre.tcl`` ahead of the tree (clock centre, memory
clock pins taken off, M5 clock wire estimate) and the memory taps and root
delay in ``clock.tcl``. It stopped twice on tool faults before it showed the
real problem of the divided clocks. All three starts used the same placed
database (``build/be-a``).

Tool faults
-----------

The first start stopped at the first memory tap::

    source /work/main/flow/clock.tcl
    [ERROR EST-0104] inconsistent parasitics state

``insert_buffer`` refuses to work once parasitics have been estimated. We
now build each tap and root delay buffer in the database (``add_buffer`` in
``clock.tcl``).

The second start built the taps and then crashed in the timer on the first
arrival query after the first root delay buffer::

    markhor root delay round 0: clk_core 355.1 clk_half 676.9 clk_qtr 693.5
    sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    Command terminated by signal 6

A buffer made in the database has no parasitics until they are estimated
again, and the timer indexes past the end of its arrays. Each round of
root delay now ends with ``estimate_parasitics -placement``.

Divided clocks 320 ps late
--------------------------

The mean arrivals in the crash line show the divided clocks about 320 ps
behind clk_core at SS. A snapshot of the tree (``CTS_SNAPSHOTS=1``) shows
where the time goes on the way to a clk_half flop::

    delaybuf_5_clk_core/Y (BUFx12_ASAP7_75t_L)      61.58
    ...                                             (eleven delay buffers)
    clkbuf_1_0__f_clk_core_regs/Y (BUFx12_ASAP7_75t_L)  383.08
    u_clock_reset.divider_half$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)  493.50
    _63438_/Y (INVx1_ASAP7_75t_R)                  621.58
    u_clock_reset.u_half_mux.u_ao22/Y (AO22x2_ASAP7_75t_L)  689.08

The builder treats the two divider flops as the register sinks of the
clk_core port and the core mux as a macro sink, and pads the divider branch
with eleven buffers to meet the core tree's latency. The divider flop is
x1, and the inverter that synthesis put between its QN and the mux is an
RVT x1 that stayed where placement had put it, so it drove a long wire and
took 128 ps at the slow corner.

Fix
---

``clock_centre.tcl`` now takes the divider flops' clock pins off the port net
before the tree, and ``clock.tcl`` puts them on the trunk tap, the net that
feeds the core mux. The divider flops become DFFHQNx3 and the cells from QN to
the mux are upsized to x4 LVT and moved to the clock centre with the muxes.

========================== ============ ============
mean arrival at SS (ps)    second start after fix
========================== ============ ============
clk_core                   355.1        320.7
clk_half                   676.9        353.1
clk_qtr                    693.5        319.4
========================== ============ ============

The run that follows from this fix is ``cts_2.rst``.
