MARKHOR-HPE hop engine specification
=====================================

MARKHOR-HPE is the hop engine for one 100GbE port of the path emulator. Every
clk_core cycle it takes one descriptor, either a new one from the packet
parser or one that the calendar block has returned, and performs one hop
visit. A visit looks up the flow's path, the hop's profile, state and current
service time, computes the departure, applies the queue limit, random loss,
propagation delay and jitter, and sends the descriptor to the calendar with
its due time. The calendar holds it until then and returns it for the next
hop. Cross traffic is generated on the quarter clock and reaches the visits
only through the service-time table.

The block is implemented flat, as one level named ``markhor_hpe``, on ASAP7 at
937.5 MHz. Its port and register behaviour is given in the interface
specification, *MARKHOR-HPE interface*. This document covers the function,
the pipeline, the memories, clocking and reset, and the floorplan.

Units
-----

=================== ================ ==============================================================
module              clock            job
=================== ================ ==============================================================
``ingress_gearbox`` clk_half to core takes up to two descriptors per clk_half cycle from the west
                                     port and hands one per clk_core cycle to the merge
``recirc_merge``    clk_core         recirculation buffer (``RECIRC_DEPTH`` entries), credits on
                                     both east directions, slot choice each cycle, scrub pointer
``hop_pipeline``    clk_core         path, profile, state and service reads, service multiply,
                                     departure loop with forwarding, queue-limit drop, state write
``loss_jitter``     clk_core         random loss, jitter, due time, east output register
``generator``       clk_qtr          four ``generator_lane`` instances, the sweep counter and the
                                     service-table write registers
``register_port``   clk_reg, core    request/acknowledge handshake, staging registers, table
                                     commands, control registers, 32 statistics counters
``clock_reset``     all              dividers, clock muxes, reset synchronizers and the reset
                                     sequencer
=================== ================ ==============================================================

Kit cells and macros are used only inside wrappers: ``sram_1rw_256x128``,
``sram_1rw_256x64``, ``sram_2p_128x64``, ``clock_gate``, ``clock_mux``,
``sync_cell`` and ``reset_sync``. All 13 memory wrappers are instantiated in
the top module, so that the floorplan finds them at one level. Every register
has a synchronous reset behind its domain's reset synchronizer, because no
ASAP7 scan flop has an asynchronous reset.

Descriptor
----------

A descriptor is 128 bits. The engine rewrites only the time, hop index and
cause fields. The buffer pointer and the reserved bits pass through unchanged.
Reserved bits of the path and profile entries are ignored by the engine.

========= =========== ==========================================================================
bits      field       meaning
========= =========== ==========================================================================
127:96    time        on input, the arrival time at the hop to visit; on output, the due time
95:82     length      frame length in bytes (0 to 16,383)
81:72     flow        flow number (0 to 1,023)
71:69     hop         index of the next hop in the path (0 to 5); 7 marks a descriptor that leaves
68:67     cause       on output: 0 delivered or in flight, 1 queue-limit drop, 2 random loss,
                      3 invalid path; ignored on input
66:64     reserved    passed through
63:0      buffer      buffer pointer and tag, passed through
========= =========== ==========================================================================

Time
----

Time is counted in ticks of 1/16 clk_core cycle (66.67 ps). Times are 32-bit
and wrap every 2^32 ticks (286 ms). All time arithmetic is modulo 2^32, and
"A is later than B" means that the 32-bit difference A - B, read as a signed
number, is positive.

The engine keeps a current time, ``now``, for the scrub alone. ``now`` is
loaded with the arrival time of every descriptor that the merge issues, new or
returned, and advances by 16 ticks in each clk_core cycle in which the merge
issues no descriptor. The engine
therefore follows the time base of the parser and the calendar without a port
of its own, and a reset of the engine alone cannot put it out of step with
them.

Visit
-----

A visit reads the path entry of the descriptor's flow and takes the hop
number at the descriptor's hop index. With that hop it reads the profile, the
state and the current per-byte service time. If the hop index is not below the
path length (or the length is 0 or 7), the descriptor leaves at once with hop
7 and cause 3, its time unchanged, and no state is read or written.

The per-byte service time ``s`` is the service-table value of the hop, or the
profile's link rate where the whole 16-bit table value is 0. The lanes write 0
for a hop whose source words hold a rate of 0, so a hop runs at its profile's
link rate until the generators give it a rate. The generators keep their own
copy of the rate in the source words, and the register port writes the two
copies with separate commands. Both use the service encoding
below. The service time of the frame is

    svc = min(floor(length x m x 2^e / 4096), 2^25 - 1)

ticks, where ``e`` and ``m`` are the exponent and mantissa of ``s``. The cap
at 2^25 - 1 ticks (2.24 ms) lies well above a 16 kB frame at 100 Mb/s
(1.31 ms).

The visit then computes, with ``d`` = last departure - arrival (signed):

- The state is idle if its valid bit is 0 or ``d`` is not positive.
- start = arrival if idle, else the last departure.
- The frame is dropped on the queue limit if the state is not idle and
  ``d`` is larger than the queue limit. The state is left unchanged, because
  the frame never used the link.
- Otherwise departure = start + svc, and the state is written with valid 1,
  the departure, and the backlog (departure - arrival).

A frame that was not dropped on the queue limit then meets random loss and
jitter. Each visit that reads a state (every visit except an invalid path)
takes the next value ``r`` of the 32-bit visit generator, whether or not it is
dropped.

- Random loss: the frame is dropped if ``r[15:0]`` is below the profile's loss
  bound. The state has already been written, because the frame used the link.
- Jitter: ``floor(r[31:16] x jitter bound / 65536)`` ticks.

The output descriptor carries:

======================= ================================= ===================== =======
outcome                 time                              hop                   cause
======================= ================================= ===================== =======
forwarded               departure + delay + jitter        index + 1, or 7 after 0
                                                          the last hop
queue-limit drop        arrival                           7                     1
random loss             departure                         7                     2
invalid path            arrival                           7                     3
======================= ================================= ===================== =======

The calendar passes every descriptor with hop 7 to egress at its due time
instead of returning it, so a done or dropped descriptor never comes back to
the engine.

The visit generator is a 32-bit Galois LFSR with the feedback mask
``0xA3000000``: a step shifts right by one and, if the bit shifted out was 1,
XORs the mask in. It is loaded with ``0x5EED0001`` by reset and with the SEED
register's value (``0x00000001`` where that value is 0) on a write. A visit
uses the value it finds and then steps the generator. Note that a seed with
few bits set gives low bits of 0 for the first visits (after a seed of 1,
``r[15:0]`` stays 0 for about 16 visits), so every frame at a hop with a
loss bound is lost in that stretch.

For example, a 1,500-byte frame at a hop with a 10 Gb/s link (0.8 ns, or 12
ticks, per byte, encoded as e = 4, m = 0xC00) has svc = 18,000 ticks
(1.2 us). If it arrives at tick 1,000,000 and the hop's last departure is tick
1,010,000, it starts at 1,010,000, departs at 1,028,000, and with a
propagation delay of 75,000 ticks and no jitter is due at 1,103,000.

Input rules
~~~~~~~~~~~

The departure loop compares times in 28 bits (see below), which is exact under
two rules that any real time base meets:

1. The arrival times of the descriptors in any eight consecutive slots lie
   within 2^25 ticks (2.24 ms) of each other. Register commands and scrubs
   in those slots carry no time and do not count.
2. A descriptor never arrives at a hop more than 2^25 ticks before the arrival
   of an earlier visit to that hop whose state is still valid.

The rules bound visits only. A state written by a table command may hold any
time, and it meets the 32-bit tests like a state from memory.

The queue limit field is 26 bits wide and the frame service time is capped at
2^25 - 1, so a stored backlog is always below 3 x 2^25 ticks.

Service encoding
~~~~~~~~~~~~~~~~

A per-byte service time is 16 bits, ``{e[3:0], m[11:0]}``, and stands for
``m x 2^e / 4096`` ticks. A normalized mantissa (bit 11 set) resolves 1 part
in 2,048, so the encoding covers 100 Gb/s (1.2 ticks a byte, e = 1,
m = 2,458) to 100 Mb/s (1,200 ticks, e = 11, m = 2,400) well within 0.5%. The value 0 means no service time.

Memories
--------

================== ================== ========== ================ ===============================
instance           macro              words x    clocks           contents
                                      bits
================== ================== ========== ================ ===============================
u_path_ram0, 1     fakeram_256x128    256 x 128  clk_core         1,024 paths, two per word
u_profile_ram0, 1  fakeram_256x128    256 x 128  clk_core         512 hop profiles
u_state_ram0 .. 3  fakeregfile_128x64 128 x 64   clk_core         512 hop states
u_service_ram      fakeregfile_128x64 128 x 64   write clk_qtr,   512 service times, four a word
                                                 read clk_core
u_source_ram0 .. 3 fakeram_256x64     256 x 64   clk_qtr          2,048 sources, one memory a lane
================== ================== ========== ================ ===============================

None of the single-port macros has a write mask, so the register port writes
a whole word from its staging registers in one access and never does a
read-modify-write. The two-port register files have a write mask, which is
tied to all ones.

Path
~~~~

Flow ``f`` is held in ``u_path_ram<f[0]>`` at address ``f[9:2]``, in bits
63:0 of the word if ``f[1]`` is 0 and in bits 127:64 if it is 1.

======= ===========================================
bits    field
======= ===========================================
8:0     hop number at index 0
17:9    hop number at index 1
...     (9 bits per index)
53:45   hop number at index 5
56:54   path length, 1 to 6
63:57   reserved
======= ===========================================

Profile
~~~~~~~

Hop ``h`` is held in ``u_profile_ram<h[0]>`` at address ``h[8:1]``.

======= ================== ===================================================
bits    field              meaning
======= ================== ===================================================
15:0    link rate          per-byte service time of the idle link (service
                           encoding), used where the service table holds 0
45:16   delay              propagation delay, ticks (up to 71.6 ms)
71:46   queue limit        longest wait, ticks (up to 4.47 ms)
87:72   loss bound         a frame is lost with probability bound / 65,536
107:88  jitter bound       largest jitter, ticks (up to 69.9 us)
127:108 reserved
======= ================== ===================================================

State
~~~~~

Hop ``h`` is held in ``u_state_ram<h[1:0]>`` at address ``h[8:2]``.

======= =============== ======================================================
bits    field           meaning
======= =============== ======================================================
31:0    last departure  departure of the last frame that used the link
58:32   backlog         departure - arrival of that frame, ticks
62:59   reserved        written 0
63      valid           0 after reset and after a scrub clear
======= =============== ======================================================

Service table
~~~~~~~~~~~~~

Word ``w`` of ``u_service_ram`` holds the per-byte service times of hops
``4w`` to ``4w + 3``, hop ``4w + k`` in bits ``16k + 15 : 16k``. Lane ``k``
computes the values of the hops ``h`` with ``h mod 4 = k``.

Sources
~~~~~~~

Lane ``k`` owns the hops with ``h mod 4 = k``. Its memory ``u_source_ram<k>``
holds hop ``h`` (local index ``i = h >> 2``) in words ``2i`` and ``2i + 1``:

=========== ==========================================================
word        bits
=========== ==========================================================
2i          55:28 source 1, 27:0 source 0, 63:56 link rate bits 15:8
2i + 1      55:28 source 3, 27:0 source 2, 63:56 link rate bits 7:0
=========== ==========================================================

A source is 28 bits:

======= =========== ==========================================================
bits    field       meaning
======= =========== ==========================================================
11:0    timer       sweeps left in the current on or off period
15:12   off code    an off period lasts 1 + (random AND (2^min(code, 12) - 1))
                    sweeps
19:16   on code     the same for an on period
26:20   weight      share of the link taken while on, against 128 for the
                    emulated traffic
27      on          1 while the source sends
======= =========== ==========================================================

Generators
----------

The four lanes sweep their memories together on clk_qtr. A sweep is 515
cycles (2.197 us). In cycle ``c`` below 512, every lane works on its local
hop ``i = c >> 2``:

======== ==========================================================
c mod 4  action
======== ==========================================================
0        read word 2i
1        write word 2i back with sources 0 and 1 updated
2        read word 2i + 1
3        write word 2i + 1 back with sources 2 and 3 updated
======== ==========================================================

Cycles 512 to 514 are spare. They are the only cycles in which a register
command reaches a source memory while the lanes run. A sweep starts only while
the CONTROL register's enable bit is 1. When the bit is cleared, the lanes
finish the current sweep and stop, and the service table keeps its values.

A source update, done for the sources of a word in the order 0, 1 (or 2, 3):

- If the timer is 0, the on bit is inverted and the timer is loaded with
  ``g AND (2^min(code, 12) - 1)``, where ``g`` is the lane generator's value
  and ``code`` is the on code for a source that is now on, else the off code.
- Otherwise the timer is decremented.
- The lane generator steps once for every source updated, whether or not its
  timer was reloaded, after the value is used. It does not step during the
  clear after reset or for a register source command.

A source with weight 0 has no effect on the service time, whatever its on
bit does. Note that a timer of 0 with a code of 0 toggles the on bit in every
sweep.

The lane generator is a 16-bit Fibonacci LFSR with taps 16, 14, 13 and 11: a
step shifts right by one and puts ``g[0] XOR g[2] XOR g[3] XOR g[5]`` into bit
15. Reset loads lanes 0 to 3 with ``0xACE1``, ``0xBEEF``, ``0xC0DE`` and
``0xD00D``.

After word 2i + 1 the lane has the hop's link rate ``R = {e, m}`` (bits 63:56
of the two words) and the weight sum ``S`` of the sources that are on after
the update (0 to 508). The hop's service time is

- 0, if R is 0;
- otherwise ``v = floor(m x (128 + S) / 128)`` with exponent ``e``, then
  while ``v`` is 4,096 or more, ``v`` is halved (rounding down) and ``e``
  incremented, and an exponent above 15 gives ``{15, 4095}``.

This is a weighted fair share of the link: the emulated traffic has weight
128 and every active source its own weight. With all sources off, the service
time equals the link rate.

The lanes hold the four results of local hop ``i`` in the write registers of
the service table from the end of cycle ``4i + 3``, and the word is written at
the clk_qtr edge that ends cycle ``4i + 4``. The write registers keep address,
data and enable stable for the whole clk_qtr cycle before that edge.

Every clk_qtr edge is also a clk_core edge, and the register file gives no
defined result for a read and a write of one word on the same edge. The core
side knows the clk_qtr phase. When it reads a service word on the edge on
which that word is written, it takes the word from the write registers and
ignores the macro's output. A read therefore always returns the newest word.

After rst_n the lanes write 0 to all 256 words of their source memories and
all 128 words of the service table (256 clk_qtr cycles, lanes in parallel),
then stay idle until enabled.

Pipeline
--------

One slot is issued per clk_core cycle from the first cycle of
``cal_link_up``. A slot is a visit, a register table
command or a scrub. Slots keep their order through the pipeline, and every
slot sees the state left by all earlier slots. The forwarding that makes this
so is not visible at the ports.

======= ======================================================================
cycle   stage
======= ======================================================================
C0      cal_rx captured in the east input register
C1      merge issues a return, a new descriptor, a register command or a scrub;
        path address to the macro
C2      path word out; half by flow bit 1 and hop number by hop index
C3      profile, state and service-time addresses to the macros
C4      memory data registered; service-time select; same-hop flags
        against the four slots ahead
C5      service multiply; candidate state from the slots two to four ahead
        or memory; 32-bit idle, drop and scrub-age tests; arrival + queue
        limit
C6      departure loop and drop decision, with arrival + svc and
        candidate + svc beside the loop adder
C7      state write; loss compare; jitter; 32-bit departure and due time
C8      east output register (``cal_tx_*``)
======= ======================================================================

The latency from the cycle in which a return is sampled on ``cal_rx_valid``
to the cycle in which it is driven on ``cal_tx_valid`` is 8 clk_core cycles
without contention, against the specification's limit of 10.

Departure loop
~~~~~~~~~~~~~~

Back-to-back visits to one hop form a loop of one clk_core cycle: the
departure of a visit is the last departure of the next. The loop holds a
forwarding mux, a 28-bit compare with select and a 28-bit add. We compute
``arrival + svc`` and ``candidate + svc`` in parallel with the loop adder,
and ``arrival + queue limit`` one stage ahead, so the drop test is a second
compare beside the first and the loop itself adds only the distance-one
value.

The loop works on the low 28 bits. The 32-bit idle test runs one stage
earlier on every value that comes from memory or from a register command or
scrub, so only the departures of visits one to four slots ahead enter the
loop unchecked, and input rule 1 keeps those within the 28-bit window.

The state is written in C7 from the departure register, one cycle after the
loop, so that the macro's input setup and hold stay out of the loop. A read
in C3 misses the writes of the four slots ahead of it, and forwarding covers
exactly those distances.

Register commands and scrubs travel through the pipeline like visits. A
state write command passes the loop select in C6 with its value and is
written in C7 and forwarded like a departure. A state read returns the word as
the slot finds it. Path and profile commands use their macro at the stage at
which a visit reads it.

Merge
~~~~~

The merge issues, in order of priority:

1. a forced scrub, when 65,535 cycles have passed since the last scrub slot;
2. the oldest return in the recirculation buffer;
3. a register table command;
4. a new descriptor from the gearbox, when the credit rule allows it;
5. a scrub.

Credit rule: a new descriptor is issued only while the transmit credits held
exceed the descriptors that will still need one. These are the descriptors
from the east input register to the east output register (C0, the
recirculation buffer and C1 to C8), and the descriptors sent with a hop other
than 7 that the calendar has not yet sent back. The credits held are those
the calendar has given since ``cal_peer_up`` last rose, less one for each
descriptor sent. Note that the descriptor in C8 has already spent its credit
and is still counted, so the rule keeps one credit spare in that cycle.
Because the calendar returns the credit of a returned descriptor no later than
the descriptor itself, and possibly much earlier, the engine counts such a
descriptor from the cycle it is sent, and a credit returned early is never
given to a new descriptor. Every descriptor in flight can then always leave,
so the east loop cannot deadlock. The rule is kept in a register, computed
one cycle ahead from the counts' next values.

The credit count and the count of descriptors at the calendar are 27 bits
wide, and the credit count stops at 134,217,727 rather than wrap. At most one
descriptor a cycle goes to the calendar, and each is due back within a hop's
longest wait from arrival to due time, under 2^30 + 3 x 2^25 + 2^20 ticks
(73.5 million cycles), so the counts hold every number that the profile's
delays allow. At one visit per cycle with six-hop paths, five visits in six
are returns, and the calendar then holds up to about 61 million. Because the
rule reserves a credit for each of them, new descriptors flow only while the
calendar keeps the credits held above the returns it holds by more than the
descriptors from C0 to C8, about ten. A calendar that gives a return's credit
back when it takes the return meets that with the credits of its free
entries. One that keeps the credit until it sends the return back needs about
twice as many credits as the returns it holds.

The recirculation buffer has ``RECIRC_DEPTH`` entries, and the engine grants
the calendar one recirculation credit for each. A return waits there only when
a forced scrub takes its slot, or behind returns already waiting. Each forced
scrub adds at most one waiting return and each cycle without a new return
takes one out, so the buffer seldom holds more than one entry. Its depth sets
the credits the calendar may hold, not the visit rate.

Scrub
~~~~~

A state that stays idle for long would one day look as if it were in the
future, because times wrap at 2^32. The scrub walks the 512 hops in order
from hop 0 after ``rst_n``, one hop per scrub slot, and clears the valid bit (writes the word 0) of any
valid state whose last departure is at least 2^30 ticks (71.6 ms) behind
``now``, by the signed difference. A scrub slot that finds the state in use
writes nothing.

Scrub slots take the cycles that nothing else uses. At any real load there
are plenty, since six visits per minimum-size frame use 893 of the 937.5
million slots a second. Only when 65,535 cycles pass without one does the
merge force a scrub slot, so every state is checked within 512 x 65,536
cycles (35.8 ms). A state is then never more than 107 ms old when it is
compared, well inside the 143 ms for which the signed compare holds.

Size
----

The plan estimated about 50,000 standard cells. The first synthesis of the
whole RTL at the slow corner (Yosys through the project's flow, with
``RECIRC_DEPTH`` at 12) gave 36,410 cells and 4,448 um2 of standard cells,
besides 9,831 um2 of macros. With the depth at 16, the top of its accepted
range, the count is 37,831 cells and 4,669 um2, so ``RECIRC_DEPTH`` is 16.
The planned size is corrected to about 38,000 synthesized cells. Scan
replacement, taps and timing repair bring the placed block to about 44,000
instances. The figures come from the flow's synthesis report
(``synth_stat.txt``) at the RTL of the trial netlist.

The 6,100 registers and the 13 macros dominate the area. Each recirculation
entry costs about 350 cells (a 128-bit register behind its own clock gate and
the read multiplexer), so the depth moves the total by only 4%.

Floorplan
---------

The core was sized from the frozen netlist, with every flop counted at the
area of its scan twin, so that standard cells and macros fill 53% of it, at
1.3:1 wide to high, snapped to a 1.08 um grid, inside a 2.16 um margin. The
outline has been frozen since RTL freeze: the die is 197.64 x 154.44 um and
the core 193.32 x 150.12 um, and every build takes them and the pin positions
of Release 1.1 as they are. The flow stops if the core is too narrow for the
north band (four 256x128 macros, two register files and five 16 um channels,
134.6 um) or if a netlist would fill more than 58% of it.

All memory pins are on the west edge of the macro (M4), so every memory is
placed R0 or MY, and a facing pair (MY then R0) has both pin edges on the
16 um channel between them, where the logic that reads them is placed.

- North band, west end: the path pair, flush with the west core edge.
- North band, middle: the four state register files stacked two high as a
  facing pair. The service register file continues the west stack below the
  band, with its pins on the same channel.
- North band, east end: the profile pair, flush with the east core edge.
- South-east corner: the four source memories as two facing pairs, back to
  back, with one generator lane in each channel.
- South-west corner: the 30 x 30 um keep-out for the port's process and
  voltage monitor, a hard placement blockage with routing blockages on every
  layer except M6 and M7, power straps included, and no pins beside it.

The merge, the pipeline, the loop and the loss and jitter stage fill the
middle of the block below the north band, the ingress gearbox the west band
above the keep-out, and the recirculation buffer and the east output the
band beside the east pins. Because the core came out 148 um high rather than
the planned 157 um on the trial netlist (150.1 um on the frozen one), the
source memories stand below the profile pair, and the band between them is
22 um high (24.1 um on the frozen netlist). No register file stands there (the failing
case of design-review row DR-08), and the band holds only standard cells of
the east output. Pins are grouped by side: ``ig_`` west, ``cal_`` east,
``reg_`` south, clocks, resets and scan north, each on the stretch of its
edge that no macro or keep-out shadows.

Signals route on M1 to M7. The power grid is fed at the block's M9 pins and
has its mesh on M8 and M9 (1.6 um straps at a 21.6 um pitch), straps on M7,
M6 and M5 (10.8, 5.4 and 5.4 um pitch) and the M1 and M2 rails. The memories'
M4 supply bars are reached from the M5 straps that cross them.

Clocks and modes
----------------

======== ================== =========== ========================================
clock    source             period      notes
======== ================== =========== ========================================
clk_core port               1.0667 ns   937.5 MHz, the chip PLL
clk_half divider on core    2.1333 ns   generated on its ``clock_mux`` output
clk_qtr  divider on core    4.2667 ns   generated on its ``clock_mux`` output
clk_reg  port               20 ns       asynchronous to all
clk_scan port               10 ns       shift mode only
======== ================== =========== ========================================

The modes are ``func`` (test_mode 0, scan_en 0) and ``shift`` (test_mode 1,
scan_en 1). In shift mode a ``clock_mux`` at each of the four functional
roots selects clk_scan.

The divider flops are clocked from the clk_core trunk ahead of the clk_core
mux, and each divided clock is defined on the output of its own
``clock_mux``. Only the divider's clock-to-output and one mux lie ahead of a
divided tree. Every crossing among clk_core, clk_half and clk_qtr is timed as
a single-cycle synchronous path. The only exceptions are the clk_reg crossing
and scan.

Reset
-----

``rst_n`` resets the core, half and quarter domains together, through a
sequencer on clk_core. ``rst_n`` must be low for at least two clk_core cycles.

1. ``rst_n`` is synchronized to clk_core by a ``reset_sync`` (two stages).
   While its output is low, the three domain resets are asserted and the
   dividers are held.
2. When it rises, the dividers are held for 8 more clk_core cycles and then
   run, so that the divided domains have clocks while their synchronous
   resets act.
3. The three domain resets are released together 64 clk_core cycles after
   the synchronized rise, on a clk_qtr rising edge.

A short ``rst_n`` pulse therefore always gives the full sequence. After
release the engine clears the state table (128 clk_core cycles, four register
files in parallel) and the lanes clear the service table and the source
memories (256 clk_qtr cycles). When all three clears are done, the engine
raises ``cal_link_up`` and grants its recirculation credits. The path and
profile tables are not cleared.

``rst_reg_n`` resets the clk_reg half of the register port alone. It is
sampled on clk_reg, so it must be low across at least one rising edge of
clk_reg, and a pulse that is seen may be as short as that. The port forwards a request only once it has seen
``reg_req`` on three clk_reg edges in a row, and the reset clears that
history, so a request raised as ``rst_reg_n`` rises is served exactly once.
The interface specification states what each reset does at the ports.

Scan
----

Scan is full scan in eight chains, ``scan_in[i]`` to ``scan_out[i]``. A chain
stays within one clock tree or has a lockup latch where it leaves one. The
chains are stitched by location after global placement and ordered again
once the clock trees are built. Each tree is then walked depth first from
its root, so that the flops of a leaf net follow each other and a leaf comes
next to its siblings. Neighbours then share all or nearly all of their clock
path, and the derates on the unshared part no longer cost the scan input a
hold cell. The eight chains stay within one unit of
equal length, and the ports, the pin order, the lockup latches and the
``scan_out`` gates stay as before. No chain
ends on a synchronizer's first stage. The divider flops, which are clocked
ahead of the scan clock mux, are left off the chains. Clock gates pass the
clock while ``scan_en`` is 1. Each ``scan_out[i]`` is the last register of its
chain ANDed with ``scan_en``, so it is 0 outside shift, as the RTL's tie
gives, and never unknown after reset.

RTL freeze
----------

The RTL is frozen at commit ``5c08d00``, the last change to ``rtl/`` and
``macros/``. The routed runs ``route_2``, ``route_3`` and ``route_4`` and
their sign-off runs are built from it. From here on a change to the RTL needs a reason from a
report, a review or a failing test, and the run record of the run that
follows the change names that reason.

Two parts of the RTL have changed since, each for a testbench step that
fails on the earlier RTL.

The register port counts a request only once it has been seen on three
clk_reg edges in a row, because the ``resets`` run found a command carried
out twice (run record *ECO 1: a request raised as rst_reg_n rises runs
once*). Release 1.2 made that change on the routed database, but the ECO
could not route the changed nets alone, and every signal net got new wires
(same record, section Holding the other nets). The change is therefore taken
into ``rtl/register_port.sv`` and the testbench as the ECO's patches left
them, and the block is built from the source again for Release 1.3.

The east credit loop (section Merge) counts the descriptors at the calendar
as well as those in the pipeline, so a transmit credit that the calendar
returns early is never spent by a new descriptor. It drops its counts in
every cycle in which ``cal_peer_up`` is low, so a low of one cycle leaves no
old credit in use. Its counts are 27 bits wide. The earlier RTL discarded
the return whose credit had been spent, and its credit count first wrapped
at 256 and then stopped at 65,535, which let at most 65,535 descriptors wait
at the calendar and held the engine below one visit per cycle at hop delays
over about 84 us. The ``peer`` and ``burst`` runs show these faults on the
earlier RTL.
