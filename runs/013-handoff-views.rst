Hand-off views of the routed layout
===================================

Chip integration places four instances of chalkline-MMU, one per core, and
works from the block's views alone. ``make handoff`` builds those views from
the routed layout that passed the whole sign-off (the layout "route hold
repair" of ``runs/010-signoff-pass.rst``) without running the flow again,
and has each view read back by the tool that consumes it. The target fails
if any read-back fails, and it ends with a summary of every check and the
comparison below.

The last run was made on commit ``c2b50da`` and took 584 s with three
sessions of one thread each at a time, while two layout runs shared the
machine. An earlier run on a quiet machine took 507 s. The four OpenSTA
read-backs of the SDC take about five minutes each and set the length.

Views
-----

All views go to ``build/handoff``. Only the LEF and the two Liberty files
are committed, in ``views/``.

===================  ====================================  ===========================================  ========
view                 file                                  read back by                                 result
===================  ====================================  ===========================================  ========
GDS                  ``chalkline_mmu.gds``                 KLayout: one top cell ``chalkline_mmu``,     pass
                                                           451.224 x 114.21 um at the origin, no
                                                           empty cell but the two SRAM masters
netlist              ``chalkline_mmu.v``                   OpenSTA links it at both corners             pass
SPEF                 ``chalkline_mmu.slow.spef``,          OpenSTA, one file for each corner            pass
                     ``chalkline_mmu.fast.spef``
SDC, four modes      ``chalkline_mmu.MODE.sdc``            OpenSTA on the netlist and both SPEF         pass
                                                           files: no warning, no unconstrained
                                                           endpoint
LEF abstract         ``chalkline_mmu.lef``                 OpenROAD: size, pins and layers,             pass
                                                           obstructions
Liberty abstracts    ``chalkline_mmu_slow.lib``,           OpenROAD (pins against the LEF) and          pass
                     ``chalkline_mmu_fast.lib``            OpenSTA (timing through a top)
scan chains          ``scan_chains.txt``                   not read back, a copy of the flow's file     n/a
pin order            ``pin_order.csv``                     every pin at the place that                  pass
                                                           ``flow/pin_order.csv`` gives
===================  ====================================  ===========================================  ========

The GDS is the flow's merged ``6_final.gds``. The netlist is written from
``6_final.odb`` without fill, taps and decaps, with the scan chains, the
lockup latches and the MBIST logic in it. The pin order is written afresh
from the layout, north edge and then south edge from west to east, then the
west edge from north to south. ``checksums.md5`` lists every file.

Parasitics
----------

The ASAP7 platform has one set of extraction rules (``rcx_patterns.rules``),
and the extractor builds one model from it. ``flow/final_timing.tcl`` reads
the same ``6_final.spef`` for the slow and the fast corner. The two SPEF
files of the hand-off are therefore copies of that one file, and the corners
differ only by their Liberty.

Constraints
-----------

Each mode's SDC is written by the router's ``write_sdc`` from a timing
session of the routed layout with both corners loaded, after the mode's own
constraints have run with the clock tree marked as built. The port budgets
then stand as numbers against a reference pin, so the file needs neither
the sign-off command's clock-arrival procedures nor the project's other SDC files. The writer names
each corner's library in ``get_lib_cells``, writes such a line once for
each corner, and gives ``set_driving_cell`` the slow library.
``scripts/handoff_sdc.tcl`` makes those references library-free and writes
a header line with the mode, the commit and the layout::

  # chalkline_mmu, mode func, from commit c2b50da-dirty and layout build/flow/results/asap7/chalkline_mmu/base/6_final.odb md5 08255bfa2a1a3e4db7dc4bc227347aa3

The procedure ``at_mean_arrival`` picks as reference the register nearest the mean clock arrival
at every loaded corner. Sign-off times one corner a session, so its pin is
nearest the mean at that corner only, while the hand-off's pin is near it
at both. The offsets below are from the mean of early and late arrival,
measured on the flow's SPEF.

=======  ==============================================  ========  ========
clock    reference pin                                   SS (ps)   FF (ps)
=======  ==============================================  ========  ========
clk      ``u_check.resp_pa[43]`` (hand-off)              -0.86     +0.70
clk      ``u_check.wc_wr_set[1]`` (sign-off, SS)         +0.72     +7.19
clk      ``u_check.g_table[0].g_entry[9]``                -18.29    +1.62
         ``.entry_data[17]`` (sign-off, FF)
cfg_clk  ``u_reg_file.rdata_hold[17]`` (hand-off)        -0.03     -0.01
cfg_clk  ``u_reg_file.u_sync_clk_ready.stage1``          +0.79     +0.64
         (sign-off, SS)
tck      ``u_tap.ir_shift[3]`` (hand-off)                -0.06     -0.02
tck      ``u_tap.ir_shift[0]`` (sign-off, SS)            +0.91     +1.06
=======  ==============================================  ========  ========

The read-back loads both corners in one OpenSTA session, as an integrator
would, and fails on any warning while the SDC is read and on any
unconstrained endpoint. Every mode passed with these worst slacks:

============  ==============  =============  ==============  =============
mode          SS setup (ps)   SS hold (ps)   FF setup (ps)   FF hold (ps)
============  ==============  =============  ==============  =============
func          +32.5           +25.0          +292.8          +15.8
mbist         +32.5           +25.0          +292.8          +15.8
scan_shift    +671.1          +10.6          +826.1          +14.1
scan_capture  +671.1          +10.6          +826.1          +14.1
============  ==============  =============  ==============  =============

The same session with the project's own ``constraints/func.sdc`` in place
of the written file gave the same four func figures. With
``constraints/scan_shift.sdc`` it gave +671.7, +10.6, +825.4 and +14.6 ps,
because OpenSTA's version of that procedure picks its reference pins by its own
arrival times. It kept ``u_check.resp_pa[43]`` for ``clk`` but chose
``u_reg_file.u_sync_clk_ready.stage1`` for ``cfg_clk`` and ``u_tap.ir[3]``
for ``tck``. The two scan modes come out equal because their worst paths
do not pass through anything that ``scan_en`` changes. In a router session
of the same SDC the worst setup path is the one to ``tdo`` and the worst
hold check the removal of ``u_clk_reset_sync.stage1`` at SS.

These are not sign-off figures. Sign-off extracts its own parasitics and
times each corner alone. Its worst func setup path ends at
``u_dport.issue_code[77]`` as here, with +37.5 ps against +32.5 ps.

The first run failed the scan_shift read-back with 11,394 unconstrained
endpoints. The kit's clock gates carry the condition ``(ENA) + (!ENA * SE)``
on their clock arc, and OpenSTA passes no clock edge through it once
``scan_en`` holds SE at 1, so every register behind a gate loses its clock
in shift mode. Among the unconstrained endpoints were the ``scan_out``
ports of chains that end on a gated register. The read-back now loads a
run-time copy of the sequential libraries without that condition,
as sign-off does. An integrator who times shift mode in OpenSTA with the
kit's own Liberty meets the same loss of clocks.

LEF abstract
------------

``scripts/handoff_views.tcl`` writes the LEF from the layout. It holds the
523 signal pins on their own layers (126 on M4 along the west edge, 397 on
M5 along the north and south edges), VDD and VSS with the grid's straps on
M8 and M9 as pin shapes, and obstructions over the whole die on M1 to M7.
The router's own ``write_abstract_lef -bloat_occupied_layers`` also closed
M8 and M9, over the supply pins, so it is not used. The first line names
the target, and the file holds no date or path, so two builds from one
layout are equal byte for byte.

Liberty abstracts
-----------------

Each corner is written by ``write_timing_model`` in a session of its own,
with only that corner's libraries loaded, from the written func SDC without
``set_driving_cell`` and without port delays. A model written with the port
delays came out byte for byte the same. The writer leaves path exceptions
with ``-to`` or ``-through`` out of the model (``LPN-0006``), which can
only make it tighter. Its setup and hold checks hold the mode's derates,
but its delays do not, so the top must apply ``set_timing_derate`` to the
block as to a cell. Without the derates, clock-to-output through the
abstract came out 5% short of flat timing (``axi_arvalid`` at SS: 857.4 ps
late arrival against 900.2 ps).

Abstract against flat timing
----------------------------

Each compared port gets a port delay of 0 against its clock, with no driving
cell and the mode's 10 fF load on outputs. The flat figures come from a
router session of the routed layout with the extracted SPEF and the func
SDC. The abstract's come from an OpenSTA session of a top that holds one
instance of the abstract, with the same clocks, uncertainty, loads and
derates and ideal wires. The tables give the worst slack at each port and
the difference, abstract minus flat, so a positive difference would mean an
optimistic abstract. For inputs that is setup and hold to the first
registers, for outputs the slack of clock-to-output against an output delay
of 0.

================  =====  ========  ====  =======  ====  ========  ====  =======  ====
input             clock  SS setup  diff  SS hold  diff  FF setup  diff  FF hold  diff
================  =====  ========  ====  =======  ====  ========  ====  =======  ====
``ireq_valid``    clk      1103.0  -0.1   -374.5   0.0    1188.6   0.0   -218.2   0.0
``ireq_va[47]``   clk      1129.2   0.0   -348.2   0.0    1186.2   0.0   -228.2   0.0
``dreq_vmid[7]``  clk      1139.7   0.0   -357.8   0.0    1193.9   0.0   -222.0   0.0
``iresp_ready``   clk      1287.3   0.0   -356.0   0.0    1258.1   0.0   -229.2   0.0
``dresp_ready``   clk      1236.1   0.0   -353.1   0.0    1238.9   0.0   -227.8   0.0
``axi_arready``   clk      1267.4   0.0   -339.2   0.0    1272.9   0.0   -219.4   0.0
``axi_rvalid``    clk      1335.2  -0.1   -363.1   0.0    1288.0   0.0   -233.0   0.0
``axi_rdata[0]``  clk      1425.1   0.0   -341.2   0.0    1361.7   0.0   -220.1   0.0
``axi_rid[1]``    clk      1257.9   0.0   -358.6   0.0    1216.1   0.0   -226.9   0.0
``tms``           tck     39851.0   0.0   -308.4   0.0   39967.5   0.0   -219.7   0.0
``tdi``           tck     40245.6   0.0   -438.7   0.0   40141.7   0.0   -265.0   0.0
================  =====  ========  ====  =======  ====  ========  ====  =======  ====

==================  =======  ========  ====  =======  ====  ========  ====  =======  ====
output              clock    SS setup  diff  SS hold  diff  FF setup  diff  FF hold  diff
==================  =======  ========  ====  =======  ====  ========  ====  =======  ====
``ireq_ready``      clk         202.1  -0.5    685.2  -0.2     653.9  -0.4    370.3  -0.2
``iresp_valid``     clk         262.7  -0.7    628.6  -0.2     678.1  -0.2    341.3  -0.2
``iresp_pa[39]``    clk         525.4  -0.4    577.9  -0.2     833.7  -0.2    319.8  -0.1
``dreq_ready``      clk         255.8   0.0    682.3  -0.2     691.6   0.0    366.5  -0.1
``dresp_fault[0]``  clk         510.1  -0.3    596.2  -0.2     825.8  -0.1    325.9  -0.2
``axi_arvalid``     clk         309.8  -0.1    594.2  -0.4     689.7  -0.3    328.0  -0.2
``axi_araddr[39]``  clk         535.3  -0.4    570.4  -0.2     840.1  -0.2    314.1  -0.2
``axi_arid[0]``     clk         502.9  -0.7    594.1  -0.7     823.5   0.0    326.6  -0.2
``err_pair[0]``     clk         304.8   0.0    747.7  -0.7     701.0   0.0    418.0  -0.2
``cfg_rdata[0]``    cfg_clk    8987.8  +0.2    680.6  -0.3    9435.8  -0.2    380.9  -0.2
``tdo``             tck       19148.7  -0.2  20693.1  -0.5   19540.4  -0.3  20361.2  -0.2
==================  =======  ========  ====  =======  ====  ========  ====  =======  ====

All slacks are in ps. Every difference lies within 0.7 ps, and none is
positive beyond 0.2 ps, so the abstracts agree with flat timing at both
corners. The hold slacks of the inputs are negative because a port delay of
0 at the clock port's edge arrives before the block's 300 to 470 ps of clock
insertion. The budgets in the SDC count from the reference pin instead.

Left out of the comparison:

* the register port's inputs and the resets, which the func SDC bounds with
  ``set_max_delay -ignore_clock_latency`` rather than times against a clock
  edge,
* ``cfg_ack`` and the combinational arcs from ``rst_n`` to the ready
  outputs,
* ``scan_in``, ``scan_out``, ``scan_en`` and ``test_mode``, and every mode
  but func, since only func has an abstract,
* input slews above 0 and loads other than 10 fF, where the tables
  interpolate between the written points,
* the clock pins' own figures (insertion delay, pulse width).

Checks seen to fail
-------------------

Each read-back was run once on a broken copy of its view:

========================================================  ==================================================
broken copy                                               result
========================================================  ==================================================
func SDC with ``set_false_path -to`` a missing pin and    FAIL, 2 warnings on reading the SDC (363, 473),
no output delay on ``tdo``                                1 unconstrained endpoint (``tdo``)
LEF without the M8 shapes of VDD and VSS                  FAIL lef VDD and lef VSS: shapes on M9
GDS check told a die height of 114.2 um and one SRAM      FAIL die size and merged cells
master fewer
built SS Liberty with one hold value 10 ps higher         sign-off's rebuilt check: FAIL, 1 entry differs
========================================================  ==================================================

``signoff run signoff/chalkline_mmu.toml --only rebuilt`` passes on the
committed views, 3 of 3 items.

Open items
----------

* The GDS has no SRAM layout. The kit ships none for ``fakeram_256x128``
  and ``fakeram_256x64``, so the flow merges them as empty cells, and the
  top must merge the memories' own layout.
* The scan chain description is handed over as the flow wrote it, and no
  tool reads it back here. ``make scan-sim`` is what checks it against the
  netlist.
* Only the func mode has Liberty abstracts.
* A top that times shift mode in OpenSTA needs the kit's clock gates
  without the condition on their clock arc, as above.
