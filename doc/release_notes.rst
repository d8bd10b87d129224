==========================
Sivash-DCB release notes
==========================

Release 1.1
===========

Release 1.1 will be release 1.0 with ECO 1, the combined GO_WritePull
response (the Sivash-DCB specification, section 15). It has not been
released. Its RTL and bench patches, protocol models and layout script
are in ``eco/``, and its functional timing models in ``views/eco1/``. The
whole sign-off run of its configuration at commit 3b63b38 ended in SIGNOFF
PASS with every check run (the run record "ECO 1, 2026-12-25", section 5),
but it was neither a release run nor from a clean checkout. The release
run of both releases from a clean checkout has not been made.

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
