Recirculation buffer and reset values in the testbench
======================================================

The mutants check of ``signoff_5`` left four survivors: bit 23 of
recirculation entry 12 inverted (survivor 12), the clock of entry 13's gate
inverted (14), and the reset values of ``u_generator.svc_wen`` (6) and
``u_hop_pipeline.scrub_c3`` (108). Coverage had also never reached the
pointer wrap of the recirculation buffer (``recirc_buffer.sv`` lines 27 and
30). This record covers a new run, ``recirc``, a stronger engine-reset step in
the ``scrub`` run, and the bench runs with each survivor put back by hand.

Cause
-----

The merge gives a return the slot ahead of a table command and a new
descriptor, and the generators take no pipeline slot at all. A return
therefore finds the buffer empty and goes straight to C1, unless a forced
scrub takes its slot. Only then is it pushed, and the buffer keeps that one
entry for as long as the returns go on without a gap. No run had 65,535
cycles of unbroken returns, so no entry was ever read and the pointers never
wrapped.

The buffer cannot be filled to its 16 entries by a calendar that keeps to its
credits. It gains an entry only in a forced-scrub cycle, at most once in
65,536 cycles, and loses one in every cycle without a return. The grant logic
(``recirc_merge.sv``, recirculation credits) keeps outstanding credits, the
credit being granted and the occupancy at 16 or less, and each credit stays
in that sum for at least two cycles: its grant cycle and the cycle in which
its return sits in the east input register. Holding k entries needs a return
in every cycle, so k + 2 must stay below 16. The buffer never holds more than
14 entries, or 13 with the testbench's calendar, which uses a credit one cycle
after it sees it, and getting there takes 13 forced scrubs, about 900,000
cycles. This was worked out from the RTL and not simulated. A push into a
full buffer, which is the only case in which survivor 14 differs at a port,
needs a return without a credit.

Changes to the testbench
------------------------

``recirc`` (new). After the usual start, the run writes profiles for 12 hops,
paths for 16 flows (8 valid, 8 invalid, chosen so that every flow bit takes
both values) and the generator sources of the ``workload`` run, and turns the
generators on. The calendar then returns 70,200 descriptors, one a cycle,
with random lengths, hop indices, reserved and buffer bits. The forced scrub
comes with return 65,536, and the remaining 4,665 returns pass through the
ring, about 290 per entry. The last 4,200 have invalid paths and a time that
steps by 2^19 to 2^21 ticks, once round the 2^32 wrap, so that every time bit
of every entry takes both values and shows unchanged at the output. Besides
the scoreboard, which compares every output with the model, the run checks:

- every return leaves after 8 or 9 cycles, and at least 4,200 after 9;
- CREDITS shows an occupancy of 1 before the forced scrub and 2 after it;
- FORCED_SCRUBS reads 0 after 30,000 returns, 1 after 65,800 and 1 at the end;
- a state read issued during the stream is carried out only after the last
  return, and returns the model's state;
- RECIRC_FULL reads 0, and the exact counters and the idle CREDITS value
  agree with the scoreboard at the end.

``scrub``. With ``scrub_c3`` at 1 in reset, the first cycle after the reset
carries a scrub into C4, with the arrival time 0 that the idle slots of the
reset leave in the pipeline and the last word that ``u_state_ram0`` read
before the reset. If that word is valid and lies 2^30 to 2^31 ticks behind
time 0, the scrub clears it and SCRUB_CLEARS counts one (its write never
reaches the memory, whose write port the state clear holds then). The engine reset at the 186 ms time base now
cuts a stream of returns in which every sixth visits hop 40, so that the last
word read is such a state, and SCRUB_CLEARS must read 0 after
initialization. The visits are six slots apart because the register-file
model returns all ones for a read on the edge that writes the same word, and
that word would not look old. A return also waits at the calendar through the
reset, so that it leaves at the first recirculation credit with a latency of
8 cycles.

Run count. The sign-off's design check allows twelve runs ("12 runs (at most
12)"), so ``paths`` and ``drops`` now share one run, ``+test=paths,drops``,
which runs the two case files one after the other. ``start_engine`` pulses
``rst_n`` alone for every scenario after the first of a chained run.

What was run
------------

The bench was built with the sign-off's Verilator 5.046 command line, as its
``bench`` check logs it (``--cc --main --exe --timing``, ``--x-initial unique
--x-assign unique`` and the sign-off's cell models), and compiled with
``OPT_FAST=-O1 OPT_GLOBAL=-O1``, with the bench's long coroutines in the slow
class as in the sign-off's own build. Each run was started from the project
root with ``+verilator+seed+1 +test=NAME +period_ns=1.06666``. The RTL is the
frozen one (``5c08d00``).

================ ====== =============== ==========
run              result clk_core cycles wall time
================ ====== =============== ==========
workload         pass   34,638          0.49 s
latency          pass   13,962          0.16 s
paths,drops      pass   26,289          0.38 s
backtoback       pass   10,810          0.14 s
wrap             pass   12,930          0.20 s
service          pass   146,533         1.81 s
registers        pass   82,124          0.98 s
scrub            pass   95,782          1.40 s
resets           pass   31,673          0.42 s
peer             pass   28,934          0.31 s
burst            pass   14,506          0.14 s
recirc           pass   92,105          1.41 s
================ ====== =============== ==========

The twelve runs take 7.8 s together. ``paths`` and ``drops`` also pass alone
(13,625 and 12,780 cycles). The ``recirc`` log reads::

    recirc: 65535 returns left after 8 cycles and 4665 after 9 (through the buffer)
    recirc: 70200 outputs checked in 92105 clk_core cycles
    BENCH PASS

Survivors put back by hand
--------------------------

Each survivor was written into a scratch copy of ``rtl/``, and the bench was
built on it in the same way and run in all twelve runs.

======== ============================================ ============ =====================================
survivor change in the copy                           failing runs first message
======== ============================================ ============ =====================================
12       ``entries[12]`` reads ``value`` with bit 23  recirc       descriptor on cal_tx that is not the
         inverted                                                  next new one or the next return
                                                                   (cycle 84,191, buffer
                                                                   ``e18ca53c86aded06``)
108      ``scrub_c3 <= 1'b1`` under ``rst_core``      scrub        SCRUB_CLEARS is 1 after rst_n,
                                                                   expected 0
14       entry 13's ``clock_gate`` clocked by         none
         ``~clk_core_g``
6        ``svc_wen <= 1'b1`` under ``rst_qtr``        none
======== ============================================ ============ =====================================

The other new checks were seen to fail on three more scratch copies. These
runs add ``+verilator+error+limit+30``, so that a run reports every check that
fails instead of stopping at the first ``$error``.

- Copy A: the merge reports the occupancy without the east input register,
  counts RECIRC_FULL at two returns, gives a table command the slot ahead of
  a return, and drops returns while fewer than five transmit credits are
  held. ``recirc`` fails with::

      CREDITS shows an occupancy of 0 before the forced scrub, expected 1
      CREDITS shows an occupancy of 1 after the forced scrub, expected 2
      a state read was carried out after 66135 of 70200 returns
      4148 returns left after 10 cycles
      only 517 returns passed through the buffer
      RECIRC_FULL is 519, expected 0

  and ``scrub`` with "the return at the first credit after rst_n did not
  leave".
- Copy B: the scrub is forced after 32,767 cycles, and state reads return
  the word with bit 0 inverted. ``recirc`` fails with::

      FORCED_SCRUBS is 2 after 65,800 cycles of returns, expected 1
      CREDITS shows an occupancy of 3 after the forced scrub, expected 2
      state of hop 80 read after the stream is 800029cd800fc8bb, expected 800029cd800fc8ba
      4666 returns left after 10 cycles
      FORCED_SCRUBS is 2 after the stream, expected 1

- Copy C: the scrub is forced after 16,383 cycles, so the buffer grows to
  four entries. ``recirc`` fails with::

      CREDITS shows an occupancy of 2 before the forced scrub, expected 1
      FORCED_SCRUBS is 1 after 30,000 cycles of returns, expected 0
      FORCED_SCRUBS is 4 after 65,800 cycles of returns, expected 1
      CREDITS shows an occupancy of 5 after the forced scrub, expected 2
      16383 returns left after 10 cycles
      16383 returns left after 11 cycles
      4668 returns left after 12 cycles
      FORCED_SCRUBS is 4 after the stream, expected 1

The chained form of ``+test`` was tried with ``bogus``, ``paths,bogus`` and
``paths,`` on the unmodified RTL, and each run fails with "unknown test".

Survivor 6
~~~~~~~~~~

With a reset value of 1, ``svc_wen`` writes ``u_service_ram`` on every clk_qtr
edge while ``rst_qtr`` is high, with the held ``svc_waddr`` and ``svc_wdata``
(their gate is closed in reset). We read ``generator.sv`` (the clear and the
service-table write registers), ``clock_reset.sv`` (the domain resets),
``hop_pipeline.sv`` (``service_ren_c2`` and ``bypass_hit``), ``recirc_merge.sv``
(``init_done`` and the slot choice), ``register_port.sv`` (``decode_error``)
and the register-file model, and find that no port can see the stray write:

- ``rst_core`` and ``rst_qtr`` fall on the same clk_core edge, and at the
  first clk_qtr edge after it ``svc_wen`` takes ``service_load``, which is 1
  in the first clear cycle. From then on the two designs agree.
- The clear writes all 128 service words (``clear_count`` 0 to 127) before
  ``lanes_clear_done``, and ``init_done`` waits for it.
- The table is read only by visits and service read commands, which the merge
  issues only with ``init_done``, and the register port answers a request
  that needs the engine with ``reg_error`` until then.
- The bypass needs ``service_ren_c2``, which ``rst_core`` holds at 0 from the
  edge after the core reset rises, at least four clk_core edges before the
  first stray write. For the same reason no read meets a stray write in one
  phase, so the model's clash flag is not set either.

Survivor 14
~~~~~~~~~~~

With its clock inverted, entry 13 takes ``rx_desc_c0`` at the falling edge of
the cycle in which it is written, with the enable latched in the same cycle,
instead of at the rising edge that ends it. Data and enable come from
clk_core registers, so the entry holds the same word half a cycle early. The
head is read only while the buffer is not empty, and it is entry 13 in the
cycle of its own write only if both pointers are 13 with 16 entries, that is,
on a push into a full buffer. As shown above, that needs a return without a
credit, which the interface forbids, so no bench that keeps to the interface
can catch this survivor.

Sign-off run
------------

The sign-off's own checks were then run on the checkout::

    signoff run signoff/markhor_hpe.toml --only design,bench,coverage,mutants -j 4 \
        -D work=<scratch build>

It took 34 minutes and ended SIGNOFF PARTIAL, as ``--only`` gives, with all
four checks passing:

=========== ======================================= =======================================
check       ``signoff_5``                           this run
=========== ======================================= =======================================
design      pass, 12 runs                           pass, 12 runs (at most 12)
bench       pass, 12 runs                           pass, 12 runs
coverage    lines 796 of 798, branches 300 of 305   lines 796 of 798, branches 302 of 305
mutants     all 27 of 30, control 19 of 20          all 28 of 30, control 20 of 20
=========== ======================================= =======================================

Its mutants check catches survivor 12 in ``recirc`` and survivor 108 in
``scrub``, with the same messages as the runs above. Survivors 6 and 14 stay.
The pointer wrap of the recirculation buffer is now covered, and the points
not reached are the two idle branches of the register port's clk_reg half and
its default case. The bench file that the sign-off read differs from the one
in the checkout only in the wording of one comment in the ``scrub`` run.

Open
----

- Survivors 6 and 14 stay, with the arguments above.
- RECIRC_FULL cannot count while the calendar keeps to its credits. The
  specification's sentence that the depth "sets how long a burst of returns it
  absorbs" does not describe the RTL, in which only forced scrubs put returns
  in the buffer.
- No run covers ``rst_n`` and ``rst_reg_n`` together in mid-traffic, ``rst_n``
  while ``cal_peer_up`` is low, or ``rst_reg_n`` while a table command waits
  for its slot (listed in *MARKHOR-HPE interface*, Resets at the ports).
- ``recirc`` and the changed ``scrub`` run were not run at gate level, since
  gatesim was not part of this sign-off run.
