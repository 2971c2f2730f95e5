Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who had only the requirements and the plan. Each fault below was shown with a
failing case, and the plan was corrected before the RTL was written. The last
column names the testbench run (``+test=NAME`` of the top-level testbench) or
the flow run that covers the row.

First review
------------

====== ============================================== ======== =============================================== ===========================
id     failing case                                   severity fix                                             covered by
====== ============================================== ======== =============================================== ===========================
DR-01  A register write to a hop's state meets the    serious  Register commands take a pipeline slot and are  ``registers``
       C6 write of an older visit on one write port,           ordered with the visits. State commands pass
       or is overwritten by a visit already in                 the loop select and are forwarded like a
       flight. A 32-bit write into an unmasked                 departure. Path, profile and source writes
       128-bit word needs a read and a write.                  commit a whole word from the staging registers.
DR-02  Every clk_qtr edge is a clk_core edge. A busy  serious  The lanes hold the write registers for a whole  ``service``, ``workload``
       hop's service word is read on the edge on               clk_qtr cycle. The core compares its read
       which the lanes write it, and the macro                 address on the write edge and takes the held
       defines no result.                                      word. The macro model returns all ones there.
DR-03  After reset the source memories hold           serious  The lanes clear the source memories and the     ``service``, four-state
       power-up contents, so the first sweep writes            service table after reset and stay idle until   reset simulation
       service times from unknown sources.                     enabled.
DR-04  A descriptor that finished a short path        serious  The hop index becomes 7 after the last hop and  ``paths``, ``workload``
       leaves with an ordinary hop index and                   the calendar sends hop-7 descriptors to egress.
       circulates for ever.
DR-05  A hop idle for 280 ms compares its last        serious  Valid bit in each state, cleared after reset,   ``wrap``, ``scrub``
       departure as 6.3 ms in the future after the             and a scrub that clears states 2^30 ticks old,
       32-bit wrap and drops every frame.                      forced after 65,535 cycles without a free slot.
DR-06  The placeholder Liberty energy charges every   serious  The power and IR analysis count each macro at   power and IR run record
       macro 2.69 pJ a cycle, which is over the                its specification budget, and every macro
       budget for the service table and a hot state            figure is marked as an estimate.
       memory.
DR-07  With the dividers reset by ``rst_n``, the      serious  A sequencer on clk_core restarts the dividers   ``resets``, four-state
       divided clocks stop during reset and their              first and releases the three domain resets      reset simulation
       synchronous resets never act.                           together later.
DR-08  The north band and the south-east macros       serious  The state register files stand in the north     floorplan run and
       leave a 31 um middle band where both stand,             band between the path and profile pairs. The    ``check_floorplan.py``
       less than a register file is high.                      source memories stand along the south edge,
                                                               two of them under the profile pair with a
                                                               24 um band between, which holds no register
                                                               file.
DR-09  A scan mux, the divider, a buffer and the      moderate Dividers clocked from the trunk ahead of the    clock tree run with the
       domain mux ahead of a divided tree take most            core mux, generated clocks on the domain mux    insertion and skew report
       of the 420 ps insertion budget.                         outputs, SLVT clock cells, central clock point.
DR-10  Writing the state straight from the loop adds  moderate The state is written in C7 from the departure   placed timing at SS;
       the macros' setup and fan-out to the                    register, and forwarding covers distances one   ``backtoback``
       one-cycle loop.                                         to four.
DR-11  The calendar resets alone while the engine     moderate While ``cal_peer_up`` is low the engine zeroes  ``peer``
       holds credits and descriptors are in flight.            its transmit credits, sends nothing, and
                                                               discards and counts what reaches its output.
                                                               At the rise it grants the free buffer space.
DR-12  The register port sees the end of ``rst_n``    moderate Requests that need the engine are answered      ``resets``
       early and acknowledges a write that the                 with ``reg_error`` until the initialization
       initial clear then erases.                              done flag is seen on clk_reg.
====== ============================================== ======== =============================================== ===========================

Second review
-------------

A second reading of the plan against the requirements found five more cases.
Each was checked against the specification as it then stood.

====== ============================================== ======== =============================================== ===========================
id     failing case                                   severity fix                                             covered by
====== ============================================== ======== =============================================== ===========================
DR-13  The scrub compared states with a free-running  serious  ``now`` is loaded from the arrival time of       ``scrub``
       engine time. After a reset of the engine                every issued descriptor and advances 16 ticks
       alone at a system time of 186 ms, fresh                 a cycle in between.
       states looked 100 ms old and were cleared.
DR-14  Queue limit 4 ms, last departure 6 ms before   serious  A queue-limit drop needs a last departure later  ``drops``
       the arrival. The second 28-bit compare reads            than the arrival. The specification states the
       the -10 ms difference as +7.9 ms and drops.             rule on the 32-bit difference.
DR-15  A register state read or a scrub between two   serious  Values from register commands and scrubs pass   ``registers``
       visits forwards a 15.9 ms old departure past            the 32-bit idle test before the loop, like
       the idle test, and the next visit starts 2 ms           memory values. A state read writes nothing and
       late.                                                   forwards nothing.
DR-16  ``ig_phase`` timed as a clk_half output can    moderate ``ig_phase`` is launched from a clk_core         ``workload``, ``resets``
       reach the parser one clk_core cycle late at             register, constrained against clk_core, and is
       the slow corner, so the parser infers the               1 in the clk_core cycle before a clk_half
       wrong phase.                                            rising edge.
DR-17  After ``rst_reg_n`` alone, a new request can   moderate After ``rst_reg_n`` the port takes no request   ``resets``
       take the acknowledge of an old command that             until the core half is idle, and the old
       the core half finishes later.                           command's answer is discarded.
====== ============================================== ======== =============================================== ===========================
