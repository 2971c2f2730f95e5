MARKHOR-HPE runs
================

Each run that decided something has a record here. Slack is in ps at SS for
setup and FF for hold, area is the standard-cell area in um2, and DRC counts
the router's markers. Figures from the flow come from a session with both
corners loaded, where hold on the divided clocks reads too pessimistic (see
``cts_2.rst``). Hold cells are counted by name (``hold*``) in the database.
A dash means the run did not get that far or the figure was not taken.

============ ================= ======== ========= ======== ========= ======= ======== ==========
run          stage reached     WNS      TNS       hold     overflow  DRC     area     hold cells
============ ================= ======== ========= ======== ========= ======= ======== ==========
place_1      placement         -0.4     -0.5      -6.3     -         -       5,435    -
place_2      placement         -36.9    -522      -        -         -       -        -
cts_stock    tree, repair cut  -587     -         -573     -         -       -        -
cts_1        tree (3 starts)   -        -         -        -         -       -        -
cts_2        tree, repaired    -63.9    -557      -49.6    -         -       -        -
cts_3        tree, repaired    -66.9    -1,167    -38.0    -         -       -        -
cts_4        tree, repaired    -27.5    -364      -38.0    -         -       -        -
cts_5        tree, repaired    -29.4    -411      -97.9    -         -       -        -
route_1      global route      -52.5    -1,302    -5.0     0         -       6,015    -
route_1      GDS               -79.4    -1,420    -13.0    0         0       6,015    -
signoff_1    sign-off          -24.6    -452      -2.4     -         0       6,015    -
cts_6 be-c   tree, one corner  -31.2    -510      +5.1     -         -       -        -
cts_6 be-e   tree, one corner  -47.4    -1,024    +8.0     -         -       -        -
route_2      global route      -46.1    -516      -        0         -       -        -
route_2      routed, changed   -11.0    -68       -        0         0       -        -
signoff_2    sign-off          -11.0    -68       -0.2     -         0       -        -
route_3      global route      -60.8    -586      -        0         -       -        -
route_3      routed, changed   -20.4    -269      -        0         0       -        -
signoff_3    sign-off          -20.4    -269      +4.2     -         0       6,304    -
route_4      global route      -44.3    -1,808    -        0         -       -        -
route_4      routed, changed   -38.6    -486      -        0         0       -        -
signoff_4    sign-off          -38.6    -486      -1.75    -         0       6,344    -
route_5      tree, hold        -13.6    -118      +10.0    -         -       -        3,698
route_5      global route      -36.7    -1,154    -        0         -       -        -
route_5      routed, changed   -30.1    -346      -7.0     0         0       -        3,698
signoff_5    sign-off          -30.1    -346      -7.0     -         0       6,479    3,698
route_6      global route      -26.3    -100      -        0         -       -        4,894
route_6      routed, changed   +5.4     0         -1.5     0         0       -        4,873
signoff_6    sign-off          +5.4     0         -1.45    -         0       6,387    4,873
r6g          tree, hold        -13.5    -29       -        -         -       -        3,911
r6g          global route      -31.1    -679      -        0         -       -        4,164
r6h          global route      -19.3    -237      -        0         -       -        -
close7       global route      -        -         -        stopped   -       -        4,027
close8       tree, hold        -5.8     -15       -        -         -       -        4,027
r9           global route      -        -         -        0         -       -        -
r10          tree, hold        -5.8     -15       -        -         -       -        4,027
route_7      global route      -18.1    -124      -        0         -       -        4,287
route_7      routed            -29.3    -196      +1.1     0         0       -        4,287
route_7      routed, changed   +2.2     0         +3.5     0         0       6,380    4,294
signoff_7    sign-off          +2.2     0         +3.46    -         0       6,380    4,294
release_1    sign-off          +2.2     0         +3.46    -         0       6,380    4,294
release_2    sign-off          +2.2     0         +3.46    -         0       6,380    4,294
release_3    sign-off          +2.2     0         +3.46    -         0       6,380    4,294
eco_1 held   ECO, routed       -        -         -        -         0       -        4,294
signoff_eco1 sign-off, held    +2.2     0         +3.43    -         178     6,383    4,294
eco_1        ECO, all routed   -        -         -        -         0       -        4,294
signoff_eco1 sign-off          +2.0     0         +3.32    -         0       6,383    4,294
r13a         global route      -27.2    -637      -        0         -       -        2,277
route_8      tree, hold        -21.5    -309      -        -         -       -        1,255
route_8      global route      -36.3    -640      -        0         -       -        1,874
route_8      routed            -28.4    -472      -        0         -       -        1,874
route_8      routed, changed   -13.6    -149      +5.4     0         -       6,154    1,874
r14          tree, repaired    -30.4    -444      -        -         -       -        -
r14          global route      -57.4    -846      -        0         -       -        1,530
route_9      tree, repaired    -18.1    -86       -        -         -       -        1,230
route_9      global route      -14.7    -71       -        0         -       -        1,721
route_9      routed            -7.2     -29       -        0         0       -        1,721
route_9      routed, changed   +3.15    0         +5.33    0         0       6,140    1,721
route_10     tree, repaired    -41.1    -178      -        -         -       -        -
route_10     global route      -36.8    -284      -        0         -       -        1,362
route_10     routed            -34.9    -313      -        0         0       -        -
route_10     routed, changed   -17.2    -78       +5.2     0         -       6,183    1,861
r16a         placement         -31.88   -83       -        -         -       -        -
route_11     placement         -2.48    -2        -        -         -       -        -
route_11     tree, repaired    -0.11    -0.1      -        -         -       -        1,149
route_11     global route      -1.6     -2        -        0         -       -        1,237
route_11     routed            -21.4    -51       +2.3     0         0       -        1,237
route_11     routed, changed   +10.56   0         -        0         -       -        1,237
signoff_11   sign-off          +10.56   0         +5.01    -         0       6,207    1,237
route_13     placement         -16.54   -95       -        -         -       -        -
route_13     tree, repaired    -12.01   -48       -        -         -       -        -
route_13     global route      -26.2    -251      -        0         -       -        1,319
route_13     routed            -21.2    -192      -        0         0       -        1,319
route_13     routed, changed   +8.55    0         +5.1     0         0       -        1,319
signoff_13   sign-off          +8.55    0         +5.07    -         0       6,318    1,319
route_14     routed            -21.2    -192      -        0         0       -        1,319
route_14     routed, changed   +9.31    0         +5.1     0         0       -        1,319
signoff_14   sign-off          +9.31    0         +5.07    -         0       6,318    1,319
route_15     placement         -16.54   -95       -        -         -       -        -
route_15     tree, repaired    -12.01   -48       -        -         -       -        -
route_15     global route      -26.2    -251      -        0         -       -        1,317
route_15     routed            -22.3    -194      -        0         0       -        1,317
route_15     routed, changed   +6.00    0         +5.9     0         0       -        1,317
signoff_15   sign-off          +6.00    0         +5.89    -         0       6,320    1,317
============ ================= ======== ========= ======== ========= ======= ======== ==========

``place_1`` placed the RTL at ``1543ebf``; ``place_2`` is the placement that
CI made of the RTL at ``5c08d00`` (``RECIRC_DEPTH`` 16, six gearbox entries),
read from its log. The setup figure of ``cts_stock`` is from before repair. The sign-off row
gives the functional mode timed one corner at a time. Its shift-mode hold is
-102 ps (``signoff_1.rst``).

From ``cts_6`` on, every run starts from the CI placement of the frozen RTL
(``5c08d00``), tree figures are timed with one corner loaded, and the routed
figures are the slow corner's after the change on the routed database.
``route_2`` (``build/be-c``) has the tree of ``d4c74f2`` and ``route_3``
(``build/be-e``) that of ``b6b3ed2``; ``signoff_2`` and ``signoff_3`` are their
whole sign-off runs, recorded in ``route_2.rst`` and ``route_3.rst``. Their
shift-mode hold is -18.6 and -13.1 ps at FF, the misses of ports into gated
registers.

``route_4`` is the first build of ``make signoff`` from a clean checkout
(commit ``c443e8d``, in one go, 171 minutes), and ``signoff_4`` its whole
sign-off; both are recorded in ``route_4.rst``, and ``signoff.csv`` holds the
figures of ``signoff_4``. ``cts_7.rst`` holds the tree trials that led to it.
``route_5`` (``route_5.rst``) runs the flow of ``f02bf39`` and ``e52fbd8``
from the same placement, with hold repaired outside the sessions that mix
corners; its figures are timed with one corner loaded, and ``signoff_5`` is
its whole sign-off, whose figures ``signoff.csv`` now holds.

``route_6`` (``route_6.rst``) starts again from the same placement with the
clock path in SLVT. Its tree was still balanced with both corners loaded, so
its global-route row is read with both corners; its routed rows are timed
one corner at a time, and ``signoff_6``, whose figures ``signoff.csv`` now
holds, is its whole sign-off. The trials ``r6b`` to ``r6g``
change the tree step one cause at a time and are judged with the clock
report on the tree step's database (table in ``route_6.rst``); ``r6g``
balances with the slow corner alone, and ``r6h`` is the global-route step of
``3eca577`` on the global route of ``r6g``, timed with the slow corner alone.
The ``r6g`` global-route row is before any change at global route, and its
hold cells are those after its own hold steps.

``route_7`` (``route_7.rst``) is ``make signoff`` from a clean checkout of
``f0a554a`` (``closeA``, 2 h 28 min), and ``signoff_7`` its whole sign-off,
SIGNOFF PASS, whose figures ``signoff.csv`` now holds. ``close7`` and
``close8`` were clean builds of ``fdd09cf`` and ``fa3fa44``, stopped at global
route (GRT-0116) and after the tree step (clk_core insertion 351.0 ps on
estimates). ``r9`` ran the global-route step of ``fa3fa44`` on the tree of
``close7``, and ``r10`` the tree step and hold of ``d323536`` on the placement
of ``close8``. Their tree-step rows are timed with the slow corner alone
before the hold sessions. The ``route_7`` global-route row is after the
skew step, and the ``routed`` row
is the first detailed route, read in the routing session before the change.
Its hold figure is the probes' worst at FF.

``release_1``, ``release_2`` and ``release_3`` are clean-checkout builds of
``1b791f7``, ``c0c0bcf`` and ``6463aa8`` (``make signoff``, ``make views`` and
``make views-faults`` in one go). All three rebuilt the final database of
``route_7`` byte for byte, and their rows are read from their own sign-off
reports.

``eco_1`` is ECO 1 on the ``route_7`` database, rebuilt by ``make final`` at
``1461e01``, and ``signoff_eco1`` its sign-off with
``signoff/markhor_hpe_eco1.toml``. The ``held`` rows are its first try, in
which the other nets kept their wires: SIGNOFF FAIL, with the sign-off's
routing-check count as the DRC figure, since the router itself read no
marker. The last rows route every net again: SIGNOFF PASS (``eco_1.rst``).

``release_4`` is the release run of Release 1.2, a clean-checkout build of
``96d92e0`` (``make signoff`` with the ECO, and ``make views-faults``). It
rebuilt the database of ``route_7`` and the ECO database of ``eco_1`` byte
for byte, and both sign-offs passed their ``record`` check against the rows
above, so it adds no rows.

``power_1`` measured the Release 1.2 database without changing it
(``power_1.rst``). ``cts_8`` compares scan orders, hold margins and leaf
buffers on the tree of ``route_7`` (``cts_8.rst``). ``r13a`` is the first
start of the build with ECO 1 in the source (window order, the previous
stitch's placement), and ``route_8`` the first routed build of it
(``route_8.rst``), timed one corner at a time; its last row is read from
its partial sign-off, with the hold figure at FF in both modes. ``r14`` and
``route_9`` are builds of one placement on a new machine (``route_9.rst``):
``r14`` with the load-sized leaves alone, ``route_9`` with the shared memory
chain heads and the SLVT registers as well, the routing session's setup
repair and the recovery; ``route_9``'s last row is its whole sign-off.
``route_10`` (``route_10.rst``) is the first build of the mended east credit
loop on the frozen outline. Its routing session crashed before its repair,
so its routed row is the first detailed route, and its last row is read
from its whole sign-off.
``r16a`` and ``route_11`` (``route_11.rst``) are clean clones of one commit
built to placement with seven threads, ``r16a`` with synthesis as before and
``route_11`` with the Booth multipliers and adder trees. ``r16a`` repeated
``route_10``'s placement exactly. ``route_11``'s routing session stopped on
an error of its extraction script, so its routed rows come from the hand-run
rest of the route recipe, the first from ``flow/eco.tcl``'s reading with its
hold figure from the FF probe, and ``signoff_11`` is its whole sign-off.

``route_13`` (``route_13.rst``) is one ``make final NUM_CORES=8`` in a clean
clone of ``e55164e``, and ``signoff_13`` its whole sign-off, run with
``--record`` (failed on one clock pin's slew). ``route_14`` is the route
stage built again in the same clone from ``route_13``'s global route, with the
routing session of ``ccd4b99``, and ``signoff_14`` its whole sign-off,
SIGNOFF PASS. Their routed rows are the routing session's reading of the
first detailed route and the recovery's last reading, and the hold figures
are the FF probes' after the second detailed route.
``route_15`` (``route_15.rst``) is one ``make final NUM_CORES=8`` and one
``make signoff NUM_CORES=8`` in a clean clone of ``bb87db6``, whose
global-route step clocks later the clk_core registers that set a crossing's
skew, and ``signoff_15`` is the sign-off of that ``make signoff``, SIGNOFF
PASS with the lock checked. Its rows are read the same way.

Records: ``place_1.rst``, ``bench_1.rst`` to ``bench_4.rst``, ``cts_stock.rst``,
``cts_1.rst`` to ``cts_8.rst``, ``route_1.rst`` to ``route_11.rst``, ``route_13.rst`` (``route_13`` and ``route_14``), ``route_15.rst``, ``power_1.rst``,
``signoff_1.rst``, ``clocks_1.rst`` (clock insertion breakdown of ``route_5``),
``drc_1.rst`` (via rules over the whole GDS of ``route_5``), and
``views_1.rst`` and ``views_2.rst`` (hand-off views of ``route_6`` and ``route_7``),
``release_1.rst`` (clean-checkout ``make signoff`` and views of ``1b791f7``),
``release_2.rst`` (the release run of Release 1.0, commit ``c0c0bcf``),
``views_3.rst`` (the divided-clock arcs of the timing models, and the
hand-off SDCs read at TT and FF), and ``release_3.rst`` (the release run of
Release 1.1, commit ``6463aa8``), ``eco_1.rst`` (ECO 1 on the released
database), and ``release_4.rst`` (the release run of Release 1.2, commit
``96d92e0``).
