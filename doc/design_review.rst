=============
Design review
=============

The plan of the block was reviewed once before any design work, against the
requirements alone, by reviewers who had no part in it. Each finding was
shown with a worked case and the plan was changed as listed. Rows 1 to 11
are the findings of the Design review of the architecture plan, named by
their titles, and row 12 is the point that it considered and left
unchanged. Rows 13 to 16 were found later, when the plan was read again case
by case against the interface specification. Rows 17 to 19 are the findings
of the design review of the ECO 1 plan, and each is fixed in release 1.1.
Rows 20 to 24 are the findings of the design review of the plan for the
1200 MHz grade, S1 to S5, each fixed in the plan before ECO 2 was built.
Rows 25 to 30 are the findings of the design review of the spare-cell plan
of release 1.3, P1 to P6, each fixed in the plan before ECO 3 was built.
Each fix is part of the Sivash-DCB specification or of the Sivash-DCB
interface specification.

The findings, their fixes and the test or run that covers each are given
below.

.. table:: Findings

   ===  ========================  ======================================  ========  ======================================  ============================
   No.  Finding                   Failing case                            Severity  Fix, or reason for none                 Test or run
   ===  ========================  ======================================  ========  ======================================  ============================
   1    Tracker depth below       At a 64-cycle round trip an entry       high      ``TRACKER_DEPTH`` of 72, kept at the    ``+test=workload``
        Little's law              lives 65 to 67 fabric cycles, so 64               first synthesis. Entries above 63 keep  (``write_lines_per_kcycle``)
                                  entries carry only 955 to 985 writes              their payload in flops, and the walker
                                  per 1000 fabric cycles.                           holds at most 8.
   2    H2D landing buffer too    Over a 6-cycle credit loop two credits  high      Four-line landing buffer and six H2D    ``+test=landing_buffer``
        small for the credit      carry only 667 lines per 1000 fabric              data credits. The link layer's part of
        loop                      cycles, and four overflow a two-line              the loop, at most 10 core cycles, is
                                  buffer on a burst.                                an integration requirement.
   3    Gated control state       A CAM entry whose gate is closed        high      The clock-gate wrapper opens the gate   ``+test=reset_minimum`` on
        misses its synchronous    during reset keeps a random valid bit,            while its domain's reset is asserted.   the netlists from random
        reset                     so a read waits forever and a snoop                                                       start states
                                  hits.
   4    Core reset alone loses    Lines in flight at ``rst_core_n`` take  medium    ``rst_core_n`` also resets the link     ``+test=reset_alone``,
        link credits and CQIDs    their credits along, and a GO from                layer. A response naming a free entry   ``+test=errors``
                                  before the reset retires an entry that            is dropped and counted.
                                  reused its CQID.
   5    APB handshake parity      After an even number of control         medium    After either reset ends, the pclk side  ``+test=reset_alone``,
        after one domain's reset  writes, ``rst_core_n`` alone leaves               sends every control word again.         ``+test=reset_sweep``
                                  the core on defaults while APB reads
                                  back the programmed value.
   6    D2H request channel at    Full DMA takes every request slot, so   high      The walker gets at least one slot in    ``+test=page_walk``
        full rate leaves no room  a page flip starves or takes an                   eight core cycles and at most 8
        for a walk                unmeasured share.                                 entries. The flip time and the DMA
                                                                                    rate during a flip are stated.
   7    Payload SRAM port         Allocation, pull lookup and retire      high      The macro holds only retire fields,     ``+test=latency``
        over-subscribed           made three accesses in two core                   written on one phase and read on the    (``pull_to_data_cycles``),
                                  cycles, and a pull that met an                    other. Slot, byte-enable row and state  ``+test=workload``
                                  allocation missed its 6-cycle budget.             are flops.
   8    Same-line waits stall     A read behind a write to its line held  high      Four-entry blocked-read queue, R in     ``+test=same_line``
        other traffic or reorder  other IDs for about 60 fabric cycles,             order for each ID, and each write
        writes                    and three writes to one line could                chained behind the youngest write to
                                  issue together.                                   its line.
   9    Write rate counted where  Counting AXI acceptance over 2,000      medium    ``write_lines_per_kcycle`` counts D2H   ``+test=workload``,
        the buffer hides a        fabric cycles lets the write buffer               data lines over at least 4,000 fabric   ``+test=long_round_trip``
        shortfall                 hide a link side 10% short.                       cycles from steady occupancy.
   10   Hold-buffer area near     Plain hold buffers for crossings,       medium    Budget of 7% with the kit's delay       hold-buffer area script on
        its limit                 macro inputs and scan came to about               cells, and the fabric clock held        the final netlist, recorded
                                  11.5% of the standard-cell area.                  within 20 ps of the core clock at the   in ``runs/``
                                                                                    crossings, at the fast corner too.
   11   Reset on every register   A reset on some 14,600 data flops adds  medium    Only control state is reset.            four-state simulation,
        costs area and timing     a gate to each D path, about 1,270                                                        ``+test=reset_minimum`` from
                                  µm², and a net of 19,000 loads.                                                           random start states
   12   IR-drop limit shared      None shown.                             none      The block is flat and is signed off     sign-off IR-drop check
        between levels                                                              alone at 3% from the parent grid's via
        (considered without                                                         points, so the parent's share is the
        change)                                                                     chip's budget.
   13   Host takes back page      Line 0's walker entry is freed at its   high      Until done, snoops and DMA writes are   ``+test=page_walk``
        lines before the walk is  GO, a later snoop or DMA ItoMWr to                compared with the page. A hit clears
        done                      line 0 goes unnoticed, and DONE is                the owned bit and the line is
                                  reported while the host holds it.                 requested again. Done needs all 64
                                                                                    bits set.
   14   Tracker entry reused      With the tracker full and a write       high      An entry is freed in the cycle of its   ``+test=same_line``
        before its payload is     waiting, pulls on consecutive core                retire read, a slot once its data is
        read                      cycles free an entry before its retire            read for sending, and a byte-enable
                                  read, and B carries the new write's               row when its bytes are loaded into the
                                  ID.                                               pull command.
   15   Link credits lost at the  The bridge and the link layer leave     high      Release difference of at most four      ``+test=reset_alone``
        core reset's release      ``rst_core_n`` in different cycles,               core cycles, a hold-off of eight on
                                  and credits from the first reach one              both sides, and credits accepted from
                                  still in reset.                                   the first cycle out of reset.
   16   Walker starved of         With writes always waiting and a host   high      No entry is given to a DMA write while  ``+test=long_round_trip``
        entries at a long round   round trip of 100 fabric cycles, a                DMA writes hold ``TRACKER_DEPTH`` - 8
        trip                      walk started mid-stream could find                or more. The directed flip at R = 100
                                  every entry held by DMA writes.                   took 843 fabric cycles (derived 856),
                                                                                    with DMA writes at 613 lines per 1000
                                                                                    fabric cycles and at most 64 entries
                                                                                    from 14 core cycles into the walk.
   17   A held GO_WritePull       At one write line per fabric cycle the  high      A host whose GO waits behind its own    ``+test=workload``
        still loses a line        write buffer launches exactly one pull            snoop sends that entry's WritePull on   (``held_go_write_lines_per_
                                  per fabric cycle, so a combined                   time and the GO later; every other      kcycle`` 1000.0; the late
                                  response held two fabric cycles                   write may take GO_WritePull             GO_WritePull is listed as
                                  behind the host's snoop delays its                (integration notes, section 3.3).       ``late_combined_write_lines_
                                  pull and the window reads 999.8.                                                          per_kcycle``, 999.8)
   18   Cones taken by register   Each entry's stored UQID is clocked     medium    The ECO takes its change at every       ``+test=same_line`` (a
        name miss the UQID        through a gate enabled by the entry's             changed endpoint, registers, clock-     GO_WritePull behind a staged
        clock-gate enables        pull accept term, so a swap by                    gate enables and macro pins, from an    pull with a new UQID); the
                                  register name keeps the 1.0 enables               equivalence run between the 1.0 routed  sign-off equivalence checks
                                  and a GO_WritePull behind a staged                netlist and the resynthesized patched   of the ECO'd netlist
                                  pull leaves with the old UQID.                    netlist.
   19   A response for the entry  An entry is marked issued when loaded   medium    The accept terms of all three opcodes   ``+test=errors`` (GO,
        in the request head is    into the request head. With request               exclude the entry in the request head.  WritePull and GO_WritePull
        accepted                  credits at zero a GO, WritePull or                Release 1.0 lists the gap as a known    naming the head entry, and a
                                  GO_WritePull naming it is accepted,               weakness (specification, section        GO naming a walk entry in the
                                  the write retires, and a reallocated              13.5).                                  head, each counted once)
                                  entry's request can go out twice
                                  under one CQID.
   20   S1: the power workload    The bench takes its period from the     high      The grade's design description is       the grade's sign-off run:
        runs at 1.125 GHz         design description, 0.889 ns in ECO               generated from ECO 1's copy with        power and ir, with the
                                  1's copy, and sign-off's power check              0.8333 and 1.6666 ns                    workload's period in the
                                  requires the SDC's period within 1%:              (``eco/eco2/grade_design.py``), so the  record (``clk_core`` at
                                  889 against 833.3 ps is 6.7% off.                 workload runs at 1.2 GHz and the        0.833 ns against 0.8333;
                                                                                    bench's cycle figures stay.             79.1 mW, drop 2.44% and
                                                                                                                            1.59%, both pass)
   21   S2: 2.1 ps of clock-pin   About 1 fF more coupling on CAM entry   medium    ECO 2 holds the registers of clock      own clock-slew check and
        slew left, and the        50's gated clock, or faster flops                 nets over 55 ps at SS, and measures     sign-off's electrical check
        plan's guard is the one   with larger clock pins on it, breaks              the slew after every repair round. Its  on the grade's layout; the
        ECO 1 used                the 60 ps limit.                                  repairs are threshold swaps alone and   slew report's rows before
                                                                                    add no wire. The reroute of that net    and after (run record "ECO
                                                                                    with twice the spacing was tried and    2, the 1200 MHz grade,
                                                                                    dropped: its slew rose to 68.8 ps.      2026-12-25", sections 3.3
                                                                                                                            and 6: 57.9 ps both)
   22   S3: a locked pending row  With ``*`` locked, a row for release    medium    The locked row is                       the lock check in CI and in
        ``*`` also covers the     1.1 passed the lock check, and the                ``sivash_dcb_1200:*``, and a path is    each sign-off run; no miss
        released                  plan listed a miss before three                   listed only after three different,      stands (signoff/pending is
        configurations            attempts.                                         well-founded attempts, with the README  empty)
                                                                                    saying that the grade is not signed
                                                                                    off.
   23   S4: the limits' periods   0.8334 ns admits 1199.86 MHz and        low       0.83333 and 1.66666 ns in the locked    sdc check of the grade's
        rounded the kind way      1.6668 ns 599.95 MHz.                             limits; the SDC gives 833.3 and         sign-off run (period and
                                                                                    1666.6 ps.                              targets of 0.8333 and
                                                                                                                            1.6666 ns pass)
   24   S5: paths inside          1777.8 - 1666.7 = 111.1 ps, so a        low       The failing endpoints before repair     the run record's table by
        ``clk_fab`` lose 111.1    fabric path with 90 ps of slack in                are counted for each pair of clocks.    pair of clocks, section 2:
        ps, not 55.6              1.1 would miss by 21 ps.                                                                  ``clk_fab`` to ``clk_fab``
                                                                                                                            keeps +481.3 ps, and every
                                                                                                                            failing endpoint is
                                                                                                                            ``clk_core`` to
                                                                                                                            ``clk_core``
   25   P1: the notch keep-out    With one tap distance (25 µm) kept out  high      Only a band of 1.08 µm (four rows) is   spare-coverage own check on
        as wide as the coverage   along the notch edges, a cell under               kept out, from the pins' depth and      the final DEF (worst 17.88
        radius                    the south edge lies about 36 µm from              access wires. The grid's eighth row     µm at a 20 µm radius), and
                                  any cluster, and the sender strip                 and column run along the notch edges    its failing case with a
                                  above the write buffer has no legal               and the row through the sender strip,   cluster moved
                                  site.                                             and the pitch of 16.40 µm leaves 3 µm
                                                                                    of shift.
   26   P2: every spare flop      The check fails on any register that    high      Spare flops have every input, the       scan-shift own check on the
        fails the scan-shift      no chain passes through, so one flop              clock included, tied low. The check     1.3 layout (163 spare flops
        check                     per cluster prints as many off-chain              counts spare_* flops apart, requires    tied low), and its failing
                                  registers as there are clusters.                  their number and every input tied low,  cases with a functional
                                                                                    and still fails on any other register   register off its chain and a
                                                                                    off the chains (specification, section  spare flop input untied
                                                                                    11).
   27   P3: a metal fix over the  25 µm of M2 behind an x1 RVT NAND       medium    Sizes, thresholds, radius and the       the budget table of
        coverage radius costs     costs about 30 ps at SS, against the              tracker and CAM lattice are derived     spare_budget.py, and the
        tens of ps                grade's worst slack of 17.4 ps.                   from a 15 ps budget for the output leg  spare-coverage check at the
                                                                                    (specification, section 17.2), which    20 µm radius
                                                                                    also states the slack a path needs for
                                                                                    a fix.
   28   P4: new tie nets count    The frozen check counts every new net   medium    The [frozen] table keeps the wires and  frozen check of the 1.3
        as rerouted               as rerouted, so a changed wire of                 vias of M1 to M7 through its layers     sign-off run (21 of 21
                                  release 1.2 would hide among the tie              item, and its except names only         items; 241 nets rerouted,
                                  nets.                                             spare_*. make eco3-layout-check         all of them tie nets); make
                                                                                    compares every net of 1.2 line for      eco3-layout-check (110,319
                                                                                    line.                                   nets unchanged, 241 added)
   29   P5: tie routing moves     1.2's M2 wires lie over the fill        high      Sites are refused where a spare pin     clock-slew own check and
        release 1.2's wires and   sites, and the router moves                       lacks two free V1 landings on M2. No    make eco3-report-clock-slew
        uses up the clock-pin     neighbouring nets even when fixed; ECO            cluster or tie wire comes within 1 µm   rows before and after; the
        slew                      1's coupling alone raised the worst               of a clock net over 55 ps. Tie nets     frozen check with the wire
                                  clock-pin slew from 52.9 to 57.9 ps.              are routed with every net of 1.2 held   layers kept
                                                                                    as special wiring and spliced in. The
                                                                                    final stage stops above 60 ps.
   30   P6: the planned bad       On a square grid, a cell is at most     medium    One bad input for each clause, each     make eco3-own-checks-cases
        input does not test the   one pitch from one of the four                    with its own message: a cluster moved   (four spare-coverage cases
        distance rule             neighbours of a removed cluster, so               so that a cell lies beyond the radius   and two scan-shift cases,
                                  removing one breaks no distance.                  with the counts unchanged, a spare      each failing with its
                                                                                    input on a live net, a spare output     message)
                                                                                    connected, a count changed.
   ===  ========================  ======================================  ========  ======================================  ============================
