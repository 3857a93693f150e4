First placement of the full RTL
===============================

This run, on the RTL between commits f64e780 and 950b347, took the full RTL through synthesis, floorplan, global and detailed
placement on 8 threads, then routed a copy of the placed database globally to
confirm the SRAM pin channels (design review R3). It was run as::

    make congestion
    make check-flow CHECKED=build/rxll/placed.odb

.. image:: 2026-12-20-place.png

The picture shows the SRAM row along the north edge, the capture flops and
elastic buffers along the south edge, and the FEC and CRC logic in the middle
(flops blue, logic green, buffers yellow, clock gates red, taps grey).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 50,817, of which 9,194 flops, 23 clock gates, 3,528 buffers and 6 macros
   * - Synthesized area
     - 13,229 um2, of which 6,400 um2 macros
   * - Flops swapped to SDFH
     - 9,186 (the 8 reset synchronizer flops stay plain)
   * - Scan chains
     - 16 on ``core_clk`` of 342 or 343 flops, 2 x 900 on each forwarded clock, 102 on ``cfg_clk``
   * - Placed instances
     - 55,553
   * - Utilization, starting and placed
     - 52.8%, 56.7% (core 225.936 x 112.32 um)
   * - SLVT share
     - 10.0% of the standard cells
   * - Setup at SS, ``func``, after detailed placement
     - WNS -53.7 ps, TNS -91.8 ps, 8 endpoints, all in ``u_fec``
   * - Setup at SS, ``shift``
     - WNS +88.0 ps
   * - Global route overflow
     - 0 on every layer
   * - Run time
     - synthesis 189 s, floorplan 133 s, global placement 372 s, detailed placement 277 s

Clocks are ideal and parasitics are estimated from placement, so the timing
figures are estimates. The SRAM views are typical only, which the constraints
derate by 10%.

The global route reports no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              509873        228431           44.80%             0 /  0 /  0
    M3              703146        281662           40.06%             0 /  0 /  0
    M4              539862        206525           38.26%             0 /  0 /  0
    M5              587449         93063           15.84%             0 /  0 /  0
    M6              438751        129250           29.46%             0 /  0 /  0
    M7              464689          9567            2.06%             0 /  0 /  0

``scripts/layout_image.py`` counts the route guides on M3, M5 and M7 that
cross the bottom edge of the SRAM row, against the raw vertical tracks there::

    u_pay0 channel   18.00 um:   663 guides on  1155 vertical tracks (57%)
    central gap      56.88 um:  1650 guides on  3653 vertical tracks (45%)
    u_pay3 channel   18.05 um:   666 guides on  1159 vertical tracks (57%)

Each pin channel now serves one macro, and the central gap two, so the
channel capacity of the floorplan holds and no floorplan change follows.

Findings
--------

The first check of the ``shift`` constraints failed on two endpoints::

    FAIL Warning: There are 2 unconstrained endpoints.
      u_eb_a.u_wr_reset_sync.sync_stage[0]$_SDFF_PN0_/D
      u_eb_b.u_wr_reset_sync.sync_stage[0]$_SDFF_PN0_/D

With ``test_mode`` high the raw PHY reset reaches this ``core_clk``
synchronizer, and OpenSTA counts an endpoint that only an unclocked input
reaches as unconstrained, even under ``set_max_delay``. The resets are held
inactive while the chains shift, so the ``shift`` constraints now set them by
case analysis, and the reset exceptions stay in the ``func`` constraints only.

The first placement check found 8,930 supply pins without a net. They belong
to the port, repair and scan port buffers added after the grid was built.
``flow/scan_stitch.tcl`` and ``flow/detail_place.tcl`` now run
``global_connect``.

The placement of the earlier RTL missed setup by 202 ps, with 193 of 195
failing endpoints in ``u_credit``, on paths from the ``pl_crd_`` inputs
through the counter update. The credit RTL was changed, and this run misses
by 53.7 ps in the CRC and verdict logic of ``u_fec`` instead.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - earlier
     - -202.3
     - -14,762
     - 195, 193 in ``u_credit``
   * - this run
     - -53.7
     - -91.8
     - 8, all in ``u_fec``

Not checked
-----------

The clock trees, routing and sign-off timing were not run here. ``signoff run
--early`` on the placed database passed the constraint, exception and tap
checks, but failed ``sdc`` because ``signoff/rxll.toml`` gives no budget for
``scan_in`` and ``scan_out``. The channel figures count route guides, not
routed wires. The ``shift`` check times clock gates as enabled, because
OpenSTA passes no clock edge through a gate whose ``SE`` is held at 1.

Placement of commit 950b347
---------------------------

Commit 950b347 registers the credit take and moves the CRC compare of stage
K into stages L and C. The same flow in ``build/run2`` then placed the design
with no setup violation at SS in ``func`` (ideal clocks, placement
parasitics, OpenSTA on ``3_5_place_dp.odb``)::

    tns max 0.00
    wns max 0.00

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ps)
     - TNS (ps)
     - Placed instances
   * - between f64e780 and 950b347
     - -53.7
     - -91.8
     - 55,553
   * - 950b347
     - 0.0
     - 0.0
     - 54,104 (2,863 taps, 9,269 flops)

With the scan-port budgets added to ``signoff/rxll.toml``, ``signoff run
--early`` on the globally placed database of this run passed lock,
placement, exceptions, constrained and sdc (SIGNOFF PARTIAL, 40,184 timed
endpoints, 15 exceptions).
