==============================
Release run of 1.4, 2026-12-27
==============================

This is the release run of Sivash-DCB 1.4 on its third layout with the
repair after routing: one ``make signoff`` from a clean clone with an
empty build folder, which builds release 1.0 and ECO 1 to ECO 4 and runs
the whole sign-off of release 1.4's configuration with the release bars,
with its own checks.

1 The run
=========

- Commit: 7ea126b, cloned afresh into a folder beside the project's own
  checkout, with ``build/`` linked to a new, empty folder under
  ``/var/cache``. No other sign-off run shared the machine.
- Command: ``make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3``.
  It builds every stage of the five layouts from synthesis, release 1.4's
  views and own checks, and runs ``signoff run
  signoff/sivash_dcb_eco4.toml -j 3 --out build/signoff-eco4 -D
  repair=build/eco4 --release``.
- Sign-off command version 1.6d.
- Times: from 14:33 to 18:13 (3 h 40 min). Synthesis of release 1.0 and of
  ECO 4 ended at 14:34, and release 1.0 was routed at 14:36. ECO 1's
  edits were written at 14:45 and its layout done at 14:48, ECO 2's at
  14:50 and ECO 3's at 14:51. ECO 4's edits were written at 14:59, its
  routed database at 15:04, its repair after routing at 15:14 and its final
  database at 15:15, and its views at 15:22. The sign-off command ran from
  15:22 to 18:13 (10,268 s). Its timing audits at SS, which run one mode
  after the other on one thread, held it from the mutant run's end at
  6,145 s to the end.

2 Verdict
=========

The sign-off command's check lines, in the order in which they ended,
with the time in seconds from its start that it printed; the notes are
left out but for the slack check's, whose quote of its pending row is
shortened here.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  size         2 of 2 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 121 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  structure    7 of 7 items passed, 135 s
   PASS  grid         7 of 7 items passed, 232 s
   PASS  frozen       6 of 6 items passed, 497 s
   PASS  crossings    9 of 9 items passed, 708 s
   PASS  lvs          7 of 7 items passed, 771 s
   PASS  equiv        6 of 6 items passed, 1389 s
   PASS  macros       11 of 11 items passed, 1727 s
   PASS  bench        17 of 17 items passed, 1920 s
   PASS  rtl          6 of 6 items passed, 1958 s
   PASS  power        5 of 5 items passed, 2221 s
   PASS  electrical   13 of 13 items passed, 2401 s
   PASS  parasitics   3 of 3 items passed, 2404 s
   FAIL  slack        35 of 36 items passed, 2418 s
         fail setup/func/SS: -0.014087 ns (at least 0), u_fab_xing.read_head_addr[23]$_DFF_P_/QN
              to u_rd_buf.line_same$_DFFE_PP_/D; 3 of 89532 endpoints miss, by 0.01524 ns in all
              [open: ...]
   PASS  coverage     3 of 3 items passed, 2418 s
   PASS  corners      11 of 11 items passed, 2418 s
   PASS  ir           2 of 2 items passed, 2925 s
   PASS  routing      5 of 5 items passed, 3643 s
   PASS  gatesim      24 of 24 items passed, 3896 s
   PASS  drc          3 of 3 items passed, 5865 s
   PASS  mutants      2 of 2 items passed, 6145 s
   PASS  exceptions   3 of 3 items passed, 10264 s
   PASS  constrained  19 of 19 items passed, 10266 s
   PASS  clocks       22 of 22 items passed, 10266 s
   PASS  sdc          22 of 22 items passed, 10268 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL sivash_dcb_eco4 (not signed off): 30 passed; failed: slack; not applicable: antenna, levels, faults

The report marks the run as a release run (``release`` true, nothing left
unrun). Under the release bars the slack miss fails although
``signoff/pending`` lists it, so release 1.4 is not signed off. Every
other check passed. The slack miss is that of the run with ``--record``:
setup -14.1 ps at SS in the functional mode, into ``line_same`` and two
added clock-gate enables of slot 67 (3 endpoints); the worst setup slack is
+193.3 ps at TT and +262.4 ps at FF, and +2,404 ps at SS in shift mode.
Hold is met in both modes, the worst +3.1 ps at FF (+13.5 ps at TT and
+25.7 ps at SS).

The gate-level runs passed 24 of 24 with the bench of commit 968aa8d,
from all four power-up states. The mutant run caught 28 of 30 and 20 of
20, and its two survivors (the free bit of write slot 211 stuck at 1, and
bit 1 of the crossing's write occupancy) are those that the
specification, section 13.5, lists as unreachable. The record check found
every figure within its tolerance of ``runs/signoff.csv``, which the run
did not change.

Figures from its report, all equal to those of the run with
``--record``: 94.0 mW on the workload at SS; drop 2.44% on VDD and
1.59% on VSS; 100% of lines and 99.6% of branches covered; 119,798
synthesized and 180,324 placed cells, 29,344 µm² of cells; 0 router
violations and 0 DRC violations; the frozen check's 79,467 cells added,
9,478 removed, 10,255 resized and 64,389 moved against release 1.3, with 0
changes to its ports, pins, pin order, outline and clock tree; and from
the bench, 1000 write and 1000 read lines per 1000 fabric cycles, 1000 for
the two read streams 4 MiB apart and for random lines, 1000 with one GO
held, 999.8 with late combined responses, pull to data 6 and snoop to
response 5 core cycles.

3 Rebuilt outputs
=================

The DEFs of release 1.0 and of ECO 1, ECO 2, ECO 3 and ECO 4, and ECO 4's
routed netlist, equal those of the checkout's build folder, on which the
run with ``--record`` of the run record "ECO 4, held reads and third
layout, 2026-12-27" (section 6) was made, byte for byte (compared with
md5sum). Sign-off's rebuilt check found the views that the run built equal
to those committed: the three functional timing models in ``views/eco4/``
and release 1.0's LEF ``views/sivash_dcb.lef``.

4 Own checks
============

``make eco4-own-checks`` ran beside the sign-off command and ended at
15:37. Seven of the eight checks passed and one failed, with the verdicts
and figures of the run with ``--record``:

.. code-block:: text

   scan-shift         PASS    20 chains of 147 to 3493 flops shift 10480 cycles without a wrong bit, 162 spare flops tied low
   reset-unknowns     PASS    every control output of the RTL and netlist is known for 300 pclk cycles after the minimum resets
   hold-area          PASS    35076 hold cells, 2357.1 um2 of 29344.5 um2 (8.03%), within 10%
   slvt-share         PASS    21646 of 180324 cells (12.00%), within 28%
   clock-tree         PASS    insertion within 350 ps, skew within 80 ps and crossing offset within 20 ps
   start-utilization  PASS    52.93% (16472.0 um2 of cells and 11323.6 um2 of macros over 52509.9 um2), within 53% +- 0.5
   clock-slew         FAIL    clock tree pins over the limit in 2 of 2 modes
   spare-coverage     PASS    241 clusters of 2572 spares reach 177752 cells within 20 um, the farthest output11597 at 18.19 um from cluster 171

The clock-slew failure is the one that ``signoff/pending`` holds under
``clock-slew``: 21 pins of ``clk_core`` over 60 ps at SS, the worst
66.5 ps, and one of ``clk_fab`` at 60.2 ps. Because of it, make ends with
an error whatever the sign-off command's verdict.

5 Trials on the layout while the run went on
============================================

These trials ran in a scratch folder on the routed database of commit
cbd7f7f, through the stages ``14_repair``, ``15_route`` and ``16_final``
(or, for the first, on the final database alone). Their figures are the
flow's own timing on its extracted parasitics, which read the clock-gate
enables of slot 67 about 8 ps harsher than sign-off (-9.0 ps against
-0.8 ps on this layout). None of them is in the tree.

- A spatial rebuild of the 46 buffer trees of the head line address:
  each tree's loads (527 on average, spread over 261 × 248 µm) halved
  along the longer side into groups of at most 20 or 24 loads, each with a
  leaf driver, and the drivers grouped four or six at a time under
  buffers at their centre. On global-route estimates ``line_same`` went
  from -69.7 ps to -319.5 and -255.5 ps: the upper levels drive long wires
  with no repeater, up to 267 ps in one stage. The present tree's eight
  levels are mostly repeaters across the die.
- Two delay buffers before the clock pin of ``line_same``, chosen from
  none to three by the setup slack left at its input and at its output
  less 20 ps: in the stage, ``line_same`` went from -18.6 to +23.6 ps, with
  45.2 ps left on its paths onward. After routing the worst setup path was
  the slot-67 clock-gate enable at -9.8 ps (-9.0 ps before), hold +5.1 ps.
  But ``line_same``'s clock then arrived at 406.5 ps, against 357.0 ps for
  the latest register of ``clk_core`` on the layout of cbd7f7f in the same
  timing, so the insertion delay (339.7 ps there by the own check) would
  rise by about 50 ps, past its target of 350 ps.
- One delay cell instead, of five buffers tried (BUFx2 in R, L and SL,
  BUFx3 and BUFx4 in SL), each timed in the stage: the fastest moved
  ``line_same``'s clock from 349.0 to 371.0 ps, 14 ps after the latest
  other register of ``clk_core`` (357.1 ps), and left its input at
  -5.1 ps. None stayed within 7 ps of the latest register (the insertion
  target leaves about 10 ps: 339.7 ps against 350 ps), so the stage kept
  none and the trial was stopped in its final stage. A clock delay on ``line_same`` cannot close
  the compare within the insertion target.
- The two delay buffers of the second trial, with the 86 clock nets over 50 ps routed again at twice the
  spacing: the worst clock-pin slew rose to 93.6 ps and setup fell to
  -22.7 ps. Routing clock nets again with more space makes them worse here
  too.
- The two delay buffers, with a setup repair of the last paths on few cells and no
  moves: no change.
- The two delay buffers, with the two drivers before each late clock-gate enable
  sized two steps up (eight swaps): -12.4 ps after legalizing and routing.

6 Not done or not checked
=========================

- Release 1.4 is not signed off: setup at SS is 14.1 ps short into
  ``line_same`` and under 1 ps short on two added clock-gate enables
  (``sivash_dcb_eco4:slack`` in ``signoff/pending``). None of the trials
  of section 5 closed it. Copies of the head line address beside groups of
  slots, or a compare over fewer levels after the 256 matches (eleven
  levels of gates follow the match cells on the worst path), remain to be
  tried; both change the edit stage and need a new layout and a new
  release run.
- Clock-pin slew stays open (``clock-slew`` in ``signoff/pending``).
- ``make eco4-layout-check`` was not run; it cannot pair the copies of
  clock gates. Sign-off's equiv passed.
