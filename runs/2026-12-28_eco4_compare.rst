=============================================
 ECO 4, two-cycle line compare, 2026-12-28
=============================================

This record covers the setup miss of release 1.4 at SS on the read
buffer's same-line compare, and the fourth layout of ECO 4 with the
compare mended in the RTL patch. The slew-repaired layout of commit
eacab84 missed setup by 14.0 ps into ``u_rd_buf.line_same``, because the
compare of the crossing's head line with the stored line of all 256
slots, and the OR of the 256 results, had one core cycle.

1 Repair
========

The read buffer now takes its line from a one-entry line stage, and the
compare is registered per slot (``same_head``) at the end of the fabric
cycle in which the line stands at the head of the crossing. The head line
and the stored lines change only at the end of fabric-phase cycles, so
the compare has two core cycles. ``constraints/eco4/read_buffer.tcl``
gives these paths a multicycle of two for setup and one for hold, and the
bench's ``dcb_same_head_probe`` asserts the two conditions that it rests
on at every edge of every run. The slot allocated as a line moves into the
stage takes the compare of the stage's two lines (``same_pair``), and the
masking with the waiting slots stays in the core cycle before the take.
The specification, section 6.2, gives the rules. Five cases of the
``same_line`` run make each hazard of the stage happen and count it.

2 Trials
========

Three layouts were built with ``make -j3 eco4-layout`` from the routed
database of release 1.3. The first two are not in the tree.

.. table:: Layouts of the line stage

   ==========================================  ==================================================
   RTL of the compare                          Result
   ==========================================  ==================================================
   ``same_head`` registered in one core cycle  13_swap stopped on its guard (a hold buffer given
   from the head flop                          a BUFx4 L); -78.8 ps after the swaps, on
                                               ``read_head_addr`` to ``same_head``
   copies of the head line, one per 16 slots,  11_edit stopped on congestion (GRT-0116), 33,265
   then the compare (commit 4ec6366)           tracks of overflow after the incremental route
   ``same_head`` over two core cycles, with    routed, -11.3 ps at SS in the flow (section 3)
   the multicycle (commit 71d6d57)
   ==========================================  ==================================================

The slots of one group of 16 are spread over the whole read buffer in
release 1.3's placement, so each copy's nets spanned it again. The swap
stage now holds the hold buffers (commit dfab6e5).

3 Figures
=========

The flow's figures of the fourth layout (final.def md5
9a89f5effbf179fa02ea6e6293c817a4) are from the stage reports in
``build/eco4/flow/reports``.

.. table:: Flow figures at SS and FF, slew-repaired layout against the fourth

   ==============================  ============================  ================================
   Figure                          eacab84                       71d6d57, dfab6e5
   ==============================  ============================  ================================
   setup after 13_swap (SS)        -19.5 ps (line_same)          -9.3 ps (slot 83 gate enables)
   setup, final (SS)               -13.6 ps (line_same)          -11.3 ps (slot 83 gate enables)
   hold, final (FF)                +4.9 ps                       +6.2 ps
   clock-pin slew, own check (SS)  57.6 ps                       61.9 ps, ``clknet_0__031314_``
   ==============================  ============================  ================================

No path into ``same_head``, ``line_same`` or ``slot_sent_match`` is among
the violators of the final stage. The worst paths run from
``u_tracker.wait_valid[0]`` through the tracker's ready, the line take and
the allocation into the enables of the eight clock-gate copies of slot 83
(seven endpoints, -11.3 to -6.8 ps). They are not through the compare:
the same kind of endpoint read -0.8 ps in sign-off on the layout of
eacab84. Three more endpoints read -4.1 to -0.8 ps
(``u_snoop_resp.search_addr`` to ``u_apb_xing.core_done``,
``u_tracker.entry_pull_pending`` to ``staged_number`` and ``staged_valid``
to ``pull_be``).

4 Not run
=========

Sign-off's slack check on the fourth layout (``signoff run
signoff/sivash_dcb_eco4.toml --only slack -j 3 --out build/signoff-slack
-D repair=build/eco4``, 1,060 s) reads setup -4.8 ps at SS (func) on the
same endpoints, 7 of 89,997, and hold +4.8 ps:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 1060 s
         fail setup/func/SS: -0.004764 ns (at least 0), u_tracker.search_read$_DFF_P_/QN
              to u_rd_buf.g_slot[83].u_meta_gate.u_icg_eco4_6/ENA; 7 of 89997 endpoints miss

The timing models were not written again,
and neither the whole sign-off nor a release run was made on this layout.
``make eco4-sim`` passed 12 of 12 on its RTL. Sign-off's bench, coverage
and mutants checks ran on the RTL of commit 71d6d57 (``signoff run
signoff/sivash_dcb_eco4.toml --only mutants,rtl,bench,coverage``): bench
17 of 17, coverage 3 of 3 and mutants 2 of 2 passed, with the two
unreachable survivors of the specification, section 13.5. That run's rtl
check failed, because it read the netlist of the layout of eacab84 while
the fourth layout was being built. Run again on the fourth layout
(``--only rtl,equiv``), rtl passed 6 of 6 items and equiv 6 of 6.
