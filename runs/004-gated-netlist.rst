Netlist with clock gates
========================

The second-round RTL adds a main-TLB read stage, drops the reset of payload
registers and puts them behind 128 clock gates (test enable on
``scan_en``). Synthesis gave 69,279 cells and 20,053 registers, with a
worst slack of -122 ps by ideal clocks and fan-out wires. About half of the
registers now sit behind a gate, about 80 to a gate. The outline stayed as
it was.

Placement
---------

The placement hooks of ``002-placement-timing.rst`` met the period at once::

  Placed utilization 50.1% (25854 of 51597 um2)
  worst slack max 37.77
  tns max 0.00

Utilization fell from 53.3% to 50.1%, still inside the 53 +/- 5 of the
floorplan check, which passes in full on this placement, as does the flow
check.

Clock tree
----------

With the taps of the old netlist every gate hung as one register in its
tap's tree, and its own tree (123 to 192 ps) came on top. The registers of
clk then lay 378 ps apart, and hold repair left misses of 239 ps after 16,396
buffers.

The clock hook now takes the gate clock pins off the net with the SRAM pins
and hangs both on a feed buffer that drives each tap. The balance treats
every gate like a tap, so buffers go ahead of a gate or a tap, whichever is
early. After the first round the median group stood at 489 ps and the
latest at 564 ps, and the second round lifted the others to about 522 ps.
Every register path then met, and hold repair closed. Hanging the registers
directly on the two trunk buffers instead, and letting the tree builder
balance the gated branches itself, gave 473 to 512 ps of insertion, 18,068
hold buffers and a worse setup slack (-457 against -342 ps before global
route), so the taps stay.

The insertion of about 500 ps is the cost of the gates. Each gate is the
smallest ICG and drives its whole tree, so the tree hook now swaps them for
ICGx4, which brought the median group from 485 to 424 ps before balance.

Hold
----

Most hold buffers serve the scan chains. Of 24,601 hold cells in run 5,
9,553 end at an SI pin and 2,789 at a D pin, the rest being chains of hold
cells. A shift path has no logic, so the skew between two gates' trees, and
the 5% derate on 500 ps of unshared clock path, have to be padded. The scan
stitching now keeps the flops behind one gate together within a chain, in
the order in which the placement path first meets the gate, so only the
boundaries between gates cross two trees. Hold repair after the tree then
took 3,065 buffers instead of 18,107, and the lockup latches stayed at two.

Run 8 is the layout handed on. Its registers see clk between 92 ps (the
SRAMs) and 483 ps, the clock pins' slew at the slow corner is at most 37 ps,
and SLVT cells are 5.7% of 91,531 cells. The floorplan and flow checks pass
on the routed layout.

Results
-------

==================================  ========  ==========  =========  ========  ===========  ====
Run, stage                          WNS (ps)  TNS (ps)    Hold (ps)  clk WNS   Hold cells   DRC
==================================  ========  ==========  =========  ========  ===========  ====
4, gates as tap sinks, tree         -263      -2,541      -239       n/a       16,396       n/a
5, feeds and gate balance, tree     -342      -1,883      -1.7       n/a       18,337       n/a
5, global route                     -249      -3,390      +12.9      n/a       24,640       n/a
5, routed                           -187      -764        +2.3       +2.7      24,601       0
6, trees under the trunk, tree      -457      -5,728      +11.4      n/a       18,068       n/a
7, ICGx4, tree                      -271      -1,555      +11.5      n/a       18,107       n/a
8, gate order in chains, placement  +36       0           -9.6       +36       0            n/a
8, tree                             -260      -1,176      +9.7       n/a       3,069        n/a
8, global route                     -229      -1,204      +14.9      n/a       5,508        n/a
8, routed                           -147      -533        +14.0      +50       about 5,500  0
==================================  ========  ==========  =========  ========  ===========  ====

Run 4 used an earlier synthesis of the same RTL (66,061 cells). All
negative WNS in runs 5 to 8 lies again on the reset ports' paths to the
ready and valid outputs (``axi_arvalid`` -147 ps in run 8), which grow with
the insertion delay. Register paths meet. Run 5 routed without a router
marker, with 110,900 cells without fill and taps (16,370 um2). Run 8 routed
without a marker as well, with 91,531 cells without fill and taps
(14,776 um2, 53.5% utilization with taps and SRAMs), 1,120 um2 of clock
buffers and 4,243 tracks of overflow left by global route, almost all of it
in the strip below the SRAM row and in the pin channels
(``doc/img/congestion.png``).

A timing session on run 8 with ``rst_n`` given an input delay of 0 at the
clock edge, instead of at the mean register arrival, shows what that
constraint costs. The reset paths then meet by 306 ps or more, and the worst
slack of the layout is that of the register paths::

  axi_arvalid (output)                  625.00  319.43  305.57 (MET)
  worst slack max 50.49

Not checked: sign-off on run 8, the scan shift simulation on its netlist
(the chain order changed), the equivalence of its netlist, and IR drop.
