Floorplan checks on broken layouts
==================================

``scripts/check_floorplan.tcl`` reads a placed or routed layout and prints a
PASS or FAIL line for each of its checks. Every check the project writes must
be seen to fail once. Pin sides, the SLVT share and the clock skew had been
shown failing before. This run does the same for utilization, the region gap,
the macro pairs, macro legality and keep-out, the signal layers and the depth
of the scan enable tree.

``tests/floorplan/break_layout.tcl`` reads a good layout, puts in exactly one
fault named by ``BREAK`` and writes the broken copy. ``make pnr-check-faults``
makes each copy under ``build/check-faults`` and runs the floorplan check on
it in the flow's environment with two threads. A fault counts as caught only
when its check passes on the good layout, fails on the broken copy, and the
script exits nonzero. The layout-layer case breaks no layout. The check runs
on the good one with ``MAX_ROUTING_LAYER=M8`` instead. The whole target took
about 20 seconds.

The good layout was the flow's detailed placement (``3_5_place_dp.odb``)
from commit ``193e17f``, the commit that added the scan enable tree. The
command was::

    make pnr-check-faults PNR_FAULT_LAYOUT=$PWD/build/flow/results/asap7/chalkline_mmu/base/3_5_place_dp.odb

An earlier run of the same target on a placement from a first form of the
tree hook (four levels, no spines) caught every fault as well.

Faults
------

==================================  ===================================================================
fault (``BREAK``)                   change to the copy
==================================  ===================================================================
``utilization``                     the 20,339 logic cells of ``u_check`` removed, taps kept, as if
                                    synthesis had swept the checker copy
``region_gap``                      ``u_check`` region drawn from 5 um east of ``u_main`` (77.0 um)
                                    instead of from the comparator, with its group kept
``macro_orientation``               west macro of TLB way 0 placed ``R0`` instead of ``MY``, box
                                    unchanged
``macro_overlap``                   east macro of TLB way 0 moved 26 um west, across the channel and
                                    onto its partner
``macro_keepout``                   west walk-cache macro moved 20 um north, off the row and onto the
                                    logic
``signal_layer``                    a 10 um M8 segment added to net ``se_tree_0_5_out``
``max_routing_layer``               none, the check runs with ``MAX_ROUTING_LAYER=M8``
``scan_enable_chain``               15 buffers (``se_repeater_0`` to ``_14``) put in ahead of leaf
                                    ``se_tree_0_5``
==================================  ===================================================================

Results
-------

Every fault was caught, and the check exited 2 on each broken copy.

==================================  ===================================  ===========================================================
check                               good layout                          broken copy
==================================  ===================================  ===========================================================
utilization                         ``PASS utilization: 48.5% of         ``FAIL utilization: 41.5% of 51597 um2 (53 +/- 5)``
                                    51597 um2 (53 +/- 5)``
region gap                          ``PASS region gap: 327.5 um          ``FAIL region gap: 5.0 um (10 minimum)``
                                    (10 minimum)``
macro pairs face their channels     ``PASS``, ``MY/R0 18.0 um`` for      ``FAIL macro pairs face their channels: MY/R0 18.0 um;
                                    each of the five pairs               R0/R0 18.0 um; MY/R0 18.0 um; MY/R0 18.0 um; MY/R0 18.0 um;``
macros legal                        ``PASS macros legal: 10 macros``     ``FAIL macros legal: 10 macros,
                                                                         u_tlb.g_way\[0\].g_bank\[0\].u_sram.u_macro overlaps
                                                                         u_tlb.g_way\[0\].g_bank\[1\].u_sram.u_macro, ...``
macro keep-out                      ``PASS macro keep-out: 0 cells       ``FAIL macro keep-out: 970 cells within 2 um of a macro``
                                    within 2 um of a macro``
no signal above M7                  ``PASS no signal above M7: 0         ``FAIL no signal above M7: 1 shapes``
                                    shapes``
signal layers                       ``PASS signal layers: M2 to          ``FAIL signal layers: M2 to M8 (M7 top)``
                                    M7 (M7 top)``
scan enable tree                    ``PASS scan enable tree: at most 11  ``FAIL scan enable tree: at most 19 cells from scan_en to SE
                                    cells from scan_en to SE``, limit    (at u_main.g_port\[1\].u_utlb.g_entry\[0\].entry_attr\[5\]$_DFF_P_),
                                    12                                   limit 12``
==================================  ===================================  ===========================================================

Some faults also failed other checks, as they would in a real layout:

* ``region_gap``: ``regions exclusive`` (30,138 cells of other groups inside)
  and ``pin sides`` (its first ten complaints are AXI pins ``not over the
  comparator``).
* ``macro_overlap``: ``macro pairs face their channels`` (channel -8.0 um)
  and ``macro keep-out`` (1,395 cells).
* ``utilization``: ``scan enable`` (1,652 scan flops lost their SE driver,
  since the checker's leaves of the scan enable tree went with its cells).
* ``macro_keepout``: ``macro pairs face their channels`` (``centres
  differ``). ``macros legal`` still passed, because the moved macro stays in
  the core and clear of the others.

All other faults failed their own check alone. After the checker copy was
removed, ``region u_check members`` still passed with the few cells left in
the group.

Notes
-----

Note that the good layout passes utilization at 48.5%, only 0.5 points
above the lower limit of 48%, because the outline is still the one of the
first full pass and not yet the 53% outline.

The default input of ``pnr-check-faults`` is the flow's detailed placement.
The scan enable fault needs the leaf ``se_tree_0_5``, which the tree hook
always creates. The same faults were not tried on the routed layout. The
region type and member checks, ``copy cells grouped``, the grid layers, the
M6 straps over the row, ``scan flops`` and ``scan enable`` were not part of
this run.
