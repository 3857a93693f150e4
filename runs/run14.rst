Run14: the elastic-buffer storage branch in SLVT
================================================

Run13 signed off with the storage flops of each elastic buffer clocked about
35 ps after the capture flops at FF (65 ps at SS), so the capture-to-storage
writes carried 294 hold delay cells. The aim was to clock the storage branch
no later than the capture flops' mean, so that those writes need none, with
the capture trees kept within 120 ps of insertion, 20 ps per lane and 50 ps
per half.

Run14 is ``make final NUM_CORES=8`` in a clean clone on a copy of run13's
build folder with the results of the tree step and later removed. The clone
started at commit 2cbb0ae and took 68c22b5 (tree step and routing, after the
first global route stopped), 99010c7 (ECO, after its first try stopped) and
56a6826 (final stage) as the run went, each before the stage that it
changes. Synthesis, floorplan and placement are therefore run9's (``make
signoff NUM_CORES=8`` from an empty build folder, flow 4496726), whose inputs
are unchanged; ``scripts/flow_stage.sh`` found them up to date and ran the
tree step, routing, the ECO and the final stage again.

Where the storage clock goes
----------------------------

Stage by stage on run13's final database with sign-off's parasitics (an
``openroad`` probe outside the flow, not kept), entry 2 of half B, in ps of
arrival after the clock pin (late arrival over the 5% derate):

.. list-table::
   :header-rows: 1

   * - Point
     - SS
     - FF
   * - capture spine output
     - 48.4
     - 24.7
   * - capture lane buffer output (lane 4)
     - 99.5
     - 52.3
   * - capture flop clock pin
     - 104.6
     - 57.6
   * - storage root input / output
     - 9.3 / 46.6
     - 5.0 / 24.9
   * - entry clock gate input / output (slew 96.3 ps at SS)
     - 50.5 / 108.0
     - 29.2 / 56.1
   * - entry leaf buffer outputs (6)
     - 164.6 to 169.0
     - 87.0 to 91.2
   * - storage flop clock pin
     - 173.6
     - 95.8

The capture flops sit two buffers below the pin; the storage flops sit three
cells below it, one of them the clock gate, which alone took 57 ps at SS.
Over all 1,620 storage flops of a half the means were 167.8 / 164.9 ps at SS
and 93.2 / 92.0 ps at FF, against 102.7 / 58.1 ps for the capture flops
(``build/measure/sinks_*.csv`` of run13).

Experiments at the tree step
----------------------------

Each is ``make cts`` on run9's placement (``3_place.odb``) with the storage
branch of ``flow/capture_tree.tcl`` changed by environment knobs in a scratch
clone, judged on the estimated wires of the tree step: the storage and
capture flops' mean arrival (``scripts/measure/clock_tree.tcl`` on
``4_cts.odb`` without parasitics, or the ``forwarded balance`` lines of the
step's log where the database was not kept) and the hold cells that the
step's repair put on capture-to-storage writes (``scripts/cell_classes.tcl``).

.. list-table:: Tree-step experiments, storage branch of each half (ps; estimated wires)
   :header-rows: 1

   * - Variant
     - Storage mean, SS (A / B)
     - Storage mean, FF (A / B)
     - Capture mean SS / FF
     - Storage hold cells
     - All hold cells
   * - run9's tree (LVT root, clock gate per entry, 6 leaves of 32)
     - 162.5 / 160.5
     - 95.1 / 93.4
     - 108.6 / 65.6
     - 236
     - 1,880
   * - gate copied per column of 32, copies drive the flops, one root
     - 196.6 / 192.6
     - not kept
     - as run9's (spine input 12.0 at SS)
     - not kept
     - not kept
   * - the same, two roots on the clock pin
     - 170.9 / 168.4
     - not kept
     - later by 26 at the spine input
     - not kept
     - not kept
   * - gate copied per column of 20, three roots
     - 169.3 / 165.6
     - not kept
     - later by 24 at the spine input
     - not kept
     - not kept
   * - gates on the clock pin without a root, LVT
     - 165.8 / 164.6
     - B's leaf outputs 86 to 102
     - lane buffers out at 157 to 175 (SS)
     - not kept
     - not kept
   * - the same, gates and leaves SLVT
     - 144.6 / 143.6
     - B's leaf outputs 80 to 95
     - lane buffers out at 158 to 177 (SS)
     - not kept
     - not kept
   * - **root, gates and leaves SLVT (run14)**
     - **137.0 / 135.5**
     - **87.0 / 85.5**
     - **108.7 / 65.7**
     - **20**
     - **1,656**
   * - the same with a BUFx24 root
     - 137.4 / 135.4
     - 88.7 / 86.8
     - 112.6 / 68.0
     - 19
     - 1,655
   * - BUFx24 root, leaves of 18
     - 142.5 / 139.7
     - 92.8 / 90.0
     - 112.5 / 68.0
     - 98
     - 1,803
   * - run14's branch with ICGx8DC gates
     - 137.4 / 136.3
     - not read
     - not read
     - 272
     - 1,920
   * - run14's branch with BUFx16f leaves
     - 140.0 / 138.3
     - not read
     - not read
     - 119
     - 1,765

What they show:

* **A gate copy for each leaf column** takes one cell off the storage path,
  but the net from the root to 60 copies (128 fF of clock pins along 115 um)
  is bound by its wire: at SS its far copies saw 322 ps of slew and arrived
  73 ps after its near ones. More roots on the clock pin load the pin's net,
  and the capture flops then arrive 24 to 26 ps later as well.
* **The gates straight on the clock pin** take the root off, but ten gate
  pins (21 fF) on the pin's net, which the PHY drives through the port's
  BUFx4, delay everything behind the pin by about 40 ps at SS: the capture
  lane buffers then put out 157 to 177 ps, over the 120 ps insertion limit.
* **SLVT on the storage branch** as built took 25 ps off the storage flops at
  SS and 8 ps at FF, and the storage hold cells from 236 to 20. Larger gates
  or leaves made it worse: their input pins load the stage above.

So with the clock gate in the storage flops' path, the storage sits one cell
deeper than the capture flops, and no variant tried here clocked it no
later than the capture flops' mean while the capture tree kept its 120 ps.
The run takes the SLVT branch: at the tree step it leaves the storage mean
21 ps after the capture mean at FF (estimated), but the writes' own clock
to output and wire then cover the hold need of all but 20 of them.

First global route: stopped on ``u_pay3``'s clock
-------------------------------------------------

The first run14 (commit 2cbb0ae) built the tree in 369 s and stopped at the
end of global route, where ``flow/global_route.tcl`` turns back a database
that misses hold by more than 5 ps::

   Global route: worst setup slack 17.8 ps, worst hold slack -13.4 ps
   Error: global_route.tcl, 121 global route: timing too far from met for detailed routing

The step's repair had ended at +11.0 ps (its margin); the miss came after the
legalization and the incremental route that follow it. The same step run
again in a scratch clone, with the database written before the stop, gave
the path (fast corner, ps)::

   Startpoint: u_window.hold_slots[457]$_DFF_P_
   Endpoint: u_window.u_pay3.u_ram
     123.1 ^ clkbuf_4_14_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
     233.7 ^ sram_clock_u_pay3/Y (BUFx12_ASAP7_75t_L)      110.5 ps, wire included
     238.8 ^ u_window.u_pay3.u_ram/clk (fakeram7_64x256)
    -13.4   slack (VIOLATED)

The tree step hangs each SRAM on a buffer beside its clock pin, fed from the
net above the nearest register leaf. ``u_pay3``'s pin faces the
``u_pay2``-``u_pay3`` channel, and the channel's leaves are fed from
``clkbuf_4_14_0`` at (141.0, 85.6) um, on ``u_pay2``'s west edge. Its route
guide ran south to y = 39 um, under ``u_pay2``, and back up the channel, for
the buffer at (192.3, 111.8) um. This is the fourth of run13's detours, the
one its ECO tree session could not mend; in run9's global route it had cost
less, since the routes differ from run to run.

``flow/post_cts.tcl`` now takes only a leaf whose feed reaches the SRAM
buffer with no macro lying across the box between the feed's driver and the
buffer (by more than 5 um both ways), and the nearest leaf otherwise. On
run14's tree this changes ``u_pay3`` alone, which is now fed from
``clkbuf_4_11_0`` at (175.7, 41.0) um, up the channel::

   Hung u_window.u_pay3.u_ram on clknet_sram_clock_u_pay3 beside clkbuf_leaf_194_core_clk_regs, 55.5 um away, fed from clkbuf_4_11_0_core_clk_regs (the nearest leaf, clkbuf_leaf_131_core_clk_regs, is fed across a macro)

Its clock pin now reads 21.5 ps after the core mean at SS and 25.3 ps at FF
on the tree step's estimate (run9's tree: 7.4 ps before it and level), since
the feed's driver is 87 um from the buffer; the tree step's repair put 1,135
hold cells on SRAM inputs against 956 on run9's tree. Run14 proper is
``make final NUM_CORES=8`` in the same clone at commit 68c22b5.

Tree step and global route
--------------------------

Run14's tree step (385 s) and global route passed the route gate::

   Global route: worst setup slack 9.1 ps, worst hold slack 9.9 ps

Detailed routing took 4,493 s and ended with no marker.

.. list-table:: Hold cells by class (``scripts/cell_classes.tcl``)
   :header-rows: 1

   * - Stage
     - Scan inputs
     - Capture to storage
     - SRAM inputs
     - Other
     - Total
   * - run9, tree step
     - 598
     - 236
     - 956
     - 90
     - 1,880
   * - run9, after global route (and final)
     - 664
     - 294
     - 1,213
     - 146
     - 2,317
   * - run14, tree step
     - 583
     - 20
     - 1,135
     - 93
     - 1,831
   * - run14, after global route
     - 649
     - 63
     - 1,396
     - 169
     - 2,277

The storage class fell from 294 to 63 after global route. The SRAM class rose
by 183, since ``u_pay3``'s clock now comes up the channel from a driver
87 um away and arrives late on the estimate; before, it came round
``u_pay2`` and arrived late only on the routed wires (run9's global route
added its 257 SRAM cells there).

ECO
---

The tree session found the same faults as run12's, save
``clkbuf_4_14_0``, which no longer feeds ``u_pay3``::

   ECO tree: clknet_5_29__leaf_core_clk_regs: 62.9 ps of wire to clksplit_1/A at the slow corner; driver clkbuf_5_29__f_core_clk_regs moved from (141.7, 90.9) to (184.9, 82.2) among its 8 loads
   ECO tree: clknet_2_3_0_u_msg_out.bypass_clk: 56.9 ps of wire to clkbuf_leaf_23_u_msg_out.bypass_clk/A at the slow corner; driver clkbuf_2_3_0_u_msg_out.bypass_clk moved from (141.7, 71.1) to (185.1, 88.2) among its 8 loads
   ECO tree: clknet_2_3__leaf_u_window.hold_clk: 104.3 ps of wire to clkbuf_leaf_26_u_window.hold_clk/A at the slow corner; driver clkbuf_2_3__f_u_window.hold_clk moved from (141.7, 86.0) to (184.3, 94.1) among its 11 loads
   ECO tree: clknet_u_eb_a_entry_6_leaf_4: 14 register clock pins over 55 ps at typical, worst u_eb_a.entry[6].data[105]$_DFF_P_/CLK at 66.3 ps; 14 of 27 loads moved to eco_leaf_1 (BUFx12_ASAP7_75t_SL) at (80.3, 10.9), fed from u_eb_a.entry\[6\].gclk

Its detailed route (commit 99010c7 and earlier) stopped two minutes in::

   [ERROR DRT-1231] Pin u_eb_b.entry\[5\].data\[60\]$_DFF_P_/SE does not have access point

on a scan-enable net that the session had not touched, 83 um from the
nearest moved cell. ``flow/eco_route.tcl`` now takes up such a net and
routes again; in the rerun::

   ECO route: try 1 stopped on DRT-1231 at u_eb_b.entry\[5\].data\[60\]$_DFF_P_/SE; the wires of net10281 are taken up

and the second try routed.

From the logs of the ECO's sessions (the flow's own timer on its own
extraction; ps):

.. list-table::
   :header-rows: 1

   * - Point
     - SS setup
     - FF hold
     - Routed ``core_clk`` skew at SS
   * - after the tree session
     - -53.8
     - -19.3
     - 70.7
   * - after the clock Vt balance
     - -60.7
     - -8.6
     - 48.3
   * - after the data-path Vt swaps (391 cells)
     - 5.4
     - -2.6
     -
   * - after the slew buffer session
     - 5.4
     - -2.5
     -

The hold misses are writes from ``u_fec.c_flit`` into
``u_msg_out.bypass_slots`` and ``bypass_desc``. Their capture clock comes
through ``clknet_0_u_msg_out.bypass_clk``, which ``make hold-gap`` found
routed over 212 um against 59 um estimated (below), and a delay buffer that
the tree step's balance had put on the branch; their launching flops were
already RVT. In run13 the same writes read 5.7 to 6.1 ps. The Vt passes
cannot mend them, so the final stage now puts a delay cell ahead of each
register data pin still under 1 ps (``flow/final_hold_buffer.tcl``).

Hold gap
--------

``make hold-gap`` on run14 (``runs/run14_hold_gap.csv``). Its first try read
``5_2_route.odb`` with the ECO's extraction, which is of the tree session's
database, and stopped::

   hold_gap: routed failed, see build/rxll/hold_gap/routed.log: Error: timing.tcl, 73 hold_gap: 15 loaded nets have no parasitics in the SPEF, first at u_eb_a_entry_6_leaf_4/Y

It now reads ``5_3_eco_tree.odb`` where the tree session wrote one (commit
7a7bddc), so the routed side includes the session's moves. Its summary::

   SS     routed       5550   251.4   322.1   274.3    70.7
   SS     estimate     5550   266.1   318.6   288.2    52.4
   FF     routed       5550   146.7   192.2   160.5    45.5
   FF     estimate     5550   158.5   204.3   178.8    45.8

   HOLD_SLACK_MARGIN from the p99 over all: 29.5 ps, so 30 ps
   HOLD_SLACK_MARGIN from the p99 clear of the detoured subtrees: 12.5 ps, so 13 ps
   Routed FF hold: worst -19.3 ps, 228 endpoints below zero

   clknet_0_u_msg_out.bypass_clk                 59       212      153      20.8    0.136
   clknet_1_1_0_u_window.hold_clk                13       109       95      26.8    0.172

The routed core tree read 70.7 ps of skew at SS before the ECO's Vt balance,
within the 80 ps that the plan asks, against 52.4 ps estimated. Away from the
detoured subtrees the 99th percentile of estimated less routed hold is
12.5 ps (run9: 8.5 ps); the tree step's margin stays at 11 ps, run9's
figure, and was not changed in this run.

Final stage
-----------

The final stage (3,533 s) put 90 delay cells on the writes still under 1 ps
(``flow/final_hold_buffer.tcl``), whose detailed route met DRT-1231 once more
(``u_window.hold_slots[294]/D``, routed on the second try), then extracted
again and ran the Vt pass::

   Final hold buffer before: fast setup 179.0 ps, hold -3.2 ps
   Final hold buffer: 90 delay cells added
   Final hold before: slow setup 5.4 ps, hold 11.0 ps
   Final hold before: fast setup 178.9 ps, hold -0.4 ps
   Final hold after: slow setup 5.4 ps, hold 17.7 ps
   Final hold after: fast setup 178.9 ps, hold 1.5 ps
   Final hold: 64 cells swapped to a slower threshold voltage

35 endpoints stayed under 5.5 ps, so the hand-off margin is not reached.

Cells in the final database (``runs/run14_classes.csv``): 55,935 logic cells,
9,252 sequential, 43,452 combinational, 861 clock, 2,277 hold and 93 ECO (the
90 ``eco_hold`` delay cells, ``eco_leaf_1`` and two slew buffers). Hold cells
by class: scan 649, capture to storage 63, SRAM inputs 1,396, other 169.

Sign-off
--------

``signoff run signoff/rxll.toml -j 8 --record`` in run14's clone at commit
613cc02 (run14's views), after ``make views`` and ``make update-views``
(``runs/run14_signoff.txt``)::

   PASS  clocks       28 of 28 items passed, 622 s
   PASS  slack        39 of 39 items passed, 145 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rxll: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Slack, sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - ``func``
     - +5.4
     - +1.5
   * - ``shift``
     - +196.7
     - +1.5

The hold margin of ``doc/plan.rst`` (5 ps at FF) is not met; it is the
pending row ``hold_margin``. Power 68.7 mW, IR drop 2.40% VDD and 2.19% VSS,
port registers at most 33.7 ps from their clock's mean, clock-pin slew
53.1 ps at TT. The reset X check, the scan shift through all 21 chains,
``make classes`` and ``make measure`` (``runs/run14_measure.csv``,
``runs/run14_lanes.csv``) passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - run13
     - run14
   * - ``core_clk`` insertion / skew at SS (ps)
     - 350 / 80
     - 294.7 / 31.2
     - 310.5 / 48.3
   * - ``core_clk`` insertion / skew at FF (ps)
     - 350 / 80
     - 179.5 / 27.9
     - 187.9 / 35.3
   * - Forwarded-clock insertion, SS (ps)
     - 120
     - 105.3
     - 107.6
   * - ``cfg_clk`` mean less ``core_clk`` mean, SS / FF (ps)
     - within 40
     - 12.8 / 8.3
     - 13.4 / 8.1
   * - Lanes in budget, SS and FF
     - 20
     - 20; setup at least 351.5, hold at least 53.9
     - 20; setup at least 353.6, hold at least 51.3
   * - SLVT share of logic cells
     - 32%
     - 13.9%
     - 14.1%

The storage flops against the capture flops on the sign-off parasitics were
not read for this record; at the tree step (estimated wires) they were 21 ps
later at FF, against 29.5 ps on run9's tree.

Worst paths
-----------

From the sign-off run's reports (five paths a group). Hold at FF, ``func``:
``u_fec.c_flit[455]`` to ``u_msg_out.bypass_slots[407]`` +1.5 ps, then
``c_flit[313]``/``[324]``/``[370]``/``[134]`` into ``bypass_slots`` +1.6 to
+2.1 ps, then capture to storage (``u_capture_b.lane[9].data_q[3]`` to
``u_eb_b.entry[7].data[147]``) from +5.6 ps. Setup at SS: the CRC residue
cone from ``u_fec.l_err_val``/``l_err_pos`` into ``u_fec.u_crc.c_residue``,
+5.4 to +6.5 ps, and ``u_eb_b.rd_index[0]`` to ``u_flit_assembly.flit_b[159]``,
+7.1 ps. Only the five worst of each group were read, not ten.

Next: for the bypass writes, the route of ``clknet_0_u_msg_out.bypass_clk``
over ``u_pay2`` (find why the global router does not use M5 to M7 there),
or leave the ``bypass_clk`` branch driver west of the channel and move only
its leaves; for the setup cone, as in run13.

What failed or went unchecked
-----------------------------

* Run14's first global route stopped on ``u_pay3``'s clock (above); its
  first ECO stopped on DRT-1231 before ``flow/eco_route.tcl`` existed.
* The hand-off hold margin is missed (+1.5 ps against 5 ps), so run14 is not
  a release; release 1.0 stays run13 (a22edf1).
* Synthesis and placement are run9's; no run started from an empty build
  folder. After the record run, ``make signoff NUM_CORES=8`` ran in a clean
  clone of commit a440684 on a copy of run14's build folder, every flow stage
  up to date (``runs/run14_compare.txt``): SIGNOFF PASS, 30 checks, with
  ``rebuilt`` (6 of 6) against the committed views and ``record`` (18 of 18)
  against ``runs/signoff.csv``; the reset X check and the scan shift passed in
  it, and the run ended with status 0, its ``make measure`` and
  ``make classes`` included.
* The storage-to-capture offset on the sign-off parasitics, and the ten
  worst paths (five were read), were not read.
* ``make hold-gap``'s margin (12.5 ps clear of the detours) was not fed back
  into ``HOLD_SLACK_MARGIN``.
* The stops of ``flow/eco_route.tcl`` and most of
  ``flow/final_hold_buffer.tcl`` have not been seen to fail on a bad input.
* Every figure that touches the SRAMs rests on their typical-only views.
