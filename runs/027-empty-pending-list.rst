Empty pending list
==================

The locked pending list held one row, ``chalkline_mmu:*``, while the RTL
repairs after release 1.2 were laid out and signed off again. That work
ended with the whole sign-off of ``6b472e9`` (SIGNOFF PASS, 30 checks
passed, ``026-clock-leaves-and-hold-cells.rst``), so nothing failed under
the row, and the locked list now holds no row. A row that covers every
check would also let a later miss stand open without its figure, so
``tb/pending`` was made equal to the locked list again, which is empty, at
``09e55c3``. No RTL, constraint, flow or layout changed.

Runs
----

We ran the lock check and CI on ``09e55c3`` from a clean clone beside the
locked files, with its own ``build`` folder, an empty ``HOME`` and the 15
threads that CI takes by default.

::

    pass files: 0 of 4 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

=====================  ======  ======
CI step                result  time
=====================  ======  ======
reset-xcheck           pass    0 s
bench-assertions       pass    3 s
synthesis              pass    13 s
placement              pass    95 s
signoff-early          pass    207 s
signoff-function       pass    504 s
equivalence-placed     pass    21 s
whole run              7 / 0   528 s
=====================  ======  ======

Both sign-off steps passed the lock check inside CI (``PASS lock 3 of 3
items passed``), and no step was open (``open: 0``). A first CI run of the
same commit from a clone away from the locked files also passed (7 passed,
0 failed, 523 s), but its sign-off steps found no locked files and gave the
lock check N/A, so it is not the run cited here.

Not run
-------

The whole sign-off was not run again. Its verdict at ``6b472e9`` did not
rest on the row, since every check passed, and the layout has not changed.
