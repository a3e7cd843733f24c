Runs
====

=====================  ================  ========  ==========  =========  ===========================  =====  =============
Run                    Stage reached     WNS (ps)  TNS (ps)    Hold (ps)  Overflow                     DRC    Area (um2)
=====================  ================  ========  ==========  =========  ===========================  =====  =============
trial synthesis        synthesis         +127      0           not run    n/a                          n/a    23,233
first placement 1      detailed place    -284      -59,782     -17.6      not run                      n/a    27,366 (53.0%)
first placement 2      global route      -161      -8,137      -9.0       1,542 tracks, 1,346 edges    n/a    27,344 (53.0%)
=====================  ================  ========  ==========  =========  ===========================  =====  =============

Records: ``first-placement.rst``.
