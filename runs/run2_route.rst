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

Sign-off run
------------

``signoff run signoff/rxll.toml -j 8`` on the final database finished just
before the end of the session with SIGNOFF FAIL. Every check whose only
failing item was a stale pending row ("nothing fails under the pending row")
passed on the design, and those rows were removed:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, coverage, mutants, gatesim (11 runs on the
       synthesized and the final netlist, four starts each), size, equiv,
       placement, macros, grid, routing, antenna, power (68.5 mW), drc, lvs,
       corners, parasitics, sdc, constrained, exceptions, goals
   * - open
     - rtl, structure, crossings, ir, slack, clocks, electrical, record

The open items, as the run printed them::

    rtl         5 of 391 outputs differ from the RTL: tl_ack_valid[0], tl_crd_count[0..3]
                217 of 9223 registers' next states differ from the RTL: u_credit.credit[1][0] ...
    structure   2 constant outputs not listed under [[allow]]: s_axi_bresp[0], s_axi_rresp[0]
    crossings   core_rst_n, rx_rst_a_n, rx_rst_b_n, cfg_rst_n: matches no crossing that an earlier entry has not taken
    ir          drop/VDD 2.7166 % (at most 2.5), 19 mV at u_window.u_tag0.u_ram
    slack       setup/func/SS -0.047518 ns, u_fec.l_err_val[6] to u_fec.u_crc.c_residue[31]; 35 endpoints
                hold/func/FF -0.004219 ns, u_capture_b.lane[9].data_q[7] to u_eb_b.entry[5].data[151]; 35 endpoints
    clocks      port_skew/func/SS/rx_fclk_a 0.049346 ns (at most 0.04443); rx_fclk_b 0.08184 ns
                slew/func/TT 165.05 ps (at most 60) at u_rx_b_rst_sync.sync_stage[1]/CLK
    electrical  slew/func/SS 119 pins over, worst 0.3837 ns (at most 0.32)

The worst setup path is the CRC residue cone of stage C, and the worst hold
path runs from the capture flops of half B to its storage flops, whose branch
is later than the capture branch at the fast corner. The ``rtl`` check finds
the credit counters and ``tl_crd_count`` differing from the RTL over random
cycles, although ``equiv`` proves the final netlist equal to the synthesized
one and every bench run passes on both netlists. That was not diagnosed.

Not checked
-----------

No ECO was run, and the scan shift simulation was not run on the final
netlist.
