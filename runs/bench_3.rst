Resets at the ports: the three missing cases
============================================

*MARKHOR-HPE interface*, section Resets at the ports, listed three reset
cases that no testbench run applied: ``rst_n`` and ``rst_reg_n`` together in
mid-traffic, ``rst_n`` while ``cal_peer_up`` is low, and ``rst_reg_n`` while a
table command waits for its slot. This record covers the steps added to the
``resets`` and ``peer`` runs for them. No plusarg was added or changed, so the
bench still has twelve runs, and the RTL is unchanged.

Changes to the testbench
------------------------

The expected outcomes come from *MARKHOR-HPE interface* (Resets at the
ports, Calendar reset, South: register port, Table commands) and from
*MARKHOR-HPE hop engine specification* (Reset). A command is held waiting
for its slot by a stream of returns of the invalid flow 8 at one a cycle,
because a table command gets a slot only in a cycle that no return takes. The request is raised by hand and held for
4 clk_reg cycles before the reset, so that the core half has taken it, and
``reg_ack`` must still be 0 then.

``resets``, ``rst_reg_n`` alone (new step after the existing checks). A
profile write of hop 503 waits behind 700 returns when ``rst_reg_n`` is
pulsed for 4 clk_reg cycles. A read of DATA0 is raised in the first clk_reg
cycle after the rise. The step checks that:

- the read is answered only after the last return of the stream, since the
  port takes no request until the core half has finished the old write;
- the read gives its own answer (the DATA0 word, which the core half keeps
  across ``rst_reg_n``) without ``reg_error``, not the old write's 0;
- profile 503 then holds the written word, and TABLE_COMMANDS counts the
  write, so the command was carried out although its answer was discarded;
- no return stalled for lack of credit, so the write never had a free slot.

``resets``, both resets together (two new steps). West pairs are presented
at 70%, the calendar returns, and a profile command waits behind 400 returns
when ``rst_n`` and ``rst_reg_n`` fall in the same instant.

- ``rst_reg_n`` released first, with a profile write of hop 501 cut. A CONTROL
  read in the first clk_reg cycle after the rise must be answered with
  ``reg_error``, STATUS must read 0 and ID its value. ``rst_n`` then rises.
- ``rst_n`` released first, with a profile read of hop 502 cut. The link comes
  up and traffic runs under ``rst_reg_n`` for 200 cycles, and a SEED read in
  the first clk_reg cycle after its rise must give 0x5EED0001.

After either order, the step checks the usual ``rst_n`` behaviour
(``cal_link_up``, ``ig_ready``, ``cal_tx_valid`` and ``cal_rx_credit`` at 0
within 4 cycles, 16 recirculation credits after initialization), that
DATA0 to DATA3 and CONTROL read 0 and SEED its reset value, and the profile
entry. After the cut write it must hold the old or the new word, because the
interface leaves it open whether the write took effect. After the cut read
it must hold the old word. Traffic then drains through the scoreboard, and
the second order ends with the exact counters.

``peer``, ``rst_n`` while ``cal_peer_up`` is low (two new steps at the end).
Traffic runs, ``cal_peer_up`` falls, and ``rst_n`` is pulsed 30 cycles later.

- ``rst_n`` released first. ``cal_link_up`` must rise with the calendar still
  down, STATUS must show initialization done and SEED its reset value, and no
  recirculation credit or descriptor may appear (the existing monitors). At
  the rise of ``cal_peer_up`` the engine must grant exactly 16 credits, and
  CREDITS must read no transmit credits, nothing in flight and 16 credits
  outstanding. The calendar then returns its 64 transmit credits.
- ``cal_peer_up`` raised while ``rst_n`` is low. ``cal_link_up`` must rise and
  16 credits must be granted after it.

In both, pairs are presented throughout. Those taken while the calendar was
down must leave once credits come, every output is compared with the model
(whose states, generator and counters restart with ``rst_n``), and the
traffic must drain. The first order ends with the exact counters (with
PEER_DISCARDS at 0) and both with the idle CREDITS value.

What was run
------------

The bench was built with the sign-off's Verilator 5.046 command line, as
its ``bench`` check logs it, but compiled at ``-O0``, because the machine was
loaded and the ``-O1`` compile of the bench's long process took 38 minutes.
Each run was started from the project root with ``+verilator+seed+1
+test=NAME +period_ns=1.06666`` on the frozen RTL.

=========== ====== ======================== ========================
run         result clk_core cycles, before  clk_core cycles, after
=========== ====== ======================== ========================
resets      pass   31,673                   45,857
peer        pass   28,934                   36,608
=========== ====== ======================== ========================

The steps add 14,184 cycles to ``resets`` (three cases) and 7,674 to
``peer`` (two orders). Most of it is register traffic, about 110 clk_core
cycles per access, and the two initializations after ``rst_n``. The logs
read::

    resets: the profile write cut by both resets had no effect
    resets: cal_link_up rose 322 clk_scan cycles after rst_n in test mode
    resets: 11645 outputs checked in 45857 clk_core cycles
    BENCH PASS

    peer: 7 discarded (0 returns in the engine)
    peer: 3490 outputs checked in 36608 clk_core cycles
    BENCH PASS

Faults put in by hand
---------------------

Each change below was made in a scratch copy of ``rtl/``, and the ``resets``
and ``peer`` runs were built on it in the same way and run with
``+verilator+error+limit+30``, so that every failing check reports.

===== ============================================ ======= ==============================================
copy  change                                       failing messages of the new checks
                                                   runs
===== ============================================ ======= ==============================================
m1    after ``rst_reg_n`` the clk_reg half skips   resets  the first read after rst_reg_n gave 00000000
      its drain and forwards a request while the           with reg_error 0, expected its own answer
      core half is busy                                    12a04be1
m2    the core half drops a waiting table command  resets  the first request after rst_reg_n was answered
      when the request falls                               while the old profile write still waited for
                                                           its slot; table 1 entry 503 read f848d6af...,
                                                           expected 07b72950...; TABLE_COMMANDS is 6
                                                           after the profile write cut by rst_reg_n, the
                                                           scoreboard counted 7
m3    the staging registers are not cleared by     resets  read of 0x0020 gave 76e7f187, expected
      ``rst_n``                                            00000000 (and DATA1 to DATA3, in both orders)
m5    after ``rst_reg_n`` the port also waits for  resets  no reg_ack for the read of 0x0008; a CONTROL
      initialization done                                  read after rst_reg_n rose, with rst_n still
                                                           low, was answered without reg_error
m6    ``cmd_valid`` is not cleared by ``rst_n``    resets  profile 501 after a write cut by both resets
                                                           is 000000043102f600..., expected 595b7745...
                                                           or a6a488ba...; COUNTER12 is 1143, the
                                                           scoreboard counted 1
m4    ``cal_link_up`` (the initialization flag)    peer    cal_link_up did not rise after rst_n; STATUS
      is ANDed with ``cal_peer_up`` in every cycle         did not show initialization done
m4b   the first rise of ``cal_link_up`` after      peer    cal_link_up did not rise after rst_n; STATUS
      ``rst_n`` waits for ``cal_peer_up``, and             did not show initialization done; 20
      the flag then holds                                  recirculation credits granted after
                                                           cal_peer_up rose behind rst_n, expected 16;
                                                           CREDITS is 0f010812, expected 10000017
===== ============================================ ======= ==============================================

The other run passed on every copy. In m1 the existing ``rst_reg_n`` step
fails first, with the same message and 5eed0001 as the expected answer, and
in m4 the existing calendar reset fails first, with "cal_link_up fell
without a reset". m2, m3, m5, m6 and m4b are caught by the new steps alone.
m2 is caught only because the write is checked after the reset, and m5 only
by the order that releases ``rst_reg_n`` first. The run with ``cal_peer_up``
raised while ``rst_n`` is low was not seen failing on any copy, and the
grant count at the rise of ``cal_peer_up`` failed only as a consequence of
m4b.

Sign-off run
------------

The sign-off's own checks were then run on the checkout::

    signoff run signoff/markhor_hpe.toml --only design,bench,coverage -j 4 \
        --out <scratch folder> -D work=<scratch build>

It ended SIGNOFF PARTIAL, as ``--only`` gives, with the three checks passing::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        17 of 17 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 196 s

=========== ======================================= =======================================
check       ``bench_2``                             this run
=========== ======================================= =======================================
design      pass, 12 runs (at most 12)              pass, 12 runs (at most 12)
bench       pass, 12 runs                           pass, 12 runs
coverage    lines 796 of 798, branches 302 of 305   lines 796 of 798, branches 302 of 305
=========== ======================================= =======================================

The points not reached are the same as before: the two idle branches of the
register port's clk_reg half and its default case. The bench check took
195 s against 75 s for the unchanged bench earlier the same day, with the
fault builds running beside it, so the two times are not comparable. The
simulator's own figure for the ``resets`` run is 0.113 s against 0.078 s.

Not checked
-----------

- Mutants and gate-level runs were not part of this sign-off run.
- The old or new word after a profile write cut by ``rst_n`` is accepted
  either way, as the interface leaves it open. In this run the write had no
  effect.
- ``ig_ready`` while ``cal_peer_up`` is low after ``rst_n`` is not checked,
  because the interface lets it rise or stay low.
- A command that ``rst_reg_n`` meets before the core half has taken it is
  not applied. Its fate is not given in the interface.
- The ``cal_peer_up`` rise during initialization (after ``rst_n`` rises and
  before ``cal_link_up``) is not applied.
