First whole sign-off run
========================

The routed database of ``route_1.rst`` was judged by the sign-off command in
both modes at SS, TT and FF, with parasitics extracted afresh::

    signoff run signoff/markhor_hpe.toml -D work=build/be-a -j 8 --out build/signoff-full --record

The project's own checks ran on the same database.

Results
-------

The verdict was ``SIGNOFF FAIL`` after 15 minutes on eight cores::

    SIGNOFF FAIL markhor_hpe (not signed off): 17 passed; failed: bench, coverage, mutants, gatesim, rtl, power, ir, slack, clocks, electrical, goals

=============== ======== ===========================================================
check            result   figure or cause
=============== ======== ===========================================================
lock             pass
design           pass
size             pass     34,076 cells
placement        pass
grid             pass
structure        pass     3 listed latches, 6 listed unread inputs
parasitics       pass
corners          pass
lvs              pass     memories as black boxes
equiv            pass     compared with scan_en and test_mode at 0
crossings        pass
routing          pass     no router marker, open or short
macros           pass
drc              pass     64 of 320 windows; stock-block rules not judged
constrained      pass
exceptions       pass
sdc              pass
electrical       fail     58 pins over the slew limit at SS; clk_scan has no port buffer
slack            fail     func setup -24.6 ps at SS; func hold -2.4 ps at SS;
                          shift hold -102 ps at SS
clocks           fail     clk_core drives the divider flops with no tree between,
                          73 ps of clock slew there at TT (60)
rtl              fail     the database predates four RTL commits
gatesim          fail     both netlists predate those commits
bench            fail     every run stops at cycle 1,216 on the RTL
mutants, goals   error    no passing workload run
power, ir        error    the workload run fails on the final netlist
coverage         error    the workload run fails
=============== ======== ===========================================================

Timing by mode and corner (ns, as the command gives it):

=========== =================== ======================= ========================
mode         setup               hold                    output hold
=========== =================== ======================= ========================
func SS      -0.0246 (43 ends)    -0.0024 (1 end)         met
func TT      met                  met                     met
func FF      met                  met                     met
shift SS     met                  -0.1023 (49 ends)       -0.0287 (9 outputs)
shift TT     met                  -0.0770 (47 ends)       -0.0256 (12 outputs)
shift FF     met                  -0.0668 (53 ends)       -0.0234 (19 outputs)
=========== =================== ======================= ========================

Project checks on the routed database:

================ ======= ================================================================
check             result  figure
================ ======= ================================================================
clock report      fail    clk_core 419.5 ps at SS, clk_qtr 469.6 ps, crossing 156.0 ps
scan shift        pass    8 chains of 768 to 775 flops, 3 lockup latches, 1,075 cycles
SLVT share        pass    11.1% of 45,475 cells (limit 25%)
reset xcheck      pass    synthesized netlist, control outputs known from cycle 39
================ ======= ================================================================

Diagnosis
---------

The functional setup miss is one group of hop pipeline control paths, from
``cmd_c1`` to the profile memory enables, whose buffers drive long wires at
130 to 230 ps of slew. The flow repaired setup last at global route and
detailed routing lengthened these nets, which is also where the slew misses
come from. A slew and setup repair on the routed database, as an ECO with
incremental routing, should clear both.

The shift-mode hold misses come from the clock tree. In shift mode clk_scan
drives all four trees through their muxes, and the small clk_reg tree
reaches its flops at 170 ps while the core tree takes 363 ps, so the
register port's handshake flops see 190 ps of skew. The flow's repair sees
only the functional SDC. It must also repair hold with the shift SDC, or the
clk_reg tree must get root delay in shift mode.

The functional hold at FF is met in sign-off, while the flow's session with
both corners loaded read -13 ps on the same database, as ``cts_2.rst``
explains.

The clocks item is ours too. With the core mux as its only sink, the tree
builder left the clk_core port net unbuffered, so the divider flops hang on
100 um of port wire. ``clock.tcl`` now puts a BUFx12 trunk buffer at the
clock centre for the core mux and the dividers, and one on clk_scan for the
four muxes, which also answers the port buffer item (``cts_5.rst``).

The rtl and gatesim items compare a netlist synthesized at the start of the
day with RTL that has changed since (the ingress ring of six entries,
``RECIRC_DEPTH`` of 16 and the reset changes at the west and register
ports). The next rebuild takes them in. The bench, power, IR, mutants,
goals and coverage items wait for the testbench, whose runs all stop at cycle
1,216 on the current RTL. The memory powers in ``[power]`` are the
specification's budgets (3 mW per 256x128, 2 mW per 256x64 and 128x64), as
estimates, because the Liberty energies are placeholders. No IR figure exists
yet.
