Run19: the x20 hunt and core-reset AXI mends laid out with a 6 ps hold margin
============================================================================

Run19 lays out the RTL of d80a45c (the x20 hunt mend with its overrun guard,
and SLVERR for the ``core_clk`` registers until the core is out of reset)
with the flow of commit 8ba4eb5 (6 ps hold margin in the ECO and the final
stage, the tree-balance fixes of run17's record, delay cells on SRAM data
pins too). Run18 laid out the same commit but its build folder was lost with
its machine (``runs/run17.rst``).

How it ran
----------

``make final NUM_CORES=10`` in a clean clone of 8ba4eb5 with its ``build/``
a link to an empty folder, on a machine of the same kind (15 cores, 48 GB)::

   1_2_yosys 103 s, 2_1_floorplan 43 s, 3_3_place_gp 217 s, 3_5_place_dp 90 s,
   4_1_cts 326 s, 5_1_grt 586 s, 5_2_route 2,254 s (peak 25.0 GB)
   Tree step: RSZ-0032 "Inserted 1538 hold buffers."
   Global route: worst setup slack 16.6 ps, worst hold slack 11.0 ps, no overflow
   Detailed route: [INFO DRT-0199]   Number of violations = 0.

Every figure up to here equals run18's: the flow repeats exactly at a fixed
thread count.

Tree step
---------

The core tree balance gave the same result as run18's: its first round
raised the skew, and the whole round was taken back, so the tree went on at
89.8 ps at the slow corner on estimated wires::

   core_clk balance, round 1: 5551 sinks, 247.0 to 336.7 ps, mean 284.3, skew 89.8 ps
   core_clk balance, round 1: stage 40.7 ps, 44 late leaves rehung, 73 early leaves delayed
   core_clk balance, round 2: 5551 sinks, 235.1 to 342.6 ps, mean 294.3, skew 107.5 ps
   core_clk balance, round 2: skew rose from 89.8 to 107.5 ps, every change of the last round taken back
   core_clk balance: 2 buffers added, 247.0 to 336.7 ps, mean 284.3, skew 89.8 ps at the slow corner

A probe outside the flow replayed round 1 on a copy of run19's ``4_cts.odb``
(an ``openroad`` session that sources ``flow/core_balance.tcl`` and lists
each sink's latency before and after; not kept). The late leaves that the
round hung higher up overshot: groups 35 to 49 ps late came 34 to 56 ps
early (``clkbal_5`` to ``clkbal_9``, ``clkbal_14``, ``clkbal_15``), since a
new buffer beside them gives the leaf a sharper input slew than the
prediction assumes, while the 68 delayed early leaves came nearer the mean.
A review that first takes back each added buffer whose leaves did not come
nearer the mean, and takes back the whole round only if the skew is still
higher, took the same database from 84.8 to 51.0 ps; in the flow (run20,
below) it gave 55.2 ps at the tree step. That change is kept as a
patch (``runs/run19_unapplied.patch``) and is not in the flow of ``main``:
run19 is the run signed off, and its tree is the one described here.

ECO
---

The tree session moved four trunk drivers to their loads and gave three
elastic-buffer leaves a second driver, as in run18::

   ECO tree: 4 trunk drivers to move, 3 leaf drivers to add
   ECO tree apply: clknet_0_u_msg_out.bypass_clk routed again without its non-default rule CTS_NDR_4

The first pass of the ECO (flow of 8ba4eb5) ended with setup missed at SS::

   ECO before: slow setup -41.7 ps, hold -15.4 ps
   ECO before: fast setup 162.7 ps, hold -14.7 ps
   ECO clock, pass 1: 5551 clock pins, 242.8 to 295.9 ps, skew 53.1 ps
   ECO clock: 204 buffers swapped, 254.3 to 280.6 ps, skew 26.3 ps at the slow corner
   ECO after the clock swaps: slow setup -64.0 ps, hold -15.4 ps
   ECO: 72 endpoints with hold slack under 6.0 ps
   ECO slew: 0 drivers swapped, 49 pins left over their slew limit
   ECO after: slow setup -16.9 ps, hold -15.4 ps
   ECO after: fast setup 165.3 ps, hold -14.7 ps

Three faults of the ECO's own scripts showed in it:

* The clock Vt balance took the routed tree from 53.1 to 26.3 ps of skew,
  and with it the skew that the CRC residue cone's setup path had:
  ``u_fec.u_crc.c_residue[18]`` went from -41.7 to -64.0 ps, and the
  data-path Vt swaps brought it back only to -16.9 ps (the next endpoint was
  at +5.0 ps). ``flow/eco_clock.tcl`` now takes back a swap that lowers the
  worst slow setup slack by more than 0.5 ps (commit b492f31).
* The hold swaps, and the slew swaps, are each taken back when they leave
  the worst setup or hold slack below zero. With setup missed, every hold
  swap was taken back; with FF hold at -10.9 ps elsewhere, every slew swap
  was. ``flow/eco_slew.tcl`` now takes a swap back only when it takes the
  worst slack below zero or lower than it was (3cdd133).
* ``flow/eco_buffer.tcl`` stopped on ``_43654_``, one of the slew misses,
  a net with a single load (``ECO buffer: _43654_ has 1 loads``). Such a
  net now gets its buffer halfway to that load (3cdd133).

The second and third passes ran the ECO stage again from run19's routed
database with those commits (the tree session repeats exactly). Run by hand
on a copy of the tree session's database first, ``flow/eco.tcl`` gave::

   ECO clock: 203 buffers swapped, 9 kept for setup, 254.3 to 289.0 ps, skew 34.8 ps at the slow corner
   ECO after the clock swaps: slow setup -40.9 ps, hold -15.4 ps
   ECO slew: place8094 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL for slew at _52165_/C
   ECO slew: 1 drivers swapped, 44 pins left over their slew limit
   ECO after: slow setup 5.0 ps, hold -2.6 ps
   ECO after: fast setup 165.3 ps, hold -10.9 ps

The stage then ran through (``make final NUM_CORES=10`` at 3cdd133; the
tree session 19 min, most of it the incremental detailed route)::

   ECO after: slow setup 5.0 ps, hold -2.6 ps
   ECO after: fast setup 165.3 ps, hold -10.9 ps
   ECO: applied 290 swaps
   ECO applied: slow setup -14.4 ps, hold -2.6 ps
   ECO buffer: net8092 split, 56 of 111 loads on eco_slew_1 at (124.9, 78.1)
   ECO buffer: _43654_ split, 1 of 1 loads on eco_slew_2 at (134.2, 32.9)
   ECO buffer: 0 pins left over their slew limit
   ECO reroute: no marker, the database is left as it is

Port budgets and the final stage
--------------------------------

The apply session read -14.4 ps of SS setup on the same cells with which the
swap session had read +5.0 ps, on ``u_credit.offered[0]`` from the input
``tl_crd_ready``. The constraints count the ``tl_*`` input budgets from the
register nearest the mean ``core_clk`` arrival (``at_mean_arrival``), and a
session picks that register when it sources the SDC. The flow's sessions
sourced it before reading the routed parasitics, so the pick was made on
wires not yet extracted; after the clock swaps the apply session picked a
CRC residue flop (through ``clksplit_1``) that arrives at 306.7 ps at SS on
the routed wires, 34 ps after their mean, and the input budgets all lost
those 34 ps. Sign-off reads its SPEF before it sources the SDC. An
``openroad`` session on a copy of the ECO's database, with the SDC sourced
again after the SPEF, read::

   before: slow setup -14.4 ps, hold -2.3 ps; fast setup 156.4 ps, hold -10.9 ps
   after:  slow setup  5.9 ps, hold -2.3 ps; fast setup 170.3 ps, hold -4.2 ps

with the CRC cone (``c_residue[12]`` at +5.9 ps) the worst setup again and
``u_credit.offered[0]`` at +6.7 ps. ``flow/final_hold.tcl``, which stops
when setup is missed, would have stopped on the old order. Commit 35e97c2
sources the SDC again after the SPEF in both final sessions, and the final
stage ran on the ECO's database as it stood. The ECO's own sessions
(``flow/eco.tcl``, ``eco_apply.tcl``, ``eco_buffer.tcl``) still source it
before the SPEF: their hold and setup choices in run19 were made against
budgets up to 34 ps off, which the final stage then judged again.

The final stage (1,772 s) put one ``HB1xp67`` delay cell ahead of each of 15
data pins under 6 ps of FF hold, 12 of them ``u_pay2`` write data, and then
found none left; the Vt pass took 10 cells slower::

   Final hold buffer before: slow setup 5.9 ps, hold -2.3 ps
   Final hold buffer before: fast setup 170.3 ps, hold -4.2 ps
   Final hold buffer: 15 register and SRAM data pins to delay
   Final hold buffer before: slow setup 5.9 ps, hold 2.0 ps
   Final hold buffer before: fast setup 170.3 ps, hold 6.0 ps
   Final hold buffer: 0 register and SRAM data pins to delay
   Final hold after: slow setup 5.9 ps, hold 11.1 ps
   Final hold after: fast setup 170.3 ps, hold 6.7 ps
   Final hold: 10 cells swapped to a slower threshold voltage

These are the first delay cells that the final stage has added on any
database since it took its present form.

Sign-off
--------

In run19's clone, ``make views NUM_CORES=10`` (``check_views.py`` and
``check_sdc.tcl`` passing for both modes) and ``make update-views``, then
``signoff run signoff/rxll.toml -j 10 --record`` gave SIGNOFF PASS. The views'
SDC was then written again with both corners' parasitics read (Worst paths,
below), and ``make views``, ``make update-views`` and the same sign-off run
were repeated with them; the second run gave the same figures, with
``rebuilt`` passing against the new views (``runs/run19_signoff.txt``)::

   figures: ... setup_slack_ns=0.005072 hold_slack_ns=0.006684 ... power_mw=69.335 ...
   SIGNOFF PASS rxll: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run15
     - Run19
   * - Setup, func SS
     - +5.1 ps
     - +5.1 ps (``tl_crd_ready`` to ``u_credit.offered[0]``)
   * - Hold, FF, func and shift
     - +5.6 ps
     - **+6.7 ps** (``u_window.hold_slots[496]`` to ``u_window.u_pay3`` ``wd_in[240]``)
   * - Setup, shift SS
     - +193.6 ps
     - +170.6 ps
   * - Power, workload, TT
     - 68.7 mW
     - 69.3 mW
   * - IR drop, VDD / VSS
     - 2.40 / 2.19%
     - 2.39 / 2.18%
   * - Port registers from their mean, worst
     - 26.3 ps
     - 29.0 ps (``rx_fclk_b``, SS)
   * - Clock-pin slew, TT
     - 53.1 ps
     - 51.4 ps
   * - ``core_clk`` insertion / skew, SS (``make measure``)
     - 298.2 / 35.7 ps
     - 289.1 / 34.8 ps
   * - ``core_clk`` insertion / skew, FF
     - 177.4 / 26.9 ps
     - 172.2 / 30.0 ps
   * - Forwarded-clock insertion / worst lane / half, SS
     - 107.9 / 1.4 / 4.8 ps
     - 110.4 / 1.2 / 6.6 ps
   * - ``cfg_clk`` mean less ``core_clk`` mean, SS / FF
     - 16.3 / 10.2 ps
     - 24.1 / 14.3 ps
   * - Lanes in budget, SS and FF
     - 20; setup at least 353.8, hold at least 51.0
     - 20; setup at least 361.5, hold at least 46.2 (``runs/run19_lanes.csv``)
   * - SLVT share of logic cells
     - 14.1%
     - 16.0%
   * - Utilization, starting / placed
     - 52.9 / 56.7%
     - 53.1 / 57.1%
   * - Logic cells (``runs/run19_classes.csv``)
     - 55,844
     - 56,516: 9,253 sequential, 44,464 combinational, 770 clock, 2,009 hold, 20 ECO

Hold cells by class: scan 674, capture to storage 58, SRAM inputs 1,052,
other 225 (604, 24, 788 and 122 at the tree step). The 20 ECO cells are
``eco_leaf_1`` to ``eco_leaf_3``, two slew buffers and the 15 delay cells.

``make xcheck scan classes NUM_CORES=4`` ran in the same clone while the
views were written and passed (``XCHECK PASS``, ``SCAN PASS`` through the 21
chains, longest 900 flops). ``make measure NUM_CORES=8`` ran once sign-off had
ended, on its extraction, and passed (``MEASURE PASS``, ``runs/run19_measure.csv``).

Worst paths and the hand-off SDC
--------------------------------

``make worst-paths`` (``scripts/worst_ten.tcl`` on the views: the final
netlist, each mode's hand-off SDC and the views' own extraction, one corner
a session) first read FF hold of -0.8 ps on ``scan_in[12]`` into
``u_flit_assembly.flit_a[465]/SI``, and +5.0 and +5.3 ps on ``scan_in[10]``
and ``scan_in[8]``, where sign-off reads +6.7 ps at worst. The hand-off SDC
names the register from which the port budgets count, and
``flow/views_sdc.tcl`` picked it with only the SS parasitics read
(``u_msg_out.bypass_slots[177]``), while sign-off picks one for each corner.
The views session now reads both corners' parasitics, so the pick is the
register nearest the mean at both (``u_fec.c_flit[435]``); the layout is
unchanged. With the views written again (``make views``, then the three
``worst_ten.tcl`` sessions by hand; ``runs/run19_worst.csv``):

* setup at SS, ``func``: +5.9 ps on the CRC residue cone
  (``u_fec.l_err_val[4]`` to ``u_fec.u_crc.c_residue[12]``), then
  ``tl_crd_ready`` to ``u_credit.offered[0]`` at +6.7 ps, which sign-off,
  with its own pick at SS, reads at +5.1 ps;
* hold at FF, ``func`` and ``shift`` alike: +6.7 ps, the ``u_pay3`` write
  data and the capture-to-storage writes of half A, equal to sign-off; no
  scan input among the ten.

Run20, stopped
--------------

Run20 was started beside run19's detailed routing, in a clone of run19's
commit with the tree-step review change (the first part of
``runs/run19_unapplied.patch``) and a copy
of run19's build folder, so that it reran from the tree step
(``make final NUM_CORES=8``)::

   core_clk balance, round 2: 8 changes of the last round taken back
   core_clk balance, round 2: then 247.9 to 322.2 ps, mean 288.0, skew 74.3 ps
   core_clk balance: 127 buffers added, 267.0 to 322.2 ps, mean 289.4, skew 55.2 ps at the slow corner
   Tree step: RSZ-0032 "Inserted 1950 hold buffers."
   Global route: worst setup slack 17.4 ps, worst hold slack 11.0 ps

Its detailed route (22.6 GB) and run19's ECO tree session (24.8 GB) then
filled the machine's 47 GB, and the kernel stopped run20's router (its
processes had been given the higher OOM score for that case). Run20 was not
started again: run19 was the layout to sign off, and each detailed route
needs about 25 GB, so two cannot run side by side here. Its figures above
are the only ones it gave; the change stays out of the flow
(``runs/run19_unapplied.patch``).

What failed or went unchecked
-----------------------------

* The ECO stage failed twice on run19 before it ran through (above), and
  the final stage's first run, at 3cdd133, was stopped in its delay-cell
  route once the port-budget fault was found; its figures were not used.
* The ECO's own sessions still pick the budget register before the SPEF
  is read (``runs/run19_unapplied.patch``, not applied). The final stage
  judged the database again in sign-off's order, and sign-off passed.
* The tree step's balance took its first round back whole; run19's tree
  went to routing at 89.8 ps of estimated skew. The review change that
  gave 51.0 ps on the probe and 55.2 ps in run20 is not in the flow.
* No ``--release`` run was made on run19. ``make signoff NUM_CORES=6`` in a
  clean clone of commit 7fc0b8f, on a copy of run19's build folder without
  its views and sign-off folders, found every flow stage up to date and gave
  SIGNOFF PASS with ``rebuilt`` (6 of 6) and ``record`` (18 of 18), and its
  own checks passed (``runs/run19_compare.txt``). That clone lay where
  ``signoff`` finds no lock, so ``lock`` was not compared in it; it passed in
  the record run.
* ``make hold-gap`` was not run on run19; ``HOLD_SLACK_MARGIN`` stays 11 ps.
* Every figure that touches the SRAMs rests on their typical-only views;
  the worst FF hold (+6.7 ps, into ``u_pay3``) is one of them.
