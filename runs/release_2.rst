Release run of c0c0bcf
======================

Release 1.0 rests on this run. It is ``make signoff``, ``make views
VIEWS_RUN=release_2`` and ``make views-faults VIEWS_RUN=release_2`` in one
command, from a clean clone of commit ``c0c0bcf`` into a new build folder,
eight threads, with an empty home folder. ``c0c0bcf`` adds the bench's reset
steps (``bench_3.rst``) to ``1b791f7``, and no file that the flow reads
changed. ``make signoff`` ran from 13:47 to 16:09 (2 h 22 min), with the
build of ``release_1.rst`` beside it until 14:53, a release-bar sign-off from
15:01 to 15:20 and a CI run from 15:21 to 15:50.

Result
------

::

    SIGNOFF PASS markhor_hpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  gatesim      24 of 24 items passed, 728 s
    PASS  mutants      2 of 2 items passed, 810 s
    signoff: 0 steps failed
    PASS views
    check_views_faults: 26 passed, 0 failed

The final database has the SHA-1 ``aba9abef38ba2f29e48415aa91acc887f4312698``,
the same as that of ``route_7`` and ``release_1``. We compared every item of
the sign-off's report with that of ``release_1``, text and figures. They
differ in one item alone, the share of a run for which the bench holds
``rst_n`` low (at most 1.72% of a run, against 1.39%), which the new reset
steps raise, and in one figure, the bench's RTL simulation time (1.74 s,
against 1.50 s). The clock report, scan shift, SLVT share, reset and memory power
steps printed the same lines as in ``release_1``. The figures are therefore
those of ``release_1.rst``, and those of the README's targets table.

The sign-off's ``bench``, ``gatesim`` and ``mutants`` checks ran the new reset
steps on the RTL, on the synthesized and the final netlist from four initial
states each, and for every mutant. The survivors are 6 and 14, as before.

Views
-----

``make views`` took 4 minutes and ``make views-faults``, which builds the
views again before its 26 broken copies, 9 minutes. Each view has the same
size and SHA-256 as in ``release_1`` except the GDS, whose date records
differ, and the three SPEF copies, which differ in their ``*DATE`` line alone
(compared with that line left out). The check read::

    database: 629 signal ports, 120237 instances (72297 fill, tap and decap), 48833 routed signal nets
    GDS: markhor_hpe 197.640 by 154.440 um
    netlists: 47940 instances without physical cells, 120237 with them
    func SDC at SS: worst setup 2.217 ps, committed SDC in the flow 2.217 ps
    func SDC at SS: worst hold 17.451 ps, committed SDC in the flow 17.451 ps
    shift SDC at SS: worst setup 706.654 ps, committed SDC in the flow 706.654 ps
    shift SDC at SS: worst hold 11.653 ps, committed SDC in the flow 11.653 ps
    west order: 260 ig_ pins
    east order: 262 cal_ pins
    PASS views

Its note that the models carry no arcs on ``ig_desc``, ``ig_valid`` and the
scan ports stands as in the integration notes (section Hand-off views).

Not checked
-----------

The sign-off ran with the lock check not applicable, since the locked limits
are not at hand in a checkout of its own. The release-bar run of
``release_1.rst``, on the same database from the project's checkout, passed
that check and the comparison with ``signoff.csv``.
