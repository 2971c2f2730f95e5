Hand-off views of route_7
=========================

``make views VIEWS_RUN=route_7`` wrote these views of the final database of
``route_7`` and checked each against it (``scripts/check_views.py``: pass).
It ran twice on the same build. The first run started at 04:32, while the
sign-off ran, and took under four minutes. ``make views-faults
VIEWS_RUN=route_7`` built the views again after the project steps of
``make signoff`` and then ran its broken copies. The table is the manifest of
that second build, which ``scripts/list_views.py`` wrote beside them, with
the checksum cut to its first 16 hex digits. The views themselves are build
outputs and are not committed.

========================= =========== ================ ==================================================================================================================================
file                      bytes       sha256           source
========================= =========== ================ ==================================================================================================================================
markhor_hpe.gds           69,492,986  4a4e3f346d2e1ea6 copy of 6_final.gds
markhor_hpe.lef           98,814      7bad3e4bed64321c write_abstract_lef on 6_final.odb
markhor_hpe_slow.lib      314,857     aa17a77e2b0cfcc9 write_timing_model on 6_final.odb at SS, functional mode
markhor_hpe_typical.lib   314,461     be41c3be97f1b8e0 write_timing_model on 6_final.odb at TT, functional mode
markhor_hpe_fast.lib      314,177     4f9c66cc34cf0f37 write_timing_model on 6_final.odb at FF, functional mode
markhor_hpe.v             5,769,774   2ed59f45d271fec0 write_verilog on 6_final.odb without fill, tap and decap cells
markhor_hpe_physical.v    11,989,584  7c54abc425cb8928 write_verilog on 6_final.odb with every cell and the supplies
markhor_hpe_slow.spef     81,446,584  545371d51efc1551 copy of 6_final.spef for SS, as the kit's RCX rules hold one corner
markhor_hpe_typical.spef  81,446,584  545371d51efc1551 copy of 6_final.spef for TT, as the kit's RCX rules hold one corner
markhor_hpe_fast.spef     81,446,584  545371d51efc1551 copy of 6_final.spef for FF, as the kit's RCX rules hold one corner
markhor_hpe_func.sdc      304,525     485ef51724c795f9 write_sdc on 6_final.odb at SS of constraints/markhor_hpe_func.sdc with the port budgets resolved, in place of the committed file
markhor_hpe_shift.sdc     283,849     67c84b6650034b21 write_sdc on 6_final.odb at SS of constraints/markhor_hpe_shift.sdc with the port budgets resolved, in place of the committed file
markhor_hpe_pins.csv      32,296      ec1ce0b681d22d79 placed pins of 6_final.odb, every side
markhor_hpe_west_pins.csv 8,537       84f9e59344ac8ae9 placed ``ig_`` pins of 6_final.odb, south to north
markhor_hpe_east_pins.csv 9,662       6f70c6b502334dfa placed ``cal_`` pins of 6_final.odb, south to north
========================= =========== ================ ==================================================================================================================================

The two builds agree in every view except the GDS. Each later ``make final``
call of the project steps merged ``6_final.gds`` again, and the two copies
differ only in the GDS date records (one BGNLIB and 240 BGNSTR records, found
by comparing the two files record by record).

The check read on the second build::

    database: 629 signal ports, 120237 instances (72297 fill, tap and decap), 48833 routed signal nets
    GDS: markhor_hpe 197.640 by 154.440 um
    netlists: 47940 instances without physical cells, 120237 with them
    cal_ clock-to-output at the smallest load: SS 379.1 to 581.0 ps, TT 285.3 to 424.0 ps, FF 233.0 to 339.7 ps
    SDC clocks: func clk_core, clk_half, clk_qtr, clk_reg; shift clk_core, clk_scan
    func SDC at SS: worst setup 2.217 ps, committed SDC in the flow 2.217 ps
    func SDC at SS: worst hold 17.451 ps, committed SDC in the flow 17.451 ps
    shift SDC at SS: worst setup 706.654 ps, committed SDC in the flow 706.654 ps
    shift SDC at SS: worst hold 11.653 ps, committed SDC in the flow 11.653 ps
    west order: 260 ig_ pins
    east order: 262 cal_ pins
    PASS views

Fault test
----------

The first ``make views-faults`` on these views failed, with 23 of its 26
cases passing. The three others remove a netlist instance, the physical
cells or a SPEF net. The check rejected each of those copies (exit 1), but
the test looked for verdicts that carried the counts of the ``route_5``
database, such as ``netlist: 47333 instances, the database 47334``. The test
now judges those three verdicts by the relation between the two counts in
the line: one instance or net fewer than the database, or fewer instances in
the physical netlist than the database holds. Run again on the same views
(``tests/check_views_faults.py``, two cases at a time), it passed all 26::

    PASS instance lost: exit 1, FAIL netlist: 47939 instances, the database 47940
    PASS physical cells lost: exit 1, FAIL physical netlist: 47940 instances, the database 120237
    PASS net lost: exit 1, FAIL fast SPEF: 48832 *D_NET, the database has 48833 routed signal nets
    check_views_faults: 26 passed, 0 failed
