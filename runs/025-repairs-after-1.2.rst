Repairs after release 1.2
=========================

A read of release 1.2 found six faults at the ports, and a review of the
repaired plan found two more. This record gives the faults, their mends and
tests, the layouts of the repaired RTL, and the whole sign-off of the result.

The faults and their tests
--------------------------

Each test is in the project's bench and failed on the RTL of release 1.2
(tag ``1.2``) with the message quoted, and passes on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - fault
     - mend
     - test, and its message on release 1.2
   * - The ports are ready for one edge between the end of a memory test
       and its sweep, so a request is answered from an all-ones SRAM word,
       and a waiting command runs ahead of the sweep.
     - The sweep is wanted from the first cycle of the test, so it is
       pending at the edge that ends the test (``lockstep_recovery``).
     - ``mbist_abort_all_ones`` in ``+test=resets``: "port 0
       va=fffffffff0ec asid=ffff vmid=ff accepted at edge 26860: expected
       pa=00000040ec attr=0f0 fault=0, seen pa=fffffff0ec attr=3ff
       fault=0"; ``mbist_command_waits`` in ``+test=mbist``: "INV_CMD 0
       written during the memory test was acknowledged 502 clk edges before
       the ports came back after the sweep"
   * - ``trst_n`` while a memory-test start waits for the drain leaves the
       start waiting for ever, or is ignored.
     - The TAP's stop cancels a waiting start and asks for the sweep, and a
       start clears done and the fail bits when it is accepted.
     - ``trst_waiting_start`` in ``+test=resets``: "the ports were not
       ready 6000 clk cycles after trst_n rose over a waiting memory-test
       start", "MBIST_STATUS reads 001 after trst_n met a waiting start"
   * - After ``cfg_rst_n`` cuts a command, the next access takes the
       command's acknowledge and is not performed, or ``cfg_ack`` pulses
       with no request.
     - A command cut by the reset ends without an acknowledge, and the
       acknowledge is taken only while the registered request shows one
       (``reg_file``).
     - ``cfg_reset_cuts_command`` in ``+test=resets``: "INV_ID written in
       the first cfg_clk cycle after cfg_rst_n cut an INV_CMD 70 clk edges
       in: register 03 reads 00112233, expected 00c53a7e", "cfg_ack rose
       with no request"
   * - Write bit, address and data are sampled 2.5 to 3.75 ns after
       ``cfg_req``, inside the 4 ns input budget.
     - The four inputs are registered on ``cfg_clk`` before the crossing;
       the 5.25 ns port bound and its hold cut are gone.
     - ``cfg_skewed_inputs`` in ``+test=latency``: "INV_ID written with
       cfg_req at 0.05 ns and the other inputs at 4.00 ns after the cfg_clk
       edge: register 03 reads 00123456, expected 00abcdef"
   * - Waiting lookups, walk answers and held faults are picked by the
       lowest table index, so after the tags wrap the port stalls: two
       ports of main-TLB hits ran at 0.898 translations per cycle.
     - Each pick searches from the entry after the last issued tag
       (``mmu_core``).
     - ``two_port_tlb_hits`` in ``+test=latency``: "main-TLB hits on both
       ports, data port 2 cycles behind, gave 0.898 translations per cycle
       together, below 0.99"; 1.000 after the mend
   * - Done, running and the fail bits change at one ``clk`` edge, so a
       ``tck`` capture inside their skew can read a failed macro as passed.
     - Done and running change two ``clk`` edges after the last fail bit,
       and each status wire is bounded to one period.
     - ``mbist_last_read`` in ``+test=mbist`` (a fault in word 255 that only
       the last read sees) reaches the assertion ``a_status_settled``,
       which failed on the RTL with done at the old edge
       (``make bench-assertions-broken``); a zero-delay simulation cannot
       show the skew itself

A review of the repaired plan (``doc/design_review.rst``, rows R26 to R30)
found two more faults. A memory-test start that arrives while a sweep is
still owed (a start cancelled by ``trst_n`` behind a running ``INV_CMD``,
then started again) locked both ports for good: ``mbist_restart_behind_command``
in ``+test=mbist`` hung on the RTL before the fix ("the block hung after a
start repeated behind INV_CMD 0: MBIST_STATUS reads 002 and the ports are
not ready"), and the sweep now loads while a start waits. A ``cfg_rst_n``
cleared the registered write bit, address and data while the ``clk`` side
could still load them for two edges; they now load only while no request is
held and take no reset. Its test, ``cfg_reset_held_write`` in
``+test=resets``, sweeps the reset over 13 times around the start of a
write held during recovery and checks at the ports that the write is done
whole or not at all (6 done, 7 dropped). It passes on both RTLs: the
mixed load needs skew between wires, and the scenario did not reach the
window in which the assertion ``a_port_stable`` fires. This fault has no
test that was seen to fail.

The sign-off command's bench build leaves concurrent assertions out, so
``make bench-assertions`` runs the ``mbist`` and ``resets`` runs in the
four-state simulator, which checks them, and ``make
bench-assertions-broken`` runs the ``mbist`` run on a copy whose done rises
at the old edge, which fails::

    ERROR: build/scan/bench-assertions-broken/mbist_ctrl.sv:150: [ProcAssertFail] concurrent assertion failed
           Time: 1923848  Scope: tb_chalkline_mmu.dut.u_mbist.a_status_settled

Synthesis went from 58,416 cells (release 1.2) to 58,903, with 43 more
registers (the register port's input registers and one more drain bit). The
oldest-first picks cost about 490 cells in the two copies.

The layouts
-----------

Every layout ran the flow with four threads. The release 1.2 flow on the
1.2 RTL rebuilt the released DEF byte for byte on this machine (MD5
``ae7a846e95d69410af0b1e947049aabf``). Cells are counted by
``scripts/cell_breakdown.py`` without fill, taps, decap and the SRAMs;
setup and hold are the flow's last report on extracted wires; the spread
is clk's registers at SS by ``make pnr-final-checks`` (plan: 60 ps).

==========  ===================================  ================================  ======  =============  =======
layout      netlist                              flow                              cells   setup / hold   spread
==========  ===================================  ================================  ======  =============  =======
1.2         release 1.2 (58,416)                 release 1.2                       71,770  +43.5 / +10.5  56.4
core        with oldest-first picks (58,909)     release 1.2                       72,477  +64.6 / +11.9  not run
t1          and the register port (58,906)       release 1.2                       73,386  +34.1 / +11.9  55.2
t1s60       the same                             leaves at 60 ps, from placement   71,764  +26.2 / +12.0  62.7
t1m30       the same                             setup aim 30 ps, from the tree    72,525  +16.1 / +11.7  62.5
t1s60g      the same                             t1s60 with gated leaves lifted    72,024  +30.8 / +12.0  50.8
f1          and the memory test (58,938)         leaves at 60 ps, gated leaves     73,151  +64.4 / +11.3  73.1
fb          the same                             f1 with gate-driven banks lifted  73,162  +64.0 / +11.3  48.3
fa          the same                             fb's, leaves at 50 ps             73,277  +60.6 / +11.6  55.6
ga          the same                             fb's, setup aim 30 ps             73,206  +37.3 / +10.4  50.1
gb          the same                             fa's, setup aim 30 ps             72,711  +32.4 / +11.3  47.0
m30         final, after the review (58,903)     gb's                              74,813  +19.0 / +5.5   51.5
h40         the same                             fa's (leaves 50 ps, aim 40 ps)    74,486  +63.4 / +11.3  55.5
h40s60      the same                             fb's (leaves 60 ps, aim 40 ps)    73,059  +66.5 / +11.3  49.1
==========  ===================================  ================================  ======  =============  =======

The tree at 60 ps of leaf slew left early leaves behind clock gates, which
the routed stage did not delay, since its leaf walk stopped at the gates:
t1s60's earliest register hung under a gated bank of the instruction
port's queue, 62.7 ps before the latest. The walk now follows the gates,
and a bank that hangs on its gate without a tree buffer gets its delay
buffers between the gate and its registers (f1 had one of 101 registers
73 ps early). With the second slew repair below, these are the only changes
to the flow's scripts.

The same flow moved by up to 1,500 cells between netlists that differ in a
few gates (gb and m30), and the settings moved it by less than that. On the
final netlist, leaves at 60 ps with setup aimed 40 ps beyond zero gave the
fewest cells, the most setup and the same hold, and that is the committed
flow (h40s60). Setup aimed 30 ps beyond zero left that netlist +19.0 ps of
setup and +5.5 ps of hold on the flow's extraction, too close to the goals.
The placed-cell goal of 72,000 was missed by all three settings on the
final netlist, and stands in ``tb/pending`` with 73,059 and this cause.

The whole sign-off
------------------

The first run, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11`` from
a clean clone of ``c3c85e5`` (the flow of h40s60), rebuilt h40s60's DEF byte
for byte (MD5 ``a1d76e246066dbe71089a6a5df50931b``) and passed 16 checks
(among them bench, coverage, equiv, crossings, lvs, slack, corners and
power) before its electrical check failed at one pin::

    FAIL  electrical   17 of 25 items passed, 1005 s
            fail slew/func/SS: 1 pins over; worst rebuffer51066/A 0.3921 ns (at most 0.32)

The flow's own report showed it too: the routed stage's slew repair had
left that pin at 326 ps, and the hold repair after it, which sizes drivers
down and adds cells, took it to 414 ps on the final extraction. The run was
stopped there. The routed stage now repairs slew once more after the hold
repair, on a new extraction, and draws the changed nets again (6 nets, 2
more cells); the flow's report then shows no pin over the limit, and routed
hold stays +10.1 ps (``flow/route_eco.tcl``).

The second run is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11``
at ``7e12168`` in the working checkout, whose build held that routed
stage's layout (DEF MD5 ``854447b02050f8ce6443f3b585d4d926``); it rebuilt
the views and ran the sign-off command beside the project's own checks. A
clean clone of ``9309185``, whose flow is the same, rebuilt that DEF byte
for byte with four threads.

Sign-off's verdict lines (``build/signoff.log``), a selection::

    PASS  electrical   25 of 25 items passed, 707 s
    PASS  slack        90 of 90 items passed, 712 s
    PASS  bench        17 of 17 items passed, 1135 s
    PASS  ir           2 of 2 items passed, 1610 s
    PASS  drc          3 of 3 items passed, 1817 s
    PASS  gatesim      24 of 24 items passed, 1877 s
    PASS  mutants      2 of 2 items passed, 2002 s
    FAIL  clocks       40 of 44 items passed, 2388 s
            fail slew/func/TT: 68.85 ps (at most 60), u_reg_file.inj_held_ctrl$_SDFF_PP0_/CLK; 8 of 19322 pins over
    OPEN  goals        8 of 9 items passed, 0 s
            fail placed_cells: 73061 (at most 72000) [open: ...]
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=58893 power_mw=64.748 setup_slack_ns=0.074372 hold_slack_ns=0.006473 ...
    SIGNOFF FAIL chalkline_mmu-1.3 (not signed off): 28 passed; failed: clocks; open: goals; not applicable: frozen, antenna, levels, record

Every own check passed beside it (``make signoff``: scan-sim, scan-xprop,
scan-check with 20 chains of 961 to 962 flops, pnr-final-checks with clk's
registers 49.2 ps apart, xcheck, bench-assertions, abstract-route-check and
abstract-pins-check), in 53 minutes. The mutants check caught 29 of 30
drawn over all modules and 19 of 20 in control logic; the survivors are 14
(``rst`` left out of the MBIST sequencer's clock-gate enable, which only a
power-up state with the engine active and its counters idle shows) and 103
(behind the assertion ``a_macro_enable``, as in 1.2). ``bash .ci/run``
passed at ``7e12168`` from a clean clone with an empty HOME, beside this
run at ``CI_THREADS=4`` (7 passed, 0 failed, 1,508 s).

The clocks check failed on the slew at 8 register clock pins at the
typical corner: sign-off holds clock pins to 60 ps there, and the tree's
leaves, aimed at 60 ps at SS to spare cells, end up to 68.9 ps. Release
1.2's leaves at 50 ps passed this check, and the flow's comment on it had
said so; the setting was chosen from the cell counts alone. The next layout
returns the leaves to 50 ps (h40's flow, 74,486 cells) or sizes the leaves
of those pins. The run was the session's last, so that layout was not made.

=====================  ==================  ===================
figure                 release 1.2         repaired, 7e12168
=====================  ==================  ===================
setup at SS            +56.3 ps            +74.4 ps
hold, every mode       +6.9 ps             +6.5 ps (FF)
power of the workload  64.48 mW            64.75 mW
IR drop VDD / VSS      1.34% / 1.57%       1.34% / 1.57%
synthesized cells      58,406              58,893
placed logic cells     71,770              73,061
clk spread (own)       56.4 ps             49.2 ps
clock slew at TT       within 60 ps        68.85 ps (fail)
=====================  ==================  ===================
