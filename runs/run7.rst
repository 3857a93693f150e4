Run7: scan chains regrouped by clock leaf (sign-off FAIL)
==========================================================

Run7 took run5's placement (commit 27a0b29; the placed database is the
one that run6 rebuilt bit for bit) from the clock-tree stage to sign-off on
8 threads with the flow of commit 64a986a. It tried two changes:

- ``flow/scan_reorder.tcl`` (commit 7bd489c), sourced in
  ``flow/post_cts.tcl`` after the trees are balanced and before hold repair.
  Chains are stitched by location before any tree exists, so in shift a
  hop from one clock leaf to the next carries the two leaves' skew. In run5
  the tree step's hold repair put 4,908 of its 8,914 buffers on scan inputs
  (``instance_count`` in ``signoff/pending``). The script keeps each chain's
  flops and walks them leaf by leaf.
- The ECO stage mends hold up to 5 ps at FF instead of 2 ps (commit
  64a986a), since a block's hold has read 4 to 6 ps worse in flat timing at
  a top than alone.

Sign-off failed on function: the first version of the reorder moved the
path to ``scan_out`` onto each chain's new last flop, and in three chains
repair had shared that path's buffers with functional loads.

Options judged at the tree step
-------------------------------

Each was run from run5's databases in a build folder of its own and judged
on the hold buffers that the tree step inserted (``RSZ-0032``) and a count of
what they drive, by pin and unit, over the groups of more than 20 (buffers
whose load is another hold buffer are counted apart, as chains).

.. list-table::
   :header-rows: 1

   * - Option
     - Hold buffers
     - On scan inputs
     - On eb_b data inputs
     - Worst slack after repair, setup / hold (ps)
   * - run5: chains by location only
     - 8,914
     - 4,908 (3,122 in the elastic buffers)
     - 673
     - 20.0 / 11.9
   * - chains by clock gate at global placement (``scan_stitch.tcl``, not kept)
     - 5,073
     - 1,608 (426 in the elastic buffers)
     - 754
     - 20.0 / 5.3
   * - reorder by leaf after the tree, leaves in the order the chain first met them
     - 4,195
     - 440
     - 924
     - 20.0 / 10.4
   * - reorder by leaf after the tree, nearest leaf next (run7)
     - 4,506
     - 686
     - 979
     - 19.1 / 11.5

The nearest-leaf walk kept the hop length at 46.8 mm (46.5 mm stitched).
The first-visit order, tried on run5's placement before the tree, had taken
it from 44.7 to 81.6 mm. Leaf changes along the chains fell from 6,943 to 1,596.

What remains is mostly hold on capture-to-storage paths of elastic buffer B
(979 buffers, and most of the 1,547 in chains). Its storage flops spread
over 131 um in x (buffer A's over 52 um) and are clocked 37 ps after its
capture flops on average at FF, up to 60 ps (buffer A: 24 ps, up to 35 ps),
on estimated wires. Three variants of ``flow/capture_tree.tcl`` were timed on
estimated wires with no hold repair: copies of each entry's clock gate per
45 um or 30 um region, driven from the storage root or from a buffer per
region, and an ICGx8DC in place of the ICGx4. None brought half B's storage
flops earlier: their mean at FF went from 93.9 ps to 97.4 to 127.6 ps, and
the worst capture-to-storage hold from -44.9 ps to -47.0 to -101.3 ps.
None was kept.

Flow
----

- Clock trees: 4,506 hold buffers (run5: 8,914).
- Global route: 920 s, setup +7.4 ps (run5: +22.1 ps), hold +12.0 ps,
  301 hold buffers (run5: 551). The worst setup endpoint was
  ``u_credit.tl_crd_count[3]``.
- Detailed route: 8 iterations (23,042, 4,048, 3,158, 68, 5, 3, 3, 0). The
  run was stopped for 50 minutes while run6's detailed route finished, since
  each takes about 24 GB of the machine's 47 GB.
- ECO, on its own extraction::

    ECO before: slow setup -28.1 ps, hold 15.0 ps
    ECO before: fast setup 179.2 ps, hold 3.8 ps
    ECO clock, pass 1: 5550 clock pins, 245.4 to 332.2 ps, skew 86.8 ps
    ECO clock, pass 2: 5550 clock pins, 265.8 to 309.4 ps, skew 43.6 ps
    ECO: 4 endpoints with hold slack under 5.0 ps
    ECO slew: 1 drivers swapped, 31 pins left over their slew limit
    ECO: 277 cells swapped to another threshold voltage
    ECO after: slow setup 5.3 ps, hold 11.0 ps
    ECO after: fast setup 187.0 ps, hold 5.3 ps
    ECO buffer: net8041 split, 46 of 91 loads on eco_slew_1 at (117.0, 77.9)
    ECO buffer: 0 pins left over their slew limit

  The routed core tree started at 86.8 ps of skew (run5: 111.7 ps) and the
  swaps left 43.6 ps (run5: 64.0 ps). Pass 3 swapped clkbal_9 back, the
  same buffer that pass 2 had swapped.

Sign-off
--------

``signoff run signoff/rxll.toml -j 8 --record`` in the run's own checkout::

    FAIL  equiv        4 of 6 items passed, 315 s
            fail outputs: 1 of 391 outputs differ from the synthesised netlist: pl_msg_data[19]
            fail registers: 1 of 9252 registers' next states differ from the synthesised netlist: u_regs.counter[32]
    ERROR power        0 of 1 items passed, 328 s
    ERROR ir           0 of 1 items passed, 328 s
    FAIL  gatesim      11 of 22 items passed, 759 s
    FAIL  rtl          4 of 6 items passed, 794 s
    SIGNOFF FAIL rxll (not signed off): 23 passed; failed: gatesim, equiv, rtl, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

power and ir stop because the workload bench fails on the final netlist.
slack, clocks, electrical, routing, drc and lvs passed: func SS setup +5.5
ps, FF hold +5.3 ps (run5: +2.3 ps), shift SS setup +167.1 ps, 58,090
placed cells (run5: 62,772), cell area 8,462 um2 (run5: 8,805 um2). The
verdict lines are in ``runs/run7_signoff.txt``. The figures that
``--record`` wrote were not kept.

Diagnosis
---------

The first version of the reorder moved the input pin of the first cell on
the path to ``scan_out`` from the old last flop's output to the new last
flop's. On run7's tree database, that path starts with a buffer that also
drives functional loads in chains 1 (``rebuffer15099``, two loads), 5
(``rebuffer15100`` and ``wire10510``) and 20 (``load_slew10547``), since
repair buffered each of those nets for both. Those loads then followed the
wrong flop. The script's own check only traced the chains again, so it
passed.

Fix (commit 0d2d27a): each chain's last flop stays last, so the path to
``scan_out`` is never moved. The script also records every pin's net before
it starts and fails when any pin other than SI changed or a cell other than
a scan buffer it swept is gone. On run5's placement it fails the first
version ("changed the design beyond its scan inputs (19 cells)") and passes
the fixed one ("every pin but SI kept its net on 54684 instances"). The
fixed version has not been through routing and sign-off, so commit 979fe13
takes the reorder and the 5 ps hold target out of the flow again, and
``make signoff`` builds run6's flow.
