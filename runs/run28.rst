Run28: the checked first pairing of the x20 halves laid out
==========================================================

Run28 lays out the x20 read side that checks a doubtful first pairing
before it learns the halves' stamp offset (``doc/plan.rst``, Read
scheduling). Three starts were made, each from an empty build folder with
``make final NUM_CORES=10``. The flow is that of run21, unchanged.

Starts
------

.. list-table::
   :header-rows: 1

   * - Start
     - RTL
     - Check source
     - Where it stopped
   * - run28
     - 6b0eeee
     - a fold tree of its own on the flit register
     - global route, -61.4 ps of SS setup, turned back by the flow's 50 ps
       gate ahead of detailed routing
   * - run28b
     - f2fdb40
     - the FEC's combinational stage-A S0 syndromes
     - stopped at the tree step, after placement read -129.6 ps on
       ``asm_port`` through the syndrome trees into ``checking``
   * - run28c
     - 52e77dc
     - the FEC's registered stage-S syndromes, two hold-back cycles
     - see below

A fourth layout, of the RTL with a single widened read port of the elastic
buffers (head and the entry behind it), was stopped after its floorplan: it
held 58,157 instances against run21's 51,336, and placement read -169.5 ps
on the second port's multiplexer into the check register.

Run28's tree step showed its worst setup endpoints on
``u_fec.u_crc.s_crc`` (-26.4 ps) and ``u_flit_assembly.flit_a`` (-8.0 ps),
the paths that already limit the block, now with the fold tree's load on
every flit register bit. Run28b moved the check to the FEC but used its
combinational syndromes, which take most of a cycle after the
``asm_port`` multiplexers. Run28c takes the syndromes from the FEC's
stage-S register and holds the checked flit one cycle longer.

Run28c
------

``make final NUM_CORES=10`` in a clean clone of commit c7b87d8 with the RTL
files of commit 52e77dc copied in (the flow, constraints and scripts are the
same at both commits)::

   1_2_yosys 109 s, 2_1_floorplan 48 s, 3_3_place_gp 231 s, 3_5_place_dp 93 s,
   4_1_cts 523 s, 5_1_grt 1,093 s
   Floorplan: 51,519 instances, 7,116.7 um2 of standard cells (run21: 51,336, 7,092.2)
   Placement: worst setup -52.6 ps, TNS -1,394 ps (run21: -106.1 ps, -6,148 ps)
   Tree step: core_clk balance: 3 buffers added, 249.2 to 323.7 ps, mean 286.3, skew 74.5 ps at the slow corner
   Tree step: worst setup +19.5 ps after repair (run21: +20.0 ps)
   Global route: worst setup slack 12.1 ps, worst hold slack 10.5 ps, no overflow (run21: -23.0 ps)
   Detailed route: [INFO DRT-0199]   Number of violations = 0. (2,192 s, peak 25.2 GB)
