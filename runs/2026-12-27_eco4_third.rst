================================================
 ECO 4, held reads and third layout, 2026-12-27
================================================

This record covers the revision of release 1.4: the read order of ECO 4
held reads that no rule asks to hold, so the read rate fell below one line
per fabric cycle, and the second layout missed the clock targets. The RTL
patch was changed, the bench patch gained the cases below, and ECO 4 was
laid out a third time on the routed database of release 1.3, with a clock
subtree for the added registers and a stage of threshold swaps.

1 Defect and repair
===================

Release 1.4 took a line from the crossing only while no slot that waited
for its data held the same line-address bits 15 to 0, whatever its ID, and
a held line held every line behind it. Lines 4 MiB apart therefore waited
a round trip for one another, and in a read buffer full of waiting slots
one such pair stopped every read. A read behind a write keeps its slot
waiting in the tracker, so a second read of that line stopped the read
path for the write's round trip as well.

The repair (``eco/eco4/rtl.patch``):

- each slot stores the 46-bit line address, and the compare takes all of
  it;
- a line that matches a waiting slot is still taken and given its slot,
  and its read waits in one of four held places of the read buffer while
  reads of other lines pass; a fifth stalls the read path;
- a held read waits for the slot of the read before it (the one of its
  line already sent, or the last older held read of its line once that is
  sent) and goes to the tracker in the next fabric cycle after that slot's
  data has been written, so reads of one line reach the host one at a time
  and in AXI order;
- the fabric crossing keeps the head's line address in a flop of its own,
  so the compare starts at a flop. In the first synthesis of the repair the
  entry select and its fan-out took 100 ps of the compare's core period.

The first form of the repair compared one held place by turns in the
fabric-phase cycle, through a multiplexer on the compare's address. That
multiplexer put ``fab_phase`` at the head of the compare, which then missed
by 170 ps at SS, so each held place now keeps the slot it waits for.

2 Tests
=======

``eco/eco4/bench.patch`` adds the cases below to the twelve runs. The host
answers each RdCurr 64 fabric cycles after it leaves the pins, with six H2D
data credits and a link part of the credit loop of 10 core cycles.

.. table:: Cases of the held reads

   ===========================  ==============  ========================================  =================
   Case                         Run             Release 1.4 as it stood                   Now
   ===========================  ==============  ========================================  =================
   two streams 4 MiB apart,     landing_buffer  371.0 read lines per 1000 fabric cycles   1000.0
   16-line bursts
   random bursts of 1 to 16     landing_buffer  957.0 on R, 962.0 RdCurr                  1000.0
   lines in 64 buffers 4 MiB
   apart
   read buffer filled, host     same_line       24 of 256 RdCurr                          256
   holds the data
   eight reads past two reads   same_line       0 of 8 in 400 core cycles                 8, within 29
   of a line behind a held                                                                core cycles
   write
   four held reads of a line    same_line       0 of 4 reads of other lines               4; none behind
   and a fifth                                                                            the fifth
   held places in order, a      same_line       passed                                    passes
   place taken again
   held mark of every slot      same_line       passed                                    passes
   ===========================  ==============  ========================================  =================

The scoreboard fails any RdCurr that leaves while an earlier one of its
line waits for its data, in every run. A probe checks that the crossing's
head flop follows its entry. It failed on a copy whose head ignored the
take. The last two cases were written for three mutants of the held-read
logic that survived sign-off's mutant run (section 4). Each failed on a
hand-made copy of its mutant. The case of the held mark passes the held
read through each of the 256 slots in turn and failed on a copy for every
slot. All twelve runs pass at 0.889 and 0.833 ns. The whole bench took
about 20 s before and 21 s after, on a loaded machine.

Weaknesses of the cases: the rate windows are 1000 fabric cycles after
500 of warm-up; the four-held case uses one line, so a design allowing four
held reads per line would pass; the held-mark case relies on the lowest
free slot being taken first and on fixed waits; lines that share bits 15 to
0 differ only in bit 16, bit 20 or random upper bits; the random case
draws its lines from 64 buffers 4 MiB apart, because over all addresses
release 1.4's loss was too rare for a short window (seeds 4 to 7 gave
1000.0, 1000.0, 991.8 and 972.8 over 4000 fabric cycles), so fully random
addresses are not checked.

3 Third layout
==============

The third layout starts again from release 1.3's routed database (commit
ada4862 and the change named last below). Synthesis of the repaired RTL
gave 117,952 cells, against 95,889 for the second layout, and the edits
add 12,949 registers, against 4,434. Each trial below was laid out in full
and changed only the rule named. The figures are the final stage's on the
flow's parasitics, and the clock figures the own checks'.

.. table:: Trials of the third layout

   ====================================  ================  ===============  ==========================
   Rule                                  Setup SS, hold    Clock-pin slew   clk_core insertion, skew
                                         FF                (SS)             (SS)
   ====================================  ================  ===============  ==========================
   second layout's leaves, new scan      stopped: no leaf  not run          not run
   enable and leaf groups of 6           of clk_core left
   gate copies for up to 16 registers,   -63.2 ps,         262.6 ps         not run
   scan_en by a buffer for each 16       -13.6 ps
   compare without the held places'      -36.7 ps,         214.9 ps         521.5 ps, 272.8 ps
   address multiplexer, head flop        -15.6 ps
   subtree for the added registers       -41.2 ps,         66.2 ps          339.6 ps, 39.0 ps
                                         -6.1 ps
   same, release 1.3's clock wires kept  -43.8 ps,         67.4 ps          not run
                                         -2.2 ps
   subtree, swaps (area price 30%)       -19.5 ps,         66.2 ps          not run
                                         -6.1 ps
   subtree, swaps (100%), a buffer on    -13.9 ps,         67.0 ps          360.9 ps, 60.8 ps
   ``line_same``'s clock                 -3.6 ps
   subtree, swaps (100%), landed         -19.5 ps,         65.9 ps          339.6 ps, 39.0 ps
                                         -6.1 ps
   ====================================  ================  ===============  ==========================

Two trials raised the hold margin of the edit stage's repair, to mend the
hold misses at the added registers. At 30 ps global routing stopped on
congestion after the hold repair (21% of the die over its tracks), and at
25 ps the edit stage ended at -722 ps on the global routes. Neither was
routed.

The scan enable of release 1.3's nets near the read buffer was full before
a third of the added flops had one, so each group of 16 added flops now
takes it through a buffer of its own on the nearest enable net, four such
buffers to a net. The gate copies take up to 16 registers, since groups of
6 needed more leaf buffers than release 1.3 has leaves to copy.

The leaf buffers of the second layout hung each group of added registers
on a copy of a leaf of release 1.3, and with 12,949 added registers they
loaded release 1.3's nets until its own registers were up to 30 ps later
and the added ones ran from 247 to 518 ps at SS. The edit stage now moves
every added gate copy and plain register of ``clk_core`` and ``clk_fab``
onto one new net for each clock, driven by a buffer that taps the port's
net beside the port's own load, and the tree builder builds a subtree on
that net alone, with release 1.3's tree and the added gates held. One
delay buffer behind the root brings the added registers' median to 11 ps
before release 1.3's. A gate copy's registers are also split where they
span over 20 µm. The stage records release 1.3's tree after the edits and
stops if it has changed. On a bad copy (one cell resized, one moved, one
rewired) that comparison reported all three.

The gates of release 1.3 are placed again, as in the second layout, and
the utilization rose from 65.4% to 77.4%. On the global routes the repair
ended each of its five rounds near -71 ps, led by the compare into
``line_same`` and ``slot_sent_match``. A new stage, ``13_swap``, swaps
thresholds alone on the routed block with extracted parasitics, LVT and
then SLVT, and writes the swaps as a script that ``13_final`` applies to
the routed database, because extraction drops the router's patches. It
made 70 swaps and took setup from -41.2 to -19.5 ps. The compare into
``line_same`` is left: its head address reaches the 256 slots through nine
buffers, about 370 ps, and no swap shortens the wire.

.. table:: Stage figures of the third layout

   ==================================  ====================  ====================
   Figure                              Second layout         Third layout
   ==================================  ====================  ====================
   placed cells (flow)                 143,519               180,128
   standard-cell area (flow)           23,040.8 µm²          29,331.5 µm²
   utilization                         65.4%                 77.4%
   added registers                     4,434                 12,949
   start cells moved                   64,799                64,389
   setup at SS, flow's parasitics      +16.3 ps              -19.5 ps
   hold at FF, flow's parasitics       +8.0 ps               -6.1 ps
   worst clock-pin slew at SS          70.7 ps               66.2 ps
   router violations                   0                     0
   ==================================  ====================  ====================

The hold misses at FF end at added line registers behind the subtree (the
worst a scan hop into ``u_rd_buf.g_slot[206].line[19]``, -6.1 ps), whose
clock there comes 22 to 31 ps after that of their launch in release 1.3's
tree. ``make eco4-own-checks`` passes the clock-tree check (insertion
339.6 ps and skew 39.0 ps at SS, 262.3 and 28.6 ps at TT, 221.2 and 25.4
ps at FF for ``clk_core``; skew 13.5 ps for ``clk_fab``), hold area
(8.01%), SLVT share (11.73%), start utilization, scan shift (20 chains of
147 to 3,493 flops) and reset unknowns. The clock-slew check fails on 21
pins of ``clk_core`` over 60 ps at SS, the worst 65.9 ps at
``clkbuf_leaf_1__031462_/A``, and one of ``clk_fab`` at 60.1 ps. They lie
on release 1.3's own nets, which carry no added load but were routed again
in the fuller block. A trial that kept the wires of release 1.3's unchanged
clock nets gave 67.4 ps on the same net, so the new routes alone do not
explain it, and the cause is not found. Release 1.3's registers are 7 to
30 ps later than in release 1.3 (median 18 ps) on the extracted
parasitics, with derates off; about 3 ps of it is the subtree's tap on the
port's net.

4 Sign-off run
==============

``make -k signoff-eco4-run ECO4_BUILD=build/eco4n SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4`` ran the whole sign-off of ``signoff/sivash_dcb_eco4.toml``
on the third layout, from 06:53, with the timing models of commit 9a34e71.
The lines below are its verdicts as printed.

.. code-block:: text

   PASS  lock, rebuilt, size, placement, grid, structure, design, frozen,
         equiv, crossings, coverage, macros, lvs, rtl, parasitics, corners,
         bench, power, ir (2.44% VDD, 1.59% VSS), gatesim, routing, drc
   FAIL  electrical   11 of 13 items passed, 1415 s
         fail slew/func/SS: 8 pins over; worst u_rd_buf.g_slot[5].line[31]$_DFF_P_/SE 0.3439 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed, 1420 s
         fail setup/func/SS: -0.022308 ns, u_fab_xing.read_head_addr[11]$_DFF_P_/QN to u_rd_buf.line_same$_DFFE_PP_/D; 9 of 89532 endpoints miss
         fail hold/func/FF: -0.007089 ns, u_rd_buf.winner_slot[1]$_DFFE_PP_/QN to u_rd_buf.g_slot[206].line[19]$_DFF_P_/SI; 3 of 89523 endpoints miss
   PASS  mutants      2 of 2 items passed, 4827 s

The mutant run caught 28 of 30 (one hung) and 20 of 20, and the two
survivors are those that the specification, section 13.5, lists as
unreachable. Coverage passed; its one uncovered branch in the new logic is
a held read that arrives in the cycle in which an older held read of its
line is sent (``leave_same``). The frozen check passed with release 1.3's
ports, pins, pin order, outline and clock tree kept. The slack, electrical
and clock-slew misses stand in ``signoff/pending`` with their figures.
The run ended at 08:17 in SIGNOFF FAIL: 28 passed, slack and electrical
failed, and antenna, levels, faults and record were not applicable (the
record check wrote 22 figures to ``runs/signoff.csv``). Figures from its
report: 94.0 mW on the workload at SS (86.1 mW for the second layout), 100%
of lines and 99.6% of branches covered, 119,800 synthesized cells, 29,332
µm² of cells, and the frozen check's 79,271 cells added, 9,478 removed,
10,017 resized and 64,389 moved against release 1.3, with 0 changes to its
ports, pins, pin order, outline and clock tree. The shift mode's timing
audit at SS alone took about an hour.

5 Repair after routing
======================

A stage ``14_repair`` (commit cbd7f7f) now follows ``13_swap``. It opens
the routed database, applies the swaps and times the block on the
parasitics that ``13_swap`` extracted. A threshold swap keeps every
footprint and wire, so those parasitics still price the swapped cells.
``15_route`` then routes the nets that lost their wires (400, with 0
router violations), and ``16_final`` extracts the block. The three stages
take about 8 minutes together, against some 40 for the edit stage, and a
second build of them gave a byte-equal DEF.

The stage does four things, in this order:

- it moves 21 of the 46 head-address registers of the crossing to other
  added clock leaves within 16 µm. Each register is timed with its clock
  pin on every candidate leaf, and keeps the leaf that leaves the most of
  its onward setup slack and of its input slack less 10 ps. A leaf takes no
  register where another of its registers would drop under 12 ps or a pin
  would pass 57 ps of slew;
- it mends slew with the scan enable free (64 nets, 65 buffers, 11 cells
  resized), which clears the scan-enable pins;
- it swaps every R or L cell on a setup path under 8 ps at SS to SL, in
  four rounds (497 swaps, 79 of them on used spares);
- it repairs hold to 6 ps at FF (131 buffers), then legalizes the new and
  resized cells with the start cells locked.

Trials that did not land, each a full run of the three stages:

.. table:: Trials of the repair after routing

   ====================================================  ==================  ===============
   Rule                                                  Setup SS, hold FF   Clock-pin slew
                                                         (final stage)       (SS)
   ====================================================  ==================  ===============
   slew and hold repair only                             -20.1 ps, +6.1 ps   66.2 ps
   same, with the repair's own sizing at the price of    -20.1 ps, +6.1 ps   66.2 ps
   30% or 100% of area for 1% of the period (no cell
   sized)
   same, the slowest buffer or inverter of each late     -31.5 ps, +5.9 ps   66.2 ps
   path sized a step up, in rounds (67 cells)
   slew and hold repair, every head register to the      -36.8 ps, +4.5 ps   68.3 ps
   earliest added leaf within 40 µm by the leaves'
   arrivals
   same, each head register timed on each leaf within    -16.9 ps, +4.2 ps   66.8 ps
   16 µm, no guard for the leaf's other registers or
   its slew
   same, with both guards                                -14.1 ps, +5.0 ps   66.2 ps
   same, with SL swaps under 14 ps                       -15.7 ps, +5.0 ps   66.1 ps
   same, and ``line_same`` moved to the added leaf       -15.7 ps, +5.0 ps   66.1 ps
   within 30 µm that left it the most setup slack
   landed: guarded head moves, slew repair, SL swaps     -13.6 ps, +4.9 ps   66.6 ps
   under 8 ps, hold repair
   landed, then buffers and inverters over 40 ps on the  -15.6 ps, +4.9 ps   66.2 ps
   paths into ``line_same`` sized two steps up, in
   rounds (417 cells; ``line_same`` went from -15.5 to
   +3.0 ps in the stage's own timing)
   ====================================================  ==================  ===============

Sizing did not close the compares into ``line_same``. The last trial
above met them in the stage's own timing, and lost the gain once the 417
larger cells were legalized (1,448 µm of displacement in all) and their
nets routed again. In a timing session
of its own on the same parasitics (a probe script that is not kept in the
tree), the 3,710 buffers and inverters behind the
head registers were sized one, two and three steps up at once; the worst
slack went from -19.5 to -34.5, -16.9 and -13.5 ps. The 46 registers
launch near-equal paths through eight levels of buffers and a 46-bit
compare with an OR over the 256 slots, so each size step on one path
leaves the next path near the same slack.

The clock-slew miss now has a cause. The worst net, ``clknet_0__031462_``
(release 1.3's level-0 net behind the CAM entry 50 clock gate), keeps its
32 µm of wire, but its wire capacitance on the flow's extraction rose from
21.5 fF in release 1.3 to 26.2 fF, beside the re-placed gates and the added
nets routed next to it. That puts 66.1 ps at its leaf buffers' inputs,
against 56.4 ps in release 1.3.

.. table:: Stage figures after the repair

   ==================================  ====================  ====================
   Figure                              Third layout          After the repair
   ==================================  ====================  ====================
   placed cells (flow)                 180,128               180,324
   standard-cell area (flow)           29,331.5 µm²          29,344.5 µm²
   setup at SS, flow's parasitics      -19.5 ps              -13.6 ps
   hold at FF, flow's parasitics       -6.1 ps               +4.9 ps
   pins over a Liberty or clock limit  37                    22, all clock pins
   worst clock-pin slew at SS          66.2 ps               66.6 ps
   ==================================  ====================  ====================

``make eco4-own-checks`` on the repaired layout passes seven of eight:
clock tree (``clk_core`` insertion 339.7 ps, skew 53.9 ps at SS, since the
moved head registers are clocked from 285.8 ps), hold area (8.03%), SLVT
share (12.00%), start utilization, scan shift (20 chains of 147 to 3,493
flops), reset unknowns and spare coverage, which now takes a used spare of
another threshold as its figures' master (commit 6270049, 79 such spares).
The clock-slew check fails on 21 pins of ``clk_core`` over 60 ps at SS, the
worst 66.5 ps, and one of ``clk_fab`` at 60.2 ps.

6 Sign-off run of the repaired layout
=====================================

``make -k signoff-eco4-run ECO4_BUILD=build/eco4n
ECO4_SIGNOFF_OUT=build/signoff-eco4n SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=3`` ran the whole sign-off on the repaired layout of commit
cbd7f7f, with the timing models of f53b47e and the pending rows of
0b627f4, from 10:45 to 13:55. The lines below are its verdicts as
printed.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, grid, placement, frozen,
         crossings, lvs, coverage, rtl, equiv, power, electrical,
         parasitics, corners, macros, ir, bench, routing, drc, mutants
   OPEN  slack        35 of 36 items passed, 2163 s
         fail setup/func/SS: -0.014087 ns (at least 0), u_fab_xing.read_head_addr[23]$_DFF_P_/QN
              to u_rd_buf.line_same$_DFFE_PP_/D; 3 of 89532 endpoints miss, by 0.01524 ns in all
   FAIL  gatesim      12 of 24 items passed, 4455 s
         fail final/test=latency,seed=2: fails from seed3: BENCH FAIL cycle 3: B with ID 231
              and no write burst waiting for one (the same in all twelve runs)

Hold is met at every corner (the worst +3.1 ps at FF), and no pin is over
a Liberty or SDC limit, so the scan-enable row left ``signoff/pending``.
The two other setup misses are added clock-gate enables of slot 67, at
-0.8 and -0.3 ps. The mutant run caught 28 of 30 (one hung) and 20 of 20,
and its two survivors are those that the specification, section 13.5,
lists as unreachable. The run ended in SIGNOFF FAIL: 28 passed, gatesim
failed, slack open, and antenna, levels, faults and record not applicable
(the record check wrote 22 figures to ``runs/signoff.csv``). Figures from
its report: 94.0 mW on the workload at SS, drop 2.44% on VDD and 1.59% on
VSS, 100% of lines and 99.6% of branches covered, 180,324 placed cells, and
the frozen check's 79,467 cells added, 9,478 removed, 10,255 resized and
64,389 moved against release 1.3, with 0 changes to its ports, pins, pin
order, outline and clock tree. The timing audits took until 11,384 s.

The gate-level runs of the routed netlist failed from one of their four
power-up states (seed3): in the third fabric cycle of the power-up reset
the outputs still held power-up values, and the scoreboard took a B and an
R handshake there as responses with no burst waiting. The block asserts
its reset inside within three cycles of the pin (interface specification,
section 1). The synthesized netlist and the earlier layouts drew other
values from the same seed. Commit 968aa8d makes the scoreboard take AXI
handshakes only once the outputs have first been held low in reset.
``signoff run signoff/sivash_dcb_eco4.toml --only gatesim -j 4 --out
build/signoff-eco4n-gs`` then passed 24 of 24 on the same layout (721 s),
and ``make eco4-sim`` passed its twelve runs. The whole run was not made
again with the new bench.

7 Release run
=============

``make -k -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=3`` started at
10:28 in a clean clone of 0b627f4 beside the checkout, with an empty build
folder. It built release 1.0 and ECO 1 to ECO 4 in about 70 minutes, and
its sign-off of release 1.4 passed lock, rebuilt (the layout's timing
models equal those of f53b47e), size, structure, design, placement, grid,
frozen and crossings. At about 11:25 the kernel's out-of-memory handler
ended its sign-off process (17.3 GB resident), while the record run above
(13 GB) and a trial of the repair stage shared the machine's 47 GB. It
gave no verdict. It would have failed gatesim as the record run did.

8 Not done or not checked
=========================

- Release 1.4 has no release run. The one of 0b627f4 was ended by the
  out-of-memory handler (section 7), and one with the bench of 968aa8d
  takes over three hours, more than was left.
- Setup at SS is missed by 14.1 ps into ``line_same`` and by under 1 ps on
  two added clock-gate enables. Copies of the head line address beside
  groups of slots, a shallower buffer tree for it in the edit stage, or a
  compare over fewer levels would shorten the path; none was tried.
- Clock-pin slew: 21 pins of ``clk_core`` over 60 ps at SS (66.5 ps) and
  one of ``clk_fab`` (60.2 ps), from coupling beside release 1.3's clock
  nets. Routing them with more space was not tried in this layout (in
  ECO 2 it made the worst net's slew worse).
- ``make eco4-layout-check`` was not run on the repaired layout. Sign-off's
  equiv passed.
- The whole sign-off run with the bench of 968aa8d was not made. Only its
  gate-level runs were.
- The second layout of release 1.4, with its leaf buffers and 16-bit
  compare, is built by the scripts and patches at commit c3c3b03, and the
  third layout before the repair stage by those at commit 5bcde04.
