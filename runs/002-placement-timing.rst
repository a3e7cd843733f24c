Placement timing
================

The first placement missed the slow corner by 161 ps after detailed
placement. These runs took the same netlist (82,631 cells, 20,050
registers, synthesized before the extra main-TLB read stage) through
placement again to find out what of that miss is physical. Clocks are
ideal, so every slack here comes before the clock tree.

Causes
------

Reading the 200 worst endpoints of the old placement gave three groups.

The stitched scan inputs were timed at 800 MHz, although ``scan_en`` is held
at 0 in the functional mode and SI carries no function data there::

  u_check.entry_req[851]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R) 1171.60 1332.95 -161.35 (VIOLATED)

``flow/flow.sdc`` now sources the functional constraints and cuts setup to
every SI pin. Hold stays, so the flow still repairs the shift paths. The
floorplan hook reads the SDC again after the scan swap, since the SI pins do
not exist when the flow reads it first. The same cut belongs in the sign-off
constraints of ``func``, ``mbist`` and ``scan_capture``.

The main-TLB read and correction into ``u_main.s3_data`` and into the first
stage of the checker's delay line missed by up to 157 ps. That path is
being split in the RTL.

The rest were long wires driven by small cells, such as the R data register
into the main copy's walker (an INVx1 into 53 fF, 295 ps) and the chain ends
into ``scan_out`` on the west edge. The stock flow repairs setup only after
the clock tree, so we added a setup repair after the placement's own buffer
repair (``flow/place_repair.tcl``).

Copy regions and repair
-----------------------

With that repair the placement stood at +74 ps, but detailed placement took
it to -253 ps, and on a second floorplan to -687 ps with a TNS of -554 ns.
Legalizing moved cells by up to 354 um::

  _112496_     INVx3  group u_check  ( 75.9, 92.2) -> (385.2, 91.8)
  rebuffer3124 BUFx3  group u_main   (252.7,101.5) -> ( 85.4,101.8)

The repair had rebuilt cones of logic and moved cells along late paths,
paying no heed to the exclusive regions. The cells kept their old group, so
detailed placement dragged them back into their copy's region from the far
side of the block. New repeaters on wires into one copy were also put into
that copy's group wherever they stood.

Two changes fixed it. The repairs in the hooks no longer move cells (an
option of the router, kept in the tools make include). The region update now
labels every logic cell afresh before each legalization, and a placed cell
joins a copy's group only where it already lies inside that copy's region.
A repeater halfway across the block stays shared where it is. Registers keep
the group of their name, so the copies remain apart.

The SRAMs were also moved onto the M4 track grid (origins on 0.048 um, the
mirrored ones 8 nm east). Their pins are 24 nm squares, and global routing
of the first run stopped because no pin of a macro had an access point.

Results
-------

=================================  ========  ==========  =========  ============
Run                                WNS (ps)  TNS (ps)    Hold (ps)  Displacement
=================================  ========  ==========  =========  ============
first placement 2                  -161      -8,137      -9.0       not read
SI cut, repair at placement        -253      -1,734      -9.9       not read
same, SRAMs on the track grid      -687      -554,705    -13.4      354 um
repair without moves, regions      +58       0           -13.6      69 um
=================================  ========  ==========  =========  ============

All are at the slow corner after detailed placement, hold at the fast
corner before hold repair. The last row meets the period with 58 ps to
spare, so the placement target is met on this netlist. Utilization after
placement is 53.3%.

Not checked here: the new netlist with the extra read stage, and the
sign-off constraints themselves, which still time SI in the functional mode.
