==========================
Sivash-DCB release notes
==========================

Release 1.0
===========

Release 1.0 is commit ef56fed. It holds the frozen RTL (commit 7903a04,
``TRACKER_DEPTH`` = 72), the flow that builds it to GDS on the outline of
S = 264.60 µm, and the hand-off views. The layout of that commit was built
from a clean clone with an empty build folder by
``make -k -j3 signoff SIGNOFF_FLAGS=--record``, and the whole sign-off on
it ended in SIGNOFF PASS. Its figures are those of the README and of
``runs/2026-12-24_closure.rst``.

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

Open in this release:

- The release run with ``--release`` was not made; the final run above ran without that flag.
