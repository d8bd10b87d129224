=====================================
First full pass to GDS, 2026-12-24
=====================================

The first pass took the placed bridge through clock trees, timing repair
at SS and FF, hold repair, global and detailed routing and the GDS merge,
with the flow of commit e8b4711. The RTL was the working tree of 23:17 on
2026-12-23. It predates three RTL changes that the bench called for (the
H2D data credit turnaround, the link interface's data reset and walk
staleness from allocation), so this layout is older than the frozen RTL,
and its outline is the one of that netlist (S = 259.20 um, not the frozen
264.60 um).

1 Figures
=========

The figures below are the layout's own timing at the end of the flow, with
parasitics estimated from the routed wires. The whole sign-off run on this
layout (``make signoff``) was started at 02:17 and had not finished when
this record was written; its verdict goes into ``signoff/pending`` and
this record once it ends.

.. table:: Stage figures of the first full pass

   ==================================  ==============  ==============
   Figure                              After the tree  Final
   ==================================  ==============  ==============
   cells                               100,022         102,854
   standard-cell area (um2)            17,110.2        17,296.1
   utilization of the L                56.4%           56.8%
   clk_core setup WNS at SS (ps)       +12.6           +28.2
   clk_fab setup WNS at SS (ps)        +268.0          +278.3
   clk_core hold WNS at FF (ps)        +6.1            +6.5
   clk_core insertion / skew, SS (ps)  275.6 / 14.4    261.8 / 29.3
   clk_fab insertion / skew, SS (ps)   268.3 / 12.7    256.6 / 22.9
   hold cells, share of cell area      4.42%           none
   SLVT share of cells                 5.0%            3.7%
   router DRC violations               none            2,570
   antenna violations                  none            0
   ==================================  ==============  ==============

2 Failing items by class
========================

Router DRC. All 2,570 violations are at the link pins on the notch's two
inner edges: 1,285 shorts and 1,285 end-of-line spacing faults, one pair
for each pin, between the pin shape and the routing blockage that keeps
wires out of the notch. Two lines of the report show the form:

.. code-block:: text

   violation type: Short
       srcs: net:h2d_req_addr[0] obstruction:
       bbox = (129.6000, 131.5280) - (129.6000, 131.6320) on Layer M4

Diagnosis: the pins are drawn on the notch edge itself, so each touches the
blockage that starts there. Closure will pull the blockage back from the
edge by the pin depth plus the end-of-line spacing, or draw the pins one
spacing inside the L, and check that no wire then enters the notch.

Layout older than the RTL. The sign-off rtl check compares the final
netlist with the current RTL and will fail on this layout. Closure reruns
every stage on the frozen RTL at S = 264.60 um.

3 Not checked in this pass
==========================

The project's own checks of the final layout (scan shift, reset unknowns,
hold-buffer area, SLVT share, clock tree per corner, start utilization,
clock slew) were run on the placed netlist of the frozen RTL, not on this
routed layout. Static IR drop, DRC and LVS by the kit's decks, gate-level
simulation and the timing at extracted parasitics are sign-off's, and wait
for the run above.
