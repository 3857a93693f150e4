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

ECO and final stage
-------------------

::

   ECO tree: 4 trunk drivers to move, 1 leaf drivers to add
   ECO before: slow setup -23.8 ps, hold -1.7 ps
   ECO before: fast setup 191.4 ps, hold -13.4 ps
   ECO clock, pass 1: 5583 clock pins, 249.3 to 296.7 ps, skew 47.4 ps
   ECO after the clock swaps: slow setup -22.1 ps, hold -2.8 ps
   ECO: 282 cells swapped to another threshold voltage
   ECO after: slow setup -5.9 ps, hold -2.8 ps
   ECO buffer: slow setup -5.9 ps, hold -2.8 ps
   Final hold buffer: 60 delay cells added (first round, SRAM data pins of u_pay2 at -15.1 ps FF hold and others)
   Final hold before: slow setup -5.9 ps, hold 3.1 ps
   Final hold before: fast setup 191.5 ps, hold 6.1 ps
   Error: final_hold.tcl, 40 Final hold: setup is already missed at the slow corner

The ECO's threshold-voltage pass (``repair_timing -sequence vt_swap``) took
the extracted SS setup from -23.8 ps to -5.9 ps and stopped there. Run21's
ECO had reached +5.1 ps from -44.1 ps. The final stage's delay-cell rounds
ran, and its last step stops on a setup miss at the slow corner, so run28c
has no ``6_final.odb``, no GDS and no views, and ``signoff`` was not run on
it. No further ECO was made in this session.

What failed or was not run
--------------------------

* SS setup: -5.9 ps after the ECO, so the layout is not signed off and the
  hand-off margins are not met.
* Not run on run28c: ``make views``, ``signoff run``, ``make measure``,
  ``make scan``, ``make xcheck``, ``make classes``, the layout picture.
* A probe session (OpenROAD timer on ``6_1_fill.odb`` with
  ``6_1_hold_in.spef`` at the slow corner, SDC after the parasitics, as the
  final stage reads them) lists one failing endpoint. Every other endpoint
  of ``core_clk`` has at least +5.1 ps::

     u_fec.c_corrected$_SDFF_PN0_/D    -5.91 (VIOLATED)
     u_fec.u_crc.c_residue[4]$_DFF_P_/D  5.14 (MET)
     u_fec.u_crc.c_residue[30]$_DFF_P_/D 5.21 (MET)
     u_flit_assembly.flit_b[504]$_DFFE_PP_/D 5.46 (MET)

  The path into ``c_corrected`` was not traced further in this session, so
  why the ECO's swaps left it is not known. The next step is a scripted
  threshold-voltage ECO on that path on the routed database, then the final
  stage, views and sign-off.
