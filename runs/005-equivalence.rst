Equivalence of the synthesized and placed netlists
==================================================

The equivalence check compares the whole design with the RTL at once, with
the three clocks free, the registers matched by the search rather than by
name, and the comparison starting after the three resets have been held for
four cycles. Registers without a reset may power up to anything that the
reset flushes, and an x that the RTL reads past the end of an array may take
any value. Glitches and clock-domain crossings are not checked here, because
a job with several clocks cannot check them, and the crossings check of
sign-off covers them. The job and the reason for each setting are in
``tools/``.

Cause
-----

Every run up to ``d1e5af8`` ended with no answer, which counts as a failure
(runs 1 to 5 below). The last two left exactly six points open, the two
stages of the register file's synchronizers ``u_sync_req``,
``u_sync_cfg_ready`` and ``u_sync_ack``. These instances tie the
asynchronous clear of ``sync_cell`` to 1, so synthesis builds them as plain
flops, while the reference keeps them as flops with a clear that is held
inactive. The synthesis stages that guide the search describe the plain
flops and could not be tied to the reference there. Without that guide the
search falls back on looking for a relation among 20,000 registers, which
used up its time.

A small design with the same two synchronizers, one in each of two clock
domains, showed the same four open points in the guided search. Writing the
reference's flops with a constant inactive clear as plain flops closed them.

Fix
---

The job generator now writes the reference again before the check, turning
each flop whose clear is a constant at its inactive level into a plain flop
(six on this design) and leaving any other alone. This is an exact rewrite,
so the reference still says what the RTL says. The guided search then
decides every point and the check passes in well under a minute.

The alternative is a change of the RTL: a form of ``sync_cell`` without the
clear, chosen by a parameter, for the three instances in
``rtl/reg_file.sv`` that tie ``rst_n`` to ``1'b1``.

Runs
----

Runs 1 to 5 were made on earlier RTL, runs 6 to 11 on ``1ad2c14``, which
has six micro-TLB entries a port, runs 12 and 13 on ``d1d6bb1``, whose
port constraints are newer, and runs 14 and 15 on ``7d5e7d5``, whose
netlist is that of run 12 and whose pin order and layout constraints are
newer. Each netlist and placement was made afresh
from a clean copy of its commit.

=====  ==========================  ==================================  ====  ========
Run    Netlist                     Settings                            Exit  Time (s)
=====  ==========================  ==================================  ====  ========
1      synthesized                 matched from power-up               2     n/a
2      synthesized                 after reset                         2     2,865
3      synthesized                 registers paired by name            2     n/a
4      synthesized                 after reset, free power-up          2     2,162
5      synthesized                 as 4, crossings best effort         2     1,434
6      synthesized                 as 4, clears untied                 0     37
7      synthesized, AND2 as OR2    as 6                                1     329
8      global placement            as 6, scan_out off, scan_en 0       0     49
9      placement, gates as ICGx4   as 8                                0     37
10     placement, one SE at 1      as 8                                2     3,592
11     placement, output inverted  as 8                                1     286
12     synthesized                 as 6                                0     43
13     global placement            as 8                                0     40
14     synthesized                 as 6                                0     33
15     global placement            as 8                                0     51
=====  ==========================  ==================================  ====  ========

Run 3 found no partner for 39,200 register bits, and runs 4 and 5 left the
six synchronizer bits open. Times are the check alone. Writing the
reference and the job adds about 10 s.

Runs 7, 10 and 11 take a netlist with one deliberate fault, to see that
the check fails. Run 7 changes the AND2 that drives ``cfg_rdata[3]`` into an
OR2, and the check names that gate as the suspect. Run 10 ties the scan
enable of one scan flop (``u_axi.ar_addr[0]``) to 1, so it always loads its
scan input. The check found no answer within its hour, which fails as it
should, but it does not point at the flop. With the budget now at half an
hour such a run ends after 1,800 s. Run 11 turns the output buffer of ``cfg_rdata[3]`` into an
inverter.

The placement of runs 8 to 11 was made from the netlist of run 6 with the
CI placement target at four threads, and that of run 13 from the netlist
of run 12. On ``d1d6bb1`` the floorplan check of that target fails (603
scan flops whose scan enable does not reach ``scan_en``), which the
functional comparison cannot see, since ``scan_en`` is held at 0. At global placement 19,183 flops are
scan flops, the chains are stitched and the clock gates are still ICGx1, so
run 9 swaps all 169 gates for ICGx4 by hand, as the clock-tree hook does
later.

=================================  ===========  ==========
Figure                             Synthesized  Placed
=================================  ===========  ==========
Outputs compared                   232          212
SRAM pins compared                 1,262        1,262
Registers, RTL and netlist         20,158       20,158
Registers in the netlist           19,439       19,441
Cells dropped as physical only     0            6,546
=================================  ===========  ==========

Not checked
-----------

Glitches on clocks and resets, and all crossings between ``clk``,
``cfg_clk`` and ``tck``, are left to the crossings check of sign-off. The
scan and test modes are not compared, since ``scan_en`` and ``test_mode``
are held at 0. The routed netlist has not been compared, nor the flow
after global placement (tree, repair, route).
