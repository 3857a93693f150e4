Run12 and run13: the clock tree mended on the routed wires
==========================================================

Run9's release run failed on sign-off's ``clocks`` check alone
(``runs/run9_release.txt``):

* port skew: two of 410 ``core_clk`` port registers, the worst
  ``u_window.hold_slots[508]``, were clocked 50.4, 58.5 and 64.9 ps after
  the mean at SS, TT and FF, against 44.4 ps;
* clock slew: 12 of 9,252 register clock pins read up to 65.7 ps at TT,
  against 60 ps, all on one leaf of elastic buffer A's entry 6.

Run12 and run13 mend both on run9's routed database. Neither reruns synthesis,
placement, the tree step or routing: those stages are run9's (``make
signoff NUM_CORES=8`` from an empty build folder, flow 4496726), and their
inputs are unchanged since, so ``scripts/flow_stage.sh`` found them up to
date.

* **run12**: ``make final NUM_CORES=8`` in a clone of commit cae70d3 on a copy
  of run9's build folder. The ``eco`` stage ran again with its new first two
  sessions (5,958 s), then the ``final`` stage (244 s).
* **run13**: ``make final NUM_CORES=8`` in a clean clone of commit c836d10 on
  a copy of run12's build folder. ``eco`` was up to date; the ``final`` stage
  ran again with its new hold pass (341 s). Then ``make views``, ``make
  update-views`` (committed as 8261e50), ``make own-checks``, ``signoff run
  signoff/rxll.toml -j 8 --record`` and ``make measure`` on the sign-off
  parasitics.

Causes
------

The probes read run9's final database with the release run's TT parasitics
(``openroad`` sessions outside the flow, not kept).

**Port registers.** ``u_window.hold_slots[508]`` hangs on
``clkbuf_leaf_26_u_window.hold_clk``, whose input arrived 93.8 ps after its
driver's output at TT, with 281 ps of slew. The driver,
``clkbuf_2_3__f_u_window.hold_clk``, stood at (141.05, 85.86) um, at
``u_pay2``'s west edge, and its eleven loads sat in the ``u_pay2``-``u_pay3``
pin channel around x = 184 um. The router took the net down to y = 35 um,
under ``u_pay2``, and up the channel on M7: about 170 um of wire. M6 over
``u_pay2`` had room (36 wires crossed x = 160 um between y = 80 and 90 um,
of about 156 tracks), and a global route of that net alone, with its wire
taken up, chose the same way. The whole branch came about 60 ps late at FF.

A global-route probe on run9's database (``global_route -start_incremental``,
placement-based estimate of the rest) moved that driver and gave:

.. list-table:: Estimated late arrival at SS, global-route parasitics (ps)
   :header-rows: 1

   * - Driver place
     - ``clkbuf_leaf_26`` input
     - ``hold_slots[508]`` clock pin
     - Another leaf, ``clkbuf_leaf_5``
   * - as routed, (141.7, 86.0)
     - 312.8
     - 361.8
     - 278.8
   * - channel mouth, (186.0, 66.0)
     - 260.6
     - 296.7
     - 278.8
   * - in the channel, (183.5, 88.0), dummy load beside it
     - 247.6
     - 280.1
     - 278.8

**Clock slew.** The leaf ``u_eb_a_entry_6_leaf_4`` drove 27 storage flops
spread over 20 um from (85.27, 15.66) um, the band's north-east corner of
that entry, on M2 to M4. Its output slew was 23.8 ps at TT and 65.7 ps at
the far flops, after 20.5 ps of wire delay.

Fix: a tree session at the start of the ECO
-------------------------------------------

``flow/eco_tree.tcl`` reads the extracted routed database at SS, FF and TT
and writes a list of edits; ``flow/eco_tree_apply.tcl`` makes them on the
database as routed, legalizes the moved and new cells with every other cell
locked, and routes only their nets again (``doc/plan.rst``, Clock trees).
Run12's list:

.. code-block:: text

   ECO tree: clknet_4_14_0_core_clk_regs: 46.1 ps of wire to sram_clock_u_pay3/A at the slow corner; driver clkbuf_4_14_0_core_clk_regs moved from (141.7, 85.7) to (141.1, 90.9) among its 3 loads
   ECO tree: clknet_5_29__leaf_core_clk_regs: 40.1 ps of wire to clkbuf_leaf_131_core_clk_regs/A at the slow corner; driver clkbuf_5_29__f_core_clk_regs moved from (141.7, 90.9) to (184.9, 82.2) among its 8 loads
   ECO tree: clknet_2_3_0_u_msg_out.bypass_clk: 58.5 ps of wire to clkbuf_leaf_23_u_msg_out.bypass_clk/A at the slow corner; driver clkbuf_2_3_0_u_msg_out.bypass_clk moved from (141.7, 71.1) to (185.1, 88.2) among its 8 loads
   ECO tree: clknet_2_3__leaf_u_window.hold_clk: 94.2 ps of wire to clkbuf_leaf_26_u_window.hold_clk/A at the slow corner; driver clkbuf_2_3__f_u_window.hold_clk moved from (141.7, 86.0) to (184.3, 94.1) among its 11 loads
   ECO tree: clknet_u_eb_a_entry_6_leaf_4: 14 register clock pins over 55 ps at typical, worst u_eb_a.entry[6].data[105]$_DFF_P_/CLK at 65.7 ps; 14 of 27 loads moved to eco_leaf_1 (BUFx12_ASAP7_75t_L) at (80.3, 10.9), fed from u_eb_a.entry\[6\].gclk
   ECO tree apply: eco_leaf_1 legalized at (79.87, 10.53)
   ECO tree apply: 10 nets to route again
   ECO tree apply: worst register clock-pin slew 48.5 ps at typical

The apply session took 37 minutes, most of it detailed routing. The router
left one marker, an M3 spacing at ``u_pay2``'s edge as in run9, which the
last ECO session removed. The first of the four moves kept
its driver west of ``u_pay2``, since two of its three loads lie there; its
wire to ``u_pay3``'s SRAM clock buffer still goes round.

Figures through the ECO
-----------------------

From the logs of ``eco_tree_apply``, ``eco``, ``eco_buffer`` and
``final_hold`` (the flow's own timer, on its own extraction; ps):

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup
     - FF hold
     - Routed ``core_clk`` skew at SS
   * - run9, before its ECO
     - -28.3
     - 1.8
     - 101.2
   * - run12, after the tree session
     - -28.2
     - 0.4
     - 57.5
   * - run12, after the clock Vt balance
     - -35.2
     - 1.7
     - 31.2
   * - run12, after the data-path Vt swaps (386 cells)
     - 5.1
     - 4.9
     -
   * - run12, after the slew buffer session
     - 5.1
     - 4.6
     -
   * - run13, final stage, before its hold pass
     - 5.0
     - 5.0
     -
   * - run13, after the hold pass (6 cells)
     - 5.0
     - 5.7
     -

The skew column is ``ECO clock, pass 1`` (before the balance) and the last
pass (after it), over the 5,550 ``core_clk`` register and SRAM pins.

The hold pass (``flow/final_hold.tcl``) is new in run13: the ECO's buffer
session moved wires after the ECO's own hold step and left 4.6 ps, under
the 5 ps hand-off margin. Its log::

   Final hold, pass 1: 6 endpoints with hold slack under 5.5 ps
   Final hold, pass 2: 0 endpoints with hold slack under 5.5 ps
   Final hold after: fast setup 182.6 ps, hold 5.7 ps
   Final hold: 6 cells swapped to a slower threshold voltage

Cells by class
--------------

``make classes`` on run13 (``runs/run13_classes.csv``). The tree step and
global route are run9's; the final database adds the new leaf driver
``eco_leaf_1`` to run9's two ECO buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Sequential
     - Combinational
     - Clock
     - Hold
     - ECO
     - Logic cells
   * - tree step
     - 9,252
     - 43,207
     - 852
     - 1,880
     - 0
     - 55,191
   * - after global route
     - 9,252
     - 43,435
     - 852
     - 2,317
     - 0
     - 55,856
   * - final
     - 9,252
     - 43,435
     - 852
     - 2,317
     - 3
     - 55,859

Hold cells in the final database: scan 664, capture to storage 294, SRAM
inputs 1,213, other 146, as in run9.

Sign-off
--------

``signoff run signoff/rxll.toml -j 8 --record`` in run13's clone, after
``make views`` and ``make update-views``::

    FAIL  clocks       28 of 30 items passed, 584 s
            fail pending/port_skew/func/*/core_clk: nothing fails under the pending row rxll:clocks:port_skew/func/*/core_clk: remove the row
            fail pending/slew/*/TT: nothing fails under the pending row rxll:clocks:slew/*/TT: remove the row
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_flits_per_kcycle=500 bench_latency_x20_cycles=11.37 bench_latency_x10_cycles=14.38
      synth_cells=50773 die_area_um2=26857 core_area_um2=25377 cell_area_um2=8382.1
      wire_length_um=6.2334e+05 power_mw=68.692 period_ns=0.8889 setup_slack_ns=0.00505
      hold_slack_ns=0.005672 timed_endpoints=40116 exceptions=15 excepted_endpoints=5320
      max_delays_ns=0.8886
    SIGNOFF FAIL rxll (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passed, drc, lvs, equiv (``rtl``), gatesim, ir and
``rebuilt`` included. The two ``clocks`` items failed only because their
rows in ``signoff/pending`` no longer had anything under them; the rows are
removed. The ``clocks`` items themselves:

.. list-table:: ``clocks``, run9 against run13
   :header-rows: 1

   * - Item
     - Limit
     - run9
     - run13
   * - ``core_clk`` port skew, SS / TT / FF (ps)
     - 44.4
     - 50.4 / 58.5 / 64.9
     - 16.6 / 17.3 / 18.2 (``u_seq_check.last_rmt_ack[7]``)
   * - Register clock-pin slew at TT (ps)
     - 60
     - 65.7, 12 pins over
     - 48.5 (``u_eb_b.entry[1].data[46]``), none over

.. list-table:: Slack, sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - ``func``
     - +5.0
     - +5.7
   * - ``shift``
     - +205.9
     - +5.7

Both hand-off margins of ``doc/plan.rst`` hold: at least 5 ps of hold at FF
and setup met at SS, in both modes. Against run9: setup +5.5 to +5.0 ps,
hold +6.1 to +5.7 ps, power 68.7 to 68.7 mW, wire 623,567 to 623,340 um.

``make measure`` on the sign-off parasitics (``runs/run13_measure.csv``,
``runs/run13_lanes.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - run9
     - run13
   * - ``core_clk`` insertion / skew at SS (ps)
     - 350 / 80
     - 332.3 / 69.1
     - 294.7 / 31.2
   * - ``core_clk`` insertion / skew at FF (ps)
     - 350 / 80
     - 229.4 / 77.8
     - 179.5 / 27.9
   * - Earliest SRAM clock pin ahead of the mean, SS / FF (ps)
     - 30
     - 18.1 / 10.5
     - 14.6 / 7.5
   * - Forwarded-clock insertion, SS (ps)
     - 120
     - 105.5
     - 105.3
   * - ``cfg_clk`` mean less ``core_clk`` mean, SS / FF (ps)
     - within 40
     - 9.5 / 5.7
     - 12.8 / 8.3
   * - Lanes in budget, SS and FF
     - 20
     - 20
     - 20; setup at least 351.5 ps, hold at least 53.9 ps
   * - SLVT share of logic cells
     - 32%
     - 13.8%
     - 13.9%

The reset X check and the scan shift through all 21 chains on the final
netlist passed (``make own-checks``).

Worst ten setup paths at SS, ``func``
-------------------------------------

From ``timing/func/SS/setup.rpt`` of the sign-off run (five paths a group),
by ``scripts/worst_paths.py``:

.. code-block:: text

   start,end,slack_ps
   u_flit_assembly.asm_port$_SDFF_PN0_,u_fec.u_crc.s_crc[6]$_DFF_P_,5.0
   u_flit_assembly.asm_port$_SDFF_PN0_,u_fec.s_syndrome1[16]$_DFF_P_,5.1
   u_fec.l_err_val[5]$_DFF_P_,u_fec.u_crc.c_residue[12]$_DFF_P_,5.1
   u_eb_b.rd_index[1]$_SDFFE_PN0P_,u_flit_assembly.flit_a[639]$_DFFE_PP_,5.4
   u_flit_assembly.asm_port$_SDFF_PN0_,u_fec.u_crc.s_crc[17]$_DFF_P_,5.7
   u_eb_a.wr_index[2]$_SDFFE_PN0P_,scan_out[16],106.4
   u_eb_b.wr_code[4]$_SDFFE_PN0P_,scan_out[18],139.8
   scan_in[16],u_capture_a.lane[0].data_q[0]$_DFF_P_,168.5
   u_eb_a.entry[0].data[133]$_DFF_P_,scan_out[17],180.9
   u_eb_b.entry[4].sof_q$_DFF_P_,u_flit_assembly.flit_b[575]$_DFFE_PP_,205.9

Worst ten hold paths at FF, ``func``
------------------------------------

From ``timing/func/FF/hold.rpt``:

.. code-block:: text

   start,end,slack_ps
   u_window.hold_slots[494]$_DFF_P_,u_window.u_pay3.u_ram,5.7
   u_fec.c_flit[70]$_DFFE_PP_,u_msg_out.bypass_slots[22]$_DFF_P_,5.7
   u_window.hold_slots[393]$_DFF_P_,u_window.u_pay3.u_ram,5.7
   u_fec.c_flit[57]$_DFFE_PP_,u_msg_out.bypass_slots[9]$_DFF_P_,5.8
   u_capture_a.lane[2].data_q[2]$_DFF_P_,u_eb_a.entry[9].data[34]$_DFF_P_,6.0
   u_fec.c_flit[51]$_DFFE_PP_,u_msg_out.bypass_slots[3]$_DFF_P_,6.1
   u_capture_b.lane[9].data_q[4]$_DFF_P_,u_eb_b.entry[2].data[148]$_DFF_P_,6.3
   u_capture_a.lane[1].data_q[12]$_DFF_P_,u_eb_a.entry[9].data[28]$_DFF_P_,6.4
   u_capture_a.lane[2].data_q[2]$_DFF_P_,u_eb_a.entry[2].data[34]$_DFF_P_,6.8
   u_capture_b.lane[4].data_q[13]$_DFF_P_,u_eb_b.entry[2].data[77]$_DFF_P_,6.8

What to try next on each class within 10 ps:

* **CRC and syndrome cone from ``asm_port`` (setup, 5.0 to 5.7 ps).** The
  port select fans out to every byte of the CRC and syndrome inputs.
  Duplicating the register by half, or retiming it one stage earlier in
  ``rxll_flit_assembly``, would take the fan-out off the critical path.
  This is an RTL change after freeze, which needs its reason recorded.
* **Elastic buffer B's read index into flit assembly (setup, 5.4 ps).**
  The read mux is 10 entries wide; a faster Vt on its last stage is what the
  ECO already tries, so the next step is placement: the read mux nearer
  flit assembly.
* **``u_pay3`` write data (hold, 5.7 ps).** ``u_pay3``'s SRAM clock buffer
  is still fed round ``u_pay2`` (the first of the four moves above did not
  help it) and arrives late; feeding it from the channel's moved branch
  would take the hold need off its 256 inputs.
* **Bypass slots from ``c_flit`` (hold, 5.7 to 6.1 ps).** Their clock is the
  ``u_msg_out.bypass_clk`` branch that the tree session moved into the
  channel; it now arrives earlier than its launch registers' leaf.
* **Capture to storage (hold, 6.0 to 6.8 ps).** The storage clock is still
  about 43 ps later than the capture flops at FF, as in run9; clocking
  the storage branch earlier would remove the 294 delay cells there too.

What failed or went unchecked
-----------------------------

* The tree session's first run stopped on a Tcl brace error (commit
  d6d4c69 mends it). Its second read no arrivals, since the timing graph
  had not been searched, and found no detour; it put the new leaf driver
  5.6 um north of its place, above the band, since the driver joined no
  region (958fe93). Its third, in one session, extracted and then routed:
  extraction rewrites the wires it reads, and detailed routing met 1.28
  million markers in its first pass; it was stopped, and finding and editing
  now run in two sessions (cae70d3). Run12 is the fourth.
* No ``make signoff`` ran in one piece for run13: its steps ran one by one
  in the clone, as listed at the top, with ``make own-checks`` before the
  sign-off run and ``make measure`` again after it, since ``measure.py``
  uses the sign-off parasitics only when they are newer than the final
  database and estimates from placement otherwise. The release run
  (below) is ``make signoff SIGNOFF_ARGS=--release``.
* ``make hold-gap`` was not run on run13; the margin of the tree step is
  run9's, and so are the tree step and routing.
* The storage clock of each elastic buffer is still later than the capture
  flops (about 43 ps at FF), as in run9.
* Every figure that touches the SRAMs rests on their typical-only views.

Release run
-----------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` in a clean clone of
commit a22edf1, on a copy of run13's build folder, in which every flow stage
was up to date (``runs/run13_release.txt``). ``make views`` rebuilt the
views, and their checks passed; the sign-off run ended::

    PASS  clocks       28 of 28 items passed, 620 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxll: 30 passed; not applicable: frozen, antenna, levels, faults

and the own checks after it passed: the reset X check (143,344 checks in
six phases, none unknown), the scan shift through all 21 chains on the
final netlist, ``measure.py`` on the sign-off parasitics with the figures
above, and ``make classes``. ``rebuilt`` compared the committed views of
8261e50 with those rebuilt in the run, and ``record`` compared the figures
with ``runs/signoff.csv`` of the record run. Commit a22edf1 carries the tag
``v1.0``.
