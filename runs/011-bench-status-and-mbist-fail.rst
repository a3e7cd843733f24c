Bench: STATUS read at recovery and the MBIST fail path
======================================================

Two gaps in the bench were closed on the frozen RTL. A ``STATUS`` read that
meets the start of recovery is now checked on both sides of the edge at
which the read starts, and the SRAM models can return a stuck bit, so the
memory test's fail flags and their readout through the TAP are exercised.
The second one found a defect in the RTL: a clear or a start that follows a
failed pass leaves the old fail bit set. The ``+test=mbist`` run fails on it
and stays in as a miss.

STATUS read at recovery
-----------------------

A ``STATUS`` read that the ``clk`` side accepts in the last cycle before
recovery executes two edges later, inside recovery, and returns
``RECOVERY_ACTIVE`` = 1. The interface text said that every access waits
while recovery runs. We keep the RTL and complete the text. An access starts
only while no recovery runs and the ``clk`` domain is out of reset, it runs
to its end once started, and a ``STATUS`` read returns the live bits as they
are at the edge on which it executes. The live bit tells software the truth at
the moment of the read, nothing the read returns comes from the flushed
copies, and no RTL change is needed. The rule now stands in the interface
specification, section Register port, and its hazard table points there.
The reference model does not model register reads, so it needed no change.

The test ``status_read_at_recovery`` in ``+test=errors`` starts recovery
with an upset micro-TLB hit (``ERR_INJ`` bit 8) at a distance d, in ``clk``
edges, from the rise of ``cfg_req`` to the first non-code ``err_pair``. The
bench cannot see the edge at which the read starts, but a read that had to
wait is acknowledged later than a plain one (28 edges after its request,
against 36 or 44). The test therefore steps d from a first guess until one
distance waits and the next does not, and then adds a request that rises
just after recovery has started (d = -1) and the three distances after the
last wait. A read that waits must be acknowledged after recovery ends and
read 0, the two reads after the last wait execute in recovery and must read
1, and later ones must read 0. It fails if any of these cases was not
reached. Both seeds printed::

    status_read_at_recovery: 5 trials, reads wait up to d = 2, d:result in trial order 3:1 2:wait -1:wait 4:1 5:0
    TEST status_read_at_recovery passed in 1377 cycles

A sweep of d from -3 to 9 on a copy of the bench gave the same picture, with
reads that wait up to d = 2, read 1 at 3 and 4 and read 0 from 5 on. A copy of the bench
that expects 0 one distance early failed as it must::

    MISS 23652.04 ns test=errors/status_read_at_recovery: a STATUS read executing before recovery (d = 4, last wait at 2) reads 00010100

Memory test fail path
---------------------

Both SRAM models (``fakeram_256x128``, ``fakeram_256x64``) take the plusarg
``+sram_fault=PATH,WORD,BIT,VALUE,FIRST,LAST``, with several faults joined
by ``:``. A model whose own instance name lies at or below ``PATH`` returns
bit ``BIT`` of word ``WORD`` as ``VALUE`` on reads from rising ``clk`` edge
``FIRST`` up to edge ``LAST``. Only the read data is forced, so the stored
word is whole again after the window. The name is compared with the
backslashes and spaces of an escaped name removed, which makes
``u_tlb.g_way[1].g_bank[0]`` name the same macro in the RTL, in the
synthesized netlist and in the routed one. The ports are unchanged, and
with no plusarg the models behave as before. They also run in Icarus
Verilog.

The bench already has twelve runs, which is sign-off's limit, so the faults
go into the existing ``+test=mbist`` run, each with its own window of
edges::

    +sram_fault=u_tlb.g_way[1].g_bank[0],165,77,0,1,5600:u_wcache.g_way[1],90,63,1,5600,11000

The new test ``mbist_faults`` reads the same list, maps each path to its
macro number and runs one March C- pass inside each window. Each pass must
end with done and the fail bit of exactly its macro (``011`` for macro 2,
``801`` for macro 9). Between the passes the test clears and reads
``MBIST_STATUS``, which must be 0. After the last window it reads the fail
bit again, which must stay until a start or clear. The next pass is the
first of the existing test, with no fault, which must report done and no
fail bit. Macro 2 is the one whose fail flag survivor 19 clears, and it now
dies (Mutant survivors of the first whole sign-off). The additions take
about 11,000 ``clk`` edges, most of them the two passes and their polls.

On the RTL the run prints::

    mbist_faults: macro 2 (u_tlb.g_way[1].g_bank[0]) word 165 bit 77 stuck at 0, pass from clk edge 1329 to 4913 in a window from 1 to 5600, MBIST_STATUS 011
    MISS 7901.73 ns test=mbist/mbist_faults: MBIST_STATUS reads 010 after a clear that followed a failed pass
    mbist_faults: macro 9 (u_wcache.g_way[1]) word 90 bit 63 stuck at 1, pass from clk edge 6865 to 10449 in a window from 5600 to 11000, MBIST_STATUS 801
    MISS 27821.73 ns test=mbist: the memory test failed macros 1000000000
    BENCH FAIL 2 misses in test=mbist

Both misses have one cause in ``mbist_ctrl``. A start or clear empties the
collected fail bits at its edge, but the wrappers' own sticky flags are
cleared by the registered ``mbist_clear`` one edge later. In between, the
controller ORs the old flags back in (``fail <= fail | macro_fail``), so
the fail bit of the last failed macro is set again after a clear, and it
appears in the result of the next pass. Before the faults, no macro ever
failed, so no run could show it. On a copy of the RTL with that line
changed to ``fail <= fail | (macro_fail & ~{10{mbist_clear}})`` the run
passes with the same figures. The RTL was frozen, so the change was left
to a commit of its own with this failing run as its reason: ``05ef093``
makes it, and the layout was rebuilt from that RTL
(``runs/016-closing-signoff.rst``).

The same run on the synthesized netlist and on the routed netlist in
``build/flow``, in the project's simulator with the kit's cell models, put
the faults into the same two instances and printed the same fail bits and
the same two misses, in about 10 s each. A pass there ends at edge 4,874
instead of 4,913, inside its window either way.

Each part was seen to fail on a bad input. The bench from before these
changes, which expects every pass to be clean, run with the faulty models
and the plusarg, failed its first pass, and its own clear after that pass
shows the same defect::

    MISS 14081.73 ns test=mbist: the memory test failed macros 1000000000
    MISS 15841.73 ns test=mbist: MBIST_STATUS reads 800 after clear

The new bench with the earlier models, which have no fault, run with the
plusarg::

    MISS 6141.73 ns test=mbist/mbist_faults: a pass with a fault in macro 2 reads MBIST_STATUS 001, expected 011
    MISS 13061.73 ns test=mbist/mbist_faults: a pass with a fault in macro 9 reads MBIST_STATUS 001, expected 801

A fault list that names several macros, or a bit past the macro's width,
is reported as a miss before any pass runs.

Run time
--------

The processor times were taken side by side on the shared machine, four
runs at a time, three times each, and the least of the three is given.
The load was 6 to 9, so they move by a second or two from one try to the
next. Simulated time does not depend on the load.

======================================  ==============  ==============
figure                                  before          after
======================================  ==============  ==============
simulated time, all twelve runs         346 us          361 us
``+test=mbist``, simulated              60 us           75 us
processor time, all twelve runs         36.2 s          38.7 s
``+test=mbist``, processor time         6.3 s           7.7 s
``+test=errors``, simulated             47 and 50 us    47 and 50 us
======================================  ==============  ==============

Sign-off's own bench figure was 28.2 s before, at a lower load. On the
committed bench it reads 31.8 s but leaves out the failing ``+test=mbist``
run, whose simulator stops before it reports its time. The copy of the
bench used for the mutants passed all twelve runs with a note that they
took 42 s in all, over sign-off's 40 s.

Sign-off
--------

``signoff run signoff/chalkline_mmu.toml --only lock,design,bench,coverage -j 4``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 53 s
    FAIL  bench        16 of 17 items passed, 351 s
            fail run/test=mbist,sram_fault=u_tlb.g_way_1_.g_bank_0_,165,77,0,1,5600_u_wcache.g_way_1_,90,63,1,5600,11000: BENCH FAIL 2 misses in test=mbist
    ERROR coverage     1 of 2 items passed, 351 s
            error run: run test=mbist,... of tb_chalkline_mmu does not pass

The mutants check stops at the same run, since every run must pass with no
mutant on. On a copy of the bench without the two checks that the RTL
fails, it passed with 29 of 30 mutants caught over all modules and 19 of 20
in control logic, and survivors 8 and 94 (Mutant survivors of the first
whole sign-off).

Not run
-------

Sign-off's gatesim was not run. It would fail on ``+test=mbist`` as the RTL
does, and the netlists were checked with the project's simulator instead,
for ``+test=mbist`` alone. Coverage could not be judged while that run
fails. The other eleven runs were not repeated on the netlists.
