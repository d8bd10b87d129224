=====================================
Release run, 2026-12-24
=====================================

This is the release run of Sivash-DCB 1.0: the whole sign-off with the
release bars, from a clean clone with an empty build folder.

1 The run
=========

- Commit: 2d5cb4e, cloned afresh, with ``build/`` linked to a new, empty
  folder under ``/var/cache``.
- Command: ``make -k -j3 signoff SIGNOFF_FLAGS=--release``, which builds
  every stage from synthesis, the hand-off views and the own checks, and
  runs ``signoff run signoff/sivash_dcb.toml -j 4 --out build/signoff
  --release``.
- Times: 15:01:16 to 17:56:16 (175 minutes). Synthesis to GDS took 15:01
  to 15:05, the views 15:05 to 15:10, and the sign-off command the rest.
  The own checks ran beside it and ended at 15:42.
- Sign-off command version 1.6d. Its report marks the run as a release run
  (``release`` true, nothing left unrun).

2 Verdict
=========

The last lines of the sign-off command's output, in the order it printed
them (each check's notes left out here; section 5 lists them):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 17 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 97 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  placement    4 of 4 items passed, 108 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  crossings    7 of 7 items passed, 534 s
   PASS  lvs          7 of 7 items passed, 695 s
   PASS  electrical   13 of 13 items passed, 1472 s
   PASS  parasitics   3 of 3 items passed, 1476 s
   PASS  slack        36 of 36 items passed, 1488 s
   PASS  corners      11 of 11 items passed, 1488 s
   PASS  rtl          6 of 6 items passed, 1918 s
   PASS  coverage     3 of 3 items passed, 1925 s
   PASS  macros       11 of 11 items passed, 1927 s
   PASS  power        5 of 5 items passed, 2245 s
   PASS  bench        17 of 17 items passed, 2408 s
   PASS  ir           2 of 2 items passed, 2912 s
   PASS  routing      5 of 5 items passed, 4518 s
   PASS  gatesim      24 of 24 items passed, 4685 s
   PASS  drc          3 of 3 items passed, 7351 s
   PASS  mutants      2 of 2 items passed, 7766 s
   PASS  exceptions   3 of 3 items passed, 9943 s
   PASS  clocks       22 of 22 items passed, 9945 s
   PASS  constrained  19 of 19 items passed, 9945 s
   PASS  sdc          22 of 22 items passed, 9948 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sivash_dcb: 30 passed; not applicable: frozen, antenna, levels, faults

The pending list is empty, so nothing stood open under the release bars.

3 Against the recorded figures
==============================

The record check compared the run's figures with ``runs/signoff.csv``,
written by the final run of commit ef56fed (``runs/2026-12-24_closure.rst``),
and passed all 19 items within its 2%. The figures were then read from
both runs' reports: all 107 are equal, but the simulator's run time
(27.40 s against 27.38 s). The main ones:

.. table:: Figures of the release run

   ==============================  ==============================================
   Figure                          Release run
   ==============================  ==============================================
   setup slack                     +45.9 ps, func at SS, u_snoop_resp.search_addr[10]
                                   to u_bias_walker.walk_busy
   hold slack                      +3.5 ps, func and shift at FF
   static IR drop                  2.29% (14.44 mV) VDD, 1.49% (9.39 mV) VSS, at
                                   the payload SRAM
   power on the workload at SS     73.52 mW, of which 43.62 mW in the macros
   router faults, DRC              0 router faults, 0 DRC violations
   coverage                        100% of lines, 99.8% of branches
   mutants                         28 of 30, 19 of 20
   bench goals                     1000 and 1000 lines per 1000 fabric cycles,
                                   6 and 5 cycles
   cells                           83,783 synthesized, 106,186 placed
   die area                        70,013.16 µm² (S = 264.60 µm)
   ==============================  ==============================================

The inputs that the sign-off command hashed are equal to the final run's
(39 of 40), the synthesized netlist, the DEF, the constraints, the RTL and
the four committed views among them. The GDS is the 40th: its bytes differ
only in the dates of its library and cell headers (311 BGNLIB and BGNSTR
records of 17,661,972; the records were compared one by one). The LEF and
the three functional Liberty models that ``make views`` built are
byte-equal to the committed ones in ``views/``. Every other view in
``build/views`` (DEF, routed netlist, SPEF, both modes' constraints, the
shift-mode models and the scan description) is byte-equal to the final
run's; the figures file differs, since it names the commit and now gives
the power.

4 Own checks and view figures
=============================

``make own-checks`` ran beside the sign-off command on the same layout, and
all 7 passed. Their figures equal those of the final run:

.. code-block:: text

   scan-shift         PASS    20 chains of 152 to 1640 flops shift 4921 cycles without a wrong bit
   reset-unknowns     PASS    every control output of the RTL and netlist is known for 300 pclk cycles after the minimum resets
   hold-area          PASS    12065 hold cells, 820.4 um2 of 18367.6 um2 (4.47%), within 10%
   slvt-share         PASS    5630 of 106186 cells (5.30%), within 28%
   clock-tree         PASS    insertion within 350 ps, skew within 80 ps and crossing offset within 20 ps
   start-utilization  PASS    52.93% (16472.0 um2 of cells and 11323.6 um2 of macros over 52509.9 um2), within 53% +- 0.5
   clock-slew         PASS    every clock tree pin within its limit in both modes at all corners

The clock-tree check read 321.8 ps insertion and 27.7 ps skew on clk_core at
SS, 308.7 ps and 13.9 ps on clk_fab, and crossing offsets of 0.5 ps at SS
and 0.0 ps at FF. The clock-slew check read 53.0 ps at most on clk_core at
SS, against the constraints' 60 ps.

Once the sign-off command had passed, make wrote the views' figures file
again with the power of the run's report:

.. code-block:: text

   hold_buffer_area_pct    4.47
     run     build/flow, commit 2d5cb4e
   l_utilization_pct       56.54
     run     build/flow, commit 2d5cb4e
   power_ss_workload_mw    73.5
     run     build/signoff, verdict PASS, commit 2d5cb4e
     source  the power check of that run: 73.52 mW on the run test=workload,seed=1, mode func, corner SS

5 What the run left out or estimated
====================================

The sign-off command's notes say what it did not judge in full. The
reports' notes are the same as the final run's, but for that run's note
that it wrote the record rather than compared it. In short:

- Paths through the SRAMs, and their power and drop, are estimates, since
  the SRAM models are typical only and their power is the specification's.
- The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- The DRC deck ran on 146 of the die's 729 windows; 77,249 markers in 14
  rules that stock blocks break too were not judged.
- Power activity comes from a run without cell delays, so glitch power is
  left out.
- One set of RC rules serves the slow and the fast corner.
- The RTL-to-netlist comparison holds ``scan_en`` at 0 and does not compare
  the ``scan_out`` ports; the scan chains are checked by the own scan-shift
  check.
- Neither Liberty nor the constraints limit fanout.
- The resets ``rst_apb_n``, ``rst_core_n`` and ``rst_fab_n`` are timed by
  ``set_max_delay`` alone, with no port budget.
- The survivors among the mutants are the three that the specification,
  section 13.5, lists as unreachable (write-buffer slot 211's free bit, a
  bit of the fabric crossing's write occupancy, and the read buffer's
  ``tail_known``).
