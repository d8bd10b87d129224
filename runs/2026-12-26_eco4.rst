===================================
ECO 4, the repairs, 2026-12-26
===================================

This record covers release 1.4, six repairs of the RTL made as one
functional ECO on the routed database of release 1.3: the repairs and their
tests, the edits, the layout and its trials, and the whole sign-off run
with ``--record``.

1 Start database
================

The machine was new, so the build folder was empty. ``make eco3-layout``
built release 1.0, ECO 1, ECO 2 and ECO 3 from the checkout of 6260184 in
21 minutes, with the stage figures of the earlier records (ECO 3's final
stage: setup +6.7 ps at SS and hold +3.9 ps at FF on the flow's
parasitics, clock-pin slew 57.0 ps), and ``make eco3-layout-check`` found
all 110,319 nets of release 1.2 unchanged. The edit generator that ECO 1
shares with ECO 4 was changed in this session. With its defaults it writes
ECO 1's edits byte for byte as before, which was compared on a fresh
generation, so the build folder's stamps were set for ECO 1 to 3 rather
than laying them out again.

2 Repairs and tests
===================

The repairs are ``eco/eco4/rtl.patch`` on top of ECO 1's copy.

.. table:: Repairs of release 1.4

   ======  ==============================  ====================================================
   Defect  Cause                           Repair
   ======  ==============================  ====================================================
   1       two RdCurr of one line could    each read-buffer slot keeps line-address bits 15 to
           be at the host together, and a  0; a line is not taken while a slot that waits for
           woken blocked read left by its  its data holds the same bits; woken blocked reads
           place, not its age              leave oldest first
   2       the page was loaded when the    the page is captured at the WALK_CMD write and sent
           control word launched           only with the start
   3       a start waiting behind a page   start and DONE clear are level requests raised at
           change lived only on the pclk   the write's edge; BUSY and DONE load together from
           side                            one status word
   4       W1C cleared DONE on the pclk    the core keeps DONE; a clear reaches it, and a core
           side only                       reset takes it back from the pclk side
   5       BUSY came from the status       as for defect 3
           word, DONE one edge later
   6       a row lives about 67 fabric     68 byte-enable rows
           cycles, so 64 rows carry 64/67
   ======  ==============================  ====================================================

``eco/eco4/bench.patch`` adds one case for each defect to the existing
runs, since sign-off allows twelve. Each case failed on release 1.3 with
its rule's message and passes on release 1.4. The twelve runs took 16.5 s
before and 17.6 s after on this machine.

.. table:: Cases of the repairs

   ==================  ================  ===============================================
   Case                Run               Failure on release 1.3
   ==================  ================  ===============================================
   read_order          same_line         read 1 of ID 210 returned value 0 of the line
                                         after an earlier read returned value 1
   page_after_start    page_walk         the walk took page 0xb2128e5700 with a write 2
                                         pclk cycles after WALK_CMD
   status_walk_end     page_walk         STATUS reads 0x0 after 0x1
   apb_reset_start     reset_sweep       the start is lost; STATUS reads 0x3
   done_w1c_apb_reset  reset_alone       STATUS reads 0x2, expected 0x0
   partial_rate        landing_buffer    975 to 990 write lines at 95% partial, 955 at
                                         100%; release 1.4 gives 1000.0 at both
   ==================  ================  ===============================================

The bench's check of outstanding write bursts counted 64 as the most, and
release 1.3 broke it at random seed 27. It allows 65 while a B waits in the
output register, as the interface specification, section 3.3, now states.

3 Edits
=======

The changed-endpoint compare stopped without a list while registers were
unpaired, so ``eco/eco4/cut_registers.py`` takes out of each netlist the
registers that the other lacks: 4,434 added and 9 removed. The compare
then listed 2,792 endpoints and one output port (``apb_irq``). The
generator's substitution took about 12 endpoints a minute on these cones,
so ECO 4 gives every endpoint a copy of its patched logic (``--copies``),
searches each level in forked processes and copies each cell once. It
wrote 13,726 gates and 4,434 registers, and removed 6,388 gates and 9
registers, with 14,873 proofs.

The spares of release 1.3 stood in for 613 of the new gates: 268
``INVx2_L``, 121 ``AO21x2_R``, 75 ``NAND2x2_L``, 65 ``NOR2x2_L``, 36
``OA21x2_R``, 25 ``BUFx2_R`` and 23 ``XOR2x2_L``. The other gates needed
base-layer cells, because their function is not in the spare mix (AO221,
AO32, AND5 and the like make most of them), or because no free spare of
their function lay within the 20 µm radius; the spares hold 2,572 cells
and the ECO 13,726 gates. All 4,434 registers are base-layer cells: a
spare flop keeps its own name, and the crossing constraints, the
equivalence checks and later ECOs find registers by the RTL's names.

4 Layout
========

``make eco4-layout`` runs ``11_edit``, ``12_route`` and ``13_final``
(``eco/eco4/``). The trials below set the stage's rules, and each
changed only the rule named.

.. table:: Layout trials of 11_edit

   ==================================  =====================================  =============================
   Rule                                Result                                 Next
   ==================================  =====================================  =============================
   new cells legalized among the held  14,494 cells moved over 12 rows, up    place the gates of 1.3 again
   cells of 1.3, as ECO 1              to 90.5 µm; global routing stopped     around the new cells
                                       (GRT-0232)
   every cell placed again but the     setup -806 ps: the new crossing        read the constraints after
   clock tree, macros and spares       registers were not yet in the design   the edits; a release of its
                                       when the constraints were read         own (func_eco4.sdc)
   same, constraints after the edits   setup -208 ps after routing, clock     hold registers and clock
                                       insertion 929 ps, skew 615 ps: moved   gates of 1.3 in place
                                       sinks lengthened the gated nets
   registers and gates of 1.3 held     setup -14.5 ps, 2,523 limit misses:    copy each slot gate beside
                                       the stored line bits lay about 100     its new registers
                                       µm from their slot gates
   slot gates copied                   setup +26.3 ps, hold -13.8 ps, 281 ps  split each new gate's
                                       on a copy's net                        registers into groups of 6
   groups of 6, leaf buffers beside    setup -30.5 ps, hold +7.4 ps, 379      taken to sign-off
   the tree's own                      limit misses, 186 ps clock-pin slew
   ==================================  =====================================  =============================

In the last trial the gates of release 1.3 moved (64,532 cells), and its
registers, clock gates, tree, macros and spares stayed. The copies of the
256 slot gates and the new row gates became 1,088 clock gates, each for at
most six registers and each on a leaf buffer of its own beside the
nearest leaf buffer of the tree. The 4,430 new flops were spliced into the
chains after placement. Global routing ran on the whole block, and the
router ended with no violation and no open net.

.. table:: Stage figures of the last trial

   ==================================  ====================  ====================
   Figure                              Release 1.3           Release 1.4
   ==================================  ====================  ====================
   placed cells (sign-off)             110,335               141,540
   standard-cell area (sign-off)       18,815.3 µm²          22,882.9 µm²
   setup at SS, flow's parasitics      +6.7 ps               -30.5 ps
   hold at FF, flow's parasitics       +3.9 ps               +7.4 ps
   worst clock-pin slew at SS          57.0 ps               186.3 ps
   limit misses (slew, load, fanout)   0                     379
   router violations                   0                     0
   ==================================  ====================  ====================

The worst setup path runs from the crossing's read line
(``u_fab_xing.read_entry``) through the 256 slot compares to
``u_rd_buf.line_held``: the line's 16 bits fan out to 4,096 stored bits
and the matches reduce to one flop in a core period. The clock-pin slew
misses lie on the nets of the new row gates' copies.

5 Sign-off
==========

``make signoff-eco4-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran the
whole sign-off of ``signoff/sivash_dcb_eco4.toml`` on the layout of commit
1d17cd3, from 19:14 to 20:31. It ended in SIGNOFF FAIL on five checks, which were
added to ``signoff/pending`` after the run, and wrote 19 figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, rebuilt, placement, size, structure, grid, design, frozen,
         equiv, lvs, coverage, crossings, rtl, macros, bench, corners,
         routing, gatesim, drc, exceptions, constrained, clocks, sdc,
         mutants (28 of 30, 18 of 20), goals
   FAIL  electrical   12 of 13 items passed
   FAIL  parasitics   0 of 3 items passed
   FAIL  slack        29 of 36 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   SIGNOFF FAIL sivash_dcb_eco4 (not signed off): 25 passed; failed: power,
   ir, parasitics, slack, electrical

The bench, coverage, equivalence, RTL, crossings, frozen, gate-level and
rebuilt checks passed. The timing models built from the layout are
committed in ``views/eco4/``, and the LEF equals release 1.0's. Each check
that failed stands in ``signoff/pending`` with its figure and cause:

- slack: setup -15.5 ps at SS on one endpoint, the compare of the read
  line with the stored bits of 256 slots into ``u_rd_buf.line_held``, and
  hold -16.1 ps at FF on 21 endpoints, scan hops from the flops of the new
  byte-enable rows to the next flop of their chain.
- electrical: four APB inputs meet logic with no buffer. The ECO's gates
  take the port nets ahead of the input buffers.
- parasitics: 8,983 of 142,243 loaded nets have partial parasitics, the
  nets at the pins of the added registers.
- power and ir did not run: "the parasitics do not fit the layout (net
  u_rd_buf.g_slot\[130\].line\[3\]$_DFF_P_ not found)". The added
  registers were created with plain brackets in their names, where the
  database holds release 1.3's escaped, so the netlist and the parasitics
  read them as bus bits.

Two trials after the run, each laid out in a build folder of its own and
not landed, went at these causes. Moving the ECO's loads on input ports
behind the input buffers passed the electrical check, with the
parasitics check still failing on 9,018 nets and setup at -49.8 ps on the
flow's parasitics. Escaping the added registers' names stopped the
layout's chain splice on a register whose clock it could not trace, and
was not finished. The scripts at commit 1d17cd3 are those of the recorded
layout.

6 Not done or not checked
=========================

- The ECO's own check of the edits (``make eco4-layout-check``) cannot
  compare the final netlist with the synthesized one while it holds the
  copies of clock gates, which have no twin there, and it stopped with
  1,088 unpaired gates. Sign-off's equivalence check, which takes cloned
  gates, stands in for it.
- ``eco/eco4/11_edit.tcl`` and ``12_route.tcl`` repeat most of ECO 1's
  scripts, because ECO 1's are those of a released layout.
- The own clock-tree check failed: ``clk_core`` insertion 405.4 ps at SS
  against 350 ps, and skew 212.0 ps, 159.3 ps and 134.5 ps at SS, TT and
  FF against 80 ps.
- The scan chains run from 147 to 2,691 flops, because the new flops join
  the chains nearest to them. ``make eco4-own-checks`` shifted all 20
  without a wrong bit.
