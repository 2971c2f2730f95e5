Resets at the ports: a command not yet taken, and the calendar during initialization
====================================================================================

*MARKHOR-HPE interface*, section Resets at the ports, still listed two reset
cases without a run: ``rst_reg_n`` on a register command that the core half
has not yet taken, and ``cal_peer_up`` raised between the rise of ``rst_n``
and ``cal_link_up``. This record covers the steps added to the ``resets`` and
``peer`` runs for them, and the faulty RTL copies tried against them and
against the older ``peer`` step that raises ``cal_peer_up`` while ``rst_n`` is
low, which no copy had failed in ``bench_3``. No plusarg was added, so the
bench still has twelve runs, and the RTL is unchanged.

Changes to the testbench
------------------------

``resets``, ``rst_reg_n`` on a command not yet taken (three new steps after
the ``rst_reg_n`` step of ``bench_3``). The expected outcomes come from
*MARKHOR-HPE interface* (Resets at the ports, South: register port, Table
commands). A profile write of hop 504 is raised by hand behind a stream of
400 returns of the invalid flow 8, and dropped two clk_reg cycles after its
rise. ``rst_reg_n`` falls one clk_reg cycle before the rise of ``reg_req``
(offset -1), in the same cycle (offset 0) or one cycle after it (offset 1),
and rises five cycles after its fall. Every signal changes on a falling edge
of clk_reg, so each offset samples the same way in every run. In the RTL the
reset acts on the third clk_reg edge after its fall, and the port sees the
core half busy on the third edge after it forwarded the request. At offsets
-1 and 0 the reset therefore acts before the port can know that the core half
took the request, and at offset 1 it acts on that very edge. Offset -2 is the
older check of a request raised during ``rst_reg_n``, which must be ignored.

The ports do not show when the core half takes a request, so the write may
or may not be carried out. The first request, raised in the first clk_reg
cycle after the rise of ``rst_reg_n``, reads TABLE_COMMANDS, and the step
checks that:

- ``reg_ack`` stays 0 from the rise of the write until that read is raised;
- the read is answered without ``reg_error`` and gives the scoreboard's count
  or the count plus one, which tells whether the write was carried out;
- a write that was carried out let the read through only after the last
  return of the stream, because it could find its slot only then;
- DATA0 still holds the staged word, and profile 504 holds the new word if
  the write was counted and the old word if not;
- no return stalled for lack of credit.

``peer``, ``cal_peer_up`` raised during initialization (two new steps at the
end). The expected outcomes come from *MARKHOR-HPE interface* (Resets at the
ports, Calendar reset) and *MARKHOR-HPE hop engine specification* (Reset). As
in the ``bench_3`` steps, pairs are presented at 80%, the calendar returns,
``cal_peer_up`` falls and ``rst_n`` is pulsed 30 cycles later. ``cal_peer_up``
rises 100 clk_core cycles after ``rst_n``, once the domain resets are
released, and in the second step 3 cycles less than the first step's
initialization after ``rst_n``, which puts its rise 2 cycles before
``cal_link_up``. The step checks that:

- ``cal_link_up`` rises as many cycles after ``rst_n`` as in the step before,
  in which the calendar was up when ``rst_n`` rose, because the calendar plays
  no part in initialization;
- ``cal_rx_credit``, ``cal_tx_valid`` and ``ig_ready`` stay 0 until
  ``cal_link_up`` (the existing monitors), and exactly 16 recirculation
  credits are granted after it;
- the pairs leave once credits come, every output matches the model, and the
  traffic drains;
- every exact counter matches, with PEER_DISCARDS at 0, and CREDITS reads the
  idle value.

What was run
------------

The bench was built with the Verilator 5.046 command line that the
sign-off's ``bench`` check logs (sign-off 1.6d), with ``-O1`` and the bench's
long process compiled without optimization, as the sign-off compiles it. A
build took about 100 s with 4 jobs. Each run was started from the project
root with ``+verilator+seed+1 +test=NAME +period_ns=1.06666``, on the frozen
RTL and on copies of ``rtl/`` in a scratch folder.

On the frozen RTL both runs pass, and the write took effect at every offset::

    resets: the profile write cut by rst_reg_n at offset -1 took effect
    resets: the profile write cut by rst_reg_n at offset 0 took effect
    resets: the profile write cut by rst_reg_n at offset 1 took effect
    resets: 12804 outputs checked in 51598 clk_core cycles
    BENCH PASS

    peer: cal_peer_up rose 100 cycles after rst_n and 986 cycles before cal_link_up
    peer: cal_peer_up rose 1084 cycles after rst_n and 2 cycles before cal_link_up
    peer: 5430 outputs checked in 46476 clk_core cycles
    BENCH PASS

The times below are the simulator's own wall time, the median of 15 runs of
each binary taken in turn, on a machine shared with routing runs (load
average about 8).

=========== ==================== ==================== ================ ================
run         clk_core cycles,     clk_core cycles,     wall time (s),   wall time (s),
            before               after                before           after
=========== ==================== ==================== ================ ================
resets      45,857               51,598               0.115            0.128
peer        36,608               46,476               0.092            0.128
all twelve  612,144              627,753              1.62             1.64
=========== ==================== ==================== ================ ================

The wall time of all twelve runs is the best of three passes. The ``peer``
run grows by 27% in cycles, because each new step goes through a whole
initialization and a counter check, and the bench as a whole by 2.5% in
cycles and about 2% in wall time.

Faults put in by hand
---------------------

Each copy was built in the same way and run with
``+verilator+error+limit+30``, so that every failing check reports. All twelve
runs were run on each copy, and only the run named in the table failed.

===== ================================================ ======= ============================================
copy  change                                           failing messages and step
                                                       run
===== ================================================ ======= ============================================
r1    after ``rst_reg_n`` the clk_reg half skips its   resets  new step, all three offsets: the first read
      drain and forwards a request while the core              after rst_reg_n at offset -1 gave
      half is busy (``m1`` of ``bench_3``)                     TABLE_COMMANDS 0 with reg_error 0, expected
                                                               8 or 9; profile 504 ... is 3b1215fa...,
                                                               expected the old word c4edea05...
r2    after ``rst_reg_n`` the clk_reg half starts in   none    none
      its idle state, without the drain
r3    the idle state forwards a request without        none    none
      waiting for busy and acknowledge to fall
p1    the engine keeps its calendar-down state across  peer    older step with ``cal_peer_up`` raised while
      ``rst_n`` and leaves it only at a rise of                ``rst_n`` is low: 17 recirculation credits
      ``cal_peer_up`` seen out of reset, and the               outstanding, from the cycle after
      flop that finds the rise has no reset                    ``cal_link_up`` up to the error limit
p2    the same state, left at a rise only once the     peer    older step as for p1, and with it left out,
      engine is initialized, with the flop reset as            the new step at 100 cycles in the same way
      before
p3    a rise of ``cal_peer_up`` grants a credit at     peer    new steps only: cal_rx_credit high while the
      once, also during initialization, and the                engine is in reset; 15 recirculation
      peer flop resets to 1                                    credits granted after cal_link_up, with
                                                               cal_peer_up raised 100 cycles after rst_n,
                                                               expected 16; COUNTER30 is 60, the
                                                               scoreboard counted 59; CREDITS is 10000040,
                                                               expected 0f000040 (and likewise at 1084)
===== ================================================ ======= ============================================

In r1 the two older ``rst_reg_n`` checks fail first, with the same messages
as in ``bench_3``, and the new step then fails at every offset on its own.
p1 is the first copy that fails the older ``peer`` step with ``cal_peer_up``
raised while ``rst_n`` is low, and that step alone catches it. The new steps
pass on p1, as a scratch copy of the bench without the older step showed,
because the rise comes after the domain resets are released. p1 and p2 end
the run at the bench's 20 errors, in the older step. p3 is caught only by the
new steps.

r2 and r3 pass every run. The port has two guards against a reset that
meets a request it has just forwarded. The drain waits for the core half's
busy level to be seen low three times, and the idle state forwards nothing
while busy or acknowledge is seen. The drain alone is enough. The idle
state's check alone is enough whenever ``rst_reg_n`` is low for two clk_reg
cycles or more, because the busy level of a request forwarded before the
reset acted is then visible when the port leaves reset. No copy was found
that the new ``resets`` step catches and the older steps do not.

Sign-off run
------------

The sign-off's own checks were run on the working tree::

    signoff run signoff/markhor_hpe.toml --only design,bench,coverage -j 4 --out <scratch folder>

It ended SIGNOFF PARTIAL, as ``--only`` gives, with the three checks passing::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        17 of 17 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 225 s

=========== ======================================= =======================================
check       ``bench_3``                             this run
=========== ======================================= =======================================
design      pass, 12 runs (at most 12)              pass, 12 runs (at most 12)
bench       pass, 12 runs                           pass, 12 runs
coverage    lines 796 of 798, branches 302 of 305   lines 796 of 798, branches 302 of 305
=========== ======================================= =======================================

The points not reached are the same as before. The bench check of the
unchanged bench took 123 s earlier the same day at a load average near 1,
and most of either figure is the build.

Sign-off checks with the new bench
----------------------------------

After these steps were in, the sign-off's function checks ran on the final
database of ``release_2`` (byte-equal to that of ``route_7``), four jobs::

    signoff run signoff/markhor_hpe.toml --only design,bench,coverage,mutants,gatesim \
        -D work=<release_2 build> -j 4 --out <scratch folder>

    PASS  design       14 of 14 items passed, 15 s
    PASS  bench        17 of 17 items passed, 333 s
    PASS  coverage     3 of 3 items passed, 337 s
    PASS  gatesim      24 of 24 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 667 s
            note: survivor 6 (all): rtl/generator.sv:188: bit 0 of a constant inverted in 'if (rst_qtr) begin', in the logic of u_generator.svc_wen
            note: survivor 14 (all): rtl/clock_gate.sv:9: u_recirc_merge.u_buffer.g_entry[0].u_gate.clk inverted at pin CLK of u_recirc_merge.u_buffer.g_entry[13].u_gate.u_icg

The gate-level runs passed on the synthesized and the final netlist from four
initial states each, the new steps included. Mutants stay at 28 of 30 (93.3%)
and 20 of 20 for the control logic, with the same survivors 6 and 14.

Not checked
-----------

- On the frozen RTL the cut write took effect at every offset, so the branch
  of the new step for a write without effect was exercised only by r1, where
  the count was wrong.
- At offset -1 the request rises one clk_reg cycle after ``rst_reg_n`` falls
  and is still carried out. The interface says that requests are ignored
  during ``rst_reg_n`` but gives no time for the reset to act at the port, so
  the step accepts either outcome there.
- The interface gives no shortest ``rst_reg_n`` pulse. In a scratch copy of
  the bench, a profile write raised at the rise of a ``rst_reg_n`` pulse one
  clk_reg cycle long was answered once without ``reg_error``, and
  TABLE_COMMANDS went up by 2. With the pulse two or three cycles long, or
  the request one cycle later, it went up by 1. No run applies a pulse shorter
  than four cycles. The interface now requires at least two clk_reg cycles
  and names the double run of a one-cycle pulse.
- ``ig_ready`` while ``cal_peer_up`` is low after ``rst_n`` is still not
  checked, because the interface lets it rise or stay low.
