Booth multipliers and the routing session's patches
====================================================

``route_11`` is the second routed build of the mended east credit loop on the
frozen outline. It differs from ``route_10`` in three ways:

- synthesis maps every multiply to a radix-4 Booth multiplier and every chain
  of adds to a carry-save adder tree (``SYNTH_ARGS = -noabc -booth
  -arith_tree``, commit ``ab5af2f``);
- the scan order after the tree starts each chain behind its scan input's
  port buffer (``18df877``);
- the routing session writes its database before any extraction and has the
  extraction made in a session of its own (``057ae2b``).

It ran with seven threads in a clean clone of ``60f56cd`` whose
``SYNTH_ARGS`` line had been set as ``ab5af2f`` sets it (``make grt
NUM_CORES=7``). Before the route stage, the clone was moved to ``057ae2b``
and ``ab5af2f``: ``flow/config.mk`` then differed from the one that had run
in comments alone, and the route-stage scripts were new. The route stage ran
with ``make final NUM_CORES=7``. The sign-off ran from the checkout of
``77eea87``.

.. image:: route_11.png

The picture was drawn by ``scripts/routed_picture.py`` from the run's
``6_final.odb``.

Why the adders
--------------

``route_10`` missed setup at SS on three one-stage computations of the hop
pipeline and the loss stage: the service multiply (``slot_c4`` times
``rate_c4``, shifted and saturated into ``service_c5``), delay plus jitter
(two partial products and an add into ``offset_c6``), and the due time
(``departure`` plus ``offset_c6`` into ``out_desc_c7``). Each was 30 to 35
cells deep, because Yosys maps a multiply to an array of adders when it is
not told otherwise. A second clone of ``60f56cd`` (``r16a``), built to
placement with the same seven threads and without the options, read
-31.88 ps (TNS -83.38 ps), exactly ``route_10``'s figure, so the comparison
below holds the rest of the flow fixed.

===================================== ==================== ================
stage (SS, the flow's figures)        without (``r16a``)   ``route_11``
===================================== ==================== ================
cells after synthesis                 39,015               40,007
area after synthesis, memories in     14,637.8 um2         14,742.2 um2
floorplan repair, start / end         -113.6 / -10.0 ps    -48.2 / +1.5 ps
placement, after repair               -31.88 ps            -2.48 ps
===================================== ==================== ================

Routing
-------

Detailed routing took 5,891 s and ended with no marker after 19,220 on its
first pass. The routing session then wrote ``5_2_route_first.odb`` and
stopped, because the new extraction script sourced the kit's ``setRC.tcl``
before any Liberty was read::

    [ERROR ORD-0013] Command units uninitialized. Use the read_liberty or set_cmd_units command to set units.
    Error: route_extract.tcl, 11 ORD-0013

The extraction needs only the rule file and the via resistances, so the line
was removed (``77eea87``). Run by hand on the written database, the script
wrote the SPEF in 25 s. The session's hold cells, setup repair, slew repair
and second detailed route did not run. The rest of the route recipe (the
hold probes, ``flow/eco.tcl``, ``flow/eco_apply.tcl``, ``flow/recover.tcl``
and ``flow/eco_apply.tcl`` again) and ORFS ``finish`` were run by hand on
``5_2_route_first.odb``, with the Makefile's commands and seven threads, as
for ``route_10``.

This time the database kept the router's patches, since nothing had
extracted it in the session that wrote it. The sign-off's routing check,
which had read about 34,000 markers on ``route_10``, read none, and the GDS
held every shape of the database.

============================== ============ ============ ==================
stage (SS, the flow's figures) ``route_10`` ``route_11`` note
============================== ============ ============ ==================
placement, after repair        -31.88 ps    -2.48 ps     TNS -2.48
tree step                      -41.1 ps     -0.11 ps     TNS -0.11
global route, before skew      -57.9 ps     -1.6 ps      TNS -3.9
global route, after skew       -36.8 ps     -1.6 ps      TNS -1.6
first detailed route           -34.9 ps     -21.4 ps     extracted, TNS -51.4
routed-database change         -17.2 ps     +10.6 ps     22 swaps
threshold-voltage recovery     -17.2 ps     +10.56 ps    SLVT 6,239 to 3,493
============================== ============ ============ ==================

The first detailed route read 20 ps worse than global routing. Its worst
endpoint was ``u_recirc_merge.now[11]`` (-21.37 ps), the next
``now[18]`` (-6.75 ps), and the 22 threshold-voltage swaps of the
routed-database change mended both. Why the time counter lost that much in
detailed routing was not traced.

The change found 8 slew misses at SS, up to 341 ps, each on a hold cell's
output or on the input buffer that a hold cell drives. The routing session
would have repaired them. The recovery's slew step moved four of the hold
cells to LVT and ended with none::

    markhor recover slew: 0 recovered cells taken back, 4 cells one threshold voltage faster
    markhor recover: 0 slew misses at SS
    markhor recover: cells by threshold voltage after L 13982 R 33050 SL 3493

Sign-off
--------

``signoff run`` from the checkout of ``77eea87`` (ten threads, 36 minutes)
failed one check, ``record``, because ``runs/signoff.csv`` still held
``route_9``'s figures::

    FAIL  record       17 of 19 items passed, 0 s
            fail synth_cells: 39994, recorded as 38592 (within 772)
            fail wire_length_um: 3.9914e+05, recorded as 4.1277e+05 (within 8.26e+03)
    SIGNOFF FAIL markhor_hpe (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The markhor_hpe rows of ``runs/signoff.csv`` were then written from that
run's figures, and ``signoff_11``, the same command from the same checkout
with the new record, ended::

    SIGNOFF PASS markhor_hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed in both runs. The routing check found no marker,
and the DRC, LVS and GDS checks passed, where ``route_10`` had failed all
three. The goals of Release 1.3 passed (14 of 14).

============================================ =============== ===============
figure (``signoff run``)                     ``route_10``    ``route_11``
============================================ =============== ===============
setup, functional mode, SS / TT / FF         -17.2 / +51.0 / +10.6 / +48.3 /
                                             +71.9 ps        +66.2 ps
hold, func / shift, SS                       -10.9 / -5.9 ps +19.3 / +19.3 ps
hold, func / shift, FF                       +5.2 / +5.2 ps  +5.0 / +5.0 ps
worst slew at SS (limit 0.32 ns)             0.3256 ns       0.3193 ns
standard-cell area                           6,183.2 um2     6,207.0 um2
standard-cell power at TT                    8.621 mW        8.598 mW
leakage at TT                                1.789 mW        1.783 mW
wire length                                  393,650 um      399,142 um
cells after synthesis (sign-off's count)     39,002          39,994
IR drop, VDD / VSS                           1.49 / 1.83%    1.49 / 1.74%
routing and DRC markers                      about 34,000    0
============================================ =============== ===============

The worst slew at SS is 0.7 ps under its limit, at the input buffer of
``cal_rx_desc[103]``, which the hold cell ``hold12348`` drives.

Project scripts
---------------

============================================= ==========================================
script                                        result
============================================= ==========================================
``scripts/clock_report.py``                   PASS, clk_core insertion 330.9 ps and skew
                                              59.9 ps at SS; crossings 42.7 and 33.9 ps
``scripts/clock_report.py``, Release 1.3      PASS, insertion at most 335 ps, skew and
targets                                       crossings at most 60 ps
``scripts/reset_xcheck.py``, RTL, synthesized PASS, 8 control outputs known from cycle 39
and final netlists
``scripts/scan_shift.py``                     PASS, 8 chains of 853 to 856 flops, 3 lockup
                                              latches, 1,156 cycles
``scripts/vt_share.py``                       PASS, 3,493 of 45,588 cells SLVT (7.7%)
``scripts/hold_cells.py``                     PASS, 1,237 (at most 2,143)
``scripts/check_floorplan.py`` (placement)    PASS, 19 items, outline and 629 frozen pins
============================================= ==========================================

The eight scan inputs each meet a buffer or a hold cell: in ``5_1_grt.odb``
``scan_in[3]``, ``[4]`` and ``[6]`` drive their input buffers and the other
five drive hold cells.

Views
-----

``make views-faults VIEWS_RUN=route_11`` from the checkout of ``77eea87``
wrote the views of the final database and ended ``PASS views``, but its fault
test passed 34 of 35 cases::

    FAIL SS budgets handed off for TT: exit 1, FAIL views: 1 problems

That case puts the shift SDC resolved at SS in place of the one resolved at
TT. The check compared only the block's worst setup and hold slack of each
SDC with the committed SDC's, and on ``route_11`` the worst shift hold at TT
lies inside the block (+11.867 ps, the functional figure), where no port
budget reaches. The check now also compares the worst setup and hold slack
from the inputs and to the outputs (``17f712a``). Run again on the same
views, it passed, with the 24 new figures equal to the committed SDC's, and
the fault test passed every case::

    PASS SS budgets handed off for TT: exit 1, FAIL markhor_hpe_shift_typical.sdc: worst hold slack from the inputs 20.750 ps at TT, the committed SDC gives 18.389 ps (more than 0.5 ps apart)
    check_views_faults: 35 passed, 0 failed

The views themselves were not written again.

The routing session again
-------------------------

``route_12`` is the route stage built again with the mended script: a copy
of ``route_11``'s build folder in a clone of ``77eea87``, its route-stage
results removed, then ``make final NUM_CORES=7``, which ran the route stage
and ``finish`` from ``route_11``'s global route. It shares the machine with
``route_11``'s sign-off and views and runs at low priority. Its first
detailed route repeated ``route_11``'s marker counts (19,220, 2,899, 2,251)
through its third pass, and ended with no marker after 8,236 s. Its routing
session then ran whole for the first time on this design. The extraction in
its own session gave the figures that ``flow/eco.tcl`` had read on
``route_11`` (-21.4 ps, TNS -51.4 ps, 8 slew misses), and the setup repair,
on the reduced extraction and without buffer removal, ran to its end with no
crash::

    markhor route eco: 1 delay cells ahead of u_path_ram1.u_macro/wd_in[125] (hold 2.30 ps at FF, setup 764.0 ps at SS)
    markhor route eco: 1 delay cells ahead of u_path_ram1.u_macro/wd_in[124] (hold 3.65 ps at FF, setup 771.5 ps at SS)
    markhor route eco: setup repair to 5 ps
    worst slack max 5.1
    markhor route eco: 2 delay cells, 16 cells new or resized, 0 endpoints left

The slew repair resized 5 cells and put in 2 buffers. The second detailed
route ended with no marker, and the session took 2,397 s after the first
route. The routed-database change then read +0.1 ps at SS (with +5.0 ps of hold
at FF in both modes) and made 13 threshold-voltage swaps, to +10.4 ps. The
recovery and ``finish`` had not finished when this record was written, and
``route_12`` was not judged by the sign-off.

What was not done
-----------------

- ``route_11`` was not built by one ``make`` run, and no ``make signoff``
  from a clean checkout has built this database.
- The routing session's hold cells, setup repair, slew repair and second
  detailed route did not run on ``route_11``, so the reduced extraction and
  the repair without buffer removal, which are to keep the session clear of
  OpenROAD's crash, are not shown by it (see ``route_12`` above).
- Why the first detailed route read 20 ps worse than global routing on the
  time counter was not traced.
- The clk_half reference register comes 30.2 ps after clk_core's at SS
  (11.8 ps on ``route_7``), which leaves a parser clocked at the clk_core
  reference about 11.9 ps short on ``ig_ready``, read as a difference of the
  sign-off's figures (integration notes, West side). No timing run of such a
  parser was made.
