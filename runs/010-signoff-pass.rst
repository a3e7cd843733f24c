Whole sign-off of the layout
============================

The whole sign-off ran on the layout "route hold repair"
(``runs/009-power-grid-and-route-eco.rst``) from a clean checkout of commit
``09db5e3``, with eight parallel jobs and ``--record``, in 7,150 s. It ended
with SIGNOFF PASS. The figures went to ``runs/signoff.csv``, which later
runs compare against::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 83 s
  PASS  size         2 of 2 items passed, 84 s
  PASS  structure    7 of 7 items passed, 103 s
  PASS  design       14 of 14 items passed, 114 s
  PASS  grid         7 of 7 items passed, 122 s
  PASS  crossings    18 of 18 items passed, 314 s
  PASS  lvs          7 of 7 items passed, 616 s
  PASS  equiv        6 of 6 items passed, 817 s
  PASS  macros       11 of 11 items passed, 1330 s
  PASS  bench        17 of 17 items passed, 1597 s
  PASS  coverage     3 of 3 items passed, 1613 s
  PASS  parasitics   3 of 3 items passed, 2063 s
  PASS  electrical   25 of 25 items passed, 2064 s
  PASS  slack        90 of 90 items passed, 2073 s
  PASS  corners      17 of 17 items passed, 2073 s
  PASS  rtl          7 of 7 items passed, 2149 s
  PASS  routing      6 of 6 items passed, 2275 s
  PASS  power        4 of 4 items passed, 2425 s
  PASS  gatesim      24 of 24 items passed, 2485 s
  PASS  ir           2 of 2 items passed, 2803 s
  PASS  drc          3 of 3 items passed, 3116 s
  PASS  mutants      2 of 2 items passed, 3358 s
  PASS  exceptions   3 of 3 items passed, 7147 s
  PASS  constrained  33 of 33 items passed, 7148 s
  PASS  clocks       44 of 44 items passed, 7149 s
  PASS  sdc          40 of 40 items passed, 7150 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS chalkline_mmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=13850 wire_length_um=1.1733e+06 power_mw=69.003
           period_ns=1.25 setup_slack_ns=0.03753 hold_slack_ns=0.012432

The notes that came with the passes say what each check left out. Slack
and power rest on the SRAMs' typical-only view and the requirements' macro
power, so they are estimates. The rtl check proved all but 4,635 of its
59,284 compare points and held those to 20,000 random cycles. The deck
judged 111 of the die's 552 windows, and 86,783 markers lie in 16 rules
that stock blocks also break. The bench's storm window is 4,670 to
14,211 ns of the workload run.

Worst paths
-----------

===============  ======  ========  ==============================================  ==================================
mode             corner  check     path                                            slack
===============  ======  ========  ==============================================  ==================================
func             SS      setup     ``dreq_asid[4]`` to
                                   ``u_dport.issue_code[77]``                      +37.5 ps
func             FF      hold      ``u_check.s2_key[18]`` to
                                   ``u_check.sc_key[18]``                          +15.1 ps
scan_shift       FF      hold      ``cfg_rst_n`` to ``u_cfg_reset_sync.stage2``    +12.4 ps (removal)
scan_shift       SS      setup     ``trst_n`` to ``u_tap.tdo`` (recovery)          +780 ps
===============  ======  ========  ==============================================  ==================================

The worst setup path takes the data port's ASID through its input
buffer, three hold buffers that repair put on the port, and the SEC-DED encoder of the request entry. The scan-mode misses of
the first sign-off (0.33 ns of hold, 0.29 ns of removal) are gone with the
test clocks balanced to ``clk``, and the scan enable's slew passes with its
tree. MBIST on the routed netlist passed in gatesim, and the scan shift
through all 20 chains of the routed netlist passed in the project's own
simulation (``make scan-sim``, 19,183 flops, 1,317 samples).

The project's own clock check still fails on the plan's 60 ps for ``clk``
(63.5 ps), which stands in ``signoff/pending``, and six mutants survive, as
in the earlier whole run, within the mutant bars.
