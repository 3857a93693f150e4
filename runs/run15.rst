Run15: the bypass clock detour found, and a run from an empty build folder
=========================================================================

Run14 signed off with 1.5 ps of FF hold, under the 5 ps hand-off margin
(``doc/plan.rst``), on writes from ``u_fec.c_flit`` into
``u_msg_out.bypass_slots``, whose capture clock came through
``clknet_0_u_msg_out.bypass_clk``, routed 212 um against 59 um estimated round
``u_pay2``. Run15 sets out to find why the router takes such clock nets round
the macro, to mend it in the flow, and to take the flow from an empty build
folder for the first time since run9.

How it ran
----------

``make final NUM_CORES=8`` in a clean clone of commit e0f69bc with its
``build/`` a link to an empty folder, on a new machine of the same kind
(15 cores, 48 GB), which ran each stage more slowly than run14's (tree step
712 s against 385 s, detailed route 6,358 s against 4,493 s). The clone took
later commits before the stage that each changes: 7d70245 and 5ebd231 (final
stage) while detailed routing ran, and 7df4adb (ECO tree session) for the ECO,
which was stopped once in its tree session and started again (below);
``scripts/flow_stage.sh`` hashes each stage's inputs when the stage starts,
so each stage ran on the inputs that it has at commit 7df4adb and later. The
first stages gave the figures of run14, whose synthesis and placement were
run9's::

   1_2_yosys 202 s, 2_1_floorplan 76 s, 3_3_place_gp 428 s, 3_5_place_dp 175 s,
   4_1_cts 712 s, 5_1_grt 1,363 s, 5_2_route 6,358 s
   Tree step: 1,831 hold cells (RSZ-0032 "Inserted 1831 hold buffers.")
   Global route: worst setup slack 9.1 ps, worst hold slack 9.9 ps
   Detailed route: [INFO DRT-0199]   Number of violations = 0.

(run14: 1,831 hold cells at the tree step; the same global-route line.)

Why the router took the clock feeds round ``u_pay2``
----------------------------------------------------

Probes outside the flow (``openroad`` sessions in a scratch clone on copies of
run15's databases, not kept) moved ``clkbuf_2_3_0_u_msg_out.bypass_clk`` as
the ECO tree session does, from u_pay2's west edge at (141.0, 71.0) um to its
loads' median in the ``u_pay2``-``u_pay3`` channel at (185.1, 88.2) um, took
up the wire of its feed ``clknet_0_u_msg_out.bypass_clk`` and routed it again
with ``global_route -start_incremental`` / ``-end_incremental``. The figure
is the length of the feed's route guides, which include its three other
branches (75.8 um before the move):

.. list-table::
   :header-rows: 1

   * - Database
     - Driver moved to
     - Variant
     - Guides (um)
     - Way
   * - global route (``5_1_grt.odb``)
     - median
     - as built (double-spacing rule CTS_NDR_4)
     - 124.8
     - straight over ``u_pay2`` on M6 at y = 85 um
   * - routed (``5_3_fillcell.odb``)
     - median
     - as built
     - 278.9
     - round the north edge of the die (y = 115 um)
   * - routed
     - median
     - clock layers M4 to M7 (M4 horizontal too)
     - 281.6
     - round the north
   * - routed
     - median
     - rule taken off the net
     - 139.6
     - straight over ``u_pay2`` on M6 at y = 88 um
   * - routed
     - channel mouth (185.1, 64.7)
     - as built
     - 392.2
     - south to y = 4 um and back up
   * - routed
     - channel mouth
     - clock layers M2 to M7
     - 421.8
     - south round
   * - routed
     - channel mouth
     - clock layers M4 to M7
     - 419.8
     - south round
   * - routed
     - channel mouth
     - rule taken off the net
     - 147.6
     - along u_pay2's south edge

The tree builder gives its upper nets a rule of double spacing, and the flow
keeps clock nets on M5 to M7, so M6 is their only horizontal layer. Over the
global-route database the router finds room for the rule over ``u_pay2``; on
the routed database, with the signal wires in place, it finds none there and
goes round the macro. Without the rule the net goes straight. This is the
cause that run14's record left open ("why the global router avoids M5 to M7
over ``u_pay2``").

A first fix placed the moved driver at the channel's mouth, south of the
SRAMs, so that its feed would cross no macro (commit c42f6a2). The probe then
showed it worse with the rule (392.2 um), and it was reverted (4be82ff) before
it reached a database: run15's ECO was stopped in its tree session's
incremental route and started again with commit 7df4adb, in which
``flow/eco_tree_apply.tcl`` takes the rule off each net that it routes again.
In run15 that is one net::

   ECO tree apply: clknet_0_u_msg_out.bypass_clk routed again without its non-default rule CTS_NDR_4

ECO
---

The tree session found the faults of run14 and made the same moves, now
with the feed's rule taken off::

   ECO tree: clknet_2_3_0_u_msg_out.bypass_clk: 56.9 ps of wire to clkbuf_leaf_23_u_msg_out.bypass_clk/A at the slow corner; driver clkbuf_2_3_0_u_msg_out.bypass_clk moved from (141.7, 71.1) to (185.1, 88.2) among its 8 loads
   ECO tree apply: clknet_0_u_msg_out.bypass_clk routed again without its non-default rule CTS_NDR_4
   ECO route: try 1 stopped on DRT-1231 at u_eb_b.entry\[5\].data\[60\]$_DFF_P_/SE; the wires of net10281 are taken up

The routed clock wires of the session's database, by
``scripts/hold_gap/clock_wires.py`` (run by hand on a copy of run15's
``5_3_eco_tree.odb``; the full ``make hold-gap`` was not run), for the nets
that run14's record listed as routed far over their estimate (um):

.. list-table::
   :header-rows: 1

   * - Net
     - Estimated at the tree step
     - Run14 routed
     - Run15 routed
   * - ``clknet_0_u_msg_out.bypass_clk``
     - 59.1
     - 212.0
     - **114.7**
   * - ``clknet_1_1_0_u_window.hold_clk``
     - 13.4
     - 108.8
     - 64.5
   * - ``clknet_5_29__leaf_core_clk_regs``
     - 78.0
     - 109.7
     - 79.8
   * - ``clknet_2_1__leaf_u_window.hold_clk``
     - 114.7
     - 123.4
     - 123.4
   * - ``clknet_leaf_127_core_clk_regs``
     - 54.3
     - 117.6
     - 117.6
   * - ``clknet_leaf_194_core_clk_regs``
     - 36.8
     - 90.3
     - 90.3
   * - ``clknet_4_14_0_core_clk_regs``
     - 24.9
     - 65.7
     - 66.3

The estimates are of the tree before the session moved the drivers; the
bypass feed's straight way after the move is about 115 um (its guides in the
probe: 139.6 um). The first three are the nets of the three moved drivers;
the others, which the session does not route again, are within 0.6 um of
run14's.

From the logs of the ECO's sessions (the flow's own timer on its own
extraction; ps):

.. list-table::
   :header-rows: 1

   * - Point
     - Run14 SS setup / FF hold / routed ``core_clk`` skew at SS
     - Run15
   * - after the tree session
     - -53.8 / -19.3 / 70.7
     - -54.4 / **+1.7** / 57.4
   * - after the clock Vt balance (267 buffers in run15)
     - -60.7 / -8.6 / 48.3
     - -54.3 / +1.7 / 36.2
   * - after the data-path Vt swaps (355 cells in run15, 391 in run14)
     - +5.4 / -2.6 / -
     - +5.1 / **+5.2** / -

The bypass branch, which run14's routed feed made late, now reads early, and
the balance slowed it::

   ECO clock: clkbuf_2_3_0_u_msg_out.bypass_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, 99 pins -15.0 to -12.0 ps from the mean
   ECO: 12 endpoints with hold slack under 5.0 ps
   ECO after: slow setup 5.1 ps, hold 14.4 ps
   ECO after: fast setup 181.4 ps, hold 5.2 ps

Final stage
-----------

The final stage now adds a delay cell ahead of every register data pin under
5 ps of FF hold with 45 ps of SS setup (run14: under 1 ps), and runs that
session twice, each after its own extraction, before the Vt pass
(``flow/final_hold_buffer.tcl``, commits 7d70245 and 2ca8fc3). Run14 showed
why both are needed: the pins between 1 and 5.5 ps had their launching cells
at the slowest Vt already, and the 90 buffered pins took load off nets that
they shared with unbuffered ones, which then came earlier (-3.2 ps before the
buffers, -0.4 ps after).

In run15 (ECO stage 8,068 s, final stage 1,055 s) no pin was under 5 ps, so
neither round added a cell and the Vt pass took the last three endpoints
under 5.5 ps::

   Final hold buffer before: fast setup 183.7 ps, hold 5.2 ps
   Final hold buffer: 0 register data pins to delay
   Final hold, pass 1: 3 endpoints with hold slack under 5.5 ps
   Final hold after: slow setup 5.1 ps, hold 14.5 ps
   Final hold after: fast setup 183.7 ps, hold 5.5 ps
   Final hold: 2 cells swapped to a slower threshold voltage

Worst paths
-----------

``make worst-paths``' script (``scripts/worst_ten.tcl``), run by hand in
run15's clone on its views (the final netlist, the hand-off SDC of each mode
and the views' own extraction of each corner, one corner a session), gave
the ten worst endpoints of each (``runs/run15_worst.csv``). Setup at SS,
``func``: all ten are the CRC residue cone, from ``u_fec.l_err_val`` and
``u_fec.l_err_pos`` into ``u_fec.u_crc.c_residue``, +5.1 to +7.3 ps. Hold at
FF, ``func`` and ``shift`` alike: seven capture-to-storage writes
(``u_capture_*.lane[*].data_q`` into ``u_eb_*.entry[*].data``) from +5.6 ps,
the scan input ``u_msg_out.pl_msg_data[245]/SI`` from
``u_seq_check.tl_replay_seq[11]`` at +6.0 ps and ``scan_in[12]`` into
``u_flit_assembly.flit_a[467]/SI`` at +6.2 ps. No ``bypass_slots`` write is
among them.

Next on each class within 10 ps: the CRC cone has been the setup limit
since run9 (its residue update is one cycle of XOR over the error value and
position); a retimed or split residue update is an RTL change, and the RTL is
frozen, so the next step there is placement (the cone's flops together). The
capture-to-storage writes are the storage clock's one gate of depth (run14's
record); they would gain from the storage clock no later than the capture
mean. The two scan inputs can take a delay cell each in the final stage if
their margin falls.

Sign-off
--------

In run15's clone, ``make views NUM_CORES=8`` (471 s, ``check_views.py`` and
``check_sdc.tcl`` passing for both modes) and ``make update-views``, then
``signoff run signoff/rxll.toml -j 8 --record`` (``runs/run15_signoff.txt``)::

   figures: ... setup_slack_ns=0.005062 hold_slack_ns=0.005567 ... power_mw=68.706 ...
   SIGNOFF PASS rxll: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run14
     - Run15
   * - Setup, func SS
     - +5.4 ps
     - +5.1 ps (``u_fec.l_err_val[5]`` to ``u_fec.u_crc.c_residue[12]``)
   * - Hold, FF, func and shift
     - +1.5 ps
     - **+5.6 ps** (``u_capture_a.lane[1].data_q[11]`` to ``u_eb_a.entry[8].data[27]``)
   * - Setup, shift SS
     - +196.7 ps
     - +193.6 ps
   * - Power, workload, TT
     - 68.7 mW
     - 68.7 mW
   * - IR drop, VDD / VSS
     - 2.40 / 2.19%
     - 2.40 / 2.19%
   * - Port registers from their mean, worst
     - 33.7 ps
     - 26.3 ps (``rx_fclk_b``, SS)
   * - Clock-pin slew, TT
     - 53.1 ps
     - 53.1 ps
   * - ``core_clk`` insertion / skew, SS (``make measure``)
     - 310.5 / 48.3 ps
     - 298.2 / 35.7 ps
   * - ``core_clk`` insertion / skew, FF
     - 187.9 / 35.3 ps
     - 177.4 / 26.9 ps
   * - Forwarded-clock insertion / worst lane / half, SS
     - 107.6 / 1.4 / 4.7 ps
     - 107.9 / 1.4 / 4.8 ps
   * - Lanes in budget, SS and FF
     - 20; setup at least 353.6, hold at least 51.3
     - 20; setup at least 353.8, hold at least 51.0 (``runs/run15_lanes.csv``)
   * - SLVT share of logic cells
     - 14.1%
     - 14.1%
   * - Logic cells (``runs/run15_classes.csv``)
     - 55,935
     - 55,844: 9,252 sequential, 43,452 combinational, 861 clock, 2,277 hold, 2 ECO

Hold cells by class are run14's at every stage: scan 649, capture to storage
63, SRAM inputs 1,396, other 169 (583, 20, 1,135 and 93 at the tree step).
The two ECO cells are ``eco_leaf_1`` and the slew buffer ``eco_slew_1``; the
final stage added no delay cell.

``make own-checks NUM_CORES=4`` in the same clone passed (reset X check, scan
shift through the 21 chains, ``make measure``, ``make classes``). It started
with the sign-off run, and ``make measure`` reads sign-off's extraction, so
``make measure`` was run again once sign-off had ended; it gave the same
figures (``runs/run15_measure.csv``).

On sign-off's extraction (``build/measure/sinks_*.csv``) the storage flops of
each half (1,600) arrive 26.2 ps (A) and 25.5 ps (B) after the mean of its
capture flops (160) at FF, and 36.9 and 35.2 ps at SS; the earliest storage
flop is 17.3 ps after that mean at FF.

What failed or went unchecked
-----------------------------

* Run15's ECO was stopped once in its tree session, whose first version
  (commit c42f6a2) placed the moved drivers at the channel's mouth; it was
  reverted on the probe's evidence before that session wrote a database, and
  the ECO started again from the routed database at 7df4adb.
* No ``--release`` run was made on run15, so release 1.0 stays run13. After
  the record run, ``make signoff NUM_CORES=8`` ran in a clean clone of commit
  e2574d7 on a copy of run15's build folder (its views and sign-off folder
  removed, every flow stage up to date): SIGNOFF PASS, 30 checks, with
  ``rebuilt`` (6 of 6) against the committed views and ``record`` (18 of 18)
  against ``runs/signoff.csv`` (``runs/run15_compare.txt``). Its own checks
  (reset X check, scan shift, ``make measure``, ``make classes``) passed and
  it ended with status 0.
* The final stage's delay-cell rounds found no pin under 5 ps, so they added
  no cell; they have not been seen to add one on any database.
* The probes are single-net experiments outside the flow. Of the three feeds
  of the moved drivers only ``clknet_0_u_msg_out.bypass_clk`` had the rule;
  the other two have none and routed shorter than in run14 all the same
  (``clknet_1_1_0_u_window.hold_clk`` 64.5 um against 108.8), so the rule is
  not the only cause of long clock routes. The first global route, which took
  run14's ``u_pay3`` SRAM clock feed round ``u_pay2``, routes nets without the
  rule (``clknet_4_14_0_core_clk_regs`` has none): that cause is not found.
* ``make hold-gap`` was not run on run15; ``HOLD_SLACK_MARGIN`` stays 11 ps.
* ``u_pay3``'s SRAM clock is still fed up its channel from 87 um away (the
  tree step is unchanged), and the storage flops are still clocked after the
  capture flops (above).
* The worst paths are read on the views' own extraction, not sign-off's;
  their worst setup and hold equal sign-off's (+5.1 and +5.6 ps).
* Every figure that touches the SRAMs rests on their typical-only views.
