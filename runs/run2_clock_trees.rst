Clock trees (run2)
==================

This run rebuilt the design from synthesis on commit 950b347 and replaced the
stock clock-tree step with the project's hooks. The tree step ran in 7
minutes on 8 threads:

::

    Detached u_window.u_pay0.u_ram/clk from core_clk            (and five more)
    Held 192 loads of rx_fclk_a
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 4226 sinks.
    Built the rx_fclk_a tree: 10 lane buffers (valid on capture_a_lane_4), 10 gates with 60 leaves, 21 other registers on 2 leaves
    Hung u_window.u_pay3.u_ram on sram_clock_u_pay3 beside clkbuf_leaf_123_core_clk_regs, 34.5 um away
    cfg_clk balance: 8 stages, cfg_clk mean less core_clk mean -6.0 ps
    [INFO RSZ-0046] Found 4180 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4227 hold buffers.
    worst slack max 4.51
    worst slack min 4.86

Trees
-----

``core_clk`` and ``cfg_clk`` are built by the stock builder with BUFx12 (LVT)
and the clock wire estimated on M5. The six SRAM clock pins are detached
before the builder runs. Afterwards each one gets a buffer of its own, driven
from the net one level above the nearest register leaf, which puts the SRAMs
7 to 22 ps ahead of the register mean at the slow corner.

The forwarded clocks are built by script. Every load of ``rx_fclk_a`` and
``rx_fclk_b`` waits on a held net while the builder runs. Each half then gets
a BUFx12 spine driver over its clock pin and one BUFx4 per lane at the
lane's 16 capture flops, which are placed in a 4 by 4 block over the lane's
pins. The valid flop hangs on the lane nearest the pin. The elastic-buffer
storage is a second branch. A BUFx12 at the centre of its ten clock gates
drives the gates, each gate is moved to the middle of its 162 flops and sized
to ICGx4, and each gated net gets one level of BUFx12 leaves of at most 32
flops.

``cfg_clk`` gets a chain of BUFx4 stages between its pin and its tree,
sized from the measured core mean. A stage adds 24 ps at the slow corner.

Findings on the way
-------------------

Three versions were tried on the placement of the previous run before this
one. With the stock builder on the storage branch, the storage flops were
clocked at 200 to 230 ps against 60 to 100 ps at the capture flops, and hold
repair found 10,639 violating endpoints. Driving the ten gates straight from
the pin, with ICGx1 gates 150 um from their flops, gave clock slews of over
500 ps. With the gates sized up and moved to their flops, and a hold margin
of 15 ps, repair needed 4,346 buffers for 9,087 endpoints. A margin of 5 ps
cut the endpoints to 4,439 for about the same buffer count. Leaves of 16
flops instead of 32 made the storage branch later, not earlier.

Results at the tree step
------------------------

The figures are taken from ``4_cts.odb`` with parasitics estimated from
placement, the clock wire on M5. The project's measurement script
(``scripts/measure/measure.py``), which estimates clock wire with the
platform's default, gives the second figure where it differs.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - ``core_clk`` insertion, largest (ps)
     - 309.6 (327.6)
     - 183.8 (212.3)
     - 350
   * - ``core_clk`` skew, SRAM pins included (ps)
     - 55.9 (76.5)
     - 42.4 (68.8)
     - 80
   * - Earliest SRAM pin ahead of the mean (ps)
     - 21.7 (15.0)
     - 11.0 (4.7)
     - 30
   * - Capture insertion, largest, half A / B (ps)
     - 101.3 / 98.8
     - 56.8 / 55.7
     - 120
   * - Capture spread in a lane, worst (ps)
     - 0.4
     - 0.4
     - 20
   * - Capture spread across a half (ps)
     - 6.1 (12.8)
     - 5.4 (12.3)
     - 50
   * - ``cfg_clk`` mean less ``core_clk`` mean (ps)
     - -3.4 (-12.3)
     - -1.0 (-15.7)
     - within 40
   * - Setup WNS / hold WNS (ps)
     - 4.5 / 4.9
     - 4.5 / 4.9
     - 0
   * - Hold buffers
     - 4,227
     -
     -

Of the hold buffers, 1,717 drive scan inputs of elastic-buffer flops, 624
other scan inputs, 366 SRAM inputs and 1,219 logic ahead of flop data pins.
The scan paths are direct QN to SI connections, which fail hold wherever two
neighbours in a chain sit on different leaves. The storage branch of half B
is 40 ps later than its capture flops at the fast corner, because its flops
are spread over 150 um, and the capture-to-storage paths take the rest.

Not checked here
----------------

Clock figures at this step rest on estimated parasitics. The routed figures
come from the final database. The SRAM timing rests on the typical-only
fakeram views, derated by 10%, so the SRAM figures are estimates.
