==========================
Sivash-DCB release notes
==========================

Release 1.4, the repairs
========================

Release 1.4 is release 1.3 with ECO 4, six repairs of the RTL made as one
functional ECO on the routed database of release 1.3: reads of one line
reach the host one at a time, while a later read of a line that an earlier
read still waits for is held in the read buffer and reads of other lines
pass it; woken blocked reads leave oldest first; the byte-enable store
holds 68 lines; the walk takes the page as it stands at the ``WALK_CMD``
write; a start or a DONE clear written before an APB reset takes effect;
and ``STATUS`` shows BUSY fall and DONE rise in one ``pclk`` cycle. The
interface specification gives the rules, and its opening paragraphs say
how releases 1.0 to 1.3 differ. Release 1.4 has the ports, pins, pin order
and outline of release 1.0 and keeps the clock tree of release 1.3's
registers, beside a subtree of its own for the registers that it adds. It
adds the patches and scripts in ``eco/eco4/``, the constraints
``constraints/func_eco4.sdc`` and ``constraints/shift_eco4.sdc``, the
sign-off configuration ``signoff/sivash_dcb_eco4.toml`` and its functional
timing models in ``views/eco4/``.

Release 1.4 is not released. Its third layout has a repair on the routed
block's extracted parasitics (commit cbd7f7f), which meets the clock-tree
targets, hold, and Liberty's and the data paths' slew and load limits at
every pin. Its release run, from a clean clone of commit 7ea126b, ended in
SIGNOFF FAIL with 30 checks passed: setup stays open at -14.1 ps at SS (3
endpoints), which ``signoff/pending`` lists but the release bars do not
accept. That layout also missed the constraints' 60 ps bound on clock
paths at SS, on 22 clock-tree pins in each mode
(``sivash_dcb_eco4:electrical:slew/func/SS`` and ``slew/shift/SS``, worst
66.5 ps), which sign-off's electrical check does not judge.

Two rounds of stronger clock drivers after the repair (commit eacab84,
stages ``16_slew`` to ``19_route``) bring every clock-tree pin within the
bound at every corner in both modes: 57.6 ps worst at SS on ``clk_core``
and 53.6 ps on ``clk_fab``, by the clock-slew own check. They resize or
swap 16 of release 1.3's clock drivers and one of the ECO's own, each in
its place. The timing models are committed again from this layout: the
``axi_wdata`` and ``axi_wstrb`` setup arcs move by up to +8.1 ps and their
hold arcs by up to -6.4 ps at SS. No release run has been made of the
slew-repaired layout. Its items that are not met stand in
``signoff/pending`` with their figures. The figures are those of the
README and of the run records "ECO 4, held reads and third layout,
2026-12-27", "Release run of 1.4, 2026-12-27" and "ECO 4, clock-pin slew
repair, 2026-12-28" in ``runs/``, which also name the earlier layouts and
runs.

The read buffer now takes each line from a one-entry line stage, and its
compare with the 256 stored lines has two core cycles, under a multicycle
path that the bench asserts (commits 71d6d57 and dfab6e5). A read reaches
the tracker one fabric cycle later, and no rule or figure at the ports
changes. On this fourth layout the compare meets setup, and the flow
reads -11.3 ps at SS on the clock-gate enables of slot 83 and 61.9 ps on
one clock pin (the run record "ECO 4, two-cycle line compare,
2026-12-28"). Its timing models and a release run are still to be made.

Release 1.3, spare cells
========================

Release 1.3 is the 1200 MHz grade with 241 clusters of spare cells in its
base layers, built as ECO 3 on the routed database of release 1.2 (the
Sivash-DCB specification, section 17). Its function, abstract, pin order,
clock tree and wires are those of release 1.2. It adds the scripts in
``eco/eco3/``, the sign-off configuration ``signoff/sivash_dcb_spare.toml``,
the spare figures ``doc/spare_cells.toml`` that two own checks read, and
the list of spare cells among the views.

Release 1.3 is not released. Its timing models, rebuilt from its layout,
miss the grade's committed models by more than sign-off's tolerance after
three layouts (specification, section 17.6), so the rebuilt check stays
open in ``signoff/pending``, and its release run has not been made. The
figures of its whole sign-off run with ``--record`` are those of the
README and of the run record "ECO 3, spare cells, 2026-12-26" in
``runs/``.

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
of their headers. The figures of release 1.2 are those of the table below
and of the run record "Release run of 1.2, 2026-12-25" in ``runs/``: setup
+17.4 ps at SS, hold +3.5 ps at FF, IR drop 2.44% on VDD and 1.59% on
VSS, 79.1 mW on the workload at SS with ``clk_core`` at 0.833 ns, and the
bench's figures of release 1.1. Against release 1.1's DEF, the frozen
check counted 144 cells resized, which are threshold swaps, and no cell
added, removed or moved and no net rerouted. The integration notes,
section 8, say how the parent takes the grade in place of release 1.1.

Each figure of the grade in the table below names the run that made it.
"Release 1.2" is the release run above. Its grade figures equal those that
``make signoff-1200-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` at commit
0588118 wrote to ``runs/signoff.csv``. "1200 before" is the same
configuration's slack, power and ir checks on release 1.1's layout, whose
record is "ECO 2, the 1200 MHz grade, 2026-12-25" in ``runs/``. "1.2 own
checks" is ``make eco2-own-checks``, which the release run ran beside the
sign-off command on the grade's layout. The release 1.1 column is that of
release 1.1's table.

The grade, a timing ECO on the routed database of release 1.1, is set
against release 1.1 below.

.. table:: The 1200 MHz grade against release 1.1

   ==================================  ==================  ====================  ============================  ===============
   Target                              Limit               Release 1.1           1200 grade                    Run
   ==================================  ==================  ====================  ============================  ===============
   ``clk_core``, ``clk_fab`` periods   0.83333, 1.66666    0.889, 1.778 ns       0.8333, 1.6666 ns             release 1.2
                                       ns at most (grade)
   write, read lines per 1000 fabric   at least 1000       1000, 1000            1000, 1000                    release 1.2
   cycles
   same, one GO held behind the        at least 1000       1000.0                1000.0                        release 1.2
   host's own snoop
   WritePull to data, snoop to         at most 6, 5        6, 5                  6, 5                          release 1.2
   response (cycles)
   line and branch coverage            90% each            100%, 99.8%           100%, 99.8%                   release 1.2
   mutants caught                      26 of 30, 14 of 20  28 of 30, 19 of 20    28 of 30, 19 of 20            release 1.2
   placed cells                        about 50,000, flat  107,763               107,763 (none added, removed  release 1.2
                                                                                 or moved)
   threshold swaps                     none                not applicable        144 (the frozen check's       release 1.2
                                                                                 resized cells)
   setup slack before repair, func,    0 ps or more        not applicable        -18.3 ps, 34 endpoints        1200 before
   SS, at 1.2 GHz
   setup slack, every mode and corner  0 ps or more        +37.3 ps (func, SS)   +17.4 ps (func, SS)           release 1.2
   hold slack, every mode and corner   0 ps or more        +3.5 ps (FF)          +3.5 ps (FF)                  release 1.2
   router faults                       0                   0                     0                             release 1.2
   DRC, LVS                            clean               pass, pass            pass, pass                    release 1.2
   static IR drop per rail             at most 3%          2.29% VDD, 1.49% VSS  2.44% VDD, 1.59% VSS          release 1.2
   power on the workload at SS         none                74.2 mW               79.1 mW                       release 1.2
   ports, logic, pins, outline, clock  unchanged           all but logic         all unchanged against 1.1     release 1.2
   tree                                                    unchanged against     (frozen check)
                                                           1.0
   clk_core insertion, skew (SS)       350 ps, 80 ps       325.6 ps, 30.3 ps     325.6 ps, 30.3 ps             1.2 own checks
   clock-pin transition                60 ps               57.9 ps (SS)          57.9 ps (SS)                  1.2 own checks
   hold cells, share of cell area      at most 10%         4.43%                 4.43%                         1.2 own checks
   SLVT share of cells                 at most 28%         6.23%                 6.29%                         1.2 own checks
   sign-off verdict                    SIGNOFF PASS        SIGNOFF PASS          SIGNOFF PASS                  release 1.2
   ==================================  ==================  ====================  ============================  ===============

In release 1.2, ``make signoff`` ran release 1.1's configuration and the
grade's, and release 1.0's configuration had the target ``make
signoff-1.0``. At commit c41aaea, the release run of 1.2, it ran those two
side by side with three jobs each, in 4 h 50 min, and memory in use peaked
at 41.5 GB (the run record "Release run of 1.2, 2026-12-25").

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
release run of 1.0 and of the whole ECO sign-off run at commit 3b63b38,
but the simulator's run time. Both blocks' DEFs, routed netlists, LEF and
Liberty models equal those of these two runs byte for byte, and the
committed views too; the GDS files differ only in the date records of
their headers. The figures of release 1.1 are those of the table below and
of the run record "Release run of 1.1, 2026-12-25" in ``runs/``: setup
+37.3 ps at SS, hold +3.5 ps at FF, IR drop 2.29% on VDD and 1.49% on VSS,
74.2 mW on the workload at SS, 1000.0 write lines per 1000 fabric cycles
with one GO held behind the host's own snoop, and 999.8 with that response
sent as one late GO_WritePull. Against the routed database of release 1.0,
the frozen check counted 2,048 cells added, 471 removed, 0 resized, 0
moved and 5,104 nets rerouted.

Each figure in the table below names the run that made it. "Release 1.1"
is the release run above, which built both blocks. Its ECO figures equal
those that the whole ECO sign-off run at commit 3b63b38 wrote to
``runs/signoff.csv`` (the run record "ECO 1, 2026-12-25", section 5.3).
"1.1 own checks" is ``make eco1-own-checks``, which the same make call ran
beside the sign-off command on the ECO'd layout.

ECO 1, built as a script on the routed database of release 1.0, is set
against release 1.0 below.

.. table:: Release 1.1 against release 1.0

   ==================================  ==================  ====================  ============================  ===============
   Target                              Limit               Release 1.0           ECO 1                         Run
   ==================================  ==================  ====================  ============================  ===============
   write lines per 1000 fabric cycles  at least 1000       1000                  1000                          release 1.1
   same, one GO held behind the        at least 1000       known weakness        1000.0                        release 1.1
   host's own snoop
   same, held as one late              none                not applicable        999.8                         release 1.1
   GO_WritePull
   read lines per 1000 fabric cycles   at least 1000       1000                  1000                          release 1.1
   WritePull to first D2H data         at most 6 cycles    6                     6                             release 1.1
   snoop to response                   at most 5 cycles    5                     5                             release 1.1
   line and branch coverage            90% each            100%, 99.8%           100%, 99.8%                   release 1.1
   mutants caught                      26 of 30, 14 of 20  28 of 30, 19 of 20    28 of 30, 19 of 20            release 1.1
   placed cells                        about 50,000, flat  106,186               107,763 (2,048 added, 471     release 1.1
                                                                                 removed)
   start cells resized, moved          none                not applicable        0, 0                          release 1.1
   setup slack, every mode and corner  0 ps or more        +45.9 ps (func, SS)   +37.3 ps (func, SS)           release 1.1
   hold slack, every mode and corner   0 ps or more        +3.5 ps (FF)          +3.5 ps (FF)                  release 1.1
   router faults                       0                   0                     0                             release 1.1
   DRC, LVS                            clean               pass, pass            pass, pass                    release 1.1
   static IR drop per rail             at most 3%          2.29% VDD, 1.49% VSS  2.29% VDD, 1.49% VSS          release 1.1
   power on the workload at SS         none                73.5 mW               74.2 mW                       release 1.1
   ports, pins, outline, clock tree    unchanged           not applicable        unchanged (frozen check)      release 1.1
   clk_core insertion, skew (SS)       350 ps, 80 ps       321.8 ps, 27.7 ps     325.6 ps, 30.3 ps             1.1 own checks
   clock-pin transition                60 ps               53.0 ps (SS)          57.9 ps (SS)                  1.1 own checks
   hold cells, share of cell area      at most 10%         4.47%                 4.43%                         1.1 own checks
   SLVT share of cells                 at most 28%         5.30%                 6.23%                         1.1 own checks
   sign-off verdict                    SIGNOFF PASS        SIGNOFF PASS          SIGNOFF PASS                  release 1.1
   ==================================  ==================  ====================  ============================  ===============

At commit eb7b1a9, the release run of 1.1, ``make signoff`` ran release
1.0's and release 1.1's configurations side by side with three jobs each,
and memory in use peaked at 35.0 GB of 47 GB (the run record "Release run
of 1.1, 2026-12-25").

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
figures are those of the table below and of the run record "Release run,
2026-12-24" in ``runs/``: setup +45.9 ps at SS, hold +3.5 ps at FF, IR
drop 2.29% on VDD and 1.49% on VSS, 73.5 mW on the workload at SS, and a
die of 70,013 µm².

.. image:: layout.png
   :width: 300

The picture shows the routed layout of commit ef56fed, with the notch kept
free by routing blockages. The release run of commit 2d5cb4e rebuilt that
layout with the same DEF, byte for byte.

The targets are the Sivash-DCB implementation specification's, held in
``signoff/sivash_dcb.limits.toml``. Each figure in the table below names
the run that made it. "Release" is the release run above. The final run of
commit ef56fed, ``make -k -j3 signoff SIGNOFF_FLAGS=--record``, wrote the
release 1.0 rows of ``runs/signoff.csv`` ("Sign-off closure, 2026-12-24",
section 7). "Own checks" is ``make own-checks``, which the release run's
make call ran beside the sign-off command on the same layout. The block is
flat, so timing across a hierarchy does not apply.

Release 1.0 is measured against its targets below.

.. table:: Targets against measured results of release 1.0

   ==================================  ==================  ====================  ==========
   Target                              Limit               Measured              Run
   ==================================  ==================  ====================  ==========
   write lines per 1000 fabric cycles  at least 1000       1000                  release
   read lines per 1000 fabric cycles   at least 1000       1000                  release
   WritePull to first D2H data         at most 6 cycles    6                     release
   snoop to response                   at most 5 cycles    5                     release
   line and branch coverage            90% each            100%, 99.8%           release
   mutants caught                      26 of 30, 14 of 20  28 of 30, 19 of 20    release
   placed cells                        about 50,000, flat  106,186, missed       release
                                                           (83,783 synthesized)
   die area (bounding square)          at most 70,014      70,013 µm²            release
   utilization of the L at placement   53%                 52.93% (S 264.60 µm)  own checks
   setup slack, every mode and corner  0 ps or more        +45.9 ps (func, SS)   release
   hold slack, every mode and corner   0 ps or more        +3.5 ps (FF)          release
   clk_core insertion, skew (SS)       350 ps, 80 ps       321.8 ps, 27.7 ps     own checks
   clk_fab insertion, skew (SS)        350 ps, 80 ps       308.7 ps, 13.9 ps     own checks
   clk_fab against clk_core at the     20 ps               0.5 ps SS, 0.0 ps FF  own checks
   crossing registers
   clock-pin transition                60 ps               53.0 ps (SS)          own checks
   hold cells, share of cell area      at most 10%         4.47%                 own checks
   SLVT share of cells                 at most 28%         5.30%                 own checks
   scan shift through 20 chains        no wrong bit        0 wrong bits          own checks
   control outputs known after reset   all                 all (RTL, netlist)    own checks
   router faults                       0                   0                     release
   DRC, LVS                            clean               pass, pass            release
   static IR drop per rail             at most 3%          2.29% VDD, 1.49% VSS  release
   power on the workload at SS         none                73.5 mW               release
   sign-off verdict                    SIGNOFF PASS        SIGNOFF PASS          release
   ==================================  ==================  ====================  ==========

The block misses the requirement's size because every flop of the kit
with a scan twin has only an inverted output, which takes an inverter
wherever the true output is used, and a tracker entry costs about 400
cells in flops. The tracker depth of 72 is what the DMA write rate during a
page flip needs (the Sivash-DCB specification, sections 4 and 6.1). The
miss stands in ``signoff/pending`` under ``cell_count``. Figures that rest
on the typical-only SRAM models are estimates.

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
