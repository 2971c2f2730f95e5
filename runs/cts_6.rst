Clock tree on the current RTL: scan balance, gate feeds and memory chains
=========================================================================

These runs built the tree on the placement that CI makes of the RTL at
``5c08d00`` (``build/ci`` of a clean checkout, copied to ``build/be-c`` and
``build/be-e``). Figures are from ``scripts/clock_report.py`` and from OpenSTA
with one corner loaded at a time, on placement estimates with the clock wires
at M5.

Shift mode
----------

In shift mode clk_scan enters the four muxes at about the same time, so each
tree's latency behind its mux decides where its registers are clocked. Behind
the muxes the trees measured 230.4 (clk_core), 170.7 (clk_half), 161.9
(clk_qtr) and 55.9 ps (clk_reg) at SS, which is what made every clk_reg to
core path a hold miss of up to -102 ps in ``signoff_1``. ``clock.tcl`` now puts
BUFx2 cells on the clk_scan input of each shorter mux (2, 3 and 7 of them),
and ``flow/hold.tcl`` repairs what is left in shift mode at the fast corner.
Before that repair the shift-mode hold slack at FF was -2.7 ps at 10
endpoints, and after it +10.1 ps.

The first version of that step read the database without the tree step's
clock wire estimate (M5), so the memory taps came out late. It saw 198 hold
misses down to -23.8 ps, and since the shift SDC has no tight setup path to
hold the repair back, its hold buffers and HB4 cells went into the state
loop, which then missed setup at SS by 508 ps. The step now sets the same
estimate as the tree step.

West port registers
-------------------

``ig_ready`` and ``ig_phase`` leave from clk_core registers and have a
clk_core period less the 0.85 ns outside. The clock centre step had moved
those registers to the centre with the rest of ``u_clock_reset``, 81 um from
the port, and the tree step's repair then spent ten minutes on ``ig_ready``
at -106 ps. They now stay by their ports, and ``ig_ready`` has +60.8 ps at SS
with one corner loaded. With both corners loaded the flow still reads it at
-48 ps: OpenSTA then gives the divided clock's capture path fast-corner delays
in part, so the tree step's repair chases a miss that one-corner timing and
the sign-off do not have.

Gate feeds and memory chains
----------------------------

The tree builder puts the clock gates of each domain on a macro tree of their
own (three BUFx12 levels for the 26 gates of clk_core) and pads the ungated
register tree to match, 58 ps on clk_core and 107 ps on clk_qtr. The memory
taps were BUFx4 cells at the memory pins, up to 104 um from their tap, six of
them on one net. ``clock.tcl`` now moves the gates of a domain onto one
BUFx16f feed on the mux output, removes the macro tree and the padding,
balances the gated branches against the register tree with BUFx2 on the early
ones, and gives each memory clock pin a chain of BUFx12 from the tree net
whose arrival plus the chain is closest to the registers' mean.

=============================== ========== ========== ========== ==========
figure (ps)                      be-c SS    be-e SS    be-c FF    be-e FF
=============================== ========== ========== ========== ==========
clk_core insertion (350)         449.8      383.5      267.4      225.6
clk_core skew (80)               101.0      53.0       65.1       35.9
clk_half insertion (420)         422.5      407.4      236.8      227.3
clk_qtr insertion (420)          476.3      415.7      270.5      232.2
clk_qtr skew (80)                77.1       30.1       47.6       19.2
clk_core/clk_half crossing (80)  67.4       57.7       30.3       26.1
clk_core/clk_qtr crossing (80)   123.0      81.2       65.6       42.0
setup WNS, SS                    -31.2      -47.4
hold WNS, FF                     +5.1       +8.0
shift hold WNS, FF               +10.1      +10.0
=============================== ========== ========== ========== ==========

``be-c`` is the tree of commit ``d4c74f2`` and ``be-e`` that of ``b6b3ed2``.
Two limits are still missed at SS: clk_core insertion by 33.5 ps and the
clk_core/clk_qtr crossing skew by 1.2 ps. The latest clk_core sinks are the
state memories and the 64 ``bypass_word_c3`` registers, whose chains share a
BUFx2 of the bypass gate's branch delay as their tap. Taps on BUFx12 levels
only, never shared, would take clk_core to about 356 ps on this tree (a run of
``clock.tcl`` without repair). The crossing skews are set by the INVx4 after
each divider and the AO22x2 mux, which drive 43 to 48 um towards the west
gates. Both are left for the next tree.

Not done: the tree builder's dummy loads (about 600 inverters) are RVT and
SLVT cells on the clock nets, against the plan's LVT clock cells. They drive
nothing and were left as they are.
