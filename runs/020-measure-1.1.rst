Release 1.1 measured before release 1.2
=======================================

Release 1.2 lays out the function of release 1.1 again, with fewer cells and
less power. Before any change we measured release 1.1 where those savings
can come from: the synthesized netlist by unit and kind, the layout's cells
by the step of the flow that made them, the wires across the SRAM row, the
global route's overflow and the workload's power by group. Nothing in the
design, the flow or the sign-off configuration was changed for this record.

Runs
----

Three runs made every figure below, and each table names its run.

=============  ==========================================================================
run            what it is
=============  ==========================================================================
synth 1.1      synthesis of the folded 1.1 RTL in the main checkout
               (``build/synth/chalkline_mmu.v``: 60,193 cells, 19,275 registers)
rebuild 1.1    tag ``1.1`` rebuilt in a clone of its own with 6 threads, in 9 min 42 s:
               synthesis of 1.0, the flow of 1.0 to GDS, the release check and the ECO stage
power 1.1      ``signoff run signoff/chalkline_mmu_eco.toml --only power -j 4`` on the
               rebuild's ECO layout, 782 s
=============  ==========================================================================

The rebuild's 1.0 DEF is the released one (release check: MD5
``39d04c0eaafed2fd3db11806b70bb46a``). Its ECO stage added 1,751 cells and
removed 157, as in the release, and left 85,438 placed logic cells (ECO DEF
MD5 ``28aec58a794791c7627c2b0a0d423102``). The ECO's own synthesis gave a
netlist that is byte for byte the file of synth 1.1, so the 1.1 tables of
the netlist and of the layout rest on the same synthesis.

The synthesized netlist by unit
-------------------------------

``scripts/synth_breakdown.py`` sorts every cell of a synthesized netlist by
the unit in the first level of its instance path and by its kind. Only
flops and clock gates keep hierarchical names, so a gate takes the unit of
the registers, clock gates and SRAMs that it feeds. Where those lie in several
units it takes the unit of the registers that feed it, and failing that it
counts under several units. An enable mux is an AO, OA, AOI or OAI gate
that drives a flop's D and takes that flop's own output, directly or
through an inverter. A QN inverter is an inverter on a flop's
QN, since the kit's flops give QN only and every register keeps its RTL
polarity.

Synth 1.1:

=================  ======  ===========  ============  ===========  =====  ===========  ======
unit               flops   enable mux   QN inverter   clock gate   SRAM   other logic  total
=================  ======  ===========  ============  ===========  =====  ===========  ======
u_main             5,312   230          2,019         56           0      9,127        16,744
u_check            5,312   246          1,977         56           0      9,042        16,633
u_tlb              406     5            210           0            8      4,486        5,115
u_reg_file         1,150   385          487           9            0      1,798        3,829
u_hold             1,201   0            734           0            0      1,679        3,614
u_dport            1,881   96           183           24           0      1,227        3,411
u_iport            1,881   96           182           24           0      1,215        3,398
u_input_delay      1,632   0            1,465         0            0      114          3,211
u_wcache           3       2            3             0            2      921          931
u_axi              284     234          102           0            0      283          903
u_compare          3       0            0             0            0      875          878
u_recovery         82      68           77            0            0      70           297
u_tap              81      29           58            0            0      84           252
u_mbist            41      23           28            0            0      103          195
three resets       6       0            5             0            0      11           22
several units      0       0            0             0            0      760          760
total              19,275  1,414        7,530         169          10     31,795       60,193
=================  ======  ===========  ============  ===========  =====  ===========  ======

The three resets are ``u_clk_reset_sync``, ``u_cfg_reset_sync`` and
``u_reset_delay``. Flops and their QN inverters make up 45% of the
netlist, and the two copies 55% of it. The checker's input delay is almost
all flops and inverters (1,632 and 1,465). In it, 1,140 flops take another
flop's QN through an inverter, 809 of them the previous stage's.

The same script on the rebuild's synthesis of the 1.0 RTL, for comparison:

==============  ======================  ===================
kind            1.0 (rebuild 1.1)       1.1 (synth 1.1)
==============  ======================  ===================
flops           19,270                  19,275
enable muxes    1,433                   1,414
QN inverters    7,933                   7,530
clock gates     169                     169
other logic     32,071                  31,795
cells           60,886                  60,193
==============  ======================  ===================

Enabled flops without a clock gate
----------------------------------

Of the 19,275 flops of synth 1.1, 11,394 are clocked through the 169 clock
gates, 1,414 take an enable mux on the free-running clock and 6,467 load on
every cycle. No flop behind a clock gate has an enable mux. The 1,414 fall
into 676 banks, one for each set of nets in the term of the mux that holds
the flop's value (the enable or its complement, traced back through
inverters and buffers).

=====================  =====  ======
bank size              banks  flops
=====================  =====  ======
32 or more             10     518
8 to 31                6      98
2 to 7                 80     218
1                      580    580
=====================  =====  ======

The sixteen banks of eight flops or more:

=====  ==================================================================
flops  registers
=====  ==================================================================
74     ``u_main.u_sequencer``: ``by_page``, ``cmd_set_q``, ``inv_key`` and two more
71     ``u_check.u_sequencer``: ``by_page``, ``cmd_set_q``, ``inv_key`` and one more
62     ``u_recovery``: ``core_cmd_asid``, ``core_cmd_kind``, ``core_cmd_vmid`` and one more
62     ``u_reg_file``: ``cmd_asid``, ``cmd_kind``, ``cmd_vmid`` and one more
44     ``u_axi.place_addr`` and ``place_check`` (four banks of 44)
41     ``u_reg_file``: ``op_addr``, ``op_wdata``, ``op_write``
32     ``u_reg_file.rdata_hold``
24     ``u_reg_file.inv_id``
20     ``u_tap.dr_shift``
20     ``u_reg_file.inv_va_lo``
16     ``u_reg_file.inv_va_hi``
10     ``u_mbist.fail``
8      ``u_check.u_sequencer.result_count``
=====  ==================================================================

Note that synthesis names 1,548 flops as enabled (``$_DFFE_``,
``$_SDFFE_`` and the like). For 286 of them the hold path is merged into
deeper logic, mostly behind a synchronous reset gate at D or inside a
counter, so the rule finds no mux, and 152 flops without such a name do
take one.

The layout's cells by cause
---------------------------

``make cell-breakdown`` in the rebuild's clone runs
``scripts/cell_breakdown.py`` on the 1.0 synthesis and 1.0's DEF, and gave
83,844 logic cells, the figure of the release. For the ECO layout the
script was given the ECO's synthesized netlist and the ECO's
``6_final.def``. With that netlist alone, 1,292 gates and 392 TLB read
registers of the layout keep the names of the 1.0 synthesis, which the 1.1
synthesis no longer has, and count as ``other`` (2,751 cells). The table
therefore gives the run with the names of both syntheses in one file, so
that ``other`` holds only the ECO's own cells.

Rebuild 1.1 (cells, and for 1.1 the area, the cells on nets of 50 and 100
um or more, and where they are placed):

=================================  ======  ======  ==========  =====  ======  ======  =======  =======
cause                              1.0     1.1     area (um2)  50 um  100 um  main    checker  between
=================================  ======  ======  ==========  =====  ======  ======  =======  =======
SRAM macros                        10      10      12,640.3    10     10      0       0        10
synthesized netlist                58,935  58,795  11,230.1    8,387  765     16,526  18,289   23,980
scan lockup latches, chain ends    15      15      1.6         6      1       2       3        10
scan_en tree                       1,065   1,065   148.0       216    35      294     294      477
clock trunk and taps               15      15      3.5         14     8       2       4        9
clock tree builder                 3,593   3,593   838.2       1,029  342     610     2,405    578
clock balance delay                1,145   1,145   116.9       175    165     363     382      400
hold repair                        6,676   6,927   573.8       138    9       721     1,123    5,083
setup repair (rebuffer, split)     9,482   9,744   658.0       4,553  590     1,367   1,261    7,116
slew, capacitance, fanout repair   1,234   1,377   132.7       1,161  302     34      65       1,278
port buffers                       409     409     32.8        29     2       8       0        401
repair gate clones and remaps      1,148   1,148   123.2       252    16      534     267      347
tie cells                          119     138     6.0         0      0       37      37       64
other (ECO cells)                  8       1,067   104.2       89     29      0       30       1,037
logic cells, without the SRAMs     83,844  85,438  13,969.0
=================================  ======  ======  ==========  =====  ======  ======  =======  =======

The ECO's ``other`` cells are the new netlist's gates (697), the netlist
update's buffers and inverters (268), the ``test_mode`` tree (71) and the
trees of two other new nets (23), beside the seven reset delay buffers and
one renamed cell that 1.0 also counts there. Between 1.0 and 1.1 the
layout grew by 1,594 logic cells: the ECO's 1,059, 251 hold buffers, 262
setup and 143 slew buffers and 19 tie cells, less 140 synthesized cells.
The flow's additions stay where the record "Cells of the closing layout
by cause" found them. Of the 11,121 setup and slew buffers, 8,394 sit
between the copy regions and 5,714 on nets of 50 um or more, and 5,083 of
the 6,927 hold buffers sit between the regions.

Tracks at the SRAM row
----------------------

``scripts/cut_tracks.py`` reads the routed DEF with the kit's technology
LEF and the SRAMs' LEFs, finds the macros from their placement, and cuts
the die upright through the middle of each macro and of each wide channel
between the abutted pairs. It counts the signal wires (clock nets
included) that cross each cut on each layer, in three parts: below the
macro, beside it (over the macro, or in the channel), and above it. The
tracks of a part are the ``TRACKS`` of the layer there, less those under a
macro's obstruction or a power stripe. The macros block M1 to M4, so over
them only M6 carries east-west signals.

Rebuild 1.1, ECO layout, horizontal layers M2, M4 and M6 together (no wire
crossed a cut on M3, M5 or M7):

====================================  ======  ===============  ===============  ===============  =========
cut                                   x (um)  below            beside           above            all wires
====================================  ======  ===============  ===============  ===============  =========
through walk-cache way 0              85.07   912/2,106 43%    148/656 23%      708/2,107 34%    1,768
channel after walk-cache way 0        102.44  930/2,099 44%    426/2,463 17%    720/2,100 34%    2,076
through walk-cache way 1              119.82  898/2,106 43%    98/656 15%       720/2,107 34%    1,716
through TLB way 0, bank 0             137.63  589/872 68%      548/1,313 42%    364/876 42%      1,501
channel after TLB way 0, bank 0       155.00  537/865 62%      1,089/4,929 22%  285/869 33%      1,911
through TLB way 0, bank 1             172.38  572/872 66%      608/1,313 46%    319/876 36%      1,499
through TLB way 1, bank 0             190.19  567/872 65%      597/1,313 45%    340/876 39%      1,504
channel after TLB way 1, bank 0       207.54  544/865 63%      1,089/4,929 22%  333/869 38%      1,966
through TLB way 1, bank 1             224.89  567/872 65%      580/1,313 44%    365/876 42%      1,512
through TLB way 2, bank 0             242.70  574/872 66%      566/1,313 43%    376/876 43%      1,516
channel after TLB way 2, bank 0       260.08  522/865 60%      1,000/4,929 20%  349/869 40%      1,871
through TLB way 2, bank 1             277.45  554/872 64%      571/1,313 43%    367/876 42%      1,492
through TLB way 3, bank 0             295.26  566/872 65%      561/1,313 43%    359/876 41%      1,486
channel after TLB way 3, bank 0       312.61  523/865 60%      977/4,929 20%    342/869 39%      1,842
through TLB way 3, bank 1             329.96  572/872 66%      466/1,313 35%    341/876 39%      1,379
====================================  ======  ===============  ===============  ===============  =========

Each entry gives wires, tracks and the share used. The strip below the TLB
macros (15.1 um) is the full one, at 64 to 68% of its tracks on the three
layers at the TLB cuts, with M4 at 68 to 75% and M6 at 61 to 73% (``through
TLB way 1, bank 0``: M2 207 of 346, M4 214 of 315, M6 146 of 211). M6 over
the macros carries 35 to 46% of its 1,313 tracks and the strip above 36 to
43%. The plan
("Tracks at the SRAM row") expected 1,687 signals across a cut between way
pairs and a load of 67% at a 110 um core, counting M2 at half. A TLB cut
of the ECO layout crosses about 1,500 wires on 3,061 tracks (49%, M2 at
full), while the channel cuts also take the channel's own wiring. The ECO
added 3 to 144 wires a cut against the 1.0 layout of the same rebuild.

Global-route congestion
-----------------------

The ECO's last global route was incremental: it rerouted the nets that the
ECO changed, and its report lists 31 gcells with 32 tracks of overflow, 30
of them upright in the row's channels. The last full global route of the
layout is 1.0's, after its repair, whose report lists 1,228 gcells with
1,702 tracks of overflow. ``scripts/congestion_map.py`` counts a report's
gcells by region and direction and draws it with the routed wires.

==========================  ======================  ==========================
region                      1.0 after repair        ECO's incremental route
                            gcells / tracks         gcells / tracks
==========================  ======================  ==========================
main region                 6 / 6                   0 / 0
checker region              4 / 4                   0 / 0
strip below the row         819 / 1,288             0 / 0
SRAM row, over the macros   351 / 354               1 / 1
SRAM row, channels          14 / 14                 30 / 31
strip above the row         17 / 18                 0 / 0
between, beside the row     17 / 18                 0 / 0
total                       1,228 / 1,702           31 / 32
==========================  ======================  ==========================

All but two of 1.0's gcells overflow east-west. The report gives no layer,
so the split by layer comes from the table of 1.0's first global route,
before its repair (1,988 tracks on 1,742 edges):

=====  ==========  ===================
layer  used        overflow (tracks)
=====  ==========  ===================
M2     32.2%       334
M3     28.9%       8
M4     48.4%       820
M5     22.0%       4
M6     52.7%       820
M7     22.3%       2
=====  ==========  ===================

The picture shows the 1.0 report's overflow over the ECO layout (top), and
the ECO layout's routed wires as a share of the tracks by pitch, east-west
layers (middle) and north-south layers (bottom), in 3.24 um bins. The
macros are hatched and the copy regions outlined in blue. The share over
the macros reads low in the middle panel, since M2 and M4 are blocked
there and only M6 is free.

.. image:: ../doc/img/layout-1.1-measure.png
   :width: 100%

The overflow sits in the strip below the TLB macros and in the lower half
of M6 over them. The densest east-west wiring fills the strip below and a
band just above the row. The north-south wires crowd in the channels
between the pairs, where the ECO's own overflow also lies.

Power by group
--------------

Power 1.1, the workload on the ECO layout's final netlist with extracted
parasitics, gave the release's 68.95 mW:

===========================  ========
group                        mW
===========================  ========
clock                        9.07
sequential                   7.87
combinational                1.53
SRAM macros                  50.48
total                        68.95
===========================  ========

Summed from the run's ``power/instances.tsv``, the clock group is the tree
builder's 3,593 buffers (6.39 mW), the 1,145 balance delay buffers
(2.31 mW), the trunk and taps (0.32 mW) and the 169 clock gates
(0.05 mW). The sequential group is the 19,277 flops and latches. Of the
combinational 1.53 mW, setup and slew buffers take 0.49 and hold buffers
0.18. The SRAMs' figure is what their Liberty views and the sign-off
configuration's macro power state, so it is an estimate and no standard
cell lever moves it.

Commands
--------

In the main checkout::

  python3 scripts/synth_breakdown.py build/synth/chalkline_mmu.v
  python3 scripts/synth_breakdown.py <rebuild>/build/synth/chalkline_mmu.v
  python3 scripts/cut_tracks.py <rebuild>/build/flow/results/asap7/chalkline_mmu/eco/6_final.def
  python3 scripts/congestion_map.py <eco>/6_final.def <reports>/eco/congestion_eco.rpt
  python3 scripts/congestion_map.py <eco>/6_final.def <reports>/base/congestion_post_repair.rpt \
    --log <logs>/base/5_1_grt.log --out doc/img/layout-1.1-measure.png

In the rebuild's clone::

  make cell-breakdown
  python3 scripts/cell_breakdown.py <synthesis of 1.0 and 1.1 in one file> \
    build/flow/results/asap7/chalkline_mmu/eco/6_final.def --lef $FLOW_HOME/platforms/asap7/lef
  signoff run signoff/chalkline_mmu_eco.toml --only power -j 4 --out build/h-power

The power run ended with ``PASS power 4 of 4 items passed, 782 s`` and
``SIGNOFF PARTIAL``, as an ``--only`` run must. Each of the three new
scripts exits 1 with a message on a missing, unreadable or cut-off input,
and was seen to do so::

  synth_breakdown: cannot read netlist missing.v: No such file or directory
  synth_breakdown: truncated.v is truncated: no endmodule
  synth_breakdown: truncated_line.v:200001: instance _069152_ is not closed
  synth_breakdown: netlist.v.gz is not a text netlist
  cut_tracks: missing input none.def
  cut_tracks: truncated.def is not a whole DEF (units, die area or END DESIGN missing)
  congestion_map: bad.rpt:2: line not understood: comment: capacity:9 usage:14

Not measured
------------

* Overflow by layer and region together: the global route's report gives
  no layer, and the table by layer exists only for 1.0's first route.
* The M6 pads of the power vias that stack from M5 to M8 over the row are
  not taken off the tracks over the macros, and M2 counts at full although
  it also serves the cells' pins. The wires across a cut are segments, so a
  net that crosses twice counts twice.
* The picture's shares are by pitch, without blockages.
* Timing, hold and IR were not run again. The power figures rest on the
  SRAMs' typical-only views, as in the release.
* The enable-mux rule sees only a mux right at D, so flops whose hold path
  is merged into deeper logic are not among the banks.
