MARKHOR-HPE interface
=====================

This is what the neighbours of the hop engine see: the packet parser on the
west side, the calendar block on the east side, the management block on the
south side, and the clocks, resets and scan on the north side. The function
behind the ports is given in *MARKHOR-HPE hop engine specification*, whose
descriptor, table and time formats are used here.

Ports
-----

======================= ===== ======== ========== =============================================
port                    dir   side     clock      meaning
======================= ===== ======== ========== =============================================
``clk_core``            in    north    (clock)    937.5 MHz
``clk_reg``             in    north    (clock)    50 MHz, asynchronous to clk_core
``clk_scan``            in    north    (clock)    100 MHz, shift mode only
``rst_n``               in    north    async      engine reset, low active
``rst_reg_n``           in    north    async      register port reset, low active
``test_mode``           in    north    static     1 in scan modes
``scan_en``             in    north    clk_scan   1 to shift
``scan_in[7:0]``        in    north    clk_scan   chain inputs
``scan_out[7:0]``       out   north    clk_scan   chain outputs
``ig_valid[1:0]``       in    west     clk_half   descriptor 0 and 1 valid
``ig_desc[255:0]``      in    west     clk_half   descriptor 0 in bits 127:0, descriptor 1 in
                                                  bits 255:128
``ig_ready``            out   west     clk_half   the engine takes both descriptors at the next
                                                  clk_half edge
``ig_phase``            out   west     clk_core   1 in the clk_core cycle that ends on a
                                                  clk_half rising edge
``cal_tx_valid``        out   east     clk_core   a descriptor to the calendar
``cal_tx_desc[127:0]``  out   east     clk_core   the descriptor, with its due time
``cal_tx_credit``       in    east     clk_core   one transmit credit returned per cycle at 1
``cal_rx_valid``        in    east     clk_core   a descriptor returned by the calendar
``cal_rx_desc[127:0]``  in    east     clk_core   the returned descriptor
``cal_rx_credit``       out   east     clk_core   one recirculation credit granted per cycle at 1
``cal_link_up``         out   east     clk_core   the engine is initialized and takes traffic
``cal_peer_up``         in    east     clk_core   the calendar is up
``reg_req``             in    south    clk_reg    request, held until ``reg_ack``
``reg_write``           in    south    clk_reg    1 for a write
``reg_addr[15:0]``      in    south    clk_reg    byte address, a multiple of 4
``reg_wdata[31:0]``     in    south    clk_reg    write data
``reg_ack``             out   south    clk_reg    the request is done
``reg_rdata[31:0]``     out   south    clk_reg    read data, valid while ``reg_ack`` is 1
``reg_error``           out   south    clk_reg    the request failed and had no effect, valid
                                                  while ``reg_ack`` is 1
======================= ===== ======== ========== =============================================

Port timing is given against the clock named in the table, with 0.85 ns
outside the block on the west side, 0.48 ns on the east side and 10 ns on the
south side, in both directions. ``ig_phase`` is launched from a clk_core
register and has 0.85 ns outside against clk_core, so the parser can sample it
on the next clk_core edge. The divided clocks are internal, so the west
neighbour learns the clk_half phase from ``ig_phase`` alone.

West: ingress
-------------

The parser presents up to two descriptors per clk_half cycle. At a clk_half
rising edge at which ``ig_ready`` is 1, every descriptor whose ``ig_valid`` bit
is 1 is taken, descriptor 0 ahead of descriptor 1. ``ig_ready`` says that the
gearbox has room for two descriptors, and is independent of ``ig_valid``. A
descriptor at an edge at which ``ig_ready`` is 0 is not taken and must be
presented again.

The parser finds the clk_half phase from ``ig_phase``: a clk_core edge that
follows a cycle in which ``ig_phase`` is 1 is a clk_half rising edge. Each
``rst_n`` restarts the dividers, so the phase must be found again after every
engine reset. ``ig_phase`` is 0 while the dividers are held.

East: calendar
--------------

Both directions carry at most one descriptor per clk_core cycle and are
credit based.

Transmit. The engine drives ``cal_tx_valid`` only while it holds a transmit
credit, and uses one credit per descriptor. The calendar returns a credit by
driving ``cal_tx_credit`` to 1 for one cycle per credit. It must return the
credit of a descriptor that it sends back to the engine no later than the
cycle in which it drives that descriptor on ``cal_rx_valid``, and it may
return it any time earlier. With that rule every descriptor in flight can
leave, and the engine never needs to stall its pipeline. The engine counts up
to 134,217,727 (2^27 - 1) transmit credits, so the calendar must not give more
than that at once. A credit that comes while the engine holds that many is lost
rather than wrapping the count. The calendar holds its credits for the engine
at 0 while ``cal_link_up`` is 0.

A new descriptor leaves only while the engine's credits exceed the descriptors
in its pipeline and those that it sent for another hop and the calendar has
not yet sent back (specification, section Merge). To keep one visit per cycle,
the calendar must therefore keep the engine's credits above the returns it
holds by more than the descriptors in the pipeline, about ten. A calendar that
gives a return's credit back when it takes the return only needs to give
credits for its free entries. One that keeps that credit until it sends the
return back needs about twice as many credits as the returns it holds. At the specification's longest delays and one visit per
cycle, the calendar holds up to about 61 million returns.

Receive. The engine grants one recirculation credit per cycle in which
``cal_rx_credit`` is 1. The calendar may drive ``cal_rx_valid`` only while it
holds a credit. After the engine raises ``cal_link_up`` and while
``cal_peer_up`` is 1, the engine grants ``RECIRC_DEPTH`` credits, and then one
more each time a return leaves the recirculation buffer.

Every descriptor that leaves with hop 7 (done or dropped) goes to egress at
its due time and is never returned. A returned descriptor carries in its time
field the due time that the engine gave it.

Calendar reset. The engine ignores ``cal_rx_valid`` and ``cal_tx_credit`` in
every cycle in which ``cal_peer_up`` is 0, and drops its transmit credits and
its count of the descriptors at the calendar in that cycle. Its outputs follow
one cycle later, so ``cal_tx_valid`` and ``cal_rx_credit`` may still be 1 in
the first such cycle. The calendar drops every descriptor it holds when it
lowers ``cal_peer_up``, the one driven in that first cycle included, and when
``cal_link_up`` falls, and never sends back a descriptor that the engine sent
before. While ``cal_peer_up`` is 0 the engine issues no new descriptors, grants
no recirculation credits, and discards and counts every descriptor that
reaches its output. ``cal_peer_up`` may be 0 for a single clk_core cycle.
When it rises, the engine grants ``RECIRC_DEPTH`` less the recirculation
buffer's occupancy and counts transmit credits from 0 again, so it sends
nothing until the calendar has given a credit after the rise. A transmit
credit in the first cycle of ``cal_peer_up`` at 1 counts.

Latency. A return sampled on ``cal_rx_valid`` at a clk_core edge is driven on
``cal_tx_valid`` after the eighth edge that follows, when the recirculation
buffer is empty. Each return waiting in the buffer ahead of it adds one cycle.
Because returns take every slot they find, the buffer only fills when a forced
scrub takes the slot of a return (see Requests that meet), and it empties in
the first cycle without a return.

South: register port
--------------------

The port uses a four-phase handshake on clk_reg. The manager raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them
until ``reg_ack`` is 1. The port acts on a request once it has seen
``reg_req`` at 1 on three clk_reg edges in a row. The manager then lowers
``reg_req``, and the port lowers ``reg_ack`` after it has seen ``reg_req`` at
0. ``reg_rdata`` and
``reg_error`` are valid while ``reg_ack`` is 1. A write returns 0 on
``reg_rdata``. A request with ``reg_error`` at 1 had no effect, except a
table command cut by ``rst_n`` (see Resets at the ports).

The port answers with ``reg_error`` when the address is not a multiple of 4,
not in the register map, read-only for a write, or write-only for a read; when a table command names
no table, an index beyond the table, or a write to the service table; and
when the request needs the engine before its initialization has finished.
Only ID and STATUS are answered without the engine.

Registers
---------

========= ============== ====== ==============================================================
address   name           access meaning
========= ============== ====== ==============================================================
0x0000    ID             R      0x4D480001
0x0004    STATUS         R      bit 0: initialization done, as seen on clk_reg; 31:1 read 0
0x0008    CONTROL        RW     bit 0: generator enable; other bits read 0; reset 0
0x000C    SEED           RW     visit generator seed; a write loads the generator (0 loads 1);
                                reads the last value written; reset 0x5EED0001
0x0010    NOW            R      the engine's current time; reset 0
0x0014    CREDITS        R      7:0 transmit credits held, 255 for 255 or more; 15:8
                                descriptors in flight;
                                23:16 returns in the recirculation buffer and the east
                                input register; 31:24 recirculation credits outstanding
0x0020    DATA0          RW     staging bits 31:0; DATA0 to DATA3 reset to 0
0x0024    DATA1          RW     staging bits 63:32
0x0028    DATA2          RW     staging bits 95:64
0x002C    DATA3          RW     staging bits 127:96
0x0030    COMMAND        W      table command, acknowledged when done
0x0100 +  COUNTER0 .. 31 R/C    statistics counters; a write of any value clears one
4n
========= ============== ====== ==============================================================

Table commands
~~~~~~~~~~~~~~

A COMMAND write starts a command on a table: bit 31 is 1 for a write and 0
for a read, bits 18:16 name the table, and bits 9:0 give the index. Other bits
are ignored. A write copies the staging registers into the table, and a read
copies the table into them. The acknowledge comes when the write has taken
effect or the read data is in the staging registers.

===== ========= =========== ========== =========================================================
table name      index       data       notes
===== ========= =========== ========== =========================================================
0     path      flow        DATA0..3   the whole word that holds flows f and f XOR 2; index
                                       bit 1 is ignored
1     profile   hop 0..511  DATA0..3
2     state     hop 0..511  DATA0..1   written as given, valid bit included
3     service   word 0..127 DATA0..1   read only
4     source    lane x 256  DATA0..1   index bits 9:8 are the lane, 7:0 the address
                + address
===== ========= =========== ========== =========================================================

A read of a 64-bit table clears DATA2 and DATA3. Path, profile and state
commands take one pipeline slot and are ordered with the visits. Service
reads take a slot too. A command gets its slot only in a cycle that no return
takes, so while the calendar returns a descriptor in every cycle the command,
and with it ``reg_ack``, waits. Source commands are carried out by the
generator in a spare cycle of the sweep, or at once while the lanes are
stopped, so a source command can take up to one sweep (2.2 us).

Counters
~~~~~~~~

Every counter is 32 bits on clk_core, resets to 0 and wraps. The counters of
visits and outcomes (0, 5 to 7 and 16 to 24) count every slot in the pipeline,
whether its descriptor is later sent or discarded at the east output.

=== ================ =======================================================================
n   name             counts
=== ================ =======================================================================
0   VISITS           slots that visited a hop (invalid paths excluded)
1   NEW_IN           new descriptors issued by the merge
2   RETURNS_IN       descriptors taken at the east input
3   TX_OUT           descriptors driven on ``cal_tx_valid``
4   DONE_OUT         descriptors sent with hop 7 and cause 0
5   QUEUE_DROPS      queue-limit drops
6   LOSS_DROPS       random-loss drops
7   INVALID_PATHS    descriptors that left with cause 3
8   PEER_DISCARDS    descriptors discarded at the output, while ``cal_peer_up`` was 0 or
                     with no transmit credit held
9   SCRUB_SLOTS      scrub slots
10  SCRUB_CLEARS     states cleared by the scrub
11  FORCED_SCRUBS    scrub slots forced after 65,535 cycles
12  TABLE_COMMANDS   table commands carried out
13  INGRESS_WAITS    cycles in which the gearbox held a descriptor that the merge did not
                     issue
14  CREDIT_WAITS     cycles in which the credit rule would not let the gearbox's descriptor
                     go, whatever took the slot
15  RECIRC_FULL      cycles in which the recirculation buffer and the east input register
                     hold ``RECIRC_DEPTH`` returns together
16  HOP0_VISITS      visits at hop index 0 (invalid paths excluded)
17  HOP1_VISITS      visits at hop index 1 (invalid paths excluded)
18  HOP2_VISITS      visits at hop index 2 (invalid paths excluded)
19  HOP3_VISITS      visits at hop index 3 (invalid paths excluded)
20  HOP4_VISITS      visits at hop index 4 (invalid paths excluded)
21  HOP5_VISITS      visits at hop index 5 (invalid paths excluded)
22  WAITED           visits not dropped on the queue limit that waited for the link
23  WAIT_SUM         sum of those waits, in clk_core cycles (ticks / 16, rounded down each
                     time)
24  SERVICE_SUM      sum of frame service times of visits not dropped on the queue limit,
                     in clk_core cycles (ticks / 16, rounded down each time)
25  SWEEPS           generator sweeps finished
26  SERVICE_WRITES   service-table words written by the lanes in sweeps (the clear after
                     reset is not counted)
27  SERVICE_BYPASS   service reads of visits and of service-table commands that were taken
                     from the lanes' write registers (an invalid path reads none)
28  FORWARDED        visits that took their last departure from a state written by one of
                     the four slots ahead of them (a visit, a state command or a scrub
                     clear) rather than from memory
29  IDLE_STATES      visits that found their state idle
30  RX_CREDITS       recirculation credits granted
31  TX_CREDITS       transmit credits received
=== ================ =======================================================================

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset.

================ ============================================= ====================================
reset            during                                        after
================ ============================================= ====================================
``rst_n``        ``ig_ready``, ``cal_tx_valid``,               the state, service and source
                 ``cal_rx_credit``, ``cal_link_up`` and         tables are cleared; then
                 ``ig_phase`` are 0; every descriptor in the    ``cal_link_up`` rises, credits are
                 engine is lost; requests that need the engine  granted as for a calendar that came
                 are answered with ``reg_error``                up, and ``ig_ready`` may rise
``rst_reg_n``    ``reg_ack``, ``reg_error`` and ``reg_rdata``   the port takes no request until the
                 are 0 and requests are ignored                 core half has finished any old
                                                                command; then the first request is
                                                                served normally
``cal_peer_up``  see Calendar reset                             see Calendar reset
low
================ ============================================= ====================================

``rst_n`` closes the west port 3 clk_core cycles after it falls (two
synchronizer stages and the domain reset register), and the east port,
``cal_link_up`` included, one cycle later, since ``cal_tx_valid``,
``cal_rx_credit`` and ``cal_link_up`` are registers with a synchronous reset.
In that cycle a descriptor can still be sent and a recirculation credit
granted while the west port is closed. A descriptor taken before the reset
acts is lost with the rest. From the first of those cycles ``ig_ready`` and
``ig_phase`` are 0, although the dividers keep running for a few more cycles
so that the half and quarter domains see their reset on one of their own
edges. From the rise of ``rst_n`` to ``cal_link_up`` takes about
66 clk_core cycles for the sequencer and 1,024 for the source clear.

A request that the core half holds when ``rst_n`` acts is answered with
``reg_error`` within four clk_reg cycles after ``cal_link_up`` falls, which may
be after ``rst_n`` has risen, because the port waits for the engine's
initialization flag to fall through its synchronizer. A table command among
them may or may not have taken effect. A request that the core half finished
just before the reset acted may still be answered normally after it. The state,
service and source tables are cleared anyway, and the path and profile tables
keep whatever the command left. CONTROL, SEED, the staging registers and the
counters return to their reset values.

A command that the core half has taken when ``rst_reg_n`` arrives is carried
out, and its answer is discarded. The manager must read back what it needs to
know. The core half keeps the staging registers and counters across
``rst_reg_n``.

``rst_reg_n`` passes through a two-stage synchronizer, so it acts at the port
on the third clk_reg edge after it falls. The port forwards a request to the
core half only after it has seen ``reg_req`` on three clk_reg edges in a row,
and the reset clears that history. The first clk_reg edge after the
asynchronous fall can miss it, and the reset then acts one edge later. A
request raised before the first clk_reg edge that follows the fall may
therefore be forwarded before the reset acts, one raised later never is, and a
request raised at the rise of ``rst_reg_n`` or later is served exactly once.
The synchronizer samples ``rst_reg_n`` on clk_reg without an asynchronous
assert, so a pulse must be low across at least one rising edge of clk_reg to
be seen. A shorter pulse between two edges has no effect. A request raised before the fall may still have
been forwarded, and whether the core half takes it cannot be seen at the
ports, so a command cut this way may or may not be carried out.

The testbench applies the resets in the runs below, each named by its
``+test`` argument (``paths,drops`` runs the two case files one after the
other, with an engine reset between them).

========================================================== ====================
case                                                       testbench run
========================================================== ====================
both resets low from power-up, ``rst_reg_n`` released      every run
first
``rst_n`` alone with the engine idle                       service, paths,drops
``rst_n`` alone in mid-traffic, with a source command in   resets
the core half
``rst_n`` alone in a stream of returns                     scrub
``rst_n`` in test mode, with clk_scan at every root        resets
``rst_reg_n`` alone in mid-traffic, with a source read in  resets
the core half
a request in the first clk_reg cycle after ``rst_n`` rises resets
the first request after STATUS shows initialization done   resets
west pairs presented through ``rst_n``, taken at the       resets
first clk_half edge with ``ig_ready``
a return at the first recirculation credit after ``rst_n`` scrub
transmit credits from the first cycle of ``cal_link_up``   every run
a request in the first clk_reg cycle after ``rst_reg_n``   resets
rises
``cal_peer_up`` low in mid-traffic, then its rise          peer
``cal_peer_up`` low for one clk_core cycle in mid-traffic, peer
with no credit or one credit in the first cycle after it
``cal_peer_up`` low for one cycle with a descriptor held   burst
at the calendar and with descriptors in the pipeline
70,000 descriptors held at the calendar for their second   burst
hop on 72,000 credits, each credit given back one cycle
after its send, with new descriptors at one a cycle; 300
sent back, then a calendar reset
``rst_reg_n`` alone while a table command waits for its    resets
slot, with a request in the first clk_reg cycle after it
``rst_n`` and ``rst_reg_n`` together in mid-traffic, with  resets
a table command waiting, ``rst_reg_n`` released first
the same, ``rst_n`` released first and ``rst_reg_n`` after resets
traffic has resumed
``rst_n`` while ``cal_peer_up`` is low, ``rst_n`` released peer
first, then ``cal_peer_up`` raised
the same, ``cal_peer_up`` raised while ``rst_n`` is low    peer
``rst_reg_n`` alone on a profile write that the core half  resets
has not yet taken, falling one clk_reg cycle before, in
the same cycle as, or one cycle after the rise of
``reg_req``
``rst_n`` while ``cal_peer_up`` is low, ``cal_peer_up``    peer
raised while the engine initializes, 100 cycles after the
rise of ``rst_n`` or 2 cycles before ``cal_link_up``
``rst_reg_n`` pulses of one, two and three clk_reg cycles  resets
and of half a cycle, each with a profile write and with a
SEED write raised at the rise or one clk_reg cycle after
it
========================================================== ====================

In the runs with a waiting table command, the calendar returns a descriptor
in every cycle and the command is a profile write or read of a hop that no
traffic visits. Where the core half must have taken the command, the request
is held for 4 clk_reg cycles before the reset. Where it has not yet taken it,
the request is dropped 2 clk_reg cycles after its rise, and the first request
after ``rst_reg_n`` is a read of TABLE_COMMANDS.

Some outcomes are left open above, and the runs accept any of them. A profile
write cut by ``rst_n`` may afterwards hold the old or the new word, and either
is accepted. The same holds for a profile write that ``rst_reg_n`` meets before
the core half has taken it, because the ports do not show when the core half
takes a request. The run accepts either outcome in all three cases, as long as
the write gets no ``reg_ack`` and the profile entry and TABLE_COMMANDS agree on
whether it was carried out. Note that this is looser than the rule above for
the write raised one clk_reg cycle after the fall, which is never forwarded
before the reset acts. The ``rst_reg_n`` pulses have one outcome only: the request is
answered once without ``reg_error``, the profile entry or SEED holds the new
word, and TABLE_COMMANDS has gone up by exactly one for the profile write.
While ``cal_peer_up`` is low after ``rst_n``, ``ig_ready`` may
rise or stay low, so the run checks only that pairs taken in that time leave
once credits come.

Requests that meet
------------------

Wherever two requests meet on one address or resource, the outcome is
defined below, or the order is stated to be free.

============================================ =====================================================
case                                         outcome
============================================ =====================================================
table command and a visit to the same entry  ordered by slot: visits issued before the command see
                                             the old entry and visits after it the new one; which
                                             visits come before is free
state write and visits one to four slots     the visits after the write see the written state,
ahead or behind                              under the idle test, exactly as if in memory
return, table command, new descriptor and    one slot a cycle, given in this order: a forced
scrub in one cycle                           scrub, the oldest return, a table command, a new
                                             descriptor that the credit rule allows, a scrub; a
                                             waiting command or new descriptor waits as long as a
                                             return arrives in every cycle
forced scrub and a return                    the scrub takes the slot and the return waits in the
                                             recirculation buffer; each later return passes
                                             through the buffer one cycle late, until a cycle
                                             without a return empties it
generators and pipeline slots                the lanes take no slot; they meet the pipeline only
                                             at the service table (next row) and at the source
                                             memories (source write and the sweep)
service read on the edge of its lane write   the new word, always
scrub and a visit to the same hop            ordered by slot; a state old enough to clear is idle
                                             for any visit that meets input rule 1, so the visit's
                                             result is the same either way
scrub and a state command to the same hop    ordered by slot, as for a visit
source write and the sweep                   carried out between two sweep accesses, so the next
                                             update of those sources starts from the written word
staging registers                            one request at a time; a read command overwrites them
CONTROL or SEED write and visits             the write takes effect at once in the core half; its
                                             place among the visits is free
counter clear and an event in one cycle      the clear wins, and the event is not counted
credits across ``rst_n``                     both sides restart from 0; the engine grants
                                             ``RECIRC_DEPTH`` after initialization
credits across ``cal_peer_up`` low           the engine zeroes its transmit credits and forgets
                                             its grants; at the rise it grants ``RECIRC_DEPTH``
                                             less the occupancy
return while the buffer is full              cannot happen while the calendar keeps to its credits;
                                             the engine does not check it
============================================ =====================================================
