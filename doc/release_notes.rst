==========================
Sivash-DCB release notes
==========================

Release 1.2, the 1200 MHz grade
===============================

Release 1.2 is commit c41aaea. It is the 1200 MHz grade: release 1.1
with ``clk_core`` at 1.2 GHz and ``clk_fab`` at 600 MHz, with the same
function, abstract and pin order, built as ECO 2 on the routed database of
release 1.1 (the Sivash-DCB specification, section 16). It holds the
frozen RTL and flow of release 1.0, the patches and scripts of ECO 1, the
grade's constraints (``constraints/func_1200.sdc``), its design
description generator and layout scripts in ``eco/eco2/``, its sign-off
configuration ``signoff/sivash_dcb_1200.toml``, and its functional timing
models in ``views/1200/``. Its LEF is release 1.0's. The commits after it
change only the README, the documents and the run records.

The release run built commit c41aaea from a clean clone with an empty
build folder by ``make -k -j3 signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=3`` on 2026-12-25, from 18:47 to 23:37. It rebuilt release
1.0, the ECO'd block of ECO 1 and the grade, and ran the whole sign-off of
release 1.1's configuration and the grade's side by side. Both ended in
SIGNOFF PASS under the release bars, with nothing on the pending list, and
the own checks of both blocks passed. Each record check compared its
run's figures with ``runs/signoff.csv`` and passed. Read from the reports,
the figures of both equal those of the release run of 1.1 and of the
grade's whole sign-off run with ``--record`` at commit 0588118, but the
simulator's run time. The three layouts' DEFs and routed netlists equal
those of these runs byte for byte, and the built LEF and Liberty models
equal the committed views; the GDS files differ only in the date records
of their headers. The figures of release 1.2 are those of the README and
of the run record "Release run of 1.2, 2026-12-25" in ``runs/``: setup
+17.4 ps at SS, hold +3.5 ps at FF, IR drop 2.44% on VDD and 1.59% on
VSS, 79.1 mW on the workload at SS with ``clk_core`` at 0.833 ns, and the
bench's figures of release 1.1. Against release 1.1's DEF, the frozen
check counted 144 cells resized, which are threshold swaps, and no cell
added, removed or moved and no net rerouted. The integration notes,
section 8, say how the parent takes the grade in place of release 1.1.

Release 1.2 holds the open items of release 1.1. Its setup margin at SS is
17.4 ps, against 37.3 ps in release 1.1, and its clock-pin transition is
release 1.1's, 57.9 ps at SS against the limit of 60 ps.

Release 1.1
===========

Release 1.1 is commit eb7b1a9. It is release 1.0 with ECO 1, the combined
GO_WritePull response (the Sivash-DCB specification, section 15): the
frozen RTL and flow of release 1.0, the ECO's RTL and bench patches, its
protocol models and its layout script in ``eco/``, its sign-off
configuration ``signoff/sivash_dcb_eco1.toml``, and the ECO'd block's
functional timing models in ``views/eco1/``. Its LEF is release 1.0's. The
commits after it change only the README, the documents, the run records
and a clock-slew report.

The release run built commit eb7b1a9 from a clean clone with an empty
build folder by ``make -k -j3 signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=3`` on 2026-12-25, from 07:35 to 12:23. It rebuilt release
1.0 and the ECO'd block and ran the whole sign-off of both configurations
side by side. Both ended in SIGNOFF PASS under the release bars, with
nothing on the pending list, and the own checks of both blocks passed.
Each record check compared its run's figures with ``runs/signoff.csv`` and
passed. Read from the reports, the figures of both equal those of the
release run of 1.0 and of the whole ECO sign-off run at commit 3b63b38, but
the simulator's run time. Both blocks' DEFs, routed netlists, LEF and
Liberty models equal those of these two runs byte for byte, and the
committed views too; the GDS files differ only in the date records of
their headers. The figures of release 1.1 are those of the README and of
the run record "Release run of 1.1, 2026-12-25" in ``runs/``: setup +37.3
ps at SS, hold +3.5 ps at FF, IR drop 2.29% on VDD and 1.49% on VSS, 74.2
mW on the workload at SS, 1000.0 write lines per 1000 fabric cycles with
one GO held behind the host's own snoop, and 999.8 with that response sent
as one late GO_WritePull. Against the routed database of release 1.0, the
frozen check counted 2,048 cells added, 471 removed, 0 resized, 0 moved
and 5,104 nets rerouted.

Release 1.1 holds the open items of release 1.0 below. Its clock-pin
transition is 57.9 ps at SS against the limit of 60 ps (53.0 ps in
release 1.0), since the ECO's rerouted nets add coupling to one gated
clock whose wires did not change (the run record "ECO 1, 2026-12-25",
section 5.4).

Release 1.0
===========

Release 1.0 is commit 2d5cb4e. It holds the frozen RTL (commit 7903a04,
``TRACKER_DEPTH`` = 72), the flow that builds it to GDS on the outline of
S = 264.60 µm, the hand-off views and the figures file that names the
power. The commits after it change only the README, the documents and the
run records.

The release run built commit 2d5cb4e from a clean clone with an empty
build folder by ``make -k -j3 signoff SIGNOFF_FLAGS=--release`` on
2026-12-24, from 15:01 to 17:56. The whole sign-off ended in SIGNOFF PASS
under the release bars, with nothing on the pending list, and the own
checks beside it passed. Its figures equal those that the final run of
commit ef56fed recorded in ``runs/signoff.csv``, but the simulator's run
time. Its DEF, routed netlist, parasitics, constraints, Liberty models
and LEF equal that run's byte for byte; the figures file differs, since it
names the commit and now gives the power. The
figures are those of the README and of the run record "Release run,
2026-12-24" in ``runs/``: setup +45.9 ps at SS, hold +3.5 ps at FF, IR
drop 2.29% on VDD and 1.49% on VSS, 73.5 mW on the workload at SS, and a
die of 70,013 µm².

The views below are built by ``make views`` from the routed database.

.. table:: Views of release 1.0

   =========================================  =======================================  ==========
   View                                       File                                     Committed
   =========================================  =======================================  ==========
   LEF abstract                               ``sivash_dcb.lef``                       yes
   Liberty, functional mode, SS, TT, FF       ``sivash_dcb_{SS,TT,FF}.lib``            yes
   Liberty, shift mode, SS, TT, FF            ``sivash_dcb_shift_{SS,TT,FF}.lib``      no
   constraints of each mode                   ``sivash_dcb_{func,shift}.sdc``          no
   routed netlist, parasitics, DEF            ``sivash_dcb.v``, ``.spef``, ``.def``    no
   scan description                           ``sivash_dcb_scan.txt``                  no
   figures                                    ``sivash_dcb_figures.txt``               no
   GDS and routed database                    ``build/flow/final.gds``, ``10_final``   no
   =========================================  =======================================  ==========

Open in this release, none of them a sign-off item:

- Read data is ordered in 16 classes by the low four bits of the AXI ID,
  so two IDs that share a class wait for each other (the Sivash-DCB
  specification, section 13.5, with the other known weaknesses).
- Three mutants survive and cannot be reached by any stimulus, for the
  reasons that section gives.
- The SRAM models are typical only, so timing, power and drop through the
  macros are estimates.
- The parent grid's feed points are not yet fixed, so the drop is taken
  from every M7 supply pin of the block.
