Release run of 6463aa8
======================

Release 1.1 rests on this run. It is ``make signoff``, ``make views
VIEWS_RUN=release_3`` and ``make views-faults VIEWS_RUN=release_3`` in one
command, from a clean clone of commit ``6463aa8`` into a new build folder,
eight threads, with an empty home folder. ``6463aa8`` changes the views'
scripts and their check (``views_3.rst``) on top of the Release 1.0 commit
``c0c0bcf``, and no file that the flow reads. ``make signoff`` ran from 18:06
to 20:19 (2 h 13 min), with bench simulations and a CI run beside it for
part of the time. The views and their check took 7 min, and the fault test,
which builds the views again, about 21 min after that build, since every case
reads the SDCs at three corners.

Result
------

::

    SIGNOFF PASS markhor_hpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  gatesim      24 of 24 items passed, 724 s
    PASS  mutants      2 of 2 items passed, 807 s
    signoff: 0 steps failed
    PASS views
    check_views_faults: 31 passed, 0 failed

The final database has the SHA-1 ``aba9abef38ba2f29e48415aa91acc887f4312698``,
the same as that of ``route_7``, ``release_1`` and ``release_2``. We compared
every item of the sign-off's report with that of ``release_2``, text and
figures. They differ only in the bench's RTL simulation time (1.85 s,
against 1.74 s) and in the GDS's checksum, whose date records differ. The
clock report, reset, scan shift, SLVT share and memory power steps passed as
in ``release_2``. The figures of the README's targets table therefore hold.

Views
-----

The check of the first views build read exactly the lines of ``views_3.rst``,
which had been made on the ``release_2`` database with the same scripts. The
three models, the abstract, both netlists, both SDCs and the pin files have
the checksums of ``views_3``. The GDS and the three SPEF copies differ, in
their date records. The slow model's first lines of its own check::

    slow model: 1932 clk_core arc figures equal the measured paths (910 on clk_core, 1022 on clk_half)
    func SDC at FF: worst setup 67.943 ps, committed SDC in the flow 67.341 ps
    note: no timing arcs in the slow model on cal_rx_desc (2 bits), clk_scan, ig_desc (4 bits), scan_en, scan_out (8 bits), test_mode
    PASS views

Release bars
------------

After the run, the sign-off was run on this database from the project's
checkout at ``2fed39e``, with the release bars and four threads, from 20:29
to 21:00, beside the fault test::

    signoff run signoff/markhor_hpe.toml --release -D work=<release_3 build> -j 4

Its bench is that of ``2fed39e``, with the reset steps of ``bench_4.rst``, so
its ``bench``, ``gatesim`` and ``mutants`` checks ran those steps on the RTL,
on the synthesized and final netlists and for every mutant. The locked limits
matched the project's copy, and the figures matched ``runs/signoff.csv``.
Mutants stay at 28 of 30 with survivors 6 and 14::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 1638 s
    PASS  mutants      2 of 2 items passed, 1866 s
            note: survivor 6 (all): rtl/generator.sv:188: bit 0 of a constant inverted in 'if (rst_qtr) begin', in the logic of u_generator.svc_wen
            note: survivor 14 (all): rtl/clock_gate.sv:9: u_recirc_merge.u_buffer.g_entry[0].u_gate.clk inverted at pin CLK of u_recirc_merge.u_buffer.g_entry[13].u_gate.u_icg
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS markhor_hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

The bench of ``6463aa8`` lacks the reset steps of ``bench_4.rst``, so
``make signoff`` of this run did not apply them. The release-bar run above
did, on the same database. No top-level timing run read the new models.
