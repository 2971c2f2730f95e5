Release run of 1b791f7
======================

This run is ``make signoff``, ``make views VIEWS_RUN=release_1`` and
``make views-faults VIEWS_RUN=release_1`` in one command, from a clean clone
of commit ``1b791f7`` into a new build folder, eight threads, with an empty
home folder. ``1b791f7`` builds from the same files as ``f0a554a``, the
commit of ``route_7``. It adds documents, run records and the views' fault
test. An earlier release run of ``9692a92`` lost its machine before its record
was written, and none of its results are kept.

``make signoff`` ran from 12:31 to 14:41 (2 h 09 min). A second build of a
later commit ran beside it from 13:47 (``release_2.rst``), so the time says
little about the flow alone. Views and their check took 3 minutes, and the
fault test, which builds the views again, 9 minutes.

Result
------

::

    SIGNOFF PASS markhor_hpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS clock report
    PASS scan shift: 8 chains of 850 to 851 flops (6807 in all, 3 lockup latches) shift 1151 cycles with the report's length and polarity
    PASS SLVT share: 5795 of 47927 cells SLVT (12.1%, limit 25%); LVT 12768 (26.6%), RVT 29364 (61.3%); left out: 72297 physical-only cells, 13 macros
    PASS macro power: 13 memories at their budgets, all figures estimates
    signoff: 0 steps failed
    PASS views
    check_views_faults: 26 passed, 0 failed

The final database has the SHA-1 ``aba9abef38ba2f29e48415aa91acc887f4312698``,
the same as that of ``route_7``, so the flow repeated exactly. Every figure
below that was read on ``route_7`` (``route_7.rst`` and ``signoff_7``) is
the same here. The output slacks at TT and FF were not read from that run's
report.

=============================================== ======================= =======================
figure                                          ``route_7``             ``release_1``
=============================================== ======================= =======================
setup at SS, func, registers and outputs        +2.2 ps                 +2.2 ps
setup at TT and FF, func, ``ig_ready``          not read                +46.6 / +67.3 ps
hold, func, SS / TT / FF                        +17.5 / +9.5 / +3.5 ps  +17.5 / +9.5 / +3.5 ps
hold, shift, SS / TT / FF                       +11.7 / +9.5 / +3.5 ps  +11.7 / +9.5 / +3.5 ps
worst slew                                      0.298 ns                0.298 ns
clock slew at TT                                40.9 ps                 40.9 ps
clk_core / clk_half / clk_qtr insertion at SS   334.6 / 336.8 / 351.2   334.6 / 336.8 / 351.2
skew at SS, clk_core / clk_half / clk_qtr       49.3 / 11.7 / 56.6 ps   49.3 / 11.7 / 56.6 ps
crossing skew at SS, half / qtr                 25.9 / 55.8 ps          25.9 / 55.8 ps
IR drop, VDD / VSS                              1.51% / 1.84%           1.51% / 1.84%
power at TT, workload run                       41.81 mW                41.81 mW
cells, buffers and ties aside                   36,044                  36,044
cell area / wire length                         6,380.1 um2 / 386,116   6,380.1 um2 / 386,116
coverage, lines / branches                      99.7% / 99.0%           99.7% / 99.0%
mutants caught, all / control                   28 of 30 / 20 of 20     28 of 30 / 20 of 20
gate-level bench runs                           24 of 24                24 of 24
=============================================== ======================= =======================

Views
-----

Every view has the checksum listed in ``views_2.rst`` except the GDS and the
three SPEF copies. The GDS differs in its date records (see ``views_2.rst``),
and the SPEF in its ``*DATE`` line. The view check read the same figures as
on ``route_7``, among them::

    func SDC at SS: worst setup 2.217 ps, committed SDC in the flow 2.217 ps
    func SDC at SS: worst hold 17.451 ps, committed SDC in the flow 17.451 ps
    shift SDC at SS: worst setup 706.654 ps, committed SDC in the flow 706.654 ps
    shift SDC at SS: worst hold 11.653 ps, committed SDC in the flow 11.653 ps
    cal_ clock-to-output at the smallest load: SS 379.1 to 581.0 ps, TT 285.3 to 424.0 ps, FF 233.0 to 339.7 ps

Against the README
------------------

The README gave +289.2 and +367.5 ps as the setup slack at TT and FF. Those
are the register paths alone. The sign-off's figure for each corner also
takes the outputs, and there ``ig_ready`` binds at +46.6 and +67.3 ps. The
README row now gives both. Every other figure of the README's targets table
matched this run.

Release bars
------------

The sign-off was then run on this database from the project's checkout at
``c0c0bcf``, with the release bars and six threads (15:01 to 15:20)::

    signoff run signoff/markhor_hpe.toml --release -D work=<release_1 build> -j 6

Its bench is that of ``c0c0bcf``, with the reset steps of ``bench_3.rst``,
so its ``bench`` and ``gatesim`` checks ran those steps on the RTL and on the
synthesized and final netlists (24 of 24 from four initial states each), and
its ``mutants`` check ran them for every mutant (28 of 30 caught, the same
two survivors). The locked limits matched the project's copy, and the
figures matched ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 913 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS markhor_hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

The bench of ``1b791f7`` lacks the reset steps of ``bench_3.rst``, so
``make signoff`` of this run did not apply them. The release-bar run above
did, on the same database.
