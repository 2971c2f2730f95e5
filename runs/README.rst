MARKHOR-HPE runs
================

Each run that decided something has a record here. Slack is in ps at SS for
setup and FF for hold, area is the standard-cell area in um2, and DRC counts
the router's markers. Figures from the flow come from a session with both
corners loaded, where hold on the divided clocks reads too pessimistic (see
``cts_2.rst``). A dash means the run did not get that far.

============ ================= ======== ========= ======== ========= ======= ========
run           stage reached     WNS      TNS       hold     overflow  DRC     area
============ ================= ======== ========= ======== ========= ======= ========
place_1       placement         -0.4     -0.5      -6.3     -         -       5,435
place_2       placement         -36.9    -522      -         -         -       -
cts_stock     tree, repair cut  -587     -         -573     -         -       -
cts_1         tree (3 starts)   -        -         -        -         -       -
cts_2         tree, repaired    -63.9    -557      -49.6    -         -       -
cts_3         tree, repaired    -66.9    -1,167    -38.0    -         -       -
cts_4         tree, repaired    -27.5    -364      -38.0    -         -       -
cts_5         tree, repaired    -29.4    -411      -97.9    -         -       -
route_1       global route      -52.5    -1,302    -5.0     0         -       6,015
route_1       GDS               -79.4    -1,420    -13.0    0         0       6,015
signoff_1     sign-off          -24.6    -452      -2.4     -         0       6,015
============ ================= ======== ========= ======== ========= ======= ========

``place_1`` placed the RTL at ``1543ebf``; ``place_2`` is the placement that
CI made of the RTL at ``5c08d00`` (``RECIRC_DEPTH`` 16, six gearbox entries),
read from its log. The setup figure of ``cts_stock`` is from before repair. The sign-off row
gives the functional mode timed one corner at a time. Its shift-mode hold is
-102 ps (``signoff_1.rst``). Records:
``place_1.rst``, ``bench_1.rst``, ``cts_stock.rst``, ``cts_1.rst`` to ``cts_5.rst``, ``route_1.rst`` and
``signoff_1.rst``.
