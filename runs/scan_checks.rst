Scan chains on the placed netlist
=================================

We placed the synthesized netlist (82,725 cells, 19,517 registers) with the
committed flow up to detailed placement, with the stitch script run after
global placement. The committed floorplan stopped at the floorplan step on
this netlist::

    [ERROR FLW-0903] Core is 31.126000000000033 um too narrow for a 20 um comparator

so this run widened the core to 478.9 um by 106.1 um (die 480.0 um) on the
make command line. Nothing else was changed. The stitch took 7 seconds::

    Scan chains: 20, 19430 flops, lengths 972 972 972 972 972 972 972 972 972 972 971 971 971 971 971 971 971 971 971 971, 2 lockup latches, 87 sequential cells left out
    Scan chain groups: u_main 6 chains, shared 8, u_check 6

The repair step after placement built the ``scan_en`` tree out of buffers and
inverter pairs: 745 cells, 14 levels, at most 57 pins a net. The shift test
stops before simulating when a net of that tree has more than 100 pins. On a
small placed test block without the repair step it stopped as it should::

    scan_en tree: 1 buffers and inverters, depth 1, largest fanout 192
    gen_tb: a net of the scan_en tree drives 192 pins, so scan_en was not buffered

Both checks then ran on the placed layout and its netlist, and each was run
once more on a deliberately broken copy to show that it fails. The broken
netlist for the shift has the SI nets of stages 3 and 6 of chain 0 swapped.
The broken layout for the chain check has the SI nets of stage 500 of chain 0
(``u_main``) and of chain 6 (``u_check``) swapped, and lockup latch
``scan_lockup_13_0`` bypassed.

===================================  ==========================  ============================
check                                placed layout               broken copy
===================================  ==========================  ============================
shift, scan_out samples              1,310 match                 483 mismatches, exit 1
shift, flops as described            19,430 match                (counted in the 483)
chain ports                          20 of 20                    18 of 20
chain lengths                        971 to 972                  971 to 972
chains within one copy               pass                        chains 0 and 6 fail
lockup latches                       pass                        chain 13 fails
chain ends                           pass                        pass
===================================  ==========================  ============================

Lines from the runs::

    PASS scan shift: 20 chains, 19430 flops, 1036 shifts, 1310 scan_out samples and every flop as described

    FAIL chain 0 after 973 shifts: scan_out 0, expected 1
    scan shift: 483 mismatches
    scan-sim-broken: the broken chain failed, as it must

    FAIL chain ports: 18 of 20 run from scan_in[i] to scan_out[i], not: 0 (from scan_in[6]), 6 (from scan_in[0])
    FAIL chains within one copy: chains 0 6 hold flops of both copies
    FAIL lockup latches: clock changes without a latch before {13:u_recovery.core_cmd_vpn[22]$_SDFFE_PP0P_}

The first placement of an earlier netlist put a synchronizer's first stage
ahead of a lockup latch, so the first stage fed the latch as well as its
second stage. The stitch now keeps both stages of a ``sync_cell`` next to
each other, first stage ahead, and the placed netlist shows them paired.

The same run then went on through the clock tree, where repair added 13,369
hold buffers, and both checks passed again on that netlist, with its clock
tree buffers in the simulation::

    PASS chain lengths: 971 to 972 flops, 19430 in all
    PASS scan shift: 20 chains, 19430 flops, 1036 shifts, 1310 scan_out samples and every flop as described

Global route then stopped, because 2,414 SRAM pins had no access point in
this widened floorplan. That belongs to the floorplan, not to scan.

Not checked yet: the routed netlist, which needs the stitch hook in the flow
configuration and a floorplan that fits the netlist, and shift timing, which
is left to sign-off in the ``scan_shift`` mode. The shift simulation runs
without timing, with a 10 ps delay on flop outputs only. The flow's
constraints hold ``scan_en`` at 0, so hold on the shift paths is not repaired
in the layout yet.
