Stock clock tree (run1)
=======================

The first run after placement used the stock clock-tree step, with timing
repair inside it. It stopped in ``4_1_cts`` after 9 minutes:

::

    [INFO RSZ-0094] Found 400 endpoints with setup violations.
          0* | ... | -233.542 | ... | tl_ack_valid[0]
       final | ... | -136.048 | ... | scan_out[1]
    [INFO RSZ-0046] Found 9173 endpoints with hold violations.
           0 | ... | -288.538 | -111337.461 | u_fec.l_err_pos[4]$_DFF_P_/SI
       final | ... | -230.151 |  -19227.346 | u_fec.l_err_pos[4]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 11436 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Cause
-----

The worst hold endpoint is the scan input of the first flop of chain 15, fed
from ``scan_in[15]``. The step repairs timing with the constraints that were
read before the tree existed. At that point ``at_mean_arrival`` gives a bare
``-clock``, so every port delay counts from an ideal clock edge while the
registers are clocked about 280 ps later. Each input then looks short of hold,
and each output short of setup, by the whole insertion delay, and the repair
spends its buffer budget on paths that are not short.

The stock builder also put the six SRAM clock pins and the clock gates on a
macro tree of their own, and it built the forwarded-clock trees as ordinary
clock nets, with no designed capture tree and no balance of ``cfg_clk``
against ``core_clk``.

Fix
---

The tree step no longer repairs timing (``SKIP_CTS_REPAIR_TIMING = 1``).
``flow/post_cts.tcl`` runs after the tree is complete: it sets
``::clock_tree_built``, reads the flow constraints again from
``RXLL_FLOW_SDC`` (``SDC_FILE`` is no longer set in that step), so that every
port budget counts from the registers' mean arrival through a reference pin,
and then repairs hold with a margin, then setup, and legalizes. The SRAM clock
pins are taken off the builder and hung on the register tree, the forwarded
trees are built by script, and ``cfg_clk`` gets a delay chain at its root
(``flow/cts.tcl``, ``flow/capture_tree.tcl``, ``flow/cfg_balance.tcl``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (3_place)
     - Tree step (4_1_cts)
   * - Setup WNS, SS (ps)
     - -71.4
     - -136.0 after repair
   * - Setup TNS (ps)
     - -6,170
     - -2,661 after repair
   * - Hold WNS (ps)
     - not repaired
     - -230.2 after 11,436 buffers
   * - Result
     - placed, global-route overflow 0
     - stopped, no database written

No database was written by the tree step, so the tree's insertion and skew
were not measured on this run.
