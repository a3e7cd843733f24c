Trial synthesis and the micro-TLB size
======================================

We synthesized the whole RTL at the slow corner with all three Vt flavours
and the functional constraints, with registers kept as written and in their
RTL polarity, and overrode ``UTLB_ENTRIES`` to 6, 8, 10 and 12 on the command
line. The first trial ran on commit 3e07a02. The RTL then gained clock gates
on the request tables, micro-TLB entries and port-queue entries and a new
SEC-DED encoder (commit f8b58b5), and the trial was repeated with the full
adder barred from synthesis (see Timing below).

Counts
------

Area includes the ten SRAMs (12,383 um2). Slack is the synthesis estimate
of the layout with ideal clocks. The placed estimate adds a clock tree of
about one buffer for 25 sinks (800), the ``scan_en`` tree seen in the scan
run (750), and between 0 and 10,000 hold buffers, the plan's allowance for
the SRAM inputs and the shift paths. No layout has been counted for it.

=============  ======  =========  ========  ======  =================
UTLB_ENTRIES   cells   registers  area um2  slack   placed, estimate
=============  ======  =========  ========  ======  =================
6              64,114  19,261     22,635    +2 ps   66,000 to 76,000
8              69,279  20,053     23,233    +1 ps   71,000 to 81,000
10             69,895  20,849     23,541    +11 ps  71,000 to 81,000
12             72,663  21,641     23,956    +8 ps   74,000 to 84,000
=============  ======  =========  ========  ======  =================

The RTL moved on while this record was written. At commit b7ef678, with more
clock gates in the walker, the shadows and the register file, the counts
are 60,376 cells at six entries, 62,532 at eight (20,061 registers, 22,701
um2) and 68,864 at twelve, and OpenSTA finds no setup violation (worst
+125.8 ps, ``u_hold.events_q`` into a register-file counter).

Each entry costs about 400 registers and 1,500 cells over both ports and both
copies (the count moves by a few hundred cells between runs of one size).
No value comes near the planned 50,000 placed cells. Six entries is the
nearest.

========================================  =======  =========
UTLB_ENTRIES = 8                          cells    registers
========================================  =======  =========
commit 3e07a02                            82,881   19,519
commit f8b58b5, RTL clock gates           66,061   20,053
commit f8b58b5, full adder barred         69,279   20,053
========================================  =======  =========

The registers are 20,000 against the plan's 16,400, and most cost three
cells in ASAP7: the flip-flop, an inverter (the flops that have a scan twin
give only QN, and every register keeps its RTL polarity for the equivalence
and rtl checks) and a hold multiplexer (the kit has no flop with an enable).
The RTL clock gates removed about 7,000 of those multiplexers. At eight
entries the netlist still has 19,743 DFFHQNx1, 12,435 INVx1 and 9,006 AO32x1
of the RVT flavour alone.

The netlist is flat, so we gave each unnamed gate the unit of the first
named register that it feeds. At eight entries the cells fall as follows.

=============================================  ======  =========
Unit                                            cells  registers
=============================================  ======  =========
each translation copy, with walker and shadow  21,800      5,700
register file                                   5,000      1,140
both port queues                                7,500      3,760
checker input delay line                        3,600      1,630
hold line                                       3,200      1,200
main-TLB array logic                            3,100        410
comparator, AXI port, recovery, TAP, MBIST      3,500        490
=============================================  ======  =========

The two copies hold 63% of the cells, so the planned size can only be
reached by making each copy smaller, and the micro-TLBs are a small part of
it.

Timing
------

OpenSTA on the netlist at the slow corner (``make synth-timing``, ideal
clocks, no wires) showed the request encoders of both port queues 91 ps short
at f8b58b5. Synthesis had built the parity trees from full adders used as
three-input XORs, 140 to 260 ps each::

   -90.7    5  dreq_va[18] -> u_dport.issue_code[76]$_DFF_P_/D
   -80.7    4  ireq_va[14] -> u_iport.issue_code[76]$_DFF_P_/D
   -49.4    4  dreq_va[18] -> u_dport.g_entry[0].request_entry[76]$_DFF_P_/D

With the full adder barred, the same paths have 154 ps and the netlist has
no setup violation. ``check_setup`` is clean. The worst path families now
(slack in ps, logic levels)::

   126.8    9  ireq_valid -> u_iport.ready_q$_SDFF_PP1_/D
   126.9   22  u_reg_file.op_addr[7]$_SDFFE_PP0P_/QN -> u_reg_file.reg_wr_data[37]$_SDFFE_PP0P_/D
   137.6   34  u_recovery.state[0]$_SDFFE_PP0P_/QN -> u_reg_file.counter[130]$_SDFF_PP0_/D
   146.4   27  u_reg_file.counter[192]$_SDFF_PP0_/QN -> u_reg_file.counter[193]$_SDFF_PP0_/D
   154.0    8  dreq_asid[3] -> u_dport.issue_code[77]$_DFF_P_/D
   161.5   25  u_check.u_walker.state[3]$_SDFFE_PP0P_/QN -> u_check.entry_state[61]$_SDFFE_PP0P_/D
   167.0   24  u_dport.send_ptr[3]$_SDFFE_PP0P_/QN -> u_dport.send_ptr[2]$_SDFFE_PP0P_/D

=====================================  ==========  =============
worst setup slack, no wires (ps)       full adder  barred
=====================================  ==========  =============
port request encoder                   -90.7       +154.0
whole netlist                          -90.7       +126.8
cells                                  66,061      69,279
=====================================  ==========  =============

With estimated wires, synthesis puts three paths within 11 ps of the clock:
the port queue's issue code into the main copy's first lookup stage
(``u_iport.issue_code`` to ``u_main.s1_key``), the synchronized clk reset to
``axi_rready``, and the request encoder at the translation port. These are the
first candidates for the RTL, since layout adds more wire than the estimate.

Constraints
-----------

The first synthesis of 3e07a02 showed ``cfg_ack`` missing its bound by 2.9 ns.
The top ANDs ``cfg_ack`` with the clk reset, which reaches the port through the
reset synchronizer's asynchronous clear, and that path had only the one clk
period of the crossing bound minus the 4 ns output budget. It is now bounded
by 5.25 ns, the budget plus one clk period, from the clk clock and from
``rst_n``.

=========================  ==========  ==========
cfg_ack bound              before      after
=========================  ==========  ==========
required (ps)              -2,750      1,250
slack, ideal clocks (ps)   -2,887      met
=========================  ==========  ==========

The early sign-off passed its constraint items in all four modes on the
3e07a02 netlist and again on the f8b58b5 netlist with the full adder barred
(sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3, 24 exceptions).

Not checked
-----------

Hold, wires and the placed cell count were not measured here. The
equivalence of the netlists with the RTL is recorded in the tools notes.
