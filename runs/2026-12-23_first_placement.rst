=====================================
First full-size placement, 2026-12-23
=====================================

The first placement of the whole bridge with the flow as committed (commit
3efeb45) ran from synthesis through detailed placement in about two
minutes. The RTL was the working tree of that hour, which went into later
commits. It fixed the outline for the current RTL and showed where the
timing is tightest before the clock tree is built. The same run repeated
from a clean build folder gave the same figures to the last digit.

1 Outline
=========

Synthesis gave 78,988 standard cells (27,249 registers) and 13,288 µm² of
cell area. Counting every flop as its scan twin raises this to 15,274 µm²,
and with 11,324 µm² of macros the floorplan stage sized the L for 53%:

.. code-block:: text

   Outline: cells 15274.3 um2, macros 11323.6 um2, S 259.20 um

S is rounded to whole steps of 1.08 µm, so the utilization at the start of
placement is 52.8% rather than 53%. The plan expected about 9,500 µm² of
cells and S of about 229 µm. The cell count is 58% above the plan's 50,000,
and S grew by 30 µm with it.

The figures of the plan and of this run are compared below.

.. table:: Plan against the first placement

   =================================  ==========  ================
   Figure                             Plan        First placement
   =================================  ==========  ================
   Standard cells after synthesis     50,000      78,988
   Cell area at placement (µm²)       9,500       15,274
   Macro area (µm²)                   11,324      11,324
   S (µm)                             229         259.2
   L area (µm²)                       39,330      50,389
   Utilization at placement           53%         52.8%
   Cells after detailed placement     none        87,459
   Utilization after repair           none        54.3%
   =================================  ==========  ================

2 Macros and scan
=================

The macros were placed as the floorplan script puts them, in facing pairs
(MY and R0), all inside the L with their 2 µm halos. The nine positions are
listed below.

.. table:: Macro positions

   ================================  ======  ========  ========
   Instance                          Orient  x (µm)    y (µm)
   ================================  ======  ========  ========
   ``u_wr_buf.u_bank[0].u_macro``    MY      142.398   22.680
   ``u_wr_buf.u_bank[1].u_macro``    R0      175.122   22.680
   ``u_wr_buf.u_bank[2].u_macro``    MY      195.858   22.680
   ``u_wr_buf.u_bank[3].u_macro``    R0      228.582   22.680
   ``u_rd_buf.u_bank[0].u_macro``    MY      4.104     168.210
   ``u_rd_buf.u_bank[1].u_macro``    R0      32.778    168.210
   ``u_rd_buf.u_bank[2].u_macro``    MY      53.514    168.210
   ``u_rd_buf.u_bank[3].u_macro``    R0      82.242    168.210
   ``u_tracker.u_payload.u_macro``   R0      109.890   118.530
   ================================  ======  ========  ========

All 27,249 flops were swapped for SDFH flops and stitched into 16 chains of
1,390 or 1,391 flops on ``clk_core``, 3 of 1,618 on ``clk_fab`` and 1 of 152
on ``pclk``.

Note that the last read-buffer bank (``u_rd_buf.u_bank[3]``, R0) has its
pins to the west, while the landing buffer lies to its east. Only 23% of
the cells on its own nets lie west of it and 49% lie east of it, so its
wires go around the macro. The other eight macros have most of their logic
on their pin side.

3 Timing
========

Setup slack at the slow corner is given below for each stage, with ideal
clocks. The floorplan and scan-swap figures have no placement behind them.

.. table:: Worst setup slack by stage (ps)

   ===============  ========  =======  ======
   Stage            clk_core  clk_fab  pclk
   ===============  ========  =======  ======
   2_floorplan      -455.5    131.1    4125.9
   5_global_place   16.1      405.0    4138.3
   6_scan_stitch    2.8       295.1    4137.7
   7_detail_place   64.2      396.1    4121.6
   ===============  ========  =======  ======

Port buffering added 1,407 input and 1,262 output buffers, and repair
resized 18,865 cells and left no failing endpoint. The worst paths after
detailed placement all lie in ``clk_core`` and mostly inside the tracker:

.. code-block:: text

   clock        slack  ends logic  start -> end
   clk_core      64.2    46    10  u_tracker.staged_valid -> u_tracker.pull_be[*]
   clk_core      66.1     4    16  u_tracker.walk_order[*][*] -> u_tracker.walk_order_count[*]
   clk_core      83.1    17     8  u_tracker.staged_number[*] -> u_tracker.pull_be[*]
   clk_core      83.4     4    11  u_rd_buf.winner_slot[*] -> u_rd_buf.data_id[*]
   clk_core      84.8    48    14  u_tracker.u_cam.g_entry[*].stored_fields[*] -> u_tracker.retire_entry[*]

Paths into and out of the SRAMs rest on their typical-only Liberty, so
their slacks are estimates.

4 Not checked
=============

Hold, routing overflow and DRC were not measured, because the flow stops
before the clock tree and routing. Global placement ended at an overflow of
0.0985, and the trial route after detailed placement reported no crowded
region. The equivalence of the placed netlist with the RTL and the floorplan
check were added afterwards and are recorded in the table of runs.
