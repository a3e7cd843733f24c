Release 1.0
===========

Release 1.0 is commit ``4f3cd1e``: the RTL, constraints, flow and bench
that ``make signoff`` signed off at ``c4171a6``
(``runs/017-reset-removal-eco.rst``), with that run's record in
``runs/signoff.csv`` and its figures in the documents. Both runs below
started from a fresh clone of ``4f3cd1e`` whose ``build`` folder was an
empty folder outside the checkout.

``make signoff``
----------------

``make signoff SIGNOFF_JOBS=10`` synthesized the RTL, ran the flow to GDS
with 6 threads (the same DEF, byte for byte, as at ``c4171a6``), built the
hand-off views and read each back (18 minutes to there), and ran the whole
sign-off with ten jobs beside the project's own scripts (92 minutes). It
took 110 minutes and ended with::

  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS chalkline_mmu: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks passed: scan-sim scan-check pnr-final-checks xcheck
  make signoff: sign-off passed and the project's own scripts passed

``record`` compared the run's figures with ``runs/signoff.csv`` and found
all 23 within sign-off's bars. The figures are those of
``runs/017-reset-removal-eco.rst``: setup +64.2 ps, hold +10.1 ps, power
68.8 mW, static drop 1.33% on VDD and 1.58% on VSS, MBIST 3,617 ``clk``
cycles, 83,844 placed cells, die 51,534 um2.

``signoff run --release``
-------------------------

Right after it, in the same clone and on the same build,
``signoff run signoff/chalkline_mmu.toml --release -j 12 --out
build/signoff-release`` ran every check again with the release bars
(nothing open, ``record`` compared). It took 81 minutes and ended with::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      3 of 3 items passed, 3 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS chalkline_mmu: 30 passed; not applicable: frozen, antenna, levels, faults
  figures: ... setup_slack_ns=0.064208 hold_slack_ns=0.010098 power_mw=68.815 ...

Its report gives the verdict PASS with the release flag set. Every figure
equals that of ``make signoff`` above and lies within sign-off's record bars
of ``runs/signoff.csv``, so the release is 1.0, and commit ``4f3cd1e`` is
tagged ``1.0``.

What stays open in 1.0 is listed in the README with its figure and reason;
none of it is a sign-off check, and ``signoff/pending`` is empty.

CI after the release
--------------------

``.ci/run`` passed whole at ``e4d6bc1`` (the release record), from a clean
clone with an empty ``HOME`` and the default 15 threads, with nothing else
running: 6 passed, 0 failed, 644 s for the steps and 10 min 44 s in all.
