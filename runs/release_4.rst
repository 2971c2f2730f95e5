Release run of 96d92e0
======================

Release 1.2 rests on this run. It is ``make signoff`` and ``make views-faults
VIEWS_RUN=release_4`` (which builds the views and runs their check first) in
one command, from a clean clone of commit ``96d92e0`` into a new build folder,
eight threads, with an empty home folder. ``make signoff`` ran from 09:46 to
13:15 (3 h 28 min): the flow to the released database, its sign-off and
project steps, then ECO 1 (``make eco``) with its own sign-off and steps.
A routing experiment with four threads (``eco_1.rst``, Holding the other
nets, the fourth way) and a CI run shared the machine for part of that time.
The views, their check and the fault test took 23 min after it.

Result
------

::

    SIGNOFF PASS markhor_hpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS markhor_hpe_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: 0 steps failed
    PASS views
    check_views_faults: 32 passed, 0 failed

``lock`` has nothing to judge in a clone of its own, where the locked limits
are not at hand. ``record`` passed in both, so every figure of the two
sign-off reports equals its row in ``runs/signoff.csv``.

Databases
---------

The released database ``base/6_final.odb`` has the SHA-1
``aba9abef38ba2f29e48415aa91acc887f4312698``, the same as ``route_7`` and
``release_1`` to ``release_3``. The ECO database ``eco1/6_final.odb`` has the
SHA-1 ``09002ac360b387177cf9b592b1471bd38de5cbd2``, the same as that of the
session build of ``eco_1.rst``, which made the ECO stage by stage. ``make eco``
therefore ran in one go here for the first time and gave the same result.
Its routing read 18,543, 2,789, 2,226, 166, 22 and 0 markers, as in
``eco_1``.

ECO figures
-----------

From the ECO's log and the sign-off's ``frozen`` and ``goals`` checks::

    markhor eco1: 0 changed register and scan inputs under 5 ps of hold at FF
    markhor eco1: 0 markers after detailed routing
    markhor eco1: cells added 181 (181 from the new netlist, 0 delay cells)
    markhor eco1: cells removed 142, filler cells given up 173, filler cells added 318
    markhor eco1: cells resized 0, moved 0
    markhor eco1: nets rerouted 48886 (309 with new or changed pins)

The sign-off counts 24,021 nets whose wires differ from the start
(``nets_rerouted``). Every other figure of the README's Release 1.2 table was
read again in this run and is equal: setup +2.044 / +47.489 / +68.164 ps
and functional hold +15.622 / +9.433 / +3.566 ps at SS / TT / FF, shift hold
+7.767 / +5.065 / +3.316 ps, IR drop 1.83% on VSS, power 41.63 mW at TT.

Project steps on the ECO database::

    slow  clk_core           5716 sinks  insertion 334.9    <= 350  skew 49.7  <= 80
    slow  clk_half           764 sinks   insertion 337.2    <= 420  skew 12.6  <= 80
    slow  clk_qtr            294 sinks   insertion 351.2    <= 420  skew 56.0  <= 80
    slow  clk_core/clk_half  144 paths   (3 not at flops)           skew 27.1  <= 80
    slow  clk_core/clk_qtr   776 paths   (11 not at flops)          skew 55.2  <= 80
    fast  clk_core           5716 sinks  insertion 214.5    <= 350  skew 38.3  <= 80
    PASS clock report
    PASS scan shift: 8 chains of 850 to 853 flops (6809 in all, 3 lockup latches) shift 1153 cycles with the report's length and polarity
    PASS SLVT share: 5807 of 47966 cells SLVT (12.1%, limit 25%); LVT 12769 (26.6%), RVT 29390 (61.3%); left out: 72442 physical-only cells, 13 macros
    PASS real run: PASS macro power: 13 memories at their budgets, all figures estimates

The four-state reset run on the ECO netlist and the memory power fault test
(4 cases) passed as well.

Views
-----

The views come from the ECO database. Since ``ae4dd5a`` each mode's SDC is
written at each corner. The check's figures::

    database: 629 signal ports, 120421 instances (72442 fill, tap and decap), 48872 routed signal nets
    slow model: 1932 clk_core arc figures equal the measured paths (910 on clk_core, 1022 on clk_half)
    cal_ clock-to-output at the smallest load: SS 374.3 to 576.7 ps, TT 282.6 to 420.7 ps, FF 230.8 to 336.0 ps
    markhor_hpe_func_slow.sdc at SS: worst setup 2.044 ps, committed SDC in the flow 2.044 ps
    markhor_hpe_func_slow.sdc at SS: worst hold 15.622 ps, committed SDC in the flow 15.622 ps
    markhor_hpe_shift_slow.sdc at SS: worst hold 7.767 ps, committed SDC in the flow 7.767 ps
    markhor_hpe_func_typical.sdc at TT: worst setup 47.489 ps, committed SDC in the flow 47.489 ps
    markhor_hpe_shift_typical.sdc at TT: worst hold 5.065 ps, committed SDC in the flow 5.065 ps
    markhor_hpe_func_fast.sdc at FF: worst setup 68.164 ps, committed SDC in the flow 68.164 ps
    markhor_hpe_func_fast.sdc at FF: worst hold 3.566 ps, committed SDC in the flow 3.566 ps
    markhor_hpe_shift_fast.sdc at FF: worst hold 3.316 ps, committed SDC in the flow 3.316 ps
    PASS views

All twelve worst slacks of the hand-off SDCs equal the committed SDC's, and
each equals the sign-off's figure for its mode and corner. The new fault case
hands the SS shift SDC off for TT and fails as it should::

    PASS SS budgets handed off for TT: exit 1, FAIL markhor_hpe_shift_typical.sdc: worst hold slack 8.611 ps at TT, the committed SDC gives 5.065 ps (more than 0.5 ps apart)

Release bars
------------

After the run, the ECO was judged on this database from the project's
checkout at ``232219b``, with the release bars and eight threads, from 14:41
to 14:57::

    signoff run signoff/markhor_hpe_eco1.toml --release -D work=<release_4 build> -j 8
    SIGNOFF PASS markhor_hpe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` passed there, since the checkout has the locked limits at hand. The
released design was not judged again with the release bars in this run. Its
database is the one that passed them for Release 1.1 (``release_3.rst``).

Not checked
-----------

- The first start of this run, on ``ae4dd5a``, was stopped after 20 minutes,
  because the views' fault test of that commit could not set up its
  sourced-helper case (31 passed, 1 failed on the session's ECO views). The
  run above is on ``96d92e0``, which mends the case and nothing else.
- The changed nets were not routed alone (``eco_1.rst``, Holding the other
  nets; ``signoff/pending``).
