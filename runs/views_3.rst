Divided-clock arcs in the timing models
=======================================

The timing models of Release 1.0 had no arcs on ``ig_valid``, ``ig_desc``
and ``scan_in[7]``, and only one of the two launches of ``ig_ready``. The
check of ``release_2`` listed them::

    note: no timing arcs in the slow model on cal_rx_desc (2 bits), clk_scan, ig_desc (256 bits), ig_valid (2 bits), scan_en, scan_in[7], scan_out (8 bits), test_mode

``write_timing_model`` makes an arc only from a clock's own pins that are
ports of the block. clk_half and clk_qtr are generated on the outputs of
their clock muxes inside the block, so every path that a divided clock
launches or captures was dropped without a message. For ``ig_ready`` that
hid the later launch. At SS, without derates, the ``ready_half`` path
(clk_half) reaches the pin at 525.7 ps rising and 531.7 ps falling, and the
``port_open`` path (clk_core), the only one in the model, at 419.5 and
422.2 ps. A top that timed the parser from the Release 1.0 model would have
seen ``ig_ready`` about 106 ps early.

Fix
---

Each corner session of ``make views`` now measures the paths that
``write_timing_model`` would use, after writing the model. Derates are
removed, a virtual clock of four clk_core periods launches every input at
0 ps, and for each engine clock a virtual clock of the same period captures
every output, so that launch and capture edges meet at 0 ps. An input's setup
margin is the data arrival minus the capture clock's latency plus the
register's setup time, its hold margin the latency minus the arrival plus the
hold time, each the worst over the input's registers. These are the tool's
own formulas. The latency of a divided clock runs from the ``clk_core`` pin
through the divider. The divided-clock figures go into the model as
``setup_rising``, ``hold_rising`` and ``rising_edge`` arcs of clk_core. The
clk_half launch of ``ig_ready`` is a copy of its clk_core table, moved by the
difference of the two launches, since both leave through one AND gate. The
figures are written to ``model_arcs_CORNER.csv`` in the views' work folder.

The same sessions measure the clk_core paths. The check now holds every
clk_core arc of each model, the tool's and the added ones, against those
figures at 0.01 ps. A clock-to-output arc is read at the pin's own load.

Doing so showed that the tool's clock-to-output tables did not match the
paths. The session had read the functional SDC with its ``set_load 2.0`` on
every output. ``write_timing_model`` sets port loads aside, yet its tables
came out 1.3 to 7.0 ps above the measured delays at SS (1.1 to 4.5 at TT,
0.9 to 3.8 at FF), the smallest gap at ``ig_ready`` and the largest at the
``cal_tx_desc`` bits. The run-time SDC of the corner sessions now leaves out
``set_load`` and the port delays as well as ``set_driving_cell``. The tool's
tables then equal the measured delays (largest gap 0.0002 ps), and its setup
and hold arcs are the same as before to 0.01 ps. The gap was not traced
inside the tool.

The check also reads both hand-off SDCs at TT and FF now, with their own
libraries and SPEF copies. Because the written SDC keeps the reference
registers chosen at SS, it may differ there from the committed SDC by 2 ps,
against 0.5 ps at SS. The fault test has five new cases: a west setup arc
removed at SS, a west hold arc moved by 10 ps at FF, the clk_half launch of
``ig_ready`` removed at TT, one of the tool's own setup arcs moved by 2 ps,
and no measured figures.

What was run
------------

``make views`` and ``scripts/check_views.py`` ran on the final database of
``release_2``, which is byte-equal to that of ``route_7``, with this record's
scripts, eight threads and four per session::

    make views WORK=<release_2 build> VIEWS=<scratch> VIEWS_RUN=views_3

It took 7 min 6 s, of which each corner's measurement took about 70 s.
``tests/check_views_faults.py`` then ran on those views. The manifest's
wording of the models' source was changed after the run, and nothing else.

==================================== ============================== ==============================
figure                               ``release_2`` views            ``views_3``
==================================== ============================== ==============================
ports without arcs in the SS model   272 bits                       17 bits (see below)
``ig_ready`` clock-to-output at SS,  423.0 / 425.4 ps, one arc      421.7 / 424.2 ps and
smallest load, rise / fall                                          527.8 / 533.7 ps
``cal_`` clock-to-output at the      SS 379.1 to 581.0,             SS 372.8 to 575.5,
smallest load (ps)                   TT 285.3 to 424.0,             TT 281.4 to 420.1,
                                     FF 233.0 to 339.7              FF 229.7 to 336.7
model arcs held against the paths    none                           1,932 a corner, 910 on
                                                                    clk_core and 1,022 on clk_half
hand-off SDCs read at                SS                             SS, TT and FF
fault cases                          26                             31
==================================== ============================== ==============================

The ports still without arcs are the cause fields of the input descriptors
(``cal_rx_desc`` bits 67 and 68, ``ig_desc`` bits 67, 68, 195 and 196), which
reach no register, the mode pins ``clk_scan``, ``scan_en`` and ``test_mode``,
which the functional SDC holds constant, and the eight ``scan_out`` bits,
which functional mode holds low. The check read::

    slow model: 1932 clk_core arc figures equal the measured paths (910 on clk_core, 1022 on clk_half)
    typical model: 1932 clk_core arc figures equal the measured paths (910 on clk_core, 1022 on clk_half)
    fast model: 1932 clk_core arc figures equal the measured paths (910 on clk_core, 1022 on clk_half)
    cal_ clock-to-output at the smallest load: SS 372.8 to 575.5 ps, TT 281.4 to 420.1 ps, FF 229.7 to 336.7 ps
    func SDC at SS: worst setup 2.217 ps, committed SDC in the flow 2.217 ps
    func SDC at SS: worst hold 17.451 ps, committed SDC in the flow 17.451 ps
    shift SDC at SS: worst setup 706.654 ps, committed SDC in the flow 706.654 ps
    shift SDC at SS: worst hold 11.653 ps, committed SDC in the flow 11.653 ps
    func SDC at TT: worst setup 47.008 ps, committed SDC in the flow 46.578 ps
    func SDC at TT: worst hold 9.469 ps, committed SDC in the flow 9.469 ps
    shift SDC at TT: worst setup 828.323 ps, committed SDC in the flow 828.323 ps
    shift SDC at TT: worst hold 9.469 ps, committed SDC in the flow 9.469 ps
    func SDC at FF: worst setup 67.943 ps, committed SDC in the flow 67.341 ps
    func SDC at FF: worst hold 3.456 ps, committed SDC in the flow 3.456 ps
    shift SDC at FF: worst setup 890.861 ps, committed SDC in the flow 890.861 ps
    shift SDC at FF: worst hold 3.456 ps, committed SDC in the flow 3.456 ps
    note: no timing arcs in the slow model on cal_rx_desc (2 bits), clk_scan, ig_desc (4 bits), scan_en, scan_out (8 bits), test_mode
    PASS views

The functional SDC's worst setup at TT and FF is the ``ig_ready`` output. The
written SDC reads 0.43 and 0.60 ps more there than the committed one, since
its clk_half reference register was chosen at SS. Every view but the models
has the checksum of the ``release_2`` views, except the GDS and SPEF, whose
date records differ.

The fault test passed all 31 cases in 15 min 7 s (9 min for 26 cases
before, since every case now reads the SDCs at three corners). The new
cases read::

    PASS west setup arc lost: exit 1, FAIL slow model: 2 arcs differ from the measured paths: ig_valid[1] setup fall: model none ps, paths 659.91 ps, ig_valid[1] setup rise: model none ps, paths 679.31 ps
    PASS west hold arc moved: exit 1, FAIL fast model: 1 arcs differ from the measured paths: ig_desc[5] hold rise: model 139.66 ps, paths 129.66 ps
    PASS clk_half launch lost: exit 1, FAIL typical model: 2 arcs differ from the measured paths: ig_ready clock-to-output fall: model 321.56 ps, paths 321.56, 388.99 ps, ig_ready clock-to-output rise: model 319.66 ps, paths 319.66, 386.41 ps
    PASS tool's arc moved: exit 1, FAIL slow model: 1 arcs differ from the measured paths: cal_rx_desc[0] setup rise: model -130.46 ps, paths -128.46 ps
    PASS arcs not measured: exit 1, FAIL slow model: no measured arcs .../faults/30/arcs/model_arcs_slow.csv, which the slow views session writes

Not covered
-----------

- clk_reg arcs are the tool's own and were not measured, because the 20 ns
  period does not divide the virtual launch clock's.
- A top reads ``ig_ready``'s two clock-to-output arcs as one. The
  ``port_open`` launch is a one-cycle path and the ``ready_half`` launch a
  two-cycle path (integration notes, section West side).
- The models remain functional mode only.
- No top-level timing run read the new models.
