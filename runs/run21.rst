Run21: x20 pairing by stamps and the core-reset edge laid out
=============================================================

Run21 lays out the RTL of commit 61efad9: the x20 read side pairs ``first``
marks by forwarded-clock stamps against an offset that it learns at the first
pairing after a reset, and the register block answers SLVERR with read data
0 from the core edge on which ``core_rst_n`` falls. The flow is that of
run19 (commit 35e97c2 and later, unchanged since).

How it ran
----------

``make final NUM_CORES=10`` in a clean clone of commit 9d6e21f with its
``build/`` a link to an empty folder::

   1_2_yosys 115 s, 2_1_floorplan 46 s, 3_3_place_gp 232 s, 3_5_place_dp 104 s,
   4_1_cts 475 s, 5_1_grt 852 s, 5_2_route 2,256 s (peak 25.0 GB)
   Tree step: core_clk balance: 119 buffers added, 262.8 to 326.5 ps, mean 284.3, skew 63.7 ps at the slow corner
   Tree step: RSZ-0032 "Inserted 1599 hold buffers."
   Global route: worst setup slack -23.0 ps (8 endpoints), no hold miss, no overflow
   Detailed route: [INFO DRT-0199]   Number of violations = 0.

A first start at commit 878df48 (the stamp pairing without the three-cycle
learning wait) was stopped in detailed routing once the bench showed the
learning fault; its global route read -16.1 ps of setup. In both, the worst
setup paths at global route run from ``u_flit_assembly.asm_port`` through
the 640 flit multiplexers into the FEC syndrome and CRC cones, with 50 to 80
ps of wire on two of their nets. Run19 read +16.6 ps there. The tree step's
repair read the new read-side logic at -143 ps before repair
(``u_flit_assembly.flit_a[347]``) and met its 20 ps margin after it.

ECO and final stage
-------------------

::

   ECO tree: 5 trunk drivers to move, 1 leaf drivers to add
   ECO before: slow setup -44.1 ps, hold 21.2 ps
   ECO before: fast setup 182.5 ps, hold -1.5 ps
   ECO clock: 226 buffers swapped, 12 kept for setup, 256.3 to 299.9 ps, skew 43.7 ps at the slow corner
   ECO after: slow setup 5.1 ps, hold 23.3 ps
   ECO after: fast setup 192.4 ps, hold 5.8 ps
   ECO: applied 379 swaps
   ECO buffer: no slew miss, the database is left as it is
   Final hold buffer: 2 register and SRAM data pins to delay
   Final hold after: slow setup 5.1 ps, hold 23.5 ps
   Final hold after: fast setup 194.7 ps, hold 6.5 ps
   Final hold: 12 cells swapped to a slower threshold voltage

Sign-off
--------

``make views NUM_CORES=10`` (``check_views.py`` and ``check_sdc.tcl``
passing) and ``make update-views`` at commit 8018e61 in run21's clone, then
``signoff run signoff/rxll.toml -j 10 --record`` gave SIGNOFF PASS, 29
checks (``runs/run21_signoff.txt``)::

   figures: ... setup_slack_ns=0.005111 hold_slack_ns=0.006548 ... power_mw=69.752 ...
   SIGNOFF PASS rxll: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run19
     - Run21
   * - Setup, func SS
     - +5.1 ps
     - +5.1 ps (``u_fec.l_err_val[0]`` to ``u_fec.u_crc.c_residue[31]``)
   * - Hold, FF, func and shift
     - +6.7 ps
     - +6.5 ps (``u_capture_b.lane[7].data_q[1]`` to ``u_eb_b.entry[9].data[113]``)
   * - Setup, shift SS
     - +170.6 ps
     - +150.9 ps (``u_eb_b.entry[2].stamp_q[1]`` to ``u_flit_assembly.flit_a[192]``)
   * - Power, workload, TT
     - 69.3 mW
     - 69.8 mW
   * - IR drop, VDD / VSS
     - 2.39 / 2.18%
     - 2.41 / 2.19%
   * - Port registers from their mean, worst
     - 29.0 ps
     - 10.6 ps (``core_clk``, FF)
   * - Clock-pin slew, TT
     - 51.4 ps
     - 50.5 ps
   * - ``core_clk`` insertion / skew, SS (``make measure``)
     - 289.1 / 34.8 ps
     - 299.9 / 43.5 ps
   * - ``core_clk`` insertion / skew, FF
     - 172.2 / 30.0 ps
     - 178.6 / 32.8 ps
   * - Forwarded-clock insertion / worst lane / half, SS
     - 110.4 / 1.2 / 6.6 ps
     - 109.1 / 1.3 / 6.5 ps
   * - ``cfg_clk`` mean less ``core_clk`` mean, SS / FF
     - 24.1 / 14.3 ps
     - 18.6 / 12.0 ps
   * - Lanes in budget, SS and FF
     - 20; setup at least 361.5, hold at least 46.2
     - 20; setup at least 335.4, hold at least 47.6 (``runs/run21_lanes.csv``)
   * - SLVT share of logic cells, final
     - 16.0%
     - 9.9%
   * - Utilization, starting / placed
     - 53.1 / 57.1%
     - 53.2 / 57.7%
   * - Logic cells (``runs/run21_classes.csv``)
     - 56,516
     - 58,195: 9,374 sequential, 46,117 combinational, 880 clock, 1,821 hold, 3 ECO
   * - Mutants caught, drawn / control
     - 27 of 30 / 19 of 20
     - 27 of 30 / 18 of 20 (``doc/checks.rst``)
   * - Line / branch coverage
     - 99.1 / 99.0%
     - 98.9 / 98.7%

Hold cells by class: scan 673, capture to storage 51, SRAM inputs 955,
other 142 (594, 32, 865 and 108 at the tree step). The three ECO cells are
``eco_leaf_1`` and two ``eco_hold`` delay cells.

``make xcheck scan classes NUM_CORES=4`` passed in the same clone
(``XCHECK PASS``, ``SCAN PASS`` through the 21 chains, longest 928 flops),
and ``make measure`` passed after sign-off (``MEASURE PASS``,
``runs/run21_measure.csv``). ``make worst-paths`` and ``make picture`` gave
``runs/run21_worst.csv`` and ``runs/run21_units.png``.

What failed or went unchecked
-----------------------------

* Global route read -23.0 ps of setup, and the ECO's threshold-voltage swaps
  closed it to +5.1 ps. The cause of the longer wires on the
  ``asm_port`` fan-out against run19 was not found.
* No ``--release`` run and no compare run were made on run21.
* ``make hold-gap`` was not run on run21.
* Every figure that touches the SRAMs rests on their typical-only views.
