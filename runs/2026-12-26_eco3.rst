===================================
ECO 3, spare cells, 2026-12-26
===================================

This record covers release 1.3, the 1200 MHz grade with spare cells in its
base layers, built as ECO 3 on the routed database of release 1.2: the
spare design, the placement and tie routing with their trials, the frozen
figures, the timing models, timing, clock-pin slew, power and drop before
and after, the own checks and the whole sign-off run with ``--record``.

1 Start database
================

The checkout of commit 888949f reused the build folder of the earlier
session. Its DEFs and routed netlists of release 1.0, ECO 1 and ECO 2,
ECO 1's synthesized netlist and the grade's parasitics are byte-equal to
those of the release run of 1.2 (the run record "Release run of 1.2,
2026-12-25"). The time stamps of the build folder were set after those of
the checkout, in their old order, so that make took the stages as built.
A change under ``tests/`` made ECO 1's patched copy stale once; the copy
was made again with the same content and its stamps set back, and the
change moved to ``eco/eco3/``, since ECO 1's copy holds ``tests/``. ECO 3
starts from ECO 2's ``10_final.odb`` and ``final.spef``.

2 Spare design
==============

``eco/eco3/spare_mix.py`` counted the control logic on ECO 1's
synthesized netlist: 8,912 registers and 31,512 gates in their fan-in,
24.6% inverters, 14.2% AND and NAND, 11.3% OR and NOR, 31.8% AND-OR, 17.5%
OR-AND, 0.4% exclusive OR and 0.3% buffers. ``eco/eco3/spare_budget.py``
gave the output leg of each candidate at SS. A full cluster holds two
``INVx2_L``, one ``BUFx2_R``, one ``NAND2x2_L``, one ``NOR2x2_L``, two
``AO21x2_R``, one ``OA21x2_R``, one ``XOR2x2_L``, one ``SDFHx4_R`` and one
``TIELOx1_R``. The specification, section 17, derives the mix, the sizes
and thresholds, the 20 µm radius, the grid and the slack that a metal fix
needs.

The first mix took ``SDFHx2_L`` and RVT for the NAND, NOR and inverter.
The budget script, run on the tables at the cells' own input loads rather
than at a fixed slope, put their legs at 20 µm over 15 ps (15.0 to 18.4
ps), so they became LVT and the flop ``SDFHx4_R`` (13.0 ps) before the
first layout.

3 Placement and tie routing
===========================

``make eco3-layout`` runs three stages and a splice:

1. ``11_spares`` places the clusters on fill and decap sites, with the
   keep-outs and pin-access rules of the specification, section 17.3.
2. ``12_ties`` reads the spare-cell DEF, holds every net of release 1.2
   as special wiring, and routes the tie nets on M2 and M3.
3. ``splice_nets.py`` puts the tie nets' routed entries into the
   spare-cell DEF.
4. ``13_final`` reads the spliced DEF and writes the database, DEF,
   netlist and parasitics, and stops above 60 ps of clock-pin slew.

The trials below set the rules.

.. table:: Trials of the placement and tie routing

   ===  ==============================================  ==============================================
   No.  Seen                                            Change
   ===  ==============================================  ==============================================
   1    A grid point in a macro moved to the 1 µm       A cluster that does not fit goes without its
        strip west of the read buffer's bank 0, where   flop, and then with its spot sought within
        no cluster fits; two port buffers there lay     3 µm; a grid point without room is dropped
        30 µm from any cluster.                         and the coverage test decides.
   2    The last column of a 17 µm lattice left cells   Each side is cut into 16 squares of 16.40 µm.
        at the east edge 24.5 µm away.
   3    The router found no access point for 27 pins    A pin needs two free V1 landings on M2, with
        (D and SI of 13 spare flops): release 1.2's     no M2 shape within 108 nm along the track or
        M2 wires over them.                             36 nm across it, and the flop's own M2 and V1
                                                        shapes keep 36 nm from release 1.2's M2.
   4    A spare flop's M2 shapes shorted release        As above.
        1.2's M2 wires (nine router violations).
   5    A tie wire ran within 1 µm of a hot clock net.  Routing blockages of 1 µm round the nets
                                                        kept clear; the router's violations are
                                                        counted only where they name a spare.
   6    The timing models rebuilt from the layout       Port nets kept 1 µm clear too (section 6).
        differed from the grade's (section 6).
   ===  ==============================================  ==============================================

The stage reports of the final layout:

.. code-block:: text

   grid_points                    328
   points_dropped                 84
   points_crowded                 3
   clusters                       241
   spare_cells                    2572
   spare_area_um2                 312.16
   decap_lost_um2                 341.73
   hot_clock_nets                 clknet_0__031462_ 57.0,clknet_0__031490_ 53.2
   nets_kept_clear                2683
   worst_distance_um              18.19
   nets_held                      110135
   tie_nets                       241
   tie_wire_um                    1556.9
   router_violations              0
   unrouted_nets                  0
   near_nets_clear                0

The hot clock nets are those over 53 ps on the flow's parasitics, which
read up to 2.5 ps under the clock-slew check's (53.2 against 55.7 ps on
``clknet_0__031490_``), so both nets over 55 ps in that check are kept
clear. ``spare_area_pct`` in the stage report counts the spares in the
standard-cell area; against release 1.2's 18,503.2 µm² the spares are
1.69%.

The picture shows the layout with each cluster marked: a filled square
where the cluster holds a flop, a ring where it does not (``make
eco3-picture``).

.. image:: eco3/layout.png
   :width: 600

4 Wires and frozen figures
==========================

``make eco3-layout-check`` compared the final DEF with release 1.2's,
entry by entry:

.. code-block:: text

   NETS: 110319 in the start, 0 changed or missing, 241 added (0 outside spare_*)
   SPECIALNETS: 2 in the start, 0 changed or missing, 0 added (0 outside spare_*)

Sign-off's frozen check (section 9) compared the final DEF with release
1.2's and passed all 21 items. It kept ports, logic, placement, pins, pin
order, outline and clock tree, and the wires and vias of M1 to M7, with
the ``spare_*`` objects excepted:

.. code-block:: text

   cells_added    2572
   cells_removed  0
   cells_resized  0
   cells_moved    0
   nets_rerouted  241

The added cells are the 2,572 spare and tie cells, and the rerouted nets the
241 tie nets, which the except covers ("logic: frozen.except allows 162
changes", the spare flops; "layer/M2: frozen.except allows 241 changes",
the tie nets). No cell of release 1.2 moved or was removed; fill and decap
that the spares replaced are not start cells with signal pins.

5 Timing and clock-pin slew
===========================

Spares draw no current on any existing net, and their only effect on
timing is the coupling of the tie wires. Sign-off's slack check, on its
own parasitics at the grade's periods, gave the same worst paths before
(the release run of 1.2) and after (the run of section 9):

.. table:: Worst paths before and after

   ============  ============  ===============================================  ============================
   Check         Release 1.2   Release 1.3                                      Path
   ============  ============  ===============================================  ============================
   setup, func,  +17.4 ps      +17.4 ps; arrival 1045.7 ps and required         ``u_tracker.u_cam.g_entry[43]``
   SS                          1063.1 ps in both                                ``.stored_fields[8]`` to
                                                                                ``u_tracker.row_busy[51]``
   hold, FF      +3.5 ps       +3.5 ps                                          ``u_rd_buf.g_slot[232]``
                                                                                ``.next[5]`` to
                                                                                ``u_rd_buf.g_landing[0]``
                                                                                ``.data[179]``
   ============  ============  ===============================================  ============================

On the flow's parasitics the final stage reported setup +6.7 ps at SS
(release 1.2: +6.8 ps), hold +3.9 ps at FF and a worst clock-pin slew of
57.0 ps on ``clknet_0__031462_``, as in release 1.2, so the stop condition
held. ``make eco2-report-clock-slew`` and ``make eco3-report-clock-slew``
gave the same rows, the first being:

.. code-block:: text

   slew(ps)  pin                                  cell                     net                          wire(fF)
   57.9      clkbuf_leaf_4__031462_/A             BUFx6f_ASAP7_75t_SL      clknet_0__031462_            21.58
   57.3      clkbuf_leaf_1__031462_/A             BUFx6f_ASAP7_75t_SL      clknet_0__031462_            21.58
   56.7      clkbuf_leaf_0__031462_/A             BUFx6f_ASAP7_75t_SL      clknet_0__031462_            21.58
   56.6      clkbuf_leaf_3__031462_/A             BUFx6f_ASAP7_75t_SL      clknet_0__031462_            21.58
   56.2      clkbuf_leaf_2__031462_/A             BUFx6f_ASAP7_75t_SL      clknet_0__031462_            21.58
   55.7      clkbuf_leaf_5__031490_/A             BUFx6f_ASAP7_75t_SL      clknet_0__031490_            24.44

The two nets kept clear have the same wire capacitance, 21.58 and 24.44
fF, as in release 1.2.

6 Timing models
===============

The views of the first layout (238 clusters, hot clock nets kept clear)
differed from the grade's committed models, and sign-off's rebuilt check
failed on all three: "1 entries differ ... (its groups)". The cause was
found by comparing the models table by table. The model writer keeps only
the load points that a table needs, and its first load point of an output
is the port's own wire. A tie wire beside ``d2h_rsp_valid`` raised that
net from 0.1190 to 0.1266 fF, which changed 159 tables' shape at SS.

The second layout keeps every port net 1 µm clear, as the hot clock nets.
Its models still differ: 3 tables of another shape (``axi_rdata[139]``,
``axi_rdata[330]``, ``d2h_data_payload[91]``, each one load point fewer
where a delay moved by about 0.2 ps) and 290 values at SS beyond sign-off's
1% or 0.5 ps, at most 1.35 ps on the constraints of ``axi_wdata[1]``. The
largest change of a delay is 2.8 ps (0.5%) on ``axi_rdata[7]``. Against
release 1.2's parasitics, 5,904 nets gained up to 0.22 fF, 438 of them
clock nets, whose arrivals move the model's arcs.

The third layout kept the clock tree and every net between the ports and
the first registers (13,911 nets) 0.5 µm clear as well. Only 85 of 328
grid points found a site, and a cell lay 87.5 µm from the nearest
cluster, so it failed the coverage rule and was not taken further.

.. table:: Timing models against the grade's, SS

   ======  ========  ====================  ====================  ========================
   Layout  Clusters  Tables of another     Values beyond 1% or   Worst distance to a
                     shape                 0.5 ps                cluster
   ======  ========  ====================  ====================  ========================
   1       238       159                   243                   17.88 µm
   2       241       3                     290                   18.19 µm
   3       85        not built             not built             87.5 µm
   ======  ========  ====================  ====================  ========================

Layout 2 is release 1.3. The rebuilt check stays open in
``signoff/pending`` with these figures, and release 1.3 is not signed
off. The comparison script was a throwaway; the figures above were read
with it and by hand from the built and committed models.

7 Power and drop
================

Sign-off's power check ran the grade's workload at the grade's periods
on each layout, and its ir check took the drop at that power. Release
1.2's figures are those of its release run.

.. table:: Power and drop at SS, before and after

   ==================================  ==========================  ==========================
   Figure                              Release 1.2                 Release 1.3
   ==================================  ==========================  ==========================
   power on the workload at SS         79.05 mW                    79.07 mW
   internal, switching                 49.35, 13.29 mW             49.35, 13.29 mW
   leakage                             2410.5 µW                   2426.9 µW
   clock, sequential, combinational    10.51, 13.91, 8.10 mW       10.51, 13.91, 8.11 mW
   SRAMs                               46.54 mW                    46.54 mW
   static drop, VDD and VSS            2.44%, 1.59%                2.44%, 1.59%
   placed cells                        107,763                     110,335
   standard-cell area                  18,503.2 µm²                18,815.3 µm²
   ==================================  ==========================  ==========================

The spares add 16.4 µW of leakage at SS, tied low and never switching.
Of the 18.4 µW added in all, the other 2.0 µW come from the coupling of
the tie wires on the switching nets.

8 Own checks
============

``make eco3-own-checks`` ran the seven own checks of release 1.0 and the
new spare-coverage check on the final layout, with the grade's functional
constraints and ``doc/spare_cells.toml``. All eight passed:

.. code-block:: text

   VERDICT PASS scan shift: 20 chains of 152 to 1640 flops shift 4921 cycles without a wrong bit, 162 spare flops tied low
   VERDICT PASS reset unknowns: every control output of the RTL and netlist is known for 300 pclk cycles after the minimum resets
   VERDICT PASS hold area: 12065 hold cells, 820.4 um2 of 18815.3 um2 (4.36%), within 10%
   VERDICT PASS slvt share: 6779 of 110335 cells (6.14%), within 28%
   VERDICT PASS clock tree: insertion within 350 ps, skew within 80 ps and crossing offset within 20 ps
   VERDICT PASS start utilization: 52.93% (16472.0 um2 of cells and 11323.6 um2 of macros over 52509.9 um2), within 53% +- 0.5
   VERDICT PASS clock slew: every clock tree pin within its limit in both modes at all corners
   VERDICT PASS spare coverage: 241 clusters of 2572 spares reach 107763 cells within 20 um, the farthest output11619 at 18.19 um from cluster 171

The hold-cell share counts the spares in the cell area (4.43% in release
1.2), and so does the SLVT share (6.29% in release 1.2). ``clk_core``
insertion at SS is 325.7 ps with 30.3 ps of skew (release 1.2: 325.6 and
30.3 ps).

``make eco3-own-checks-cases`` gave each check a bad input. Each failed
with its clause's message:

.. code-block:: text

   own_spare_gap: beyond the radius: 146 standard cells lie farther than 20 um from every cluster centre
   own_spare_input_live: not tied low: 1 spare inputs or tie nets
   own_spare_output_net: output connected: 1 spare outputs are on nets
   own_spare_count: count differs: 2 spare counts against the figures
   own_spare_flop_input: spare flop input not tied low: 1 pins of 162 spare flops
   own_spare_chain_cut: error: chain 19 stops after u_apb_regs.apb_prdata[7]$_SDFF_PP0_, after 8 flops

The gap case moves the cluster whose removal leaves the widest gap onto
another cluster's place, so the counts stay and only the distance clause
fails. The count case swaps one spare's master for another function's with
the same pins.

9 Sign-off run
==============

``make signoff-spare-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran the
whole sign-off of ``signoff/sivash_dcb_spare.toml`` at commit 59d875f
(the scripts and configuration of fea669b), from 02:09 to 04:57, with the
own checks, their bad inputs, both slew reports and a local CI run beside
it. The views were built first, about 12 minutes. Memory in use peaked
at 26.1 GB of 47 GB. The verdict:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 6 s
   OPEN  rebuilt      1 of 4 items passed, 12 s
   PASS  frozen       21 of 21 items passed, 721 s
   PASS  equiv        6 of 6 items passed, 637 s
   PASS  lvs          7 of 7 items passed, 980 s
   PASS  slack        36 of 36 items passed, 2910 s
   PASS  ir           2 of 2 items passed, 3630 s
   PASS  routing      5 of 5 items passed, 4932 s
   PASS  drc          3 of 3 items passed, 7860 s
   PASS  mutants      2 of 2 items passed, 8278 s
   SIGNOFF OPEN sivash_dcb_spare (not signed off): 29 passed; open: rebuilt; not applicable: antenna, levels, faults, record

Every check passed but rebuilt, which ``signoff/pending`` lists (section
6). The LEF built from release 1.3 equals release 1.0's. The equivalence
and rtl checks prove the netlist with its 162 spare flops equal to ECO 1's
patched RTL, the structure check found nothing to list for the spares, and
the gate-level bench passed 24 of 24. The bench's figures equal those of
release 1.2: 1000 write and read lines per 1000 fabric cycles, 1000.0 with
a GO held, 999.8 for the late combined response, coverage 100% and 99.8%,
and mutants 28 of 30 and 19 of 20. The run wrote the 20 rows of
``sivash_dcb_spare`` in ``runs/signoff.csv``.

A local ``.ci/run`` on a clean clone of 59d875f with an empty HOME passed
11 steps in 964 s, with the sign-off run beside it; its new step, the
lock and design checks of ``signoff/sivash_dcb_spare.toml``, took 11 s.
The clone lay where no specification lock is found, so its lock check was
not applicable there.

10 Not done or not checked
==========================

- The release run of 1.3 has not been made.
- The models' comparison in section 6 used a script that is not part of
  the project; sign-off's rebuilt check is the verdict.
- The spare area, 1.69%, is above the aim of about 1% and within the cap
  of 2%.
- Three centred grid points in the middle of the tracker found no site,
  so cells there lie up to 18.1 µm from a cluster, not 11.2 µm.
