==========================================
Release run of 1.4, not ended, 2026-12-26
==========================================

This records a release run of Sivash-DCB 1.4, the repairs, that did not
end: one ``make signoff`` from a clean clone with an empty build folder,
which builds release 1.0 and ECO 1 to ECO 4 and runs the whole sign-off of
release 1.4's configuration with the release bars, with its own checks.

1 The run
=========

- Commit: 31b9a50, cloned afresh into a folder beside the project's own
  checkout, with ``build/`` linked to a new, empty folder under
  ``/var/cache`` and ``HOME`` set to an empty folder. A first clone in a
  folder elsewhere was stopped after 11 minutes, because sign-off's lock
  check finds no lock to compare there.
- Command: ``make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3``.
  It builds every stage of the five layouts from synthesis, release 1.4's
  views and own checks, and runs ``signoff run
  signoff/sivash_dcb_eco4.toml -j 3 --out build/signoff-eco4 -D
  repair=build/eco4 --release``.
- Sign-off command version 1.6d.
- Times: from 23:39. Synthesis of release 1.0 and of ECO 4 ended at 23:39.
  Release 1.0 was routed at 23:40. ECO 1's edits were written at 23:50 and
  its layout done at 23:54, ECO 2's at 23:55 and ECO 3's at 23:57. ECO 4's
  edits were written at 00:04, its DEF at 00:05, its GDS at 00:07 and its
  views at 00:09. The sign-off command started at 00:09. Its timing audits
  at SS ran one mode after the other on one thread, the functional mode
  from 00:32 to 01:28 and shift mode from 01:28. The run was still in the
  shift mode's audit at 02:30, when it was left to be stopped, before its
  verdict, so that the work could land.

2 Verdict
=========

The run gave no verdict, so release 1.4 has no release run. The check
lines that the sign-off command had printed by then, in the order in which
they ended, with the time in seconds from its start; the notes are left
out. The checks sdc, constrained, exceptions and clocks wait for the shift
mode's audit, and goals, faults, levels and record for the end of the run.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      4 of 4 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  design       14 of 14 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  frozen       6 of 6 items passed, 218 s
   PASS  lvs          7 of 7 items passed, 483 s
   PASS  crossings    9 of 9 items passed, 1103 s
   PASS  rtl          6 of 6 items passed, 1289 s
   PASS  electrical   13 of 13 items passed, 1368 s
   PASS  parasitics   3 of 3 items passed, 1370 s
   PASS  corners      11 of 11 items passed, 1381 s
   PASS  slack        36 of 36 items passed, 1381 s
   PASS  bench        17 of 17 items passed, 1446 s
   PASS  power        5 of 5 items passed, 2139 s
   PASS  macros       11 of 11 items passed, 2450 s
   PASS  ir           2 of 2 items passed, 2486 s
   PASS  routing      5 of 5 items passed, 2558 s
   PASS  coverage     3 of 3 items passed, 2623 s
   PASS  gatesim      24 of 24 items passed, 3528 s
   PASS  drc          3 of 3 items passed, 5037 s
   PASS  mutants      2 of 2 items passed, 5401 s

Every check that ended passed, with the verdicts of the run with
``--record``, and the rest were not judged.

3 Rebuilt outputs
=================

The DEFs and routed netlists of release 1.0 and of ECO 1, ECO 2 and ECO 3
equal those of the checkout's build folder, on which both layouts of
ECO 4 were made, byte for byte but their header lines. Release
1.4's DEF, routed netlist and parasitics equal those of its whole run with
``--record`` ("ECO 4, the repairs, 2026-12-26", section 7) in the same
way. The views built by ``make eco4-views`` equal those committed: the
three functional Liberty models in ``views/eco4/`` and release 1.0's LEF
``views/sivash_dcb.lef``.

4 Own checks
============

``make eco4-own-checks`` ran beside the sign-off command and ended at
00:18. Six of the eight checks passed and two failed, with the verdicts
and figures of the run with ``--record``:

.. code-block:: text

   hold-area          PASS    29690 hold cells, 1921.8 um2 of 23040.8 um2 (8.34%), within 10%
   reset-unknowns     PASS    every control output of the RTL and netlist is known for 300 pclk cycles after the minimum resets
   scan-shift         PASS    20 chains of 147 to 2726 flops shift 8179 cycles without a wrong bit, 162 spare flops tied low
   slvt-share         PASS    15046 of 143519 cells (10.48%), within 28%
   spare-coverage     PASS    241 clusters of 2572 spares reach 140947 cells within 20 um, the farthest _126863_ at 17.88 um from cluster 089
   start-utilization  PASS    52.93% (16472.0 um2 of cells and 11323.6 um2 of macros over 52509.9 um2), within 53% +- 0.5
   clock-tree         FAIL    4 figures over their limits, the first clk_core insertion 394.4 ps at SS
   clock-slew         FAIL    clock tree pins over the limit in 2 of 2 modes

The two failures are those of the ECO 4 record, section 8: ``clk_core``
skew 160.4 ps at SS against 80 ps and insertion 394.4 ps against 350 ps,
and 25 clock pins over 60 ps at SS, the worst 72.7 ps. Because of them,
make ends with an error whatever the sign-off command's verdict.
