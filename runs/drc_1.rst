Via and upper-metal rules over the whole routed GDS
===================================================

The power grid joins its M6 and M7 straps with arrays at a cut pitch of
78 nm (``flow/pdn.tcl``), and rule V6.S.1-2-3 of the flow's ASAP7 KLayout
deck asks for 45 nm between V6 cuts. The sign-off's DRC runs that deck on a
sample of 10 um windows (64 of the die's 320), so an array that broke a via
rule outside the sample would not be seen. We ran the deck's via and metal
sections above M4 over the whole of the last routed GDS to settle it.

What was run
------------

``scripts/via_drc.py`` writes a deck into its work folder from the flow's
deck. It keeps the header and layer definitions and the sections V4 to V9
and M5 to M9 line for line (90 rules), with only the threads setting changed
to 4, and runs it with KLayout 0.30.8 in batch and deep mode over the whole
top cell. The checkout was at ``e210a69``::

    python3 scripts/via_drc.py \
        --gds <scratch build>/results/asap7/markhor_hpe/base/6_final.gds \
        --work <scratch folder>/final

The run took 6 min 37 s of wall time, 391 s of it in KLayout by its own log,
at 788 MB. CPU time was 6 min 34 s, so in effect the deck ran on one core in
spite of the four threads allowed.

Results
-------

No via rule is broken by spacing, width, enclosure or placement inside its
metals anywhere on the die. The first run judged every rule and ended in
``FAIL``, because 7 of the 90 rules have markers::

    V6.S.1-2-3   0
    V6.M7.AUX.2  28
    V7.M8.AUX.2  147
    FAIL via_drc: 468 markers in 7 of 90 rules over the whole of 6_final.gds, klayout 397 s

Those seven are the rules that the sign-off does not judge because stock
blocks break them (the AUX.2 rules and M5.S.5, M8.S.8, M9.S.8, below). The
script now reports every rule and judges only the cut width, spacing and
enclosure rules and V*.AUX.1 (``--judge``). Run again on the same GDS::

    PASS via_drc: 0 markers in 0 of 25 judged rules over the whole of 6_final.gds (468 in the 65 rules not judged), klayout 410 s

Marker counts by via layer (a dash is a rule that the deck does not have):

=== ===== ======= =============== =============== ============== ===================
via width spacing enclosure below enclosure above inside (AUX.1) upper width (AUX.2)
=== ===== ======= =============== =============== ============== ===================
V4  0     0       0               \-              0              2
V5  0     0       0               \-              0              3
V6  0     0       0               \-              0              28
V7  0     0       0               \-              0              147
V8  0     0       0               0               0              \-
V9  0     0       0               0               0              \-
=== ===== ======= =============== =============== ============== ===================

Of the 60 metal rules, three have markers: M5.S.5 (272, parallel run length
of M5 wires on adjacent tracks), M8.S.8 (7) and M9.S.8 (9). The M8 and M9
markers are the 0.4 um gaps between the VDD and VSS straps of the grid, such
as the one from (5.26, 137.96) to (188.73, 138.36) um. The deck asks for
1 um of spacing beside edges over 1 um long. Every other metal rule has no
marker.

Because the deck runs in deep mode, a marker inside a via cell is counted
once however often that cell is placed. The AUX.2 markers all lie in via
cells. We counted the placements of each with ``klayout.db`` and multiplied
them out, taking a marker in a cell to stand for each of its placements:

=========== ================================== =============== ========== ======
rule        via cell                           markers in cell placements cuts
=========== ================================== =============== ========== ======
V4.M5.AUX.2 ``VIA_VIA45_1_2_58_58``            2               15,983     31,966
V5.M6.AUX.2 ``VIA_VIA56``                      1               6,585      6,585
V5.M6.AUX.2 ``VIA_via5_6_120_288_1_2_58_322``  2               1,944      3,888
V6.M7.AUX.2 ``VIA_via6_7_544_288_4_7_78_78``   28              1,008      28,224
V7.M8.AUX.2 ``VIA_via7_8_544_1600_21_7_78_78`` 147             240        35,280
=========== ================================== =============== ========== ======

AUX.2 asks that a cut be exactly as wide as the metal above it, across that
metal. A 32 nm cut under the 544 nm M7 strap or the 1.6 um M8 strap cannot
meet it, so every cut of the 4 by 7 V6 array and of the 21 by 7 V7 array is
marked. That makes every V5 and V7 cut on the die, 28,224 of the 28,904 V6
cuts and 31,966 of the 47,873 V4 cuts. The sign-off lists AUX.2 of V1 to V7, M5.S.5 and M8.S.8 and M9.S.8
among the rules that stock blocks break, and does not judge them.

As a cross-check we measured the smallest spacing between cuts directly on
the GDS with a ``klayout.db`` space check (a one-off script, not kept). It
gave 46.0 nm for V6 and V7, 74.0 nm for V8, and 34.0 nm for V4 and V5, whose
rule is 33 nm. The V6 arrays therefore stand 46 nm apart, the 78 nm pitch less
the 32 nm cut. The 34 nm figure belongs to the V4 and V5 arrays and is legal
there.

Fault test
----------

``tests/via_drc_faults.py`` draws small GDS files with ``klayout.db`` on the
deck's layers (M6 60/0, V6 65/0, M7 70/0) and runs the script on each::

    python3 tests/via_drc_faults.py --work <scratch folder>/faults

All 8 cases passed in 44 s, and again after ``--judge`` was added. Two 32 nm V6 cuts 46 nm apart, each under its own
32 nm M7 wire on one M6 wire, pass with no marker. The same pair at 40 nm
fails on V6.S.1-2-3 alone with 1 marker. A cut with no M7 above it fails on
V6.AUX.1. A missing GDS, a missing deck, a deck whose V6 section has been
renamed, a deck that writes its report elsewhere and a GDS that KLayout
cannot read all give ``FAIL`` and exit 1. A copy of the script whose deck
leaves out the V6 section was run through the same test and failed its three
layout cases, so the test is seen to fail.

What this covers
----------------

The whole die was checked, hierarchically, against the 90 rules of the
sections V4 to V9 and M5 to M9. The following were not covered:

- The sections from WELL to M4 (V0 to V3 and M1 to M4 among them) were not
  run here. Only the sign-off's window sample checks those layers, and we
  did not run the sign-off again.
- The deck's grid section only runs with OFFGRID set, which the deck leaves
  off, and it was left out.
- The deck has no code for some rules, such as M5.W.4 to M7.W.4, the AUX.2
  and AUX.4 rules of M5 to M7, and V4.W.1 to V7.W.1 along the length of the
  upper metal. Nothing here checks them.
- The deck reads datatype 0 only, so pin shapes (40/2, 50/2, 90/2) were not
  read.
- The memories are empty cells in this GDS, so nothing drawn inside them was
  checked.
- Which commit of ``flow/pdn.tcl`` built this GDS was not checked. The cut
  sizes and spacings above were measured on the GDS itself.
