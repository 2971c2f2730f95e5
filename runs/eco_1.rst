ECO 1: a request raised as rst_reg_n rises runs once
====================================================

Release 1.1 required ``rst_reg_n`` to be low for at least two clk_reg cycles,
because a profile write raised at the rise of a one-cycle pulse was answered
once and counted twice in TABLE_COMMANDS (``bench_4.rst``, Not checked). ECO 1
removes that rule. It is a functional change made on the released database of
``route_7``: the frozen RTL and flow still build that database, the RTL and
bench changes are patches in ``eco/`` that ``make eco`` applies to a copy, and
``eco/eco1.tcl`` with ``eco/eco1_route.tcl`` make the change on the released
``6_final.odb``. The ECO is judged by ``signoff/markhor_hpe_eco1.toml``.

The build folder of this record was made by ``make final`` from a clean
folder at ``1461e01``, and its ``6_final.odb`` has the SHA-1
``aba9abef38ba2f29e48415aa91acc887f4312698`` of ``route_7``. Its sign-off
(``signoff run signoff/markhor_hpe.toml -j 6``) gave
``SIGNOFF PASS markhor_hpe: 29 passed`` with the figures of ``signoff_7``.

Failing step on the frozen RTL
------------------------------

The bench patch (``eco/eco1_bench.patch``) adds a step to the ``resets`` run.
It pulses ``rst_reg_n`` for one, two and three clk_reg cycles and for half a
cycle placed across a rising edge, and raises a profile write of hop 505 or a
SEED write at the rise of the pulse or one clk_reg cycle after it, 16 cases
in all. Each case must be answered once without ``reg_error``, leave the new
word in the profile entry or in SEED, and raise TABLE_COMMANDS by exactly one
for the profile write. On the frozen RTL the step fails at line 2130 of the
patched bench, run with ``+verilator+error+limit+30`` so that every case
reports::

    ERROR at 51143.100 ns, cycle 47977 (resets): 1-cycle pulse of rst_reg_n, profile write of hop 505 raised at its rise: TABLE_COMMANDS went up by 2, expected 1
    ERROR at 63943.100 ns, cycle 59984 (resets): half-cycle pulse of rst_reg_n, profile write of hop 505 raised at its rise: TABLE_COMMANDS went up by 2, expected 1
    resets: 14 of 16 requests raised at the rise of rst_reg_n or one clk_reg cycle later served once

The sign-off's ``bench`` check stops at the first of these, since its
simulator's error limit is 1.

Cause
-----

``rst_reg_n`` reaches the clk_reg half of the register port through a
two-stage synchronizer, so the reset acts on the third clk_reg edge after the
fall. A request raised at the rise of a pulse shorter than two cycles is seen
by the idle state before that edge and forwarded, and the core half takes it.
The reset then sends the port to its drain, the core half's answer is lost,
and after the drain the idle state forwards the still-held request a second
time. The manager sees one answer, and the command runs twice.

Fix
---

``eco/eco1_rtl.patch`` changes ``rtl/register_port.sv`` alone. A two-bit
history of ``reg_req``, cleared by the reset, makes the idle state take a
request only once it has been seen on three clk_reg edges in a row. A request
raised at or after the fall of ``rst_reg_n`` can therefore not be forwarded
before the reset acts. The cost is two clk_reg cycles of latency on every
request (a forwarded request takes 6 clk_reg edges from ``reg_req`` to
``reg_ack`` instead of 4, and ID and STATUS take 3 instead of 1), which
*MARKHOR-HPE interface* now states. The synchronizer samples ``rst_reg_n``
without an asynchronous assert, so a pulse that holds no rising clk_reg edge
is not seen at all, on the frozen RTL as on the patched one. The documents
now say so.

On the patched RTL all twelve runs pass, with::

    resets: 16 of 16 requests raised at the rise of rst_reg_n or one clk_reg cycle later served once

============== ===================== ==================== =====================
run            frozen RTL, old bench frozen RTL, new bench patched RTL, new bench
============== ===================== ==================== =====================
``resets``     51,598 cycles, pass   fails                80,960 cycles, pass
all twelve     627,753 cycles        -                    775,127 cycles
============== ===================== ==================== =====================

Every run is 5 to 30% longer in clk_core cycles on the patched RTL, because
the bench's register accesses take longer.

Scrub hazard in the registers run
---------------------------------

The ECO's first sign-off failed ``gatesim`` in the ``registers`` run from
seed 2, on the synthesized and on the final netlist::

    ERROR at 42443.100 ns, cycle 39815 (registers): table 2 entry 420 read 00000000000000000000000000000000, expected 0000000000000000ed4f18a5c4714aed

The step writes a random state word and reads it back. This word has its
valid bit set and a last departure more than 2^30 ticks behind ``now``, so
the scrub clears it, as the specification says, whenever a scrub slot
reaches the hop between the write and the read. The RTL bench fails the same
way with ``+verilator+seed+2``. A sweep of 60 seeds of the ``registers`` run
found no such failure on the frozen RTL and 7 with the RTL patch, whose
longer accesses widen the window. The same sweep found the same hazard in
the step that writes state 510 while the engine is idle, on the frozen RTL
too (7 of 60 seeds). Seeds 1 to 3, which the sign-off runs, draw safe words
there. The bench patch now keeps the last departure of both state words
within 2^29 ticks of the NOW register and leaves the other bits random. With
it, 200 of 200 seeds of ``registers`` pass on the patched RTL, all twelve runs
pass at seed 1, and the new ``resets`` step still fails on the frozen RTL as
above.

The ECO on the database
-----------------------

``make eco`` copies ``rtl/``, ``tb/``, ``doc/`` and ``model/`` into
``build/markhor_hpe/eco1/``, applies both patches, and synthesizes the copy
with the frozen ORFS settings into the flow variant ``eco1``. Synthesis runs
again only when the patched RTL's content changes, so a change to the bench
patch leaves the layout alone. ``scripts/eco_cones.py`` compares the new
netlist with the released synthesis netlist as combinational logic between
registers, memories and ports (a Yosys miter with an ABC SAT sweep) and lists
the register inputs whose function changed with their fan-in cones::

    eco: 181 cells to add (2 registers), 42 register inputs to connect

The 42 inputs are those of ``core_req``, ``reg_ack``, ``reg_error``,
``reg_rdata[31:0]``, ``reg_state`` and the two new history flops.
``eco/eco1.tcl`` then works on a copy of the released ``6_final.odb`` with its
SPEF. It takes the filler cells out, creates the cone cells, turns the two new
flops into SDFHx1 and puts them at the end of scan chain 7, whose last flop is
on the same clk_reg tree, connects the 42 inputs, removes the old cone cells
that drive nothing, places each new cell at the mean place of the cells it
connects to and legalizes with every other cell locked. It checks that no
start cell moved, lists hold at FF in each mode in sessions of their own
(``flow/route_probe.tcl``), repairs slew and capacitance, and routes the
changed nets globally. ``eco/eco1_route.tcl`` then routes every signal net
again from its guides in a new session, puts the fill back where its sites
are free, and the flow's own final report and GDS steps run on the result.
Why every net is routed again is told under Holding the other nets.

====================================== ===========
ECO figure                             value
====================================== ===========
cells added (from the new netlist)     181
hold delay cells added                 0
cells removed (old cones)              142
cells resized                          0
start cells moved                      0
filler cells given up / added          173 / 318
nets with new or changed pins          309
nets routed (script / changed wires)   48,886 / 24,021
markers after detailed routing         0
====================================== ===========

The hold lists at FF found no changed register or scan input under the 5 ps
margin in either mode, so no delay cell was added, and the matching of the
lists' pin names against the changed inputs was therefore not exercised. The
sign-off's ``frozen`` check counts 24,021 nets whose wires differ from the
start. The first session took about 8 minutes. Detailed routing read 18,543,
2,789, 2,226, 166, 22 and 0 markers in its six passes and took 62 minutes on
eight threads, with a peak of 19.7 GB, beside a CI run and a views build.

Holding the other nets
----------------------

The changed nets alone were to be routed. Four ways of holding every other
wire were tried on this database, each a full ECO run into the routed GDS or
far enough to judge it.

1. Held nets as special nets. Each held net got its shapes as special wires,
   lost its guides, and had its own wire detached for the session, because
   the router drops the wires of special nets. Its pins' preferred access
   points were cleared, because the router otherwise crashed writing them
   back (seen first on the flow's ``gcd`` example). The first run stalled at
   42 markers, and a second round that routed the 30 held nets those markers
   named read none, but the sign-off's ``lvs`` check found 4 shorts in the
   GDS between held wires and the new flops' M2 obstructions, since the
   router checks no fixed shape against another. With the 185 held nets that
   crossed a new cell routed as well, the router read no marker, and the
   sign-off ended ``SIGNOFF FAIL markhor_hpe_eco1: 26 passed; failed:
   gatesim, routing, drc, record``. The routing check found 178 violations
   (corner spacing on M2 to M5, end-of-line keep-out and spacing on M3 to
   M5, one M5 spacing), each between a held net and a rerouted one, and the
   deck found the same corners (``M3.S.6``, 84 in its windows). The router
   keeps plain spacing to special wires but no corner or end-of-line rule.
2. Held nets left as regular nets with their wires and without guides. The
   router stopped after 4 minutes with DRT-1231 (a pin without access point)
   on a held scan-enable pin.
3. Special wires made 14 nm longer at each end and via pads 14 nm wider, to
   cover the 31 nm end-to-end and 20 nm corner rules. The router read 5,862,
   2,668 and 2,233 markers in its first three passes and was stopped.

4. Held nets left as regular nets with their wires and without guides, as
   in the second way, with the remedy that the tool notes give for DRT-1231
   on a routed block: the net of the pin without an access point is routed
   again. This was run later, from the same ``eco1_groute.odb``, with a
   scratch script outside the repository and four threads, beside the
   release run. The first round stopped after 11 minutes with DRT-1231 on
   the SE pin of ``u_loss_jitter.out_desc_c7[33]``. Routing its scan-enable
   net (``net11000``) again gave the same error in the second round. The
   third round also routed every held net with an M1 to M3 shape within
   2 um of that flop: it passed the pin, and stopped 23 minutes in with
   DRT-1231 on the SE pin of ``u_recirc_merge.u_buffer.g_entry[3].value[36]``.
   The fourth round, with both regions, routed 977 nets and held 47,895. It
   read 6,053, 647, 478, 325, 307, 307, 304 and 304 markers in its passes
   and was stopped: 306 metal spacing violations on M1 and M2 between 115
   held nets (52 of them clock-tree nets) and the VDD and VSS rails, and one
   M4 short between a held clock net and a rerouted net. The router flags
   those pairs but may not move the held side.

Routing every net again from the guides that the ECO's global routing wrote
keeps every cell where it was and every pin and the outline as they were,
which is what ``[frozen]`` holds. The routing check and the deck passed on
it. The router's cost is the layers, which a top that has already routed
over the block does not see, since the block's abstract obstructs M1 to M9
over the whole block. The run used a scratch copy of the routing script that
differs from ``eco/eco1_route.tcl`` only in its log lines.

Sign-off
--------

``signoff run signoff/markhor_hpe_eco1.toml -j 8`` on that database, with the
bench patch of this commit, ended::

    SIGNOFF FAIL markhor_hpe_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``record`` fails until ``runs/signoff.csv`` has the ECO's rows. The same
run with ``--record`` wrote them and ended::

    SIGNOFF PASS markhor_hpe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A further run without ``--record``, after those rows had been written, ended::

    SIGNOFF PASS markhor_hpe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
 ``frozen`` passed (pins, pin order, outline, and
placement with the 142 removed cells excepted), as did ``equiv`` and ``rtl``
against the patched RTL, ``gatesim`` (24 of 24), ``routing``, ``drc``,
``lvs``, ``slack``, ``clocks``, ``electrical``, ``power``, ``ir``, ``bench``,
``coverage``, ``mutants`` and the goals (181 cells added, at most 250, and
none moved).

================= =============== ================
figure (sign-off) ``route_7``     ECO 1
================= =============== ================
setup, func, SS   +2.22 ps        +2.04 ps
setup, func, TT   +46.6 ps        +47.5 ps
setup, func, FF   +67.3 ps        +68.2 ps
hold, func, SS    +17.5 ps        +15.6 ps
hold, func, FF    +3.46 ps        +3.57 ps
hold, shift, SS   +11.7 ps        +7.8 ps
hold, shift, FF   +3.46 ps        +3.32 ps
clock slew, TT    40.9 ps         40.8 ps
IR drop, VSS      1.84%           1.83%
power, TT         41.81 mW        41.63 mW
logic cells       36,044          35,904
cell area         6,380 um2       6,383 um2
line coverage     99.7%           99.4%
================= =============== ================

The workload run is longer on the patched RTL (47,064 ns against 36,924),
because its register accesses take longer, which is why its power is lower.
The clock report (``scripts/clock_report.py``) on the ECO database read, at
SS, insertions of 334.9, 337.2 and 351.2 ps for clk_core, clk_half and
clk_qtr (334.6, 336.8 and 351.2 on ``route_7``), skews of 49.7, 12.6 and
56.0 ps (49.3, 11.7 and 56.6), and crossing skews of 27.1 and 55.2 ps (25.9
and 55.8). The four-state reset run on the ECO netlist, scan shift (8 chains
of 850 to 853 flops, 6,809 in all) and the SLVT share (12.1%) passed on it.

Views
-----

``make views-faults VIEWS_RUN=eco_1`` on the ECO database built the views and
stopped at their check::

    FAIL shift SDC: worst hold slack 8.611 ps at TT, the committed SDC gives 5.065 ps (more than 2.0 ps apart)
    FAIL views: 1 problems

The worst shift-mode hold at TT on the ECO database is a port path
(``reg_addr`` into the register port's request registers, +5.1 ps in the
sign-off), where on ``route_7`` it was a path between registers. The
hand-off shift SDC tied each port budget to its reference register's arrival
read at SS, and the committed SDC takes it at the corner that is timed, so
the two parted by 3.5 ps on this path. Since ``ae4dd5a`` each mode's SDC is
written in the session of each corner, and the check times each file at its
own corner within 0.5 ps. On this database all twelve worst slacks then
equalled the committed SDC's, the check passed, and the fault test passed
all 32 cases, among them the SS shift SDC handed off for TT. The release run
``release_4`` repeated both.

The toml split of ``1461e01`` left ``scripts/macro_power.py`` and its fault
test reading ``[power]`` from ``signoff/markhor_hpe.toml``, which no longer
holds it, so the memory power step failed on both configurations, and the
fault test's low-budget case passed for that wrong reason. Both now read
``signoff/markhor_hpe.project.toml``, the fault test stops if the budget it
lowers is missing, and the step and all 4 fault cases pass on the released
design's and the ECO's sign-off runs.

Not checked
-----------

- The stages of ``make eco`` ran one by one for this record. The release
  run ``release_4`` ran it in one go from a clean clone and made a database
  with the same SHA-1.
- The changed nets were not routed alone, as asked, but with every other
  net (Holding the other nets). ``signoff/pending`` lists it.
- The name matching between the hold lists and the changed inputs was not
  exercised, since no changed input came under the margin.
- The SEED cases of the new step cannot show a write carried out twice,
  because a second write leaves the same value. Only TABLE_COMMANDS shows a
  double profile write. The step drives the idle engine only, so a command
  that waits for its slot is not covered by it.
