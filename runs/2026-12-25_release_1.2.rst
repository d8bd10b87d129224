==============================
Release run of 1.2, 2026-12-25
==============================

This is the release run of Sivash-DCB 1.2, the 1200 MHz grade: one
``make signoff`` from a clean clone with an empty build folder, which
builds release 1.0, the ECO'd block of ECO 1 and the grade's layout of
ECO 2, and runs the whole sign-off of release 1.1's configuration and the
grade's with the release bars, and the own checks of each.

1 The run
=========

- Commit: c41aaea, cloned afresh into a folder beside the project's own
  checkout, with ``build/`` linked to a new, empty folder under
  ``/var/cache``.
- Command: ``make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3``.
  It builds every stage of the three layouts from synthesis, the hand-off
  views and own checks of release 1.1 and of the grade, and runs
  ``signoff run signoff/sivash_dcb_eco1.toml -j 3 --out build/signoff-eco1
  -D eco=build/eco1 --release`` and ``signoff run
  signoff/sivash_dcb_1200.toml -j 3 --out build/signoff-1200 -D
  grade=build/eco2 -D layout=build/eco2/flow --release`` side by side.
  Release 1.0's own sign-off configuration is not run by ``make signoff``;
  it has the target ``make signoff-1.0`` and its release run of
  2026-12-24.
- Sign-off command version 1.6d. Both reports mark the run as a release
  run (``release`` true, nothing left unrun).
- Times: 18:47:59 to 23:37:46 (4 h 50 min). Release 1.0 was built to its
  routed database by 18:51. ECO 1's resynthesis ended at 18:48; its
  netlist edits were written from 18:51 to 19:10, its layout was done at
  19:18 and its views at 19:30. The grade's layout, which starts from ECO
  1's database, was done at 19:27, its GDS at 19:29 and its views at
  19:40. Release 1.1's sign-off command ran from 19:38:44 to 23:28:00
  (13,753 s), and its own checks ended at 19:38. The grade's sign-off
  command ran from 19:40:08 to 23:37:21 (14,233 s), and its own checks
  ended at 19:47.
- The two commands spent most of their time in the timing audit at SS,
  which runs one mode after the other on one thread: shift mode ran from
  about 21:55 to the end of each command.

2 Verdicts
==========

Each sign-off command's check lines and verdict. The two commands' lines
are interleaved in make's output, so each list below is taken from its
command's report, in the order in which the checks ended, with the
time in seconds from the command's start that it printed.
Each check's notes are left out here; section 6 lists them.

2.1 Release 1.1 (``signoff/sivash_dcb_eco1.toml``)
--------------------------------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 5 s
   PASS  rebuilt      4 of 4 items passed, 13 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 107 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  structure    7 of 7 items passed, 125 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  design       14 of 14 items passed, 245 s
   PASS  frozen       5 of 5 items passed, 473 s
   PASS  lvs          7 of 7 items passed, 759 s
   PASS  equiv        6 of 6 items passed, 820 s
   PASS  crossings    7 of 7 items passed, 1624 s
   PASS  parasitics   3 of 3 items passed, 2424 s
   PASS  electrical   13 of 13 items passed, 2426 s
   PASS  corners      11 of 11 items passed, 2434 s
   PASS  slack        36 of 36 items passed, 2434 s
   PASS  rtl          6 of 6 items passed, 2446 s
   PASS  macros       11 of 11 items passed, 2796 s
   PASS  bench        17 of 17 items passed, 2981 s
   PASS  power        5 of 5 items passed, 3835 s
   PASS  coverage     3 of 3 items passed, 3861 s
   PASS  ir           2 of 2 items passed, 4347 s
   PASS  routing      5 of 5 items passed, 4452 s
   PASS  gatesim      24 of 24 items passed, 5406 s
   PASS  drc          3 of 3 items passed, 8552 s
   PASS  mutants      2 of 2 items passed, 8970 s
   PASS  exceptions   3 of 3 items passed, 13749 s
   PASS  constrained  19 of 19 items passed, 13750 s
   PASS  clocks       22 of 22 items passed, 13750 s
   PASS  sdc          22 of 22 items passed, 13753 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sivash_dcb_eco1: 31 passed; not applicable: antenna, levels, faults

2.2 The 1200 grade (``signoff/sivash_dcb_1200.toml``)
-----------------------------------------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 4 s
   PASS  rebuilt      4 of 4 items passed, 12 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 105 s
   PASS  size         2 of 2 items passed, 110 s
   PASS  structure    7 of 7 items passed, 137 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  design       14 of 14 items passed, 250 s
   PASS  frozen       6 of 6 items passed, 537 s
   PASS  crossings    7 of 7 items passed, 718 s
   PASS  lvs          7 of 7 items passed, 791 s
   PASS  equiv        6 of 6 items passed, 1432 s
   PASS  parasitics   3 of 3 items passed, 1718 s
   PASS  electrical   13 of 13 items passed, 1719 s
   PASS  corners      11 of 11 items passed, 1730 s
   PASS  slack        36 of 36 items passed, 1730 s
   PASS  rtl          6 of 6 items passed, 2158 s
   PASS  macros       11 of 11 items passed, 2194 s
   PASS  power        5 of 5 items passed, 3095 s
   PASS  routing      5 of 5 items passed, 3957 s
   PASS  ir           2 of 2 items passed, 3986 s
   PASS  coverage     3 of 3 items passed, 3994 s
   PASS  bench        17 of 17 items passed, 4110 s
   PASS  gatesim      24 of 24 items passed, 5878 s
   PASS  drc          3 of 3 items passed, 8906 s
   PASS  mutants      2 of 2 items passed, 9190 s
   PASS  exceptions   3 of 3 items passed, 14228 s
   PASS  constrained  19 of 19 items passed, 14230 s
   PASS  clocks       22 of 22 items passed, 14230 s
   PASS  sdc          22 of 22 items passed, 14233 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sivash_dcb_1200: 31 passed; not applicable: antenna, levels, faults


3 Against the recorded figures
==============================

Each record check compared its run's figures with the rows of its
configuration in ``runs/signoff.csv`` and passed all its 22 items within
its 2%. The figures and the hashes of the inputs were then read from the
two reports and compared with those of earlier runs of the same layouts.

- Release 1.1: all 119 figures equal those of the release run of 1.1
  ("Release run of 1.1, 2026-12-25"), but the simulator's run time (31.35
  s against 29.31 s). Of the 43 inputs that the sign-off command hashed, 42
  are equal, the ECO's DEF, both synthesized netlists, the constraints, the
  patched RTL and the ECO's views among them. The GDS is the 43rd: it has
  as many records (18,262,979), and only 316 records differ, one BGNLIB
  and 315 BGNSTR, which hold the dates; the records were compared one by
  one.
- The 1200 grade: all 119 figures equal those of the grade's whole
  sign-off run with ``--record`` at commit 0588118 ("ECO 2, the 1200 MHz
  grade, 2026-12-25", section 9), which wrote the grade's rows, but the
  simulator's run time (31.59 s against 26.90 s). Of the 43 inputs, 42 are
  equal, the grade's DEF, ECO 1's resynthesized netlist, the grade's
  constraints and design description, the patched RTL and the grade's
  views among them. The GDS is the 43rd: as many records (18,262,979), and
  only one BGNLIB and 315 BGNSTR records differ, compared one by one.

.. table:: Figures of the release run of 1.2

   ==============================  =========================  =========================
   Figure                          Release 1.1                1200 grade
   ==============================  =========================  =========================
   ``clk_core``, ``clk_fab``       0.889, 1.778 ns            0.8333, 1.6666 ns
   periods
   setup slack                     +37.3 ps, func at SS       +17.4 ps, func at SS
   hold slack                      +3.5 ps, func and shift    +3.5 ps, func and shift
                                   at FF                      at FF
   static IR drop                  2.29% VDD, 1.49% VSS       2.44% VDD, 1.59% VSS
   power on the workload at SS     74.20 mW                   79.05 mW
   router faults, DRC violations   0, 0                       0, 0
   coverage                        100% of lines, 99.8% of    100% of lines, 99.8% of
                                   branches                   branches
   mutants                         28 of 30, 19 of 20         28 of 30, 19 of 20
   write, read lines per 1000      1000, 1000                 1000, 1000
   fabric cycles
   same, one GO held behind the    1000.0                     1000.0
   host's own snoop
   same, held as one late          999.8                      999.8
   GO_WritePull
   placed cells                    107,763                    107,763
   frozen check                    against release 1.0:       against release 1.1: 0
                                   2,048 cells added, 471     added, 0 removed, 144
                                   removed, 0 resized, 0      resized (the threshold
                                   moved; 5,104 nets          swaps), 0 moved; 0 nets
                                   rerouted                   rerouted
   ==============================  =========================  =========================

4 Rebuilt outputs
=================

The clean clone rebuilt the three layouts. These were compared byte for
byte after the layouts were built:

- release 1.0's DEF, routed netlist, parasitics and synthesized netlist
  against those of the release run of 1.1 ("Release run of 1.1,
  2026-12-25"), which were equal to the release run of 1.0's: equal;
- the ECO'd DEF, routed netlist, parasitics and resynthesized netlist of
  ECO 1 against those of the release run of 1.1: equal;
- the grade's DEF, routed netlist and parasitics against those of the
  grade's whole sign-off run at commit 0588118 and of its rebuild in an
  empty folder ("ECO 2, the 1200 MHz grade, 2026-12-25", sections 4 and
  9): equal;
- the views built by ``make eco1-views`` and ``make eco2-views`` against
  those committed: the three functional Liberty models of each block in
  ``views/eco1/`` and ``views/1200/`` equal, and both blocks' LEF equals
  release 1.0's ``views/sivash_dcb.lef``.

``make signoff`` no longer builds release 1.0's views or runs its
sign-off; these stand in the release run of 1.1.

5 Own checks
============

``make eco1-own-checks`` and ``make eco2-own-checks`` ran beside the
sign-off commands, each on its own block's final layout, and all 7 of each
passed. Release 1.1's verdicts and figures are those of the release run of
1.1. The grade's (ended 19:47), with the same verdicts and figures as
``make eco2-own-checks`` in the ECO 2 record, section 8:

.. code-block:: text

   scan-shift         PASS    20 chains of 152 to 1640 flops shift 4921 cycles without a wrong bit
   reset-unknowns     PASS    every control output of the RTL and netlist is known for 300 pclk cycles after the minimum resets
   hold-area          PASS    12065 hold cells, 820.4 um2 of 18503.2 um2 (4.43%), within 10%
   slvt-share         PASS    6779 of 107763 cells (6.29%), within 28%
   clock-tree         PASS    insertion within 350 ps, skew within 80 ps and crossing offset within 20 ps
   start-utilization  PASS    52.93% (16472.0 um2 of cells and 11323.6 um2 of macros over 52509.9 um2), within 53% +- 0.5
   clock-slew         PASS    every clock tree pin within its limit in both modes at all corners

The grade's worst clock-pin transition is 57.9 ps on ``clk_core`` at SS,
and 49.2 ps on ``clk_fab``, against the limit of 60 ps; the crossing
offset is -1.2 ps at SS and -0.9 ps at FF. These are release 1.1's
figures, since the grade keeps its clock tree and wires.

Once each sign-off command had passed, make wrote its block's views'
figures file again with the power of the run's report. That of the grade:

.. code-block:: text

   hold_buffer_area_pct    4.43
     run     build/eco2/flow, commit c41aaea
   l_utilization_pct       56.80
     run     build/eco2/flow, commit c41aaea
   power_ss_workload_mw    79.1
     run     build/signoff-1200, verdict PASS, commit c41aaea
     source  the power check of that run: 79.05 mW on the run test=workload,seed=1, mode func, corner SS

6 What the run left out or estimated
====================================

The notes of both reports are the same as those of the earlier runs named
in section 3, but for the mutants' notes, which name the same three
survivors under another build folder's path, and the grade's record note:
the earlier run wrote its rows, and this one compared them. In short, as
in the release run of 1.1:

- Paths through the SRAMs, and their power and drop, are estimates, since
  the SRAM models are typical only and their power is the specification's
  (for the grade, scaled with the clock).
- The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- The DRC deck ran on 146 of the die's 729 windows. Markers in 14 rules
  that stock blocks break too were not judged: 80,855 in each block.
- Power activity comes from a run without cell delays, so glitch power is
  left out.
- One set of RC rules serves the slow and the fast corner.
- The RTL-to-netlist comparison holds ``scan_en`` at 0 and does not compare
  the ``scan_out`` ports; the scan chains are checked by the own scan-shift
  check.
- Neither Liberty nor the constraints limit fanout.
- The resets ``rst_apb_n``, ``rst_core_n`` and ``rst_fab_n`` are timed by
  ``set_max_delay`` alone, with no port budget.
- The survivors among the mutants are the three that the Sivash-DCB
  specification, section 13.5, lists as unreachable.

7 Time and memory
=================

The whole make call took 4 h 50 min of wall time, against 4 h 48 min for
the release run of 1.1; its CPU time was not measured. Memory in use was
sampled every 20 seconds with ``free`` from the start. It peaked at 41.5
GB of the machine's 47 GB at 20:46, while both commands' gatesim and drc
checks ran side by side with release 1.1's ir and routing checks, stayed under 26 GB after 22:30, when
only the timing audits were left, and fell to about 1 GB at the end.
Nothing else ran on the machine beside the run.
