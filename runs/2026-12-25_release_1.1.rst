==============================
Release run of 1.1, 2026-12-25
==============================

This is the release run of Sivash-DCB 1.1: one ``make signoff`` from a
clean clone with an empty build folder, which builds release 1.0 and the
ECO'd block of ECO 1 and runs the whole sign-off of both configurations
with the release bars, and the own checks of each.

1 The run
=========

- Commit: eb7b1a9, cloned afresh, with ``build/`` linked to a new, empty
  folder under ``/var/cache``.
- Command: ``make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3``.
  It builds every stage of both blocks from synthesis, their hand-off views
  and their own checks, and runs ``signoff run signoff/sivash_dcb.toml -j 3
  --out build/signoff --release`` and ``signoff run
  signoff/sivash_dcb_eco1.toml -j 3 --out build/signoff-eco1 -D
  eco=build/eco1 --release`` side by side.
- Sign-off command version 1.6d. Both reports mark the run as a release
  run (``release`` true, nothing left unrun).
- A first start of the same command, at 07:24 from a clone in another
  folder, was stopped after ten minutes, because there its lock check found
  no specification lock to compare and reported N/A. The run below started
  again from a fresh clone in a folder where the lock check compares the
  project with the specification's lock; both configurations' lock checks
  passed.
- Times: 07:35:41 to 12:23:23 (4 h 48 min). Release 1.0 was built to GDS
  by 07:39 and its views by 07:39; its sign-off command ran from 07:43:50
  to 12:00:30 (15,340 s), and its own checks ended at 07:54. The ECO's
  resynthesis started at 07:36 beside them; its netlist edits were written
  from 07:42 to 07:58, its layout was done at 08:06 and its views at
  08:15. Its sign-off command ran from 08:15:26 to 12:22:58 (14,848 s), and
  its own checks ended at 08:22. Make then wrote each block's figures file
  again with its run's power.
- The two sign-off commands spent most of their time in the timing audit
  at SS, which runs one mode after the other on one thread: for release 1.0
  func from 08:33 to 10:15 and shift from 10:15 to about 12:00, and for
  the ECO func from 08:49 to 10:42 and shift from 10:42 to about 12:22.

2 Verdicts
==========

The last lines of each sign-off command's output, in the order it printed
them (each check's notes left out here; section 6 lists them).

2.1 Release 1.0 (``signoff/sivash_dcb.toml``)
---------------------------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 4 s
   PASS  rebuilt      4 of 4 items passed, 14 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 76 s
   PASS  placement    4 of 4 items passed, 84 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  crossings    7 of 7 items passed, 253 s
   PASS  equiv        6 of 6 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 532 s
   PASS  rtl          6 of 6 items passed, 1643 s
   PASS  power        5 of 5 items passed, 2616 s
   PASS  coverage     3 of 3 items passed, 2888 s
   PASS  macros       11 of 11 items passed, 2888 s
   PASS  parasitics   3 of 3 items passed, 3007 s
   PASS  electrical   13 of 13 items passed, 3007 s
   PASS  slack        36 of 36 items passed, 3016 s
   PASS  corners      11 of 11 items passed, 3016 s
   PASS  routing      5 of 5 items passed, 3243 s
   PASS  bench        17 of 17 items passed, 3344 s
   PASS  ir           2 of 2 items passed, 3398 s
   PASS  gatesim      24 of 24 items passed, 5665 s
   PASS  drc          3 of 3 items passed, 8332 s
   PASS  mutants      2 of 2 items passed, 8763 s
   PASS  exceptions   3 of 3 items passed, 15335 s
   PASS  constrained  19 of 19 items passed, 15336 s
   PASS  clocks       22 of 22 items passed, 15336 s
   PASS  sdc          22 of 22 items passed, 15340 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sivash_dcb: 30 passed; not applicable: frozen, antenna, levels, faults

2.2 Release 1.1 (``signoff/sivash_dcb_eco1.toml``)
--------------------------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 4 s
   PASS  rebuilt      4 of 4 items passed, 17 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 110 s
   PASS  size         2 of 2 items passed, 121 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  grid         7 of 7 items passed, 153 s
   PASS  design       14 of 14 items passed, 285 s
   PASS  crossings    7 of 7 items passed, 413 s
   PASS  frozen       5 of 5 items passed, 530 s
   PASS  equiv        6 of 6 items passed, 783 s
   PASS  lvs          7 of 7 items passed, 786 s
   PASS  rtl          6 of 6 items passed, 1548 s
   PASS  parasitics   3 of 3 items passed, 2080 s
   PASS  electrical   13 of 13 items passed, 2082 s
   PASS  slack        36 of 36 items passed, 2092 s
   PASS  corners      11 of 11 items passed, 2092 s
   PASS  power        5 of 5 items passed, 2964 s
   PASS  bench        17 of 17 items passed, 3172 s
   PASS  routing      5 of 5 items passed, 3514 s
   PASS  coverage     3 of 3 items passed, 3622 s
   PASS  ir           2 of 2 items passed, 3644 s
   PASS  macros       11 of 11 items passed, 3811 s
   PASS  gatesim      24 of 24 items passed, 5607 s
   PASS  drc          3 of 3 items passed, 8597 s
   PASS  mutants      2 of 2 items passed, 8944 s
   PASS  exceptions   3 of 3 items passed, 14841 s
   PASS  clocks       22 of 22 items passed, 14843 s
   PASS  constrained  19 of 19 items passed, 14844 s
   PASS  sdc          22 of 22 items passed, 14848 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS sivash_dcb_eco1: 31 passed; not applicable: antenna, levels, faults

3 Against the recorded figures
==============================

Each record check compared its run's figures with the rows of its
configuration in ``runs/signoff.csv`` and passed all its items within its
2%. The figures and the hashes of the inputs were then read from the
reports and compared with those of earlier runs of the same layouts.

- Release 1.0: all 107 figures equal those of the release run of 1.0
  ("Release run, 2026-12-24"), but the simulator's run time (25.71 s
  against 27.40 s). Of the 40 inputs that the sign-off command hashed, 39
  are equal, the DEF, the synthesized netlist, the constraints, the RTL and
  the committed views among them. The GDS is the 40th: it has as many
  records (17,661,972), and only 311 BGNLIB and BGNSTR records, which hold
  the dates, differ; the records were compared one by one.
- Release 1.1: all 119 figures equal those of the whole ECO sign-off run at
  commit 3b63b38 ("ECO 1, 2026-12-25", section 5.3), which wrote the ECO's
  rows, but the simulator's run time (29.31 s against 29.64 s). Of the 43
  inputs, 42 are equal, the ECO's DEF, both synthesized netlists, the
  constraints, the patched RTL and the ECO's views among them. The GDS is
  the 43rd: it has as many records (18,262,979), and only 316 BGNLIB and
  BGNSTR records differ, compared one by one.

.. table:: Figures of the release run of 1.1

   ==============================  =========================  =========================
   Figure                          Release 1.0                Release 1.1 (ECO 1)
   ==============================  =========================  =========================
   setup slack                     +45.9 ps, func at SS       +37.3 ps, func at SS
   hold slack                      +3.5 ps, func and shift    +3.5 ps, func and shift
                                   at FF                      at FF
   static IR drop                  2.29% VDD, 1.49% VSS       2.29% VDD, 1.49% VSS
   power on the workload at SS     73.52 mW                   74.20 mW
   router faults, DRC violations   0, 0                       0, 0
   coverage                        100% of lines, 99.8% of    100% of lines, 99.8% of
                                   branches                   branches
   mutants                         28 of 30, 19 of 20         28 of 30, 19 of 20
   write lines per 1000 fabric     1000                       1000
   cycles
   same, one GO held behind the    not run                    1000.0
   host's own snoop
   same, held as one late          not run                    999.8
   GO_WritePull
   placed cells                    106,186                    107,763
   frozen check                    not applicable             2,048 cells added, 471
                                                              removed, 0 resized, 0
                                                              moved; 5,104 nets
                                                              rerouted
   ==============================  =========================  =========================

4 Rebuilt outputs
=================

The clean clone rebuilt both layouts. These were compared byte for byte
after the layouts were built:

- release 1.0's DEF against the release run of 1.0 ("Release run,
  2026-12-24"): equal;
- the ECO'd DEF and routed netlist against those of the whole ECO sign-off
  run at commit 3b63b38 ("ECO 1, 2026-12-25", section 5.3): equal;
- the LEF and the three functional Liberty models of each block, built by
  ``make views`` and ``make eco1-views``, against those committed in
  ``views/`` and ``views/eco1/``: all eight equal, and the ECO's LEF is
  release 1.0's;
- every other view of each block (DEF, routed netlist, SPEF, both modes'
  constraints, the shift-mode models and the scan description) against
  the views of the release run of 1.0 and of the whole ECO sign-off run:
  equal. The figures files differ, since they name the commit and the
  ECO's now gives the power.

5 Own checks and view figures
=============================

``make own-checks`` and ``make eco1-own-checks`` ran beside the sign-off
commands, each on its own block's final layout, and all 7 of each passed.

Release 1.0 (ended 07:54), with the same verdicts and figures as the
release run of 1.0:

.. code-block:: text

   scan-shift         PASS    20 chains of 152 to 1640 flops shift 4921 cycles without a wrong bit
   reset-unknowns     PASS    every control output of the RTL and netlist is known for 300 pclk cycles after the minimum resets
   hold-area          PASS    12065 hold cells, 820.4 um2 of 18367.6 um2 (4.47%), within 10%
   slvt-share         PASS    5630 of 106186 cells (5.30%), within 28%
   clock-tree         PASS    insertion within 350 ps, skew within 80 ps and crossing offset within 20 ps
   start-utilization  PASS    52.93% (16472.0 um2 of cells and 11323.6 um2 of macros over 52509.9 um2), within 53% +- 0.5
   clock-slew         PASS    every clock tree pin within its limit in both modes at all corners

Release 1.1 (ended 08:22), with the same verdicts and figures as ``make
eco1-own-checks`` at commit 3fad680 ("ECO 1, 2026-12-25", section 5.4):

.. code-block:: text

   scan-shift         PASS    20 chains of 152 to 1640 flops shift 4921 cycles without a wrong bit
   reset-unknowns     PASS    every control output of the RTL and netlist is known for 300 pclk cycles after the minimum resets
   hold-area          PASS    12065 hold cells, 820.4 um2 of 18503.2 um2 (4.43%), within 10%
   slvt-share         PASS    6713 of 107763 cells (6.23%), within 28%
   clock-tree         PASS    insertion within 350 ps, skew within 80 ps and crossing offset within 20 ps
   start-utilization  PASS    52.93% (16472.0 um2 of cells and 11323.6 um2 of macros over 52509.9 um2), within 53% +- 0.5
   clock-slew         PASS    every clock tree pin within its limit in both modes at all corners

.. table:: Clock figures of the own checks

   ===================================  ==================  ==================
   Figure                               Release 1.0         Release 1.1
   ===================================  ==================  ==================
   clk_core insertion, skew at SS       321.8 ps, 27.7 ps   325.6 ps, 30.3 ps
   clk_fab insertion, skew at SS        308.7 ps, 13.9 ps   309.4 ps, 13.1 ps
   crossing offset at SS, FF            0.5 ps, 0.0 ps      -1.2 ps, -0.9 ps
   clock-pin transition at SS           53.0 ps             57.9 ps
   ===================================  ==================  ==================

The limit of the clock-pin transition is 60 ps. In release 1.1 its worst
pins are the leaf buffers of one gated clock whose wires did not change;
the ECO's rerouted nets beside it raise its extracted capacitance ("ECO 1,
2026-12-25", section 5.4).

Once each sign-off command had passed, make wrote its block's views'
figures file again with the power of the run's report. That of release
1.1:

.. code-block:: text

   hold_buffer_area_pct    4.43
     run     build/eco1/flow, commit eb7b1a9
   l_utilization_pct       56.80
     run     build/eco1/flow, commit eb7b1a9
   power_ss_workload_mw    74.2
     run     build/signoff-eco1, verdict PASS, commit eb7b1a9
     source  the power check of that run: 74.2 mW on the run test=workload,seed=1, mode func, corner SS

That of release 1.0 equals the one in the release run of 1.0, but that it
names commit eb7b1a9.

6 What the run left out or estimated
====================================

The sign-off command's notes say what it did not judge in full. The notes
of the release 1.0 report are the same as those of the release run of 1.0.
The notes of the release 1.1 report are the same as those of the whole ECO
sign-off run at commit 3b63b38, but for two: that run's record note, that
it wrote the record rather than compared it, and the mutants' notes, which
name the same three survivors under another build folder's path. In short:

- Paths through the SRAMs, and their power and drop, are estimates, since
  the SRAM models are typical only and their power is the specification's.
- The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- The DRC deck ran on 146 of the die's 729 windows. Markers in 14 rules
  that stock blocks break too were not judged: 77,249 in release 1.0 and
  80,855 in release 1.1.
- Power activity comes from a run without cell delays, so glitch power is
  left out.
- One set of RC rules serves the slow and the fast corner.
- The RTL-to-netlist comparison holds ``scan_en`` at 0 and does not compare
  the ``scan_out`` ports; the scan chains are checked by the own scan-shift
  check.
- Neither Liberty nor the constraints limit fanout.
- The resets ``rst_apb_n``, ``rst_core_n`` and ``rst_fab_n`` are timed by
  ``set_max_delay`` alone, with no port budget.
- The survivors among the mutants are, in both releases, the three that
  the Sivash-DCB specification, section 13.5, lists as unreachable
  (write-buffer slot 211's free bit, a bit of the fabric crossing's write
  occupancy, and the read buffer's ``tail_known``).

7 Time and memory
=================

The whole make call took 4 h 48 min of wall time and 21.3 h of CPU time
(443% on average), against 2 h 55 min for the release run of 1.0 alone
with four jobs. Memory in use was sampled every 20 seconds with ``free``
from 07:45 on (the sampler was restarted then, so the first ten minutes,
synthesis and the layouts, were not sampled). It peaked at 35.0 GB of the
machine's 47 GB at 08:37, while the ECO's early checks ran beside the middle
of release 1.0's run, stayed under 32 GB after 09:00, and fell to about
13 GB once release 1.0's run had ended. Between 07:53 and 08:25 two
OpenROAD sessions of the clock-slew report (``make report-clock-slew``) ran
beside the run on the layouts of another build folder; the peak came after
them.
