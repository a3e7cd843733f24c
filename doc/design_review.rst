chalkline-MMU design review
===========================

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it and recomputing its
budgets. A second review of the revised plan looked at the walk,
invalidation and recovery rules and at what the lockstep compare leaves
unprotected. The protocol models then found two more faults. Every fault is
listed below with its fix, and the plan and the interface specification
carry the fixes.

The last column names the testbench run (``+test=NAME``), the named test
inside it (the bench prints ``TEST NAME passed``), the protocol model or the
layout run that covers the row. Layout runs carry the names of the runs
table. The bench checks the error pair on every cycle of every run, so a
row that depends on that check names the run that reaches the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 31 26

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With a single release register, ``dresp_ready`` low for one cycle
       lets the next released response overwrite the waiting one. Stalling
       the hold line instead makes the checker see the stall two cycles late
       and report a mismatch. ``axi_arready`` low has the same effect on AR.
     - high
     - The hold line never stalls. A released response waits in its own
       port-queue entry and a released AR in a four-place buffer indexed by
       ID, both reserved when the request was accepted.
     - ``+test=random`` (backpressure on every ready input, with and
       without page-table changes)
   * - R2
     - Four loads to one new page on consecutive edges all miss and take
       four walk slots, and the page is installed in several ways. A later
       lookup then hits two ways.
     - high
     - A new miss is compared with the walks in flight and with refills not
       yet written, and waits on a match.
     - ``+test=random`` (one walk per page, on one port and on both),
       ``+test=workload`` (one leaf read per storm page),
       ``refill_same_set_offsets``, and the ownership properties of the
       pipeline model
   * - R3
     - A refill that leaves the copy at edge E is sampled by the SRAM at
       E+4, so lookups in between read the old set, and a read issued at
       E+3 would meet the write at the single SRAM port.
     - medium
     - The copy issues no read at E+3, so the port is free at E+4, and a
       miss in that window joins the held refill instead of walking.
     - ``+test=hazards`` (lookups around the held write),
       ``refill_same_set_offsets`` (every offset from E+1 to E+6),
       ``inv_va_beside_held_refill``, and the pipeline model's check that
       no read is sampled with a held write
   * - R4
     - The kit's fakeram simulation model ORs each write into the old word.
       The sweep then leaves power-up X in place, a refill over an old page
       stores the OR of both, and March C- fails at its first read.
     - high
     - The project keeps its own simulation model of both macros with plain
       overwrite, and sign-off uses it.
     - ``+test=mbist`` and ``+test=resets`` on the RTL, and the gate-level
       simulation of the full sign-off
   * - R5
     - Walk-cache entries are tagged with the context index. After entry 3
       is rewritten from ASID 5 to ASID 9, a walk for ASID 9 uses ASID 5's
       table descriptors, and both copies agree on the wrong result.
     - high
     - A context write clears the whole walk cache before its acknowledge,
       and walks in flight install nothing.
     - ``+test=invalidate`` (context rewrite between two walks of one VA),
       ``ctx_write_walk_in_flight``
   * - R6
     - Both copies leave reset on the same edge and start the sweep
       together, so every reset ends in a false mismatch, and recovery does
       not rerun the sweep.
     - medium
     - The checker's reset release and every sweep command pass through the
       same two-cycle delay as its other inputs.
     - ``+test=resets``, ``mismatch_during_invalidation`` (mismatch during
       the reset sweep)
   * - R7
     - A two-rail checker tree follows the parity of its inputs, so the pair
       sits at 10 in idle stretches and follows data in traffic.
     - high
     - Both rails are corrected at the output register by a parity
       predicted from hold stage 2 and a toggle bit. A non-code value stays
       until recovery ends.
     - every bench run, the error paths in ``+test=errors``, and the
       four-state reset run (``err_pair`` changed on each of 3,999 cycles)
   * - R8
     - With ``trst_n`` low and ``tck`` stopped at power-up, a synchronous
       TAP reset never acts, and the MBIST control may take the SRAMs. A
       March C- stopped part way leaves all-ones words, which are valid
       codewords of both codes.
     - high
     - The TAP and MBIST control registers use asynchronously cleared
       flops. MBIST starts on an Update-DR pulse, and the sweep runs after
       every MBIST exit.
     - every bench run (power-up with ``tck`` stopped), ``+test=resets``
       (``trst_n`` during the memory test, then an all-ones page),
       ``+test=mbist``, and the four-state reset run
   * - R9
     - A walk for ASID 5 in flight during an invalidation of ASID 5 refills
       after the sweep has passed its set. A mismatch during a sweep drops
       its held writes, and the sweep is never restarted.
     - high
     - Each walk carries the invalidation generation and installs nothing
       when it has changed. Commands sit in a pending register that
       recovery restarts, and they are acknowledged when their last write is
       released.
     - ``+test=invalidate`` (walks in flight during an invalidation by
       ASID), ``mismatch_during_invalidation``, and the message model
   * - R10
     - A synchronous reset leaves ready at 1 for an edge after ``rst_n``
       falls. AXI reads outstanding at the reset return after the sweep to
       walks that reuse their IDs.
     - high
     - Ready and acknowledge outputs are gated at once by the
       asynchronously asserted reset. ``rst_n`` is the AXI ARESETn, and an R
       beat with no outstanding read is dropped and logged in
       ``STATUS.STRAY_R``.
     - ``+test=resets`` (four walks outstanding with reads slower than the
       sweep, a request in the first cycle after reset, a stray R beat),
       ``recovery_reads_outstanding``
   * - R11
     - Parity on a port-queue entry finds a flipped VA bit but cannot
       restore it, so recovery replays the same bad entry forever and both
       ports hang.
     - high
     - Each entry is stored SEC-DED (80,72) and corrected on every read. A
       double error is answered with fault 4'hD.
     - ``+test=errors`` (single and double errors in a queued request,
       fault 4'hD in mid-traffic with order kept)
   * - R12
     - Over the 84 um SRAM row only M6 runs east and west, with M2, M4 and
       M6 in the strips above and below. The first plan put about 2,400
       signals across a cut with about 2,200 usable tracks.
     - high
     - No M6 straps over the row, a shadow of the translation registers in
       each copy, and a count of signals per cut in the plan. The outline is
       made taller if a cut is above 70% of its tracks.
     - global route of first placement 2 and of final layout 3, with their
       congestion pictures
   * - R13
     - The SRAMs alone give about 2.5 W/mm2 over the row at 1.25 times the
       storm power, which scales to a drop of 2.0% to 4.1% against 3%, and
       the first grid had no M7 straps.
     - medium
     - M7 straps, bumps modeled as pad-sized sources over the row as well,
       and a storm power estimate with its expected drop in the plan.
     - power and IR items of the full sign-off on final layout 3
   * - R14
     - Each main-TLB hit holds its port-queue entry from accept to release
       at edge 8, so eight entries allow at most 8/9 lookups a cycle.
     - medium
     - Twelve entries a port, derived in the plan.
     - ``+test=latency`` (main-TLB hit stream on one port)
   * - R15
     - A release at edge 5 needs a third hold stage, about a thousand more
       flops. Hold buffers on the 1,252 SRAM input pins and in scan shift
       can add up to 10,000 cells, so the placed count can reach 60,000 and
       pass 53% utilization after the outline is fixed.
     - medium
     - Three hold stages, SRAM clock pins tapped early for hold, and the
       outline set from the first full pass with these allowances.
     - trial synthesis, and the cell count and utilization of final
       layout 3

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 31 26

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A request accepted just after an invalidation misses and finds an
       older walk of the same page still in flight. It joins that walk and
       returns the translation that the invalidation removed.
     - high
     - A miss joins a walk only within the current generation, and context
       writes advance the generation as invalidations do.
     - ``inv_joins_old_walk`` in ``+test=invalidate``, and the message
       model (a miss that joins an old walk fails its data property)
   * - S2
     - An upset in one copy's shadow of the context table survives the
       flush, so the replayed walk mismatches again and recovery never ends.
     - high
     - Register writes are held while recovery runs, and both shadows are
       reloaded from the SEC-DED protected copy in the register file before
       replay.
     - ``recovery_shadow_upset`` (``ERR_INJ`` bit 7) and
       ``recovery_register_write`` in ``+test=errors``, and the message
       model (a recovery without the reload fails)
   * - S3
     - A replay after a mismatch walks a page whose refill had already been
       released, and the second refill installs it in another way of the
       set.
     - high
     - A refill rereads the set and overwrites the way that already holds
       the page.
     - ``replay_after_refill`` in ``+test=hazards``, and the pipeline
       model (a refill that ignores the matching way fails)
   * - S4
     - Values are unprotected between the compare and the port or SRAM, so
       an upset in hold stage 3, a response entry or the AR buffer leaves
       the block unnoticed.
     - medium
     - Check bits are computed from hold stage 2 in parallel with the
       compare and carried through stage 3 into the SRAMs, the response
       entries and the AR buffer. Responses and AR requests are checked
       before they leave. The control fields (valids, tags, set and way
       selects, AR ID, ``cmd_done`` and events) carry one parity bit per
       item, checked at the release, and an item that fails is not
       released. Any failed check starts recovery.
     - ``held_response_upset`` (``ERR_INJ`` bit 8) and
       ``held_control_upset`` (bit 9) in ``+test=errors``, and the count of
       held bits in the plan

Release 1.1 review
------------------

The plan's section on release 1.1 was reviewed once more against release
1.0, by one reviewer, before the ECO was made.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 31 26

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - R16
     - Copy word 2 holds two flipped root bits while both shadows hold the
       right root. A ``CTX_ID(2)`` write merges the stored, uncorrected root,
       encodes it as a clean codeword and streams it to both shadows, so
       both copies walk from a wrong root and nothing is raised. 1.0 checks
       the copy only during a reload.
     - high
     - Every read of the copy checks its word. An uncorrectable word is
       never re-encoded: the context write is refused, the entry becomes
       the invalid entry in the copy and both shadows, and ``INTERNAL_ERR``
       and ``CNT_UE`` record it. ``ERR_INJ`` bits 10 and 11 put single and
       double errors into the next copy write.
     - ``copy_double_error`` in ``+test=errors +seed=1`` (double injection
       into ``CTX_ROOT(2)``, a ``CTX_ID(2)`` write, a walk under context 2
       that ends with the invalid-context fault), ``copy_single_error`` and
       ``copy_error_meets_write`` in ``+test=errors +seed=2``,
       ``copy_error_reload`` in ``+test=errors +seed=1``
   * - R17
     - The initialization stream after a reset decodes copy words that have
       no reset, so about half of them show a single error: ``CNT_CE``
       starts non-zero (X in a four-state run), and a write-back of a
       corrected random word can race the stream's reset value.
     - medium
     - The new flags, counts and the write-back are masked while the
       initialization stream runs, as the reload flag is in 1.0, and no
       access starts while the stream is busy.
     - ``expect_clean_reset`` after the power-up reset of every run, and
       after ``rst_n`` in mid-traffic and during the memory test in
       ``+test=resets`` and ``+test=mbist`` (``STATUS`` and ``CNT_CE`` read 0)
   * - R18
     - The LEF obstructions pulled back only by the layer spacing
       (0.024 um) leave every pin unreachable, because the kit counts an
       obstruction at its drawn width: a wide shape needs 0.072 um beside
       it on M4 and M5.
     - high
     - Each signal pin gets a notch of 0.072 um on every side in its
       layer's obstruction, which also covers the 0.048 um end-of-line
       keepout.
     - ``make abstract-route-check`` on the 1.1 abstract: four instances
       (N, FN, N, FN), 523 access points each, 0 violations, 2,092 pins
       joined. It fails the 1.0 abstract on the clearance at its pins
       (the router itself routes over 1.0's obstructions), and a cut of
       0.024 um leaves 2,080 of the 2,092 pins without access.
   * - R19
     - ``test_mode`` becomes a net of several hundred pins, and it is a
       case-analysis constant in every mode, so repair sees no slew on it,
       as happened to ``scan_en`` in the first sign-off.
     - medium
     - A placed buffer tree for ``test_mode``, built by the ECO stage and
       marked dont-touch, with its depth and fanout checked.
     - ``test mode tree`` in ``make eco-final-checks`` (depth at most 6
       cells, at most 40 pins a net; seen to fail with eight buffers put
       ahead of the tree in ``make pnr-check-faults``), and sign-off's
       electrical check of the ECO layout
   * - R20
     - Scan-mode Liberty abstracts would drop the crossings between
       ``clk``, ``cfg_clk`` and ``tck``, which the scan modes time together
       with little hold margin, so a chip whose ``cfg_clk`` arrives early
       would lose that hold unseen.
     - medium
     - The scan modes stay flat at the chip level, with that reason in the
       integration notes, which give the skew between the clock pins that
       the block's scan-mode hold margins allow. ``mbist`` gets an
       abstract.
     - ``make handoff-skew`` on the 1.1 layout (at most 40.9 ps between any
       two clock pins), and the read-back of the four Liberty abstracts in
       ``make eco-handoff``

Release 1.2 changes
-------------------

The plan's section on release 1.2 was reviewed before its levers were
tried.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 31 26

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - R21
     - A1 as first planned sent the long nets that cross the SRAM row to
       M7, but M7 runs north and south, and over the macros only M6 runs
       east and west. The held bits and the corrected read data alone
       need about 1,090 of the 1,313 M6 tracks there (83%). Forcing the
       long nets onto M6 and M7 would also take M2 and M4 in the strips
       away from them.
     - high
     - Crossings of the row are counted against M6 alone, M2 and M4 stay
       open to every net, and the repair after global routing prices each
       net on the layers that the router gave it.
     - the count by layer at each cut of the 1.1 layout
       (``runs/020-measure-1.1.rst``, "Tracks at the SRAM row"), and the
       A1 trials 1, 8 and 9 (``runs/021-release-1.2-levers.rst``)
   * - R22
     - A 1.2 layout that misses sign-off or one of its goals could be
       released in place of 1.1, which passed sign-off.
     - high
     - 1.2 is released only when the whole sign-off ends in
       ``SIGNOFF PASS``, its goals included. Otherwise 1.1 stays the
       released layout, and the README gives 1.2's best figures beside
       1.1's.
     - the release run of the whole sign-off with ``--release``
       (``runs/024-release-1.2.rst``), made once every goal was met
   * - R23
     - Shared taps cannot cover a hop that crosses the clock root. If the
       crossing hop is a short one, the unshared part of the tree brings
       30 to 60 ps of pessimism and the 10 ps of uncertainty onto about
       1,000 bits, and the hold buffers come back.
     - high
     - The shell's stages that feed each other (hold stages, compare, the
       first stage of the checker's input delay) hang on one branch, the
       east trunk. The only hop across the root is the main copy's result
       into hold stage 1, a long wire whose own delay covers the unshared
       part of the tree.
     - sign-off's hold ends counted by hop (``scripts/hold_hops.py`` on
       the timing folder of a sign-off run), in
       ``runs/021-release-1.2-levers.rst``
   * - R24
     - A2 would be judged on the counts at global route, before its hold
       repair on extracted wires has run.
     - medium
     - A2 is judged on the routed and repaired layout against sign-off's
       hold. The other trials keep hold repair on global-route wires.
     - sign-off's slack runs on the routed trials 2, 3 and 7
       (``runs/021-release-1.2-levers.rst``)
   * - R25
     - Thinner hold margins could take the block below the 40.9 ps of
       scan-mode skew between clock pins that 1.1's integration notes
       publish, and a chip built around 1.1 would lose hold unseen.
     - medium
     - The allowed skew between any two clock pins stays at least
       40.9 ps: the layout repairs hold on the paths between the three
       clocks against 55 ps of uncertainty.
     - ``make handoff-skew`` on the 1.2 layout: 33.7 ps on the first
       one, 82.5 ps once the layout constraints give the paths between
       the clocks 55 ps of hold uncertainty
       (``runs/021-release-1.2-levers.rst``, trial 20)

Repairs after release 1.2
-------------------------

A read of release 1.2 found six faults at the ports (a memory test and its
sweep, a waiting memory-test start and ``trst_n``, a command cut by
``cfg_rst_n``, register-port inputs sampled early, lookups out of age order,
and the status crossing into ``tck``). Each was mended with a test that
fails on 1.2 (``runs/025-repairs-after-1.2.rst``). One reviewer then read the
repaired plan and specification against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 31 26

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - R26
     - An ``INV_CMD`` runs, a memory-test start waits for it, ``trst_n``
       cancels the start and leaves the sweep owed, and a second start
       arrives before the command ends. The sweep waits for the start and
       the start's drain waits for the sweep, so both ports stay not ready
       until a reset. A recovery that spans the end of a test, with a start
       right after it, reaches the same state.
     - high
     - The sweep loads while a start waits. New commands still wait for the
       start, whose drain waits for the sweep.
     - ``mbist_restart_behind_command`` in ``+test=mbist``, which hung on
       the RTL before the fix
   * - R27
     - ``cfg_rst_n`` clears the registered write bit, address and data
       while the ``clk`` side may still start a held access for two
       ``clk`` edges, so a skew between those wires can load a mixed
       access (a write of ``CTX_ID(5)`` for a write of ``CTX_ROOT(5)``).
     - medium
     - The reset clears only the registered request. Write bit, address and
       data load only at a ``cfg_clk`` edge with no request held and keep
       their values while one is held. The assertion ``a_port_stable``
       checks that they are stable at every load.
     - ``cfg_reset_held_write`` in ``+test=resets`` checks at the ports that
       the held write is done whole or not at all over 13 reset times, and
       ``make bench-assertions`` checks ``a_port_stable``. The scenario
       does not reach the two-edge window: with the data registers cleared
       by the reset again, the assertion stayed quiet, so no test was seen
       to fail on this fault (open, listed in the README)
   * - R28
     - ``trst_n`` reaches the ``clk`` side through the TAP's stop, which is
       asserted asynchronously, and the recovery sequencer now reads it. A
       stop that rises close to a ``clk`` edge can be taken by some flops
       and not others, so a cancelled start may leave the old done bit or
       skip its sweep. No translation goes wrong, since the SRAMs were not
       touched.
     - low
     - None in this round. The stop would need a plain synchronizer ahead
       of the recovery sequencer. The 1.25 ns bound on ``trst_n`` keeps the
       wires short but cannot order the flops.
     - open, listed in the README
   * - R29
     - A ``clk`` reset clears done and the fail bits at one edge, so a
       ``tck`` capture inside the skew between their wires can read done 1
       with the fail bits already clear.
     - low
     - None in this round. The reset clears everything the tester reads,
       and a capture within two ``tck`` cycles of a ``clk`` reset is not
       defined by the specification.
     - open, listed in the README
   * - R30
     - The specification left out ``tck`` in the scan modes, a start that
       arrives during a ``clk`` reset, reads behind a command that waits for
       a memory test, and an access that ``cfg_rst_n`` meets before the
       ``clk`` side starts it.
     - low
     - The interface specification now states each of them. The bound on
       the access after a cut command still counts from the command's
       completion, which the ports do not show.
     - document change; the last point open

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 34 26

   * - row
     - failing case
     - fix
     - test or run
   * - M1
     - Context entry 0 maps ASID 0, and a walk of ASID 0 fills the walk
       cache. A context write maps ASID 1 into entry 0, and a miss of
       ASID 1 that starts before the clear reaches the walk cache hits it
       and reads the leaf of ASID 0's table.
     - While a context write runs, a walk ignores walk-cache hits and
       reads from the root.
     - ``ctx_write_walk_cache_race`` in ``+test=invalidate``
   * - M2
     - A request of page 1 is granted a second main-TLB read after an
       INV_VA of page 1 has started but before its clear write reaches the
       SRAM. The read hits the old entry and fills the micro-TLB after the
       micro-TLB was cleared, so the page survives the acknowledge.
     - A main-TLB read issued while a command runs answers its request but
       fills no micro-TLB.
     - ``micro_fill_during_invalidation`` in ``+test=invalidate``
