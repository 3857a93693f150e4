Routing and first sign-off timing (run2)
========================================

Run2 took commit 950b347 from synthesis to GDS on 8 threads, with the clock
trees of ``runs/run2_clock_trees.rst``. Global routing cleared its overflow in
21 extra iterations, and detailed routing converged in seven iterations and
68 minutes::

    [INFO DRT-0199]   Number of violations = 24258.
    [INFO DRT-0199]   Number of violations = 4112.
    [INFO DRT-0199]   Number of violations = 3383.
    [INFO DRT-0199]   Number of violations = 55.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

Before the final stage, the 162 clock nets that the project's tree scripts had
given the names of their driving buffers were renamed ``clknet_*`` in the
database, because a SPEF reader takes a net that shares a buffer's name for
that buffer's pins. The scripts now create the nets under those names.

.. image:: run2_routed.png

Routed clock trees and lanes
----------------------------

``scripts/measure/measure.py`` on ``6_final.odb`` with the sign-off run's
extracted parasitics::

    FAIL  core_clk_tree         SS  insertion, largest of 5567 pins                  372.7  <= 350
    ok    core_clk_tree         SS  insertion, mean                                  274.2  <= 350
    FAIL  core_clk_tree         SS  skew, SRAM pins included                         125.9  <= 80
    ok    core_clk_tree         SS  earliest of 6 SRAM pins ahead of the mean         27.4  <= 30
    ok    forwarded_clock_tree  SS  rx_fclk_a insertion, largest                      91.7  <= 120
    ok    forwarded_clock_tree  SS  rx_fclk_b spread, worst lane                       1.7  <= 20
    ok    forwarded_clock_tree  SS  rx_fclk_b spread across the half                   7.5  <= 50
    ok    cfg_clk_balance       SS  cfg_clk mean insertion less core_clk mean         -5.7  within +-40
    ok    lane_table            SS  worst hold slack, PHY pins to capture             58.5  >= 0
    FAIL  core_clk_tree         FF  skew, SRAM pins included                          94.9  <= 80
    ok    lane_table            FF  worst hold slack, PHY pins to capture             95.3  >= 0
    ok    slvt_share                6_final: SLVT, 8672 of 57638 logic cells (%)      15.0  <= 32

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree step (estimated)
     - Routed, SS
     - Routed, FF
     - Limit
   * - ``core_clk`` insertion, largest (ps)
     - 310
     - 372.7
     - 236.2
     - 350
   * - ``core_clk`` skew, SRAM pins included (ps)
     - 56
     - 125.9
     - 94.9
     - 80
   * - Capture insertion, largest (ps)
     - 101
     - 99.1
     - 56.4
     - 120
   * - Worst lane spread / half spread (ps)
     - 0.4 / 6
     - 1.7 / 7.5
     - 1.8 / 6.8
     - 20 / 50
   * - ``cfg_clk`` mean less ``core_clk`` mean (ps)
     - -3
     - -5.7
     - -2.8
     - within 40
   * - SLVT share
     - 16.6% (placed)
     - 15.0%
     -
     - 32%

The forwarded trees, the lane table and the ``cfg_clk`` balance hold at both
corners. The full lane table is ``runs/run2_lanes.csv``: every lane has at
least 331 ps of setup and 58 ps of hold slack from the PHY pins. The core
tree does not. The register spread alone is 117 ps at SS, against 56 ps at
the tree step, where the clock wire was estimated on M5. The routed clock
nets were not held to M5 and above, so the estimate was optimistic. The next
run must route the core tree on M5 to M7 with a non-default rule and balance
its gated branches before the tree is judged again.

Sign-off timing
---------------

The full ``signoff run`` was started on the final database at the end of the
session and had not finished. Its timing reports, read while it ran, give:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func, SS
     - -47.5 (5 endpoints, ``u_eb_b`` to ``u_flit_assembly.flit_a``)
     - met
   * - func, FF
     - met
     - -1.2 (``s_axi_wdata`` into ``u_regs``, about 10 endpoints)
   * - shift, SS
     - met
     - met
   * - shift, FF
     - met
     - -1.2

The worst setup path runs from an elastic-buffer mark flop of half B through
the x20 read decision and the 640-bit load enable of the flit register, which
the datapath review had flagged as a weakness. The hold misses are on AXI
inputs with a 0 ps minimum budget. The flow's own final report, with the
flow's SPEF, gives the same setup WNS (-47.5 ps, TNS -352 ps, 35 endpoints)
but places it in the CRC residue cone of stage C, and a hold miss of -6.3 ps
at FF from the capture flops of half B to its storage flops. Both cones need
work in the next round.

Not checked
-----------

The sign-off verdicts of every other check, static IR drop, power, DRC and
LVS were not read, because the run had not finished. No ECO was run.
