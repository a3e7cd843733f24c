Trial synthesis and the micro-TLB size
======================================

The first synthesis of the whole RTL (commit 3e07a02, the sources of
``design.json``) was run at the slow corner with all three Vt flavours and
the functional constraints, with registers kept as written and of the same
polarity. The trial then overrode ``UTLB_ENTRIES`` to 6, 8, 10 and 12 on the
command line. Nothing else was changed between the four runs.

Counts
------

Area includes the ten SRAMs (12,383 um2). Slack is the synthesis estimate
of the layout with ideal clocks.

=============  ======  =========  =========  =======  =================
UTLB_ENTRIES   cells   registers  area um2   slack    placed, estimate
=============  ======  =========  =========  =======  =================
6              77,242  18,727     23,894     +2 ps    79,000 to 89,000
8              82,881  19,519     24,457     +2 ps    84,000 to 94,000
10             85,395  20,315     24,989     +8 ps    87,000 to 97,000
12             90,159  21,107     25,528     +8 ps    92,000 to 102,000
=============  ======  =========  =========  =======  =================

Each entry costs about 400 registers and 2,150 cells over both ports and both
copies. The placed estimate adds a clock tree of about one buffer for 25
sinks (800), the ``scan_en`` tree seen in the scan run (750) and between 0
and 10,000 hold buffers, the plan's allowance for the SRAM inputs and the
shift paths. It is an estimate and no layout has been counted.

No value comes near the planned 50,000 placed cells. Six entries is the
nearest, at about 1.7 times the plan, and twelve entries could pass the
specification's ceiling of 100,000. The registers are 19,500 against the
plan's 16,400, and each costs about three cells in ASAP7: the flip-flop, an
inverter (the flops that have a scan twin give only QN, and we keep every
register in its RTL polarity for the equivalence and rtl checks) and a hold
multiplexer (the kit has no flop with an enable). At eight entries the
netlist has 19,747 DFFHQNx1, 15,840 INVx1 and 16,192 AO32x1 of the RVT flavour
alone.

The netlist is flat, so we gave each unnamed gate the unit of the first
named register that it feeds. At eight entries the cells fall as follows.

=============================================  ======  =========
Unit                                            cells  registers
=============================================  ======  =========
each translation copy, with walker and shadow  25,000      5,700
both port queues                               12,700      3,760
checker input delay line                        4,900      1,630
register file                                   4,300      1,140
hold line                                       3,100      1,200
main-TLB array logic                            2,800        400
recovery, comparator, AXI port, TAP, MBIST      3,800        490
=============================================  ======  =========

The two copies hold 60% of the cells, so the planned size can only be
reached by making each copy smaller, and the micro-TLBs are a small part of
it.

Turning the register enables into clock gates was tried once at eight
entries: 73,351 cells, 1,076 gates over 6,115 bits. It was not adopted,
because each inferred gate would need its test enable tied to ``scan_en`` by
the scan step, and the tree would have to balance over a thousand gated
branches.

Timing
------

OpenSTA on the netlist at the slow corner (``make synth-timing``, ideal
clocks, no wires) reports no setup violation and a clean ``check_setup``.
The worst path families, one line each (slack in ps, logic levels)::

    26.8   11  ireq_va[25] -> u_iport.issue_code[79]$_SDFFE_PP0P_/D
    27.3   11  dreq_vmid[1] -> u_dport.issue_code[79]$_SDFFE_PP0P_/D
    49.3   10  ireq_va[25] -> u_iport.request_code[959]$_DFFE_PP_/D
    99.9   23  u_iport.issue_code[45]$_SDFFE_PP0P_/QN -> u_main.s1_key[16]$_SDFF_PP0_/D
   165.3   22  u_reg_file.op_addr[6]$_SDFFE_PP0P_/QN -> u_reg_file.reg_wr_data[42]$_SDFFE_PP0P_/D
   166.1   24  u_check.u_walker.state[11]$_SDFFE_PP0P_/QN -> u_check.resp_pa[45]$_SDFF_PP0_/D
   174.8   26  u_iport.issue_code[51]$_SDFFE_PP0P_/QN -> u_main.entry_state[68]$_SDFFE_PP0P_/D
   199.3   27  u_recovery.state[0]$_SDFFE_PP0P_/QN -> u_reg_file.counter[156]$_SDFF_PP0_/D
   200.4   30  u_compare.err_pair[0]$_SDFF_PP0_/QN -> u_reg_file.counter[103]$_SDFF_PP0_/D

With estimated wires, synthesis finds three paths within 10 ps of the clock:
the SEC-DED encoder of the released TLB write (``u_hold.stage2`` to
``u_hold.rel_tlb_wr_check``, a chain of seven full adders), the encoder of a
request at the translation port (560 ps of the cycle are outside), and the
synchronized clk reset to ``err_pair`` through a net of 200 pins. These are
the first candidates for the RTL, since layout will add more wire than the
estimate.

Constraints
-----------

The first synthesis of this commit showed ``cfg_ack`` missing its bound by
2.9 ns. The top ANDs ``cfg_ack`` with the clk reset, which reaches the port
through the reset synchronizer's asynchronous clear, and that path had only
the one clk period of the crossing bound minus the 4 ns output budget. It is
now bounded by 5.25 ns, the budget plus one clk period, from the clk clock
and from ``rst_n``.

======================================  ==========  ==========
cfg_ack bound                           before      after
======================================  ==========  ==========
required (ps)                           -2,750      1,250
slack, ideal clocks (ps)                -2,887      met
======================================  ==========  ==========

The early sign-off on this netlist passed its constraint items in all four
modes (sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3).

Not checked
-----------

Hold, wires and the placed cell count were not measured here. The
equivalence check of this netlist against the RTL is recorded in the tools
notes.
