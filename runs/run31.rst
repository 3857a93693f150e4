Run31: the checked first pairing signed off
===========================================

Run31 lays out the RTL of commit 52e77dc, the x20 read side that checks a
doubtful first pairing after a reset (``doc/plan.rst``, Read scheduling),
with the flow of commit e70db9e. That flow adds a setup session to the ECO
stage (``flow/eco_setup.tcl``), because run28c, the same RTL on the flow
before it, stopped in the final stage on one SS setup miss
(``runs/run28.rst``).

How it ran
----------

``make final NUM_CORES=10`` in a clean clone of commit 8328f55 with its
``build/`` a link to an empty folder. The clone was brought to commit
e70db9e (the setup session) during placement, before the ECO stage began,
and to adb3da3 (documents and make's default thread count) before the
views. Up to the ECO's threshold-voltage pass every step gave run28c's
figures::

   1_2_yosys 96 s, 2_1_floorplan 38 s, 3_3_place_gp 191 s, 3_5_place_dp 86 s,
   4_1_cts 517 s, 5_1_grt 938 s, 5_2_route 2,423 s (peak 25.1 GB)
   Tree step: core_clk balance: 3 buffers added, 249.2 to 323.7 ps, mean 286.3, skew 74.5 ps at the slow corner
   Global route: worst setup slack 12.1 ps, worst hold slack 10.5 ps, no overflow
   Detailed route: [INFO DRT-0199]   Number of violations = 0.

ECO
---

::

   ECO tree: 4 trunk drivers to move, 1 leaf drivers to add
   ECO before: slow setup -23.8 ps, hold -1.7 ps
   ECO clock: 200 buffers swapped, 11 kept for setup, 264.0 to 294.9 ps, skew 30.9 ps at the slow corner
   ECO: 282 cells swapped to another threshold voltage
   ECO after: slow setup -5.9 ps, hold -2.8 ps
   ECO buffer: net13098 split, 5 of 9 loads on eco_slew_1 at (125.2, 56.2)
   ECO setup before: slow setup -5.9 ps, hold -2.8 ps
   u_fec.c_corrected$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1129.18 1135.09   -5.91 (VIOLATED)
   ECO setup: _83887_ resized AND4x1_ASAP7_75t_SL to AND4x2_ASAP7_75t_SL
   ECO setup: 5 nets to route again
   ECO setup after: slow setup 5.1 ps, hold -2.8 ps
   ECO reroute: no marker, the database is left as it is

The path into ``u_fec.c_corrected`` is the 80-bit zero test of
``u_fec.l_err_pos``. Its AND tree is spread across the die, because the
``l_err_pos`` flops lie beside the CRC and correction cones that they also
feed. A probe on the tree step's database (estimated wires) shows the path
from ``u_fec.l_err_pos[9]`` at x = 65.7 um out to x = 196.8 um and back to
the capture flop at x = 52.2 um, with +60.5 ps of slack there. The ECO's
threshold-voltage pass stopped at -5.9 ps on it. The setup session sized
up one AND4 that drives a 43 um wire on that path, and its own detailed
routing (21 minutes for the session) left no marker.

Final stage
-----------

::

   Final hold buffer: 60 delay cells added
   Final hold buffer: 8 delay cells added
   Final hold before: slow setup 5.1 ps, hold 3.0 ps
   Final hold before: fast setup 191.4 ps, hold 6.1 ps
   Final hold after: fast setup 191.4 ps, hold 6.5 ps
   Final hold: 6 cells swapped to a slower threshold voltage

Sign-off
--------

``make views NUM_CORES=10`` (``check_views.py`` and ``check_sdc.tcl``
passing) and ``make update-views`` at commit adb3da3 in run31's clone, then
``signoff run signoff/rxll.toml -j 10 --record`` gave SIGNOFF PASS, 29
checks (``runs/run31_signoff.txt``)::

   figures: ... power_mw=69.967 period_ns=0.8889 setup_slack_ns=0.005115 hold_slack_ns=0.00296 ...
   SIGNOFF PASS rxll: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run21
     - Run31
   * - Setup, func SS
     - +5.1 ps
     - +5.1 ps (``u_fec.l_err_val[3]`` to ``u_fec.u_crc.c_residue[9]``)
   * - Hold, FF, func and shift
     - +6.5 ps
     - +6.5 ps (``u_window.hold_slots[459]`` to ``u_window.u_pay3.u_ram/wd_in[203]``)
   * - Hold, SS, func and shift
     - above +6.5 ps
     - +3.0 ps (``u_seq_check.req[1]`` to ``u_window.hold_slots[43]/SI``)
   * - Hold, TT, func and shift
     - above +6.5 ps
     - +5.7 ps (the same scan path)
   * - Setup, shift SS
     - +150.9 ps
     - +158.6 ps (``u_eb_b.entry[0].stamp_q[2]`` to ``u_eb_b.rd_index[1]``)
   * - Output hold, FF
     - +34.0 ps
     - +32.4 ps (``u_msg_out.pl_msg_data[64]``)
   * - Power, workload, TT
     - 69.8 mW
     - 70.0 mW
   * - IR drop, VDD / VSS
     - 2.41 / 2.19%
     - 2.39 / 2.18%
   * - Port registers from their mean, worst
     - 10.6 ps
     - 24.7 ps (``rx_fclk_b``, SS)
   * - Clock-pin slew, TT
     - 50.5 ps
     - 51.6 ps
   * - ``core_clk`` insertion / skew, SS (``make measure``)
     - 299.9 / 43.5 ps
     - 294.9 / 30.7 ps
   * - ``core_clk`` insertion / skew, FF
     - 178.6 / 32.8 ps
     - 174.5 / 29.5 ps
   * - Forwarded-clock insertion / worst lane / half, SS
     - 109.1 / 1.3 / 6.5 ps
     - 110.5 / 1.9 / 6.0 ps
   * - ``cfg_clk`` mean less ``core_clk`` mean, SS / FF
     - 18.6 / 12.0 ps
     - 18.7 / 11.6 ps
   * - Lanes in budget, SS and FF
     - 20; setup at least 335.4, hold at least 47.6
     - 20; setup at least 354.4, hold at least 48.9 (``runs/run31_lanes.csv``)
   * - SLVT share of logic cells, final
     - 9.9%
     - 10.6%
   * - Utilization, starting / placed
     - 53.2 / 57.7%
     - 53.3 / 57.9%
   * - Logic cells (``runs/run31_classes.csv``)
     - 58,195
     - 58,129: 9,395 sequential, 46,308 combinational, 763 clock, 1,593 hold, 70 ECO
   * - Mutants caught, drawn / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Line / branch coverage
     - 98.9 / 98.7%
     - 98.7 / 98.2%

Hold cells by class: scan 615, capture to storage 48, SRAM inputs 765,
other 165 (547, 15, 722 and 133 at the tree step). The 70 ECO cells are
``eco_leaf_1``, ``eco_slew_1`` and 68 ``eco_hold`` delay cells.

``make xcheck scan classes measure picture worst-paths NUM_CORES=10`` passed
in the same clone after sign-off (``XCHECK PASS``, ``SCAN PASS``,
``MEASURE PASS``), and gave ``runs/run31_measure.csv``,
``runs/run31_lanes.csv``, ``runs/run31_classes.csv``,
``runs/run31_units.png`` and ``runs/run31_worst.csv``. The views that
``make worst-paths`` wrote again were byte for byte those of the sign-off.

Compare run
-----------

``make signoff`` with make's defaults in a clean clone of commit c28d4fe, on
a copy of run31's build folder, found every stage up to date, wrote the
views again and exited with status 0 (``runs/run31_compare.txt``)::

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxll: 30 passed; not applicable: frozen, antenna, levels, faults
   XCHECK PASS
   SCAN PASS
   MEASURE PASS

What failed or went unchecked
-----------------------------

* SS hold is +3.0 ps and TT hold +5.7 ps, on one scan hop
  (``u_seq_check.req[1]`` to the SI pin of ``u_window.hold_slots[43]``).
  The hand-off margin of 6 ps is stated for FF (``doc/plan.rst``, Hand-off
  margins), where this path reads +6.6 ps, and the final stage mends hold
  at FF only.
* Global route read +12.1 ps of SS setup, and the routed database -23.8 ps
  before the ECO. The ECO's swaps and one resized cell closed it.
* No ``--release`` run was made on run31, and ``make hold-gap`` was not run
  on it.
* Only the thread count of 10 was run; a run at another count takes other
  paths through placement and routing.
* Every figure that touches the SRAMs rests on their typical-only views.
