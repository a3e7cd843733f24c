Mutant survivors of the first whole sign-off
============================================

The mutants check of the first whole sign-off passed its bars with six
survivors, four of the 30 mutants drawn over all modules and two of the 20
drawn in control logic::

    survivor 8 (all): rtl/secded_encode.sv:54: u_reg_file.u_copy_encode.data[25] stuck at 0 in 'level[2 * i] ^ level[2 * i + 1]', in the logic of u_reg_file.u_copy_encode.check
    survivor 16 (all): rtl/mbist_ctrl.sv:87: the value after 'end else if (drain != 2'd0) begin' stuck at 0, in the logic of u_mbist.mbist_active
    survivor 19 (all): rtl/sram_256x128.sv:48: 'rst || mbist_clear' inverted as the condition of 'mbist_fail <= 1'b0;', in the logic of u_tlb.g_way[1].g_bank[0].u_sram.mbist_fail
    survivor 25 (all): rtl/mmu_core.sv:391: bit 1 of the value after 'refill_ways = TLB_WAYS'(1 << w);' inverted in 'for (int w = TLB_WAYS - 1; w >= 0; w--) begin', in the logic of u_check.refill_ways (Yosys's $mux, pin B, bit 1 of 4)
    survivor 94 (control): rtl/inv_sequencer.sv:147: u_main.u_sequencer.cmd_valid stuck at 1 as the condition of 'if (cmd_valid) begin', in the logic of u_main.u_sequencer.kind
    survivor 109 (control): rtl/reg_file.sv:243: the case match for 'EXECUTE: begin' inverted as the condition of 'EXECUTE: begin', in the logic of u_reg_file.read_value

We worked out what each one changes at the ports. Three change something
that a legal stimulus can show, and each got a check in an existing run of
the bench, so the bench keeps its twelve runs. The RTL and the mutant draw
are unchanged. Each new check was seen to fail on a copy of the RTL with the
mutation made by hand, and on sign-off's own mutated netlist with that
mutant selected. Survivor 25 lies in the checker copy alone, so its hand-made
copy gave ``u_check`` a renamed copy of ``mmu_core`` with the change.

Survivors with a new check
--------------------------

Survivor 16 drops ``mbist_active`` at the first drain step instead of the
last. The test gives the SRAMs back and the running bit of ``MBIST_STATUS``
falls two ``clk`` edges before done rises. A status sample
in those two edges reads neither done nor running, although running must stay
high until the end of the test. The new test ``mbist_end_status`` in
``+test=mbist`` drives ``tck`` by hand, with every rising edge 0.4 ``clk``
periods after a ``clk`` edge, and then each pass takes the same number of
``clk`` edges from its Update-DR. It bisects the edge at which done rises over eight
passes and samples just before it. Every sample must read done or running.

Survivor 25 inverts a bit of the refill ways in the checker copy, but only
when a refill finds its page already in the set. No run reached that case.
The new test ``refill_after_stale_walk`` in ``+test=hazards`` writes the
unused ``CTX_ID(7)`` just after the R beat of a walk, with eight lookups of
the same page queued on the other port. When the context write lands between
the refill and those lookups, the walk has installed the page but is stale,
so the lookups that read the set before the write start a second walk, and
its refill finds the page. Five of the nine offsets do so, and the test fails
if none does. Three more pages of the set must then hit without a walk,
which shows that the page holds one way. With the mutant the two copies write different ways
and the lockstep compare starts a recovery that nothing expected.

Survivor 109 lets ``read_value`` follow the registers in every state but
``EXECUTE``, so a read returns the value from just before its data crosses
to ``cfg_clk`` rather than from the cycle it was performed. The test
``status_read_at_recovery`` in ``+test=errors`` starts recovery with an
upset response at chosen distances from a ``STATUS`` read request. It first
started recovery 9 to 21 edges after the request, where ``RECOVERY_ACTIVE``
must read 0 and the mutant returns ``00010100``. The test now places its
reads on both sides of the edge at which a read starts, and the mutant
fails the reads that execute in the first cycles of recovery, which must
read 1 and read ``00000100``.

Survivor 19 clears the fail flag of macro 2 (way 1, bank 0 of the main TLB)
on every cycle, and keeps only a failing compare that falls in the cycle
after a start or clear. A compare fails only when an SRAM returns wrong
data, which the SRAM models did not do at first. They now take a stuck bit
from the plusarg ``+sram_fault`` for a window of ``clk`` edges, and the test
``mbist_faults`` in ``+test=mbist`` runs one pass with a bit of macro 2 stuck
at 0 and one with a bit of macro 9 stuck at 1. The mutant reads
``MBIST_STATUS`` as ``001`` after the first pass, where ``011`` is expected.

Survivors left as they are
--------------------------

Survivor 8 corrupts one Hamming check bit of the register file's protected
copy when data bit 25 is 1. The decoder sees a single error in a check bit,
so the corrected data is unchanged and no uncorrectable error is reported.
The single-error flag of that decoder is unused, and no injection reaches
the copy (``ERR_INJ`` bit 7 flips the main copy's shadow). Nothing changes at
the ports or in the registers.

Survivor 94 loads the main copy's sequencer command kind on every cycle
instead of only with ``cmd_valid``. The kind is used only while the
sequencer runs, and it is loaded again with every command. The recovery
shell changes the command kind only when it loads a new command, which needs
the previous one complete, and that completion is released after the main
copy's sequencer has already gone idle. A probe in a copy of the RTL
confirmed that the kind never differed from the command input while the
sequencer ran, in all twelve runs.

Results
-------

Lines from the bench on the hand-mutated copies::

    MISS 55085.04 ns test=mbist/mbist_end_status: MBIST_STATUS sampled 2582 clk edges after the start reads neither done nor running
    MISS 20449.54 ns err_pair is 00 with no error expected
    MISS 22569.54 ns test=errors/status_read_at_recovery: a STATUS read under way when recovery started 13 edges after its request reads 00010100

The checks that a trial reached its race were seen to fail on a copy of the
bench with the offsets moved out of the window::

    MISS 22259.54 ns test=errors/status_read_at_recovery: recovery started at edge 17661, outside the STATUS read from edge 17664 to its acknowledge at 17700
    MISS 27992.04 ns test=hazards/refill_after_stale_walk: no trial installed the page while a second walk of it ran

and the bench on the RTL printed::

    mbist_end_status: done rises between 2582 and 2584 clk edges after the start, 8 passes
    refill_after_stale_walk: 5 of 9 trials installed the page while a second walk of it ran
    status_read_at_recovery: recovery from 9 to 21 edges after the STATUS request rose

The whole mutants check then ran again with the new bench, from the same
draw. The runs are given in simulated time, which does not depend on the
load of the machine. The processor time comes from sign-off's bench check,
twice on the committed bench and once on the new one.

=====================================  ======================  ======================
figure                                 first whole sign-off    new bench
=====================================  ======================  ======================
mutants over all modules caught        26 of 30 (86.7%)        28 of 30 (93.3%)
mutants in control logic caught        18 of 20 (90%)          19 of 20 (95%)
survivors                              8, 16, 19, 25, 94, 109  8, 19, 94
``+test=mbist``                        24 us                   60 us
``+test=hazards``                      19 us                   26 us
``+test=errors``, seeds 1 and 2        46 and 49 us            47 and 50 us
all twelve runs, processor time        31 to 33 s              38.8 s
=====================================  ======================  ======================

The mutants check printed::

    PASS  mutants      2 of 2 items passed, 527 s
            note: survivor 8 (all): rtl/secded_encode.sv:54: u_reg_file.u_copy_encode.data[25] stuck at 0 in 'level[2 * i] ^ level[2 * i + 1]', in the logic of u_reg_file.u_copy_encode.check
            note: survivor 19 (all): rtl/sram_256x128.sv:48: 'rst || mbist_clear' inverted as the condition of 'mbist_fail <= 1'b0;', in the logic of u_tlb.g_way[1].g_bank[0].u_sram.mbist_fail
            note: survivor 94 (control): rtl/inv_sequencer.sv:147: u_main.u_sequencer.cmd_valid stuck at 1 as the condition of 'if (cmd_valid) begin', in the logic of u_main.u_sequencer.kind

With the SRAM fault
-------------------

The bench with the SRAM fault fails its ``+test=mbist`` run on the RTL. A
clear or a start after a failed pass leaves the old fail bit set, because
the controller collects the macros' flags again in the cycle before their
own clear acts (Bench: STATUS read at recovery and the MBIST fail path,
section Memory test fail path). With no mutant on, every run must pass, so
the mutants check stops at that run::

    ERROR mutants      0 of 1 items passed, 233 s
            error run: with no mutant on, run test=mbist,sram_fault=... does not pass on the RTL as Yosys reads it: BENCH FAIL 2 misses in test=mbist

The figures below therefore come from a copy of the bench without the two
checks that the RTL fails: the clear after the first failed pass is not
read back, and a second clear before the clean pass takes the old bit away.
The draw is the same.

=====================================  ======================  ======================  ======================
figure                                 first whole sign-off    new bench               SRAM fault, copy
=====================================  ======================  ======================  ======================
mutants over all modules caught        26 of 30 (86.7%)        28 of 30 (93.3%)        29 of 30 (96.7%)
mutants in control logic caught        18 of 20 (90%)          19 of 20 (95%)          19 of 20 (95%)
survivors                              8, 16, 19, 25, 94, 109  8, 19, 94               8, 94
``+test=mbist``                        24 us                   60 us                   75 us
=====================================  ======================  ======================  ======================

The check printed::

    PASS  mutants      2 of 2 items passed, 703 s
            note: survivor 8 (all): rtl/secded_encode.sv:54: u_reg_file.u_copy_encode.data[25] stuck at 0 in 'level[2 * i] ^ level[2 * i + 1]', in the logic of u_reg_file.u_copy_encode.check
            note: survivor 94 (control): rtl/inv_sequencer.sv:147: u_main.u_sequencer.cmd_valid stuck at 1 as the condition of 'if (cmd_valid) begin', in the logic of u_main.u_sequencer.kind

and its mutant 19 run::

    MISS 6141.73 ns test=mbist/mbist_faults: a pass with a fault in macro 2 reads MBIST_STATUS 001, expected 011

Not checked
-----------

The mutants check on the committed bench could not run past the failing
``+test=mbist`` run, so the survivors above rest on the copy.
