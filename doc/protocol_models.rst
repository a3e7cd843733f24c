Protocol models
===============

The walk, invalidation, refill and recovery rules of chalkline-MMU are checked by two small Murphi models in
``model/murphi/``, run by rumur. ``messages.m`` follows requests, walks, AXI reads, commands and lockstep recovery
as atomic events. ``pipeline.m`` follows one translation copy edge by edge: micro-TLBs, the main-TLB read pipeline,
held writes, the refill read-modify-write and the invalidation sweep. Both run at the smallest size at which two
requests can meet on one page, one set or one resource.

``make model`` generates the verifiers, compiles them in ``build/model/`` with ``-O2 -mcx16`` and runs both. It
fails on any error. ``make model-mutants`` breaks one rule at a time in a copy under ``build/model/mutants/`` and
expects the named property to fail. Neither target is part of CI.

Message model
-------------

A request enters its port queue, looks up the main TLB and answers on a hit. On a miss it joins a walk or pending
refill of the same page, or starts a walk on a free slot, whose AXI id is the slot number. The RTL takes the
lowest-numbered free slot, but the model lets a miss take any of them. The slots are a scalarset, and symmetry
reduction puts an idle slot first, so a first-free choice would always find the idle one and hide a broken free
test. The R beat answers every request waiting on the walk, fills the walk cache and leaves a pending refill, which
is later written into the set. Software writes page tables, context entries and invalidation commands. A mismatch
flushes both copies and recovery runs the specified sequence: wait for every outstanding read, reload both shadows,
restart the pending command and replay the queue.

Each page belongs to its own ASID and has its own page table. The one context entry maps one of the two ASIDs, so a
context write changes which page walks and which answers "no context". The walk cache holds the table pointer of
the context entry. A leaf value is 0 or 1, and the third response value stands for any fault.

Pipeline model
--------------

One rule firing is one clk edge, and the rules in between stand for what arrives during the cycle. The RTL has
this timing:

==========================================  =======================================
event                                       edge
==========================================  =======================================
request accepted                            0
micro-TLB lookup registered                 1
main-TLB read output by the core            r (one a cycle, arbitrated)
SRAM samples the read                       r+1
data and syndrome registered in the array   r+2
read data registered in the core            r+3
way compare registered, decision taken      r+4
held write output by the core               E
SRAM samples the held write                 E+4
==========================================  =======================================

The model was written before the array gained its read register, so its read pipeline still decides at r+3. For
most properties only the order of events matters, and the extra stage changes nothing. The refill list is the
exception, because its length must reach the decision of the last read that was sampled before the write. In the
model that read is sampled at E+3 and decided at E+5, so the list holds each refill from E to E+5 (``HISTORY`` = 6).
In the RTL it is decided at E+6, and the list holds each refill one edge longer, from E to E+6. The model has not
been rerun with a fourth read stage and a history of 7, which is what it would take to check the RTL's figures
directly.

The arbiter grants one of the waiting ports, the refill reread or the sweep read, in any order, and grants nothing
at an edge whose read would be sampled with a held write. The refill rereads the set before it picks its way. An
INV_VA reads the set and writes back the ways to clear. Every response, write and acknowledge is checked against
the SRAM contents that the timing above allows it to see.

Sizes and runs
--------------

Figures are from ``make model`` on this machine with 4 threads.

================  ==========================================================  ============  ========
model             size                                                        states        run time
================  ==========================================================  ============  ========
``messages.m``    2 ports with 2 entries, 2 walk slots, 2 pages, 1 set of     14,131,088    184 s
                  2 ways, 1 walk-cache entry, 1 context entry
``pipeline.m``    2 ports with 2 entries, 1 walk slot, 2 pages, 1 set of      5,332,654     190 s
                  2 ways, 1 micro-TLB entry a port, 6-deep write history
================  ==========================================================  ============  ========

The pipeline run spends about 30 s on the state space and the rest on proving its liveness property. To keep both runs
under five minutes, the environment has a budget of events. The message model allows 3 requests, 1 page-table
write, 1 command (INV_ALL, INV_VA or a context write), 1 injected mismatch, 1 upset of the main shadow and 1 clk
reset. The pipeline model allows 3 requests, 1 page-table write and 1 INV_VA. Idle fields are undefined, and ports,
queue entries, walk slots and pages are scalarsets.

Properties
----------

=============  =============================================================  ==========================================
property       check                                                          broken copy that fails it
=============  =============================================================  ==========================================
ownership      a page is never valid in two ways of the set                   refill that ignores the matching way
ownership      a walk slot is taken only when idle                            slot taken while its refill is pending
ownership      an AXI id is issued only with no read outstanding              slot freed by the flush reused at once
ownership      a walk never starts for a page that the TLB holds              refill history of 5 edges
               (pipeline, with no command running)
ownership      no read is sampled at the edge of a held write                 arbiter that ignores the held write
data           a response equals a leaf value of its page at some moment      miss joins an old walk (review case 1)
               between accept and response, or "no context" when the
               context did not map the ASID at some moment in that window
data           after an invalidation is acknowledged, a request accepted      context write that keeps the generation
               later sees no value overwritten before the command started
data           a micro-TLB never holds a value that an acknowledged           micro-TLB fill from a read taken during
               invalidation removed                                           the invalidation, sweep blind to held
                                                                              refills
data           a mismatch only follows an injected fault                      no shadow reload (review case 2)
order          responses leave each port in request order                     port that releases any finished entry
deadlock       message model: no state with work left has no enabled rule     command not restarted after recovery
deadlock       pipeline: from every state the ports can drain                 busy-slot miss that never reads again
unexpected     an R beat with no walk waiting for it outside recovery         replay before the reads have returned
=============  =============================================================  ==========================================

``make model-mutants`` was run, and every row failed on its broken copy with the named check. The sweep that
ignores held refills is caught first by the micro-TLB check, which is the earlier symptom of the same stale entry.

The broken copy that takes a walk slot with a pending refill fails the slot check at the walk start. In the
shortest trace, a walk of ASID 0 gets its R beat and leaves its refill pending, a context write maps ASID 1 and
makes that walk old, and a miss of ASID 1 takes its slot. While a miss took the first free slot, this copy fired
exactly the rules of the correct model and passed. The refill that it overwrites is always an old one, which would
install nothing. The harmful case, a current refill lost or written with the new walk's fields, is left to the
bench (see Left out).

Rules of the design
-------------------

These rules come out of the models. The RTL must follow them, and those marked new are not yet in the
specification.

#. A miss joins only walks and pending refills of the current generation. Every invalidation, sweep and context
   write advances the generation at its input edge. The generation of a walk must not wrap while the walk is in
   flight, so a per-slot "current" bit that every command clears is the simplest form (new).
#. A walk takes the context root at its start and reads the leaf later. Its answer is correct if each of the two was
   valid at some moment between accept and response.
#. While a context write runs, a walk ignores walk-cache hits and reads from the root (new, counterexample 1).
#. A walk slot is free only when its walk has ended and its AXI id has no read outstanding (new).
#. A miss that finds no free slot reads the main TLB again instead of waiting for a slot (new). Otherwise two waiting
   misses of one page start two walks.
#. A refill stays in the miss compare list from its write output at edge E until the decision of the last read
   that cannot see the write (new). A read sampled by the SRAM at E+3 or earlier cannot see it. That read is
   decided at E+5 in the model and at E+6 in the RTL.
#. The refill rereads the set and overwrites the way that already holds the page, else a vacant way (review case 3).
#. The INV_VA compare also clears the ways of refills in that history, because its own read may miss them (new).
   The command is acknowledged at the edge at which its clear write is sampled.
#. A main-TLB read output while a command runs answers its request but fills no micro-TLB (new, counterexample 2).
   A command drops matching micro-TLB entries at its input edge.
#. Recovery clears the checker's register delay line, so it reloads both shadows from the protected copy before the
   replay (review case 2). No register operation starts while recovery runs.
#. A replayed request is issued as a new one. It is looked up in the micro-TLB and the main TLB, and on a miss its
   walk starts from the deepest level held in the walk cache, which recovery keeps. Rule 7 is still needed for a page
   installed while its walk ran. The message model leaves this lookup out and treats every replayed request as a miss.
#. A context write invalidates the walk cache only. Software must invalidate the ASID in the main TLB itself, and
   until then an old translation is a correct answer.

Counterexamples
---------------

1. Walk-cache hit during a context write (``messages.m``). Context entry 0 maps ASID 0 and a walk of ASID 0 fills the
   walk cache. A context write maps ASID 1 into entry 0, and before its walk-cache clear reaches the entry, a miss of
   ASID 1 starts a walk, hits the walk cache and reads the leaf of ASID 0's table. Fixed by rule 3.
2. Stale micro-TLB fill (``pipeline.m``). A request of page 1 misses, finds the slot busy and is granted a second
   main-TLB read after INV_VA of page 1 has started but before its clear write reaches the SRAM. The read hits the old
   entry, answers its request (which is correct) and fills the micro-TLB after the micro-TLB had been cleared, so the
   page survives the acknowledge. Fixed by rule 9.

The first data check of ``messages.m`` also failed, because it compared the response with the context and the leaf
as they stood at one moment. A walk that crosses a context write reads both at different moments, which rule 2 now
accepts.

Tests to add
------------

===================================  =====================================================================
test                                 case
===================================  =====================================================================
``inv_joins_old_walk``               walk of a VA in flight, page table changed, INV_VA acknowledged, then
                                     a request of the same VA (review case 1). It must start a second
                                     walk and get the new translation.
``ctx_write_walk_in_flight``         rewrite a context entry while a walk under it is in flight, then walk
                                     the same VA under the new entry. Two walks, no walk-cache reuse.
``ctx_write_walk_cache_race``        a miss of the newly mapped ASID in the first cycles of a context
                                     write (counterexample 1). The walk must read from the new root.
``recovery_register_write``          inject a mismatch within two cycles of a CTX_ROOT write (review
                                     case 2). ``err_pair`` must return to alternating and every replayed
                                     request must answer.
``recovery_shadow_upset``            ERR_INJ bit 7, then a miss. One recovery, correct answers after it.
``replay_after_refill``              hold ``dresp_ready`` low so that a response waits after its refill is
                                     written, then inject a mismatch (review case 3). Later lookups must
                                     hit one way only.
``recovery_reads_outstanding``       inject a mismatch with four walks waiting on a slow L2. No AR may
                                     reuse an id before its R beat has returned.
``mismatch_during_invalidation``     inject a mismatch during INV_VA and during the reset sweep. The
                                     command restarts and is acknowledged once.
``refill_same_set_offsets``          lookups of the refilled set at every offset from W+1 to W+6 of a
                                     refill write. One AXI read per page, no duplicate ways.
``inv_va_beside_held_refill``        INV_VA input one to three cycles after a refill of the same page is
                                     decided. After the acknowledge the page must miss.
``micro_fill_during_invalidation``   main-TLB hit read during an INV_VA of its page (counterexample 2).
                                     After the acknowledge the same port must not hit the old value.
``port_order_mixed_hits``            a miss followed by micro-TLB hits on one port. Responses in request
                                     order.
``walk_slot_refill_pending``         four walks of different contexts hold every slot and end together
                                     while a fifth page waits, with lookups of the four on every edge.
                                     Each page reads its leaf once and hits the main TLB afterwards.
===================================  =====================================================================

Left out
--------

The message model collapses the four-level walk into one leaf read and a walk-cache table pointer, and has two walk
slots instead of four. It leaves out the micro-TLBs, the cycle timing, the hold line (a release is atomic), INV_ASID
(with one ASID a page it equals INV_VA), translation faults and external aborts (they take the same uncached path as
"no context"), port-queue check bits, the register port handshake and R beats on ids with no read outstanding, which
are dropped without a change of state. The clk reset is one step and includes the sweep.

With one context entry and one ASID a page, two walks are in flight only across a command, which leaves the older
walk with nothing to install. The message model therefore never reuses a slot whose refill must still be written.
In the RTL the refill takes its PPN, attributes and stale flag from the slot when it writes, so such a reuse would
install the page with the new walk's fields. The bench test ``walk_slot_refill_pending`` covers that case.

The pipeline model has one walk slot, no AXI ids, no recovery, no context writes and no INV_ALL, and responses are
not delayed by the hold line because the port queue keeps their order. Values between the compare and the SRAM or
port are protected by check bits, which neither model covers. The budgets above bound every run, so a scenario that
needs two commands or two page-table writes is not explored.
