Runs
====

=====================  ================  ========  ==========  =========  ===========================  =====  =============
Run                    Stage reached     WNS (ps)  TNS (ps)    Hold (ps)  Overflow                     DRC    Area (um2)
=====================  ================  ========  ==========  =========  ===========================  =====  =============
trial synthesis        synthesis         +127      0           not run    n/a                          n/a    23,233
first placement 1      detailed place    -284      -59,782     -17.6      not run                      n/a    27,366 (53.0%)
first placement 2      global route      -161      -8,137      -9.0       1,542 tracks, 1,346 edges    n/a    27,344 (53.0%)
placement repair 1     detailed place    -253      -1,734      -9.9       not run                      n/a    27,484 (53.3%)
placement repair 2     detailed place    +58       0           -13.6      not run                      n/a    27,478 (53.3%)
clock and route 1      tree and repair   -205      -970        +14.7      not run                      n/a    not read
clock and route 2      detailed route    -225      -1,008      +7.7       4,548 tracks                 53     not read
clock and route 3      GDS               -61       -105        +7.4       3,893 tracks                 0      28,090 (54.4%)
gated netlist 5        GDS               -187      -764        +2.3       4,060 tracks                 0      29,200 (56.6%)
gated netlist 8        GDS               -147      -533        +14.0      4,243 tracks                 0      27,610 (53.5%)
equiv 1-5 (exit 2)     equivalence       n/a       n/a         n/a        n/a                          n/a    n/a
equiv 6 (exit 0)       equivalence       n/a       n/a         n/a        n/a                          n/a    n/a
equiv 7 (exit 1)       equivalence       n/a       n/a         n/a        n/a                          n/a    n/a
equiv 8 (exit 0)       equivalence       n/a       n/a         n/a        n/a                          n/a    n/a
equiv 9 (exit 0)       equivalence       n/a       n/a         n/a        n/a                          n/a    n/a
equiv 10 (exit 2)      equivalence       n/a       n/a         n/a        n/a                          n/a    n/a
equiv 11 (exit 1)      equivalence       n/a       n/a         n/a        n/a                          n/a    n/a
equiv 12 (exit 0)      equivalence       n/a       n/a         n/a        n/a                          n/a    n/a
equiv 13 (exit 0)      equivalence       n/a       n/a         n/a        n/a                          n/a    n/a
equiv 14 (exit 0)      equivalence       n/a       n/a         n/a        n/a                          n/a    n/a
equiv 15 (exit 0)      equivalence       n/a       n/a         n/a        n/a                          n/a    n/a
final layout 1         GDS               +26       0           +13.0      3,582 tracks                 0      26,429 (51.2%)
final layout 2         GDS               +26       0           +11.8      2,751 tracks                 0      26,600 (51.6%)
final layout 3         GDS               +45       0           +13.7      2,644 tracks                 0      26,667 (51.7%)
first sign-off         sign-off, part    met func  0 func      -326 scan  not read                     n/a    26,667 (51.7%)
scan closure 1         GDS               +7        0           +9.1       2,985 edges                  0      26,641 (51.6%)
outline 53% 1          GDS               +26       0           +7.5       2,923 edges                  0      26,812 (53.3%)
outline 53% sign-off   sign-off, whole   +15.7     0           +5.2       not read                     269    26,812 (53.3%)
hold margin 25         GDS               +46       0           +15.2      3,124 edges                  0      27,534 (54.7%)
grid over row 2        GDS               +42       0           -4.2       2,608 edges                  0      26,669 (53.0%)
route hold repair      GDS               +41       0           +14.6      2,608 edges                  0      26,679 (53.0%)
whole sign-off (pass)  sign-off, whole   +37.5     0           +12.4      not read                     0      26,679 (53.0%)
routed balance 10 ps   GDS               +31       0           +8.0       2,608 edges                  0      26,690 (53.0%)
routed balance 25 ps   GDS               +41       0           +11.1      2,608 edges                  0      26,683 (53.0%)
tree setup repair      GDS               +22       0           +9.9       3,028 edges                  0      26,696 (53.1%)
route SDC reread       GDS               +18       0           +11.0      2,608 edges                  0      26,690 (53.0%)
routed SDC reread      GDS               +38       0           +11.1      2,608 edges                  0      26,675 (53.0%)
make signoff 68342b0   sign-off, whole   +38.8     0           +10.4      not read                     0      26,675 (53.0%)
MBIST RTL fix          GDS               +70       0           +9.0       1,988 edges                  0      26,665 (53.0%)
closing sign-off       sign-off, whole   +64.2     0           -12.5      not read                     0      26,665 (53.0%)
reset removal ECO      GDS               +70       0           +9.0       1,988 edges                  0      26,666 (53.0%)
make signoff c4171a6   sign-off, whole   +64.2     0           +10.1      not read                     0      26,666 (53.0%)
make signoff 4f3cd1e   sign-off, whole   +64.2     0           +10.1      not read                     0      26,666 (53.0%)
release 1.0            --release         +64.2     0           +10.1      not read                     0      26,666 (53.0%)
ECO E1 alone           GDS               +33       0           +14.0      not read                     0      (53.2%)
ECO E1 alone           sign-off, slack   +47.9     0           +10.1      not read                     n/a    (53.2%)
ECO rebuilt compare    GDS               -23       -24         +14.0      not read                     0      not read
ECO kept compare       GDS               +21       0           +13.3      not read                     0      26,798 (53.3%)
ECO whole sign-off     sign-off, whole   +40.8     0           +10.1      not read                     0      26,798 (53.3%)
make signoff 081a83f   --release, whole  +40.8     0           +10.1      not read                     0      26,798 (53.3%)
1.2 trial 2            GDS               +32       0           +6.4       3,028 edges                  0      25,949 (51.6%)
1.2 trial 2            sign-off, slack   +43.4     0           +5.8       not read                     n/a    25,949 (51.6%)
1.2 trial 3            GDS               +8        0           +8.6       3,554 edges                  0      25,725 (51.1%)
1.2 trial 3            sign-off, slack   +15.3     0           +7.5       not read                     n/a    25,725 (51.1%)
1.2 trial 7            GDS               +54       0           +8.1       5,071 edges                  0      25,704 (51.1%)
1.2 trial 7            sign-off, slack   +63.4     0           +7.0       not read                     n/a    25,704 (51.1%)
1.2 trial 14           GDS               +43       0           +9.4       4,233 edges                  0      25,750 (51.2%)
1.2 trial 14           sign-off, slack   +55.3     0           +8.9       not read                     n/a    25,750 (51.2%)
1.2 trial 17           GDS               +44       0           +7.9       7,528 edges                  0      25,692 (51.1%)
1.2 trial 20           GDS               +82       0           +8.5       7,983 edges                  0      25,804 (51.3%)
1.2 trial 21           GDS               +82       0           +8.5       7,983 edges                  0      25,804 (51.3%)
1.2 trial 21           sign-off, slack   pass      0           pass       not read                     n/a    25,804 (51.3%)
1.2 trial 22           GDS               +43       0           +5.9       6,070 edges                  0      25,754 (51.2%)
1.2 trial 23           GDS               +41       0           +6.2       7,731 edges                  0      25,475 (50.6%)
1.2 trial 24           GDS               +13       0           +8.0       3,787 edges                  0      25,354 (50.4%)
1.2 trial 25           GDS               +49       0           +7.4       1,490 edges                  0      25,468 (50.6%)
1.2 trial 25           sign-off, slack   +39.4     0           +6.0       not read                     n/a    25,468 (50.6%)
1.2 trial 26           GDS               +49       0           +8.0       4,573 edges                  0      25,425 (50.5%)
1.2 trial 27           GDS               +66       0           +3.0       4,626 edges                  0      25,457 (50.6%)
1.2 trial 28           GDS               +37       0           +7.8       1,801 edges                  0      25,304 (50.3%)
1.2 trial 29           GDS               +43       0           +7.7       4,859 edges                  0      25,322 (50.3%)
1.2 trial 30           GDS               +43       0           +7.7       4,859 edges                  0      25,325 (50.3%)
1.2 trial 31           GDS               +43       0           +7.7       4,859 edges                  0      25,326 (50.3%)
1.2 trial 31           sign-off, slack   +58.1     0           +3.7       not read                     n/a    25,326 (50.3%)
1.2 trial 32           GDS               +43       0           +10.5      4,859 edges                  0      25,338 (50.4%)
1.2 trial 32           sign-off, slack   +56.3     0           +6.9       not read                     n/a    25,338 (50.4%)
make signoff 4f7138f   --release, whole  +56.3     0           +6.9       not read                     0      25,338 (50.4%)
repairs 1.2 rebuilt    GDS               +43       0           +10.5      4,859 edges                  0      25,338 (50.4%)
repairs core           GDS               +65       0           +11.9      3,762 edges                  0      25,514 (50.7%)
repairs t1             GDS               +34       0           +11.9      2,337 edges                  0      25,647 (51.0%)
repairs t1s60          GDS               +26       0           +12.0      2,061 edges                  0      25,404 (50.5%)
repairs t1m30          GDS               +16       0           +11.7      1,791 edges                  0      25,648 (51.0%)
repairs t1s60g         GDS               +31       0           +12.0      2,061 edges                  0      25,427 (50.5%)
repairs f1             GDS               +64       0           +11.3      1,690 edges                  0      25,621 (50.9%)
repairs fb             GDS               +64       0           +11.3      1,690 edges                  0      25,623 (50.9%)
repairs fa             GDS               +61       0           +11.6      6,296 edges                  0      25,633 (50.9%)
repairs ga             GDS               +37       0           +10.4      1,549 edges                  0      25,614 (50.9%)
repairs gb             GDS               +32       0           +11.3      945 edges                    0      25,601 (50.9%)
repairs m30            GDS               +19       0           +5.5       5,931 edges                  0      25,783 (51.2%)
repairs h40            GDS               +63       0           +11.3      9,502 edges                  0      25,789 (51.3%)
repairs h40s60         GDS               +67       0           +11.3      5,543 edges                  0      25,583 (50.8%)
make signoff 7e12168   sign-off, whole   +74.4     0           +6.5       not read                     0      25,583 (50.8%)
leaves                 GDS               +64       0           +11.5      5,543 edges                  0      25,586 (50.8%)
make signoff c9a565e   sign-off, whole   +72.9     0           +7.0       not read                     0      25,586 (50.8%)
leaves ss              GDS               +44       0           +11.8      11,523 edges                 0      25,495 (50.7%)
leaves np              GDS               +71       0           +7.4       2,022 edges                  0      25,578 (50.8%)
leaves ssnp            GDS               +50       0           +7.8       1,222 edges                  0      25,604 (50.9%)
leaves b1              GDS               +18       0           +5.1       7,288 edges                  0      25,765 (51.2%)
leaves b2              GDS               +39       0           +5.4       7,377 edges                  0      25,693 (51.1%)
leaves hb              GDS               +24       0           +11.8      5,320 edges                  0      25,491 (50.7%)
leaves ng              GDS               +0.4      0           +11.7      4,642 edges                  0      25,592 (50.9%)
leaves sb              GDS               +26       0           +11.7      11,387 edges                 0      25,380 (50.4%)
leaves ap              GDS               +34       0           +11.9      6,814 edges                  0      25,378 (50.4%)
leaves apo             GDS               +27       0           +9.2       10,818 edges                 0      25,497 (50.7%)
make signoff 6b472e9   sign-off, whole   +51.3     0           +6.3       not read                     0      25,378 (50.4%)
=====================  ================  ========  ==========  =========  ===========================  =====  =============

From the placement repair on, hold is the fast-corner slack after hold
repair wherever the clock tree exists. The negative WNS of the clock and
route runs lies on the reset ports' paths to outputs, not on register paths.

The equivalence runs compare the RTL with the synthesized netlist (6, 7,
12, 14) or with global placement (8 to 11, 13, 15), and give the exit code of the
check in their name. Runs 7, 10 and 11 have a fault put in on purpose.

Records: ``first-placement.rst``, ``002-placement-timing.rst``,
``003-clock-tree-and-route.rst``, ``004-gated-netlist.rst``,
``005-equivalence.rst``, ``006-final-layout.rst``, ``007-first-signoff.rst``,
``008-scan-mode-closure.rst``, ``009-power-grid-and-route-eco.rst``,
``010-signoff-pass.rst``, ``011-bench-status-and-mbist-fail.rst``,
``012-ci-time.rst``, ``013-handoff-views.rst``,
``014-clock-balance-on-routed-wires.rst``, ``015-cell-breakdown.rst``,
``016-closing-signoff.rst``, ``017-reset-removal-eco.rst``,
``018-release-1.0.rst``, ``019-release-1.1-eco.rst``,
``020-measure-1.1.rst``, ``021-release-1.2-levers.rst``,
``022-signoff-1.2.rst``, ``023-release-1.2-second-attempt.rst``,
``024-release-1.2.rst``, ``025-repairs-after-1.2.rst``,
``026-clock-leaves-and-hold-cells.rst``,
``027-empty-pending-list.rst``. From
scan closure 1 on, WNS and hold are the flow's final report on extracted
wires, the overflow column gives the congested edges of the last global
route, and DRC counts the router's markers, except on sign-off rows, where
the figures are sign-off's and DRC counts the deck's markers in judged
rules. The five runs after the whole sign-off share the layout of route hold
repair up to global routing, except tree setup repair, which starts again
after placement, and route SDC reread, which starts again after the tree.
The flow rebuilt routed SDC reread byte for byte from a clean start, and
``make signoff`` signed it off at ``68342b0``. MBIST RTL fix is the same
flow on the RTL of ``05ef093``, and the layout of the closing sign-off.
Reset removal ECO repeats its routing stage from the same global route with
seven reset delay buffers, and ``make signoff`` rebuilt it byte for byte
from a clean checkout of ``c4171a6`` and again of ``4f3cd1e``, the
release 1.0, whose ``--release`` run is the row after. The ECO rows are
release 1.1's ECO stage on that database (``019-release-1.1-eco.rst``): the
layout of E1 alone, with its timing checked by sign-off; E1 and E2 with the
error pair's cone rebuilt by the netlist update; and with the released cone
kept, which is the layout of release 1.1 and of its first whole sign-off;
and ``make signoff`` of the release commit ``081a83f`` from a clean
checkout, with the release bars, which rebuilt it byte for byte.
The 1.2 rows are the trials of ``021-release-1.2-levers.rst`` and, from
trial 21 on, of ``023-release-1.2-second-attempt.rst``, on four threads,
each on the routed layout of its flow, with the area of every cell but
fill, decap and taps, SRAMs included, against the core. Trial 21's
sign-off row gives pass for its slack and electrical checks, whose figures
were not kept because the run was stopped in its clock check. From trial
21 on, the flow's hold leaves out the paths between the clocks, which the
flow times with 55 ps of hold uncertainty. The last row is the release run
of 1.2 from a clean checkout (``024-release-1.2.rst``), which rebuilt trial
32 byte for byte. The repairs rows are the layouts of
``025-repairs-after-1.2.rst``, on four threads, with the same columns: first
the 1.2 flow on the 1.2 RTL, which rebuilt the released DEF byte for byte,
then the layouts of the repaired RTL, whose names that record explains,
and the whole sign-off of h40s60's flow from a clean checkout. The leaves
rows are the layouts of ``026-clock-leaves-and-hold-cells.rst``, on four
threads: leaves is the flow with the split clock leaves, the others change
it as that record's table says, and ap's flow is the committed one. The
two sign-off rows are the whole runs of that record.
