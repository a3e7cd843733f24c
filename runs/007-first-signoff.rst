First whole sign-off
====================

The whole sign-off ran on final layout 3 (``runs/006-final-layout.rst``)
from commit ``25617f4``, with eight parallel jobs. A first attempt on the
constraints before ``93977d9`` was stopped after an hour, because they
cut setup with a false path to each of the 19,183 SI pins, and every timing
session spent its time printing that exception for each path tag. The
constraints now disable the scan cells' CLK to SI checks while ``scan_en``
is held at 0, and the run below reached its timing results in 28 minutes.

The run had not ended when the session's time was up: gatesim, mutants,
rtl, IR drop, routing, DRC, clocks, sdc, constrained, exceptions, goals and
record had not reported. What it printed up to then::

  signoff 1.6d: chalkline_mmu (block, asap7); logs in /var/cache/chalkline/build/signoff/chalkline_mmu
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 83 s
  PASS  placement    4 of 4 items passed, 97 s
  PASS  structure    7 of 7 items passed, 107 s
          note: latches that are listed: 2
          note: constant outputs that are listed: 20
          note: unread inputs that are listed: 26
  PASS  design       14 of 14 items passed, 125 s
  PASS  grid         7 of 7 items passed, 144 s
  PASS  equiv        6 of 6 items passed, 438 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 15 more
  PASS  lvs          7 of 7 items passed, 698 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  FAIL  crossings    3 of 6 items passed, 811 s
          fail unlisted/func: 2618 crossings with no [[crossing]] entry: cfg_addr[7] (asynchronous) to u_reg_file.op_addr[7] (clk), cfg_req (asynchronous) to u_reg_file.u_sync_req.stage1 (clk), cfg_rst_n (asynchronous) to u_reg_file.rdata_hold[9] (cfg_clk) and 1
          fail unlisted/mbist: 2618 crossings with no [[crossing]] entry: cfg_addr[7] (asynchronous) to u_reg_file.op_addr[7] (clk), cfg_req (asynchronous) to u_reg_file.u_sync_req.stage1 (clk), cfg_rst_n (asynchronous) to u_reg_file.rdata_hold[9] (cfg_clk) and 
          fail unlisted/scan_capture: 107 crossings with no [[crossing]] entry: cfg_addr[7] (cfg_clk) to u_reg_file.op_addr[7] (clk), cfg_req (cfg_clk) to u_reg_file.u_sync_req.stage1 (clk), cfg_rst_n (cfg_clk) to u_reg_file.u_sync_cfg_ready.stage1 (clk) and 14 
          note: mode scan_shift only shifts scan chains, and was not searched
          note: if cfg_clk and clk keep a fixed phase, say so: related_clocks = [["cfg_clk", "clk"]]
          note: if clk and tck keep a fixed phase, say so: related_clocks = [["clk", "tck"]]
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
  PASS  macros       11 of 11 items passed, 1501 s
  PASS  bench        17 of 17 items passed, 1503 s
  PASS  coverage     3 of 3 items passed, 1516 s
          note: 35 points in constant functions, or in code that constants switch off, are not counted
  PASS  parasitics   3 of 3 items passed, 1691 s
  FAIL  electrical   21 of 25 items passed, 1692 s
          fail slew/func/SS: 44 pins over; worst u_main.g_table[0].g_entry[6].entry_data[20]$_DFF_P_/SE 0.3485 ns (at most 0.32), u_main.g_table[0].g_entry[3].entry_data[20]$_DFF_P_/SE 0.3485 ns (at most 0.32)
          fail slew/mbist/SS: 44 pins over; worst u_main.g_table[0].g_entry[6].entry_data[20]$_DFF_P_/SE 0.3485 ns (at most 0.32), u_main.g_table[0].g_entry[3].entry_data[20]$_DFF_P_/SE 0.3485 ns (at most 0.32)
          fail slew/scan_shift/SS: 44 pins over; worst u_main.g_table[0].g_entry[6].entry_data[20]$_DFF_P_/SE 0.3485 ns (at most 0.32), u_main.g_table[0].g_entry[3].entry_data[20]$_DFF_P_/SE 0.3485 ns (at most 0.32)
          fail slew/scan_capture/SS: 44 pins over; worst u_main.g_table[0].g_entry[6].entry_data[20]$_DFF_P_/SE 0.3485 ns (at most 0.32), u_main.g_table[0].g_entry[3].entry_data[20]$_DFF_P_/SE 0.3485 ns (at most 0.32)
          note: neither Liberty nor the SDC limits fanout
  FAIL  slack        78 of 90 items passed, 1700 s
          fail removal/scan_shift/SS: -0.28955 ns (at least 0), trst_n to u_tap.u_sync_toggle.stage1[0]$_DFF_PN0_/RESETN; 11 of 87 endpoints miss, by 2.407 ns in all
          fail hold/scan_shift/SS: -0.32552 ns (at least 0), cfg_req to u_reg_file.u_sync_req.stage1$_DFF_P_/D; 45 of 39798 endpoints miss, by 12.64 ns in all
          fail removal/scan_shift/TT: -0.21135 ns (at least 0), trst_n to u_tap.u_sync_toggle.stage1[0]$_DFF_PN0_/RESETN; 11 of 87 endpoints miss, by 1.754 ns in all
          fail hold/scan_shift/TT: -0.23698 ns (at least 0), u_tap.start_toggle$_DFFE_PN0P_/QN to u_tap.u_sync_toggle.stage1[0]$_DFF_PN0_/D; 45 of 39798 endpoints miss, by 9.301 ns in all
          fail removal/scan_shift/FF: -0.16596 ns (at least 0), trst_n to u_tap.u_sync_toggle.stage1[0]$_DFF_PN0_/RESETN; 10 of 87 endpoints miss, by 1.376 ns in all
          fail hold/scan_shift/FF: -0.19236 ns (at least 0), u_tap.start_toggle$_DFFE_PN0P_/QN to u_tap.u_sync_toggle.stage1[0]$_DFF_PN0_/D; 45 of 39798 endpoints miss, by 7.535 ns in all
          fail removal/scan_capture/SS: -0.28955 ns (at least 0), trst_n to u_tap.u_sync_toggle.stage1[0]$_DFF_PN0_/RESETN; 11 of 87 endpoints miss, by 2.407 ns in all
          fail hold/scan_capture/SS: -0.32552 ns (at least 0), cfg_req to u_reg_file.u_sync_req.stage1$_DFF_P_/D; 45 of 20615 endpoints miss, by 12.64 ns in all
          fail removal/scan_capture/TT: -0.21135 ns (at least 0), trst_n to u_tap.u_sync_toggle.stage1[0]$_DFF_PN0_/RESETN; 11 of 87 endpoints miss, by 1.754 ns in all
          fail hold/scan_capture/TT: -0.23698 ns (at least 0), u_tap.start_toggle$_DFFE_PN0P_/QN to u_tap.u_sync_toggle.stage1[0]$_DFF_PN0_/D; 45 of 20615 endpoints miss, by 9.301 ns in all
          fail removal/scan_capture/FF: -0.16596 ns (at least 0), trst_n to u_tap.u_sync_toggle.stage1[0]$_DFF_PN0_/RESETN; 10 of 87 endpoints miss, by 1.376 ns in all
          fail hold/scan_capture/FF: -0.19236 ns (at least 0), u_tap.start_toggle$_DFFE_PN0P_/QN to u_tap.u_sync_toggle.stage1[0]$_DFF_PN0_/D; 45 of 20615 endpoints miss, by 7.535 ns in all
          note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
          note: the worst paths are in /var/cache/chalkline/build/signoff/chalkline_mmu/timing/MODE/CORNER/setup.rpt and hold.rpt
  PASS  corners      17 of 17 items passed, 1700 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  power        4 of 4 items passed, 1876 s
          note: no period was compared at tck: these clocks stand still in the workload or start inside the block
          note: activity comes from a run without cell delays, so glitch power is left out
          note: activity is counted from 4670 to 14211 ns of the run's 14324.5
          note: the power of fakeram_256x128, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Findings
--------

Setup and hold pass in ``func`` and ``mbist`` at all three corners. Every
timing miss lies in the scan modes, where ``clk``, ``cfg_clk`` and ``tck``
are timed together. The 45 hold misses and 11 removal misses are at the
synchronizers of the register port and the TAP, whose crossings have no hold
bound in the functional mode, so the layout never repaired them. The slew
misses are the 44 SE pins at the ends of the ``scan_en`` buffer chains. All
three stand in ``signoff/pending``. The layout's hold repair has to read the
scan-mode constraints too, and ``scan_en`` needs a placed buffer tree.

The crossings failed on crossings that the configuration did not list yet.
With ``[[crossing]]`` entries for each synchronizer, the reset
synchronizers, the two qualified data paths of the register port and five
cases taken on their reasons, ``signoff run --only crossings`` passes 18 of
18 items on the same layout.
