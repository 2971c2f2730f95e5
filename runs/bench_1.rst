First runs of the top-level testbench
=====================================

The twelve runs of the top-level testbench were first run on the RTL at
commit ``1543ebf`` with ``signoff run signoff/markhor_hpe.toml --only
design,bench``. Eight passed and four failed, each on the design::

    run/test=workload  3996 visits in 4096 cycles while a visit was always waiting
    run/test=scrub     FORCED_SCRUBS is 0 after 67,000 saturated cycles
    run/test=service   ig_phase high while the dividers are held
    run/test=resets    cal_link_up high while rst_n is low

Causes and fixes
----------------

Throughput. A trace of the workload window found 26 scrub slots issued while
a west pair was landing in the gearbox, with the buffer empty and 62 transmit
credits against 8 in flight, so neither the merge nor the credit rule was the
cause. When returns take slots the gearbox fills and ``ig_ready`` drops for
one clk_half edge. Because ``ig_ready`` is decided a clk_half cycle ahead on a
read count one clk_core cycle old, five entries ran dry one cycle before the
next pair could be read. A cycle model that tried every pattern of merge
takes found a bubble with five entries and none with six. The gearbox ring
has six entries since ``404a7be``. The same bubbles had given the scrub its
free slots, so the forced scrub never came; with them gone it does.

West port in reset. After a 3-cycle ``rst_n`` pulse, ``ig_ready`` and
``ig_phase`` were still 1 at the fifth clk_core edge, a clk_half rising edge,
while ``cal_link_up`` was already 0, because ``ig_ready`` is a clk_half
register and ``ig_phase`` followed the dividers, which run on for a few
cycles. Since ``b30661e`` a clk_core register gates ``ig_ready`` and another
drives ``ig_phase``, both 0 from the edge that asserts the core reset.

Register port in reset. A command cut by ``rst_n`` was answered only after
``rst_n`` rose. Since ``0839f9a`` the clk_reg half answers it with
``reg_error`` as soon as it sees the engine's initialization flag fall.

``RECIRC_DEPTH`` became 16 in ``5c08d00`` (the size rule in the
specification), and the testbench followed.

Result
------

====================== ================================ ==========================
run                    RTL ``1543ebf``                  RTL ``5c08d00``
====================== ================================ ==========================
workload               fail, 0.9949 visits per cycle    pass, 1.0
latency                pass, 8 cycles                   pass, 8 cycles
scrub                  fail, no forced scrub            pass
service                fail                             pass
resets                 fail                             pass
other seven            pass                             pass
====================== ================================ ==========================

With all runs passing, coverage reached the 90% bars with five points not
reached (the pointer wrap of the recirculation buffer, two idle branches of
the register port's clk_reg half and one default case). The mutants check
first caught 24 of 30 in the draw over all modules (85% needed) and passed
the draw in control logic (19 of 20). Three survivors got better tests in the
registers and resets runs: a lane-3 source word read twice after the staging
registers change (a stuck write enable), state reads with a visit to the hop
one to four slots ahead and with none in flight, and a phase in test mode with
clk_scan as every root (a stuck clock-mux select). The draw then caught 27 of
30. The three left are the reset value of the service-table write enable,
whose stray write during reset the clear overwrites before any port can read
it, and two recirculation buffer entries (12 and 13) that returns never reach,
since they have the highest priority and pass an empty buffer.
