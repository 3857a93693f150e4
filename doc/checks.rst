Checks beyond sign-off
======================

Sign-off does not check unknowns after reset, scan shifting, or the clock-tree
and lane targets of the specification. The project's own scripts cover these.
Each one prints its progress, ends with a PASS or FAIL line, and exits with
status 1 when it fails or cannot run.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
   * - Reset X check
     - ``make xcheck``
   * - Scan shift
     - ``make scan`` (``tests/scan/run.sh [DATABASE]``)
   * - Clock trees, lanes, cells
     - ``make measure`` (``scripts/measure/measure.py``)
   * - Floorplan and scan targets of the placed design
     - ``scripts/check_floorplan.py``, run by ``make test``
   * - Hand-off timing models of the two corners
     - ``scripts/check_views.py``, run by ``make views``
   * - Hand-off constraints of both modes
     - ``scripts/check_sdc.tcl``, run by ``make views``
   * - PHY lane order of the pin table
     - ``scripts/pin_order.tcl``, run by ``make views``
   * - Hold margin of the tree step
     - ``make hold-gap`` (``scripts/hold_gap/run.sh RESULTS OUT``)

Reset X check
-------------

The testbench in ``tests/xcheck`` runs the RTL in Icarus Verilog 13 with
four-state values, so every flop and SRAM word starts unknown. It drives its
own traffic: PHY beats with a correct CRC and FEC, one flit in 16 corrupted so
that flits are replayed, parked and drained, credit returns on both lanes, and
AXI4-Lite reads throughout. You can run another seed with
``make xcheck SEED=n``.

.. list-table::
   :header-rows: 1

   * - Phase
     - Reset
     - Mode
   * - 1
     - power-up, with ``cfg_rst_n``, ``core_rst_n``, ``rx_rst_a_n`` and
       ``rx_rst_b_n`` released in turn
     - x20
   * - 2
     - ``rx_rst_a_n`` alone, in mid-traffic
     - x20
   * - 3
     - ``rx_rst_b_n`` alone, in mid-traffic
     - x20
   * - 4
     - ``cfg_rst_n`` alone, in mid-traffic, with a read offered as it ends
     - x20
   * - 5
     - ``core_rst_n`` alone, in mid-traffic, after which the ports stay down
     - none
   * - 6
     - both halves retrained after a new link start
     - x10

Checks start six core cycles after the power-up release and then run in every
cycle to the end, through each later reset. Core outputs are sampled on the
falling edge of ``core_clk`` and AXI4-Lite outputs on the falling edge of
``cfg_clk``. A phase also fails when, after its reset, no credit offer was
taken, no read completed, or a port that should be running delivered nothing.

The interface defines some outputs only while their valid is high, so these
are checked only then.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
   * - ``pl_msg_valid``, ``tl_ack_valid``, ``tl_replay_valid``,
       ``tl_rmt_ack_valid``, ``tl_rmt_crd_valid``, ``tl_crd_valid``,
       ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``, ``scan_out``
     - every cycle
   * - ``pl_msg_port``, ``pl_msg_slot_valid``
     - while ``pl_msg_valid`` is high
   * - ``pl_msg_class`` and ``pl_msg_vn`` of slot ``i``
     - while ``pl_msg_valid`` and ``pl_msg_slot_valid[i]`` are high
   * - ``tl_ack_seq``, ``tl_replay_seq``, ``tl_rmt_ack_seq``,
       ``tl_rmt_crd_vn``, ``tl_rmt_crd_class``, ``tl_rmt_crd_count`` of a port
     - while that port's valid is high
   * - ``tl_crd_port``, ``tl_crd_vn``, ``tl_crd_class``, ``tl_crd_count``
     - while ``tl_crd_valid`` is high
   * - ``s_axi_bresp``
     - while ``s_axi_bvalid`` is high
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - while ``s_axi_rvalid`` is high
   * - ``pl_msg_data``
     - never, because it is data

Note that an unknown value in an ``if`` condition takes the else branch in
simulation. An unknown that ordinary traffic clears before the checks start is
therefore not reported.

Scan shift check
----------------

``tests/scan/run.sh`` writes the netlist of a stitched database. Unless you
name a database, it takes the most advanced of the final, routed, clock-tree
and placed ones. The script traces each chain from ``scan_in[i]`` through
buffers, inverters and the SI and QN pins of the scan flops to
``scan_out[i]``. The trace fails when a chain breaks, fans out, loops or ends
on another chain's output, when a chain holds a flop on a clock other than the
one that the interface gives it, when a scan flop is on no chain, and when a
flop without an asynchronous reset is not a scan flop.

The script then simulates the netlist in Icarus with ``scan_en`` and
``test_mode`` high. The combinational cells come from the kit's Liberty, and
the script writes the flop and clock-gate models. The SRAMs and
``ICGx1_ASAP7_75t_R`` use ``rtl/model``. Each clock domain shifts in turn at
200 MHz with the other clocks held low, for twice its longest chain plus
eight cycles. ``scan_out`` must equal the random pattern put in, delayed by
the chain length and inverted when the chain holds an odd count of
inversions. Every ``SDFHx1`` inverts, because the cell has only QN.

Note that the flop models change their outputs 10 ps after the clock edge.
The clock tree has no delay in this simulation, and a flop behind more
buffers would otherwise take the new value of the flop before it.

Clock tree and lane figures
---------------------------

``scripts/measure/measure.py`` runs one OpenROAD session for each corner. SS
and FF each read the RVT, LVT and SLVT libraries and the SRAM views. The
session reads ``constraints/rxll_func.sdc`` with the tree built. It uses
sign-off's extracted parasitics when the database is ``build/rxll/final.odb``
and the SPEF is newer than that database, and fails on the final database
without them unless ``--estimate`` is given. Another database (the tree
step's, say) is measured on parasitics estimated from placement. A database
whose clock ports still drive more than 32 pins has no tree and fails.

Before run13's release the script fell back to the estimate on the final
database too, and passed: run13's own checks, run before its sign-off run,
read 47.2 ps of ``core_clk`` skew at SS on the estimate, against 31.2 ps on
the sign-off parasitics. With an empty folder as ``--spef-dir`` on run13's
final database it now stops::

    measure: FAIL no sign-off parasitics /tmp/p/nospef/SS.spef as new as the final database; run signoff first, or pass --estimate
    MEASURE FAIL

A clock arrival is the midpoint of the early and late arrival of the rising
edge at a register or SRAM clock pin. Since the SDC derates both by 5%, this
is the underated arrival. It counts from the clock edge at the driver that the
SDC puts on the clock pin, so it includes that driver's delay into the pin
(about 11 to 13 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - ``core_clk`` insertion, largest and mean over register and SRAM pins
     - 350 ps
   * - ``core_clk`` skew, SRAM pins included
     - 80 ps
   * - SRAM clock pin ahead of the ``core_clk`` mean
     - 30 ps
   * - forwarded-clock insertion at the 161 capture flops of a half
     - 120 ps
   * - arrival spread within a lane's 16 capture flops, and across a half
     - 20 ps, 50 ps
   * - ``cfg_clk`` mean insertion from the ``core_clk`` mean
     - 40 ps
   * - setup and hold slack from each lane's ``phy_`` pins to its capture
       flops, at SS and FF
     - 0 ps
   * - SLVT logic cells as a share of all logic cells
     - 32%

The lane table is written to ``build/measure/lanes.csv`` and ``lanes.rst``,
with a row for each valid flop besides the 20 lanes. The SLVT share leaves out
tap, filler and decap cells and the SRAMs. Utilization is reported and not
judged here. The placed figure counts the standard cells, taps and macros of
the placed database over the core area. The starting figure is the
synthesized cell area plus 6,400 um2 over the core area.

Each check was seen to fail once on a bad input: the X check on a copy of the
RTL with the reset of the presence bitmap removed (``tl_replay_valid[0]``
unknown from 62 ns), the scan check on a netlist copy with one SI pin cut
(chain 16 broken after 470 flops), and the clock script on a database without
a clock tree.

Hand-off views
--------------

``flow/views.tcl`` writes each corner's timing model in an OpenROAD session
of its own, with only that corner's libraries loaded, so the fast model cannot
take the slow corner's delays. It loads the routed database with no
constraints, since the flow's ``6_final.sdc`` holds the port driving cells,
and then reads ``constraints/rxll_func.sdc`` without its ``set_driving_cell``
line. A driving cell on the clock ports would be counted into every arc of the
model. ``set_drive 0`` after the SDC does not remove it: in a one-flop test,
the model kept the driving cell's 2.5 ps with and without it. On run5's
database, the core_clk clock-tree arcs of the models fell from 224.4 to
212.3 ps (fast, largest) and from 335.9 to 301.7 ps (slow, largest) once the
driving cells were gone.

``scripts/check_views.py`` then reads both models. It fails when a model cannot
be parsed, lacks clock-to-output, setup, hold or clock-tree arcs, when the two
models hold different arcs, or when any clock-to-output or clock-tree delay of
the fast model is not below the slow model's. It was seen to fail with the
slow model given as both (836 arcs not faster).

Hand-off constraints
--------------------

``flow/views_sdc.tcl`` reads each mode's constraints on the final database
with the SS parasitics and writes them back with ``write_sdc``, so the files
in ``views/`` need neither the sign-off procedures nor a database.
``scripts/check_sdc.tcl`` then reads each resolved file in a fresh OpenSTA
session (``sta``) with ``rxll.v``, the 15 SS libraries of the flow and the two
SRAM views. It fails when the file calls a sign-off procedure, when
``read_sdc`` stops or prints any warning or error (an object that matches
nothing is such a warning), and when ``check_setup`` reports an unconstrained
endpoint, a clock missing on a register, a register with several clocks, a
combinational loop or a generated clock. Missing input delays are not
reported, because the ``func`` reset inputs are bounded by
``set_max_delay`` from the pins instead.

The check was seen to fail on a copy of the resolved ``rxll_func.sdc`` with
the ``create_clock`` of ``core_clk`` removed::

    check_sdc: rxll_func_bad.sdc: 3 clocks, 431 inputs, 412 outputs
    check_sdc: rxll_func_bad.sdc: Warning 351: rxll_func_bad.sdc line 12, clock 'core_clk' not found.
    check_sdc: rxll_func_bad.sdc: FAIL (18933 problem(s))

Given ``constraints/rxll_func.sdc`` itself, it failed on the five lines that
source ``sdc.tcl`` and call ``at_mean_arrival``.

The shift file is not written exactly as ``constraints/rxll_shift.sdc`` reads.
That file holds ``scan_en`` at 1 by case analysis, which also holds the SE pin
of every clock gate (``ICGx4_ASAP7_75t_L`` and ``ICGx1_ASAP7_75t_R``). With SE
or ENA at 1, the stock Liberty condition on the gate's falling CLK to GCLK arc
is true, and OpenSTA then disables the unconditioned rising arc
(``report_disabled_edges`` lists it as ``constant SE=1``). Sign-off times
through these gates, but in a plain OpenSTA session the 4,831 endpoints behind
the 23 gates have no clock. ``flow/views_sdc.tcl`` therefore makes three
changes for ``shift``:

- The case value is moved from the ``scan_en`` port to the SE pins of the
  9,244 scan flops, which are the pins that the port value holds besides the
  gates. The swap is made before the port budgets are computed, so the mean
  clock arrival counts the gated registers as sign-off does.
- ``scan_en`` gets an input delay of 0 against ``core_clk``, so that the
  gates' SE pins are constrained endpoints.
- A false path from ``scan_en`` to the gates' SE pins keeps their checks out
  of shift timing, because ``scan_en`` does not change during shift. It carries
  this reason in its ``-comment``, and the case lines carry theirs as a
  comment in the file.

You can check the result against sign-off by loading ``6_final.odb`` with one
corner's Liberty and SPEF and reading ``views/rxll_shift.sdc``. On run5's
database this gives the same worst slacks as sign-off's ``shift`` reports and
the same 20,039 hold endpoints:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Resolved SDC (ps)
     - Sign-off (ps)
   * - SS
     - setup
     - 146.9
     - 146.9
   * - SS
     - hold
     - 10.4
     - 10.4
   * - FF
     - setup
     - 428.3
     - 428.3
   * - FF
     - hold
     - 2.3
     - 2.3

At SS every hold endpoint agrees to within 1 fs. At FF, 533 endpoints on
port paths differ by up to 2.3 ps, because sign-off picks the reference
register again at each corner (``u_eb_a.entry[8]`` at FF), while the resolved
file keeps the SS choice (``u_eb_a.entry[6]``). ``check_sdc.tcl`` itself
compares no slacks.

An earlier attempt that held only the flops' SE pins showed shift hold down
to -209 ps at ``u_flit_assembly.flit_b[235]`` SI in a netlist session
without parasitics. That figure is reproduced to the picosecond when the
``scan_in[6]`` budget loses its ``-reference_pin``. The input is then counted
from the ideal clock edge, while the capture flop's clock arrives 210 ps
later through the propagated tree::

    -20.8841   data arrival time   (scan_in[6], budget from the ideal edge)
    230.1706   data required time
   -209.2866   slack (VIOLATED)

With the reference pin kept, the same path has +18.9 ps at FF with
parasitics, and sign-off reports +27.0 ps at SS. No path of the design
fails.

The check was seen to fail on run5's earlier resolved ``rxll_shift.sdc``,
which still held the port::

    check_sdc: rxll_shift_port_case.sdc: check_setup: Warning: There are 4831 unconstrained endpoints.
    check_sdc: rxll_shift_port_case.sdc: FAIL (4832 problem(s))

Note that removing only the false path does not fail the check, because the
input delay on ``scan_en`` still constrains the gates' SE pins. The gates'
SE checks are then timed in shift, which sign-off does not do.

Pin order
---------

``scripts/pin_order.tcl`` writes ``rxll_pins.csv`` from the final database.
It fails when a signal pin has other than one shape or lies on no die edge,
and when either PHY half does not hold its 160 data pins on the south edge in
bit order from west to east. It was seen to fail on a copy of run5's database
with the shapes of ``phy_a_data[16]`` and ``phy_a_data[40]`` swapped::

    Error: pin_order.tcl, 93 phy_a_data[17] lies east of phy_a_data[40], out of lane order

Hold margin of the tree step
----------------------------

The tree step repairs hold on placement estimates, with the margin
``HOLD_SLACK_MARGIN`` of ``flow/config.mk``. ``make hold-gap`` measures how
far that estimate was from the routed wires, so that you can set the margin
from a finished run. It
builds nothing and reads three files from ``$(BUILD)/results/asap7/rxll/base``,
so you can point ``BUILD`` at any folder that holds them. It fails when one is
missing.

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
   * - ``4_cts.odb``
     - placement estimate with the platform wire RC, as the tree step's balance
       and hold repair use it
   * - ``5_2_route.odb``
     - ``5_4_eco_in.spef``, the extraction that the ECO reads

``scripts/hold_gap/run.sh`` times each database in an OpenROAD session of its
own (four threads), with ``flow/rxll_flow.sdc`` and propagated clocks. Both
corners are loaded in one session, as in the flow, because the port budgets
pick their reference register by its offset from the mean at every corner.
With one corner a session, other registers were picked on run9, and two
``scan_in`` paths came out 6 ps below the ECO's worst FF hold. A clock arrival
is the midpoint of early and late, as in the clock tree figures above. The
sessions also write the worst FF hold path of every endpoint. The routed
session fails when a net with a load has no parasitics in the SPEF.
``scripts/hold_gap/summary.py`` then writes ``summary.txt`` and
``summary.csv`` to ``$(BUILD)/hold_gap``. They contain:

- the ``core_clk`` skew and mean arrival of both databases at SS and FF, over
  the sinks that both hold
- the estimated less the routed FF hold slack over every endpoint whose
  estimated slack is below 30 ps (output ports left out), as mean, p90, p95,
  p99 and maximum
- the same figures for scan SI pins, the elastic-buffer storage D pins
  (``u_eb_a.entry*``, ``u_eb_b.entry*``), SRAM inputs and the rest, and for the
  endpoints clear of detoured clock nets and those launched or captured below
  one
- the margin, which is the p99 rounded up to a whole ps, over all endpoints and
  over those clear of the detours
- the ten clock nets whose routed length most exceeds the estimate, with their
  extracted resistance and capacitance per um of routed length

The estimated length of a clock net is its estimated wire capacitance over
the per-um capacitance it was estimated with. Note that a net on a register
clock pin is estimated with the signal figure, not the clock figure. A net
routed more than 50 um beyond its estimate counts as detoured. Percentiles
are nearest-rank. The script judges no limit, so it ends with
``HOLD GAP DONE``, or with ``HOLD GAP FAIL`` when it cannot measure. It takes
about two and a half minutes and 2 GB.

On run5's databases it gives the routed skew and worst FF hold of run5's ECO
log (111.7 ps at SS and -10.2 ps, 18 endpoints below zero):

.. list-table:: run5, ``core_clk`` over 5,550 sinks (ps)
   :header-rows: 1

   * - Corner
     - Estimated skew
     - Routed skew
     - Estimated mean
     - Routed mean
   * - SS
     - 60.1
     - 111.7
     - 289.7
     - 279.5
   * - FF
     - 56.4
     - 86.2
     - 178.2
     - 163.0

.. list-table:: run5, FF hold slack, estimated less routed (ps)
   :header-rows: 1

   * - Endpoints
     - Count
     - Mean
     - p90
     - p95
     - p99
     - Max
   * - all
     - 12668
     - -1.8
     - 4.0
     - 6.7
     - 11.6
     - 37.9
   * - scan SI
     - 8544
     - -1.0
     - 2.3
     - 3.5
     - 7.7
     - 20.7
   * - elastic-buffer storage D
     - 2159
     - 1.4
     - 7.9
     - 9.7
     - 12.8
     - 16.4
   * - SRAM inputs
     - 600
     - -24.5
     - 8.9
     - 12.6
     - 25.2
     - 37.9
   * - the rest
     - 1365
     - -1.6
     - 5.0
     - 8.5
     - 17.4
     - 26.2
   * - clear of the detoured subtrees
     - 10161
     - -0.8
     - 4.0
     - 6.3
     - 10.4
     - 20.3
   * - below a detoured net
     - 2507
     - -5.6
     - 4.0
     - 8.6
     - 19.1
     - 37.9

The margin comes to 12 ps over all endpoints and 11 ps clear of the detours.
Five nets of the core tree were routed 70 to 106 um beyond their estimate
(``clknet_2_3_0_u_msg_out.bypass_clk``, ``clknet_2_3_0_u_window.hold_clk``,
``clknet_2_3_0_core_clk_regs``, ``clknet_2_2_0_u_msg_out.bypass_clk`` and
``clknet_4_14_0_core_clk_regs``), and no other clock net more than 12 um. The
endpoints launched or captured below them have a p99 of 19.1 ps, against
10.4 ps for the rest.

The script was seen to fail on two bad inputs. With no SPEF in the results
folder, it stops before any session::

    hold_gap: missing .../results/asap7/rxll/base/5_4_eco_in.spef
    HOLD GAP FAIL

With run5's SPEF cut after its 20,000th net, ``read_spef`` reads the file
without an error, and the annotation check stops the routed session::

    hold_gap: routed failed, see .../hold_gap/routed.log: Error: timing.tcl, 73 hold_gap:
      43831 loaded nets have no parasitics in the SPEF, first at cfg_clk
    HOLD GAP FAIL

The same check stopped the script on run14, whose ECO extraction is of the
tree session's database while the script read ``5_2_route.odb``::

    hold_gap: routed failed, see build/rxll/hold_gap/routed.log: Error: timing.tcl, 73 hold_gap: 15 loaded nets have no parasitics in the SPEF, first at u_eb_a_entry_6_leaf_4/Y
    HOLD GAP FAIL

Since commit 7a7bddc it reads ``5_3_eco_tree.odb`` where the tree session
wrote one (``runs/run14.rst``, Hold gap).

ECO tree session and final hold pass
------------------------------------

The flow's sessions that edit the routed database stop on what they cannot
read or would break, so that a bad edit never reaches the GDS.

``flow/eco_tree.tcl`` stops when no slow-corner library name holds ``_SS_``
(no typical library can then be named), when a clock-pin slew does not read
as a number, and when a leaf over the slew limit has a driver other than a
buffer or fewer than four loads. ``flow/eco_tree_apply.tcl`` stops on a line
of the edit list that is neither ``move`` nor ``split``, on an instance that
does not exist, on a pin that is not a load of the driver it is to leave,
when legalization moves any cell other than the moved and new ones, and when
a signal net is left without a wire. ``flow/final_hold.tcl`` stops when setup
is already missed at SS, when a cell is added, removed or changes its
outline, and when a signal net has lost its wire.

Seen to fail, each on a copy of run12's build folder:

* an edit list with the line ``bogus clkbuf_4_14_0_core_clk_regs 1 2``::

    Error: eco_tree_apply.tcl, 30 ECO tree apply: unread line in the edit list: bogus clkbuf_4_14_0_core_clk_regs 1 2

* an edit list that splits ``u_eb_a_entry_6_leaf_4`` and hands the new
  driver that buffer's own input pin::

    Error: eco_tree_apply.tcl, 112 ECO tree apply: u_eb_a_entry_6_leaf_4/A is not a load of u_eb_a_entry_6_leaf_4

* a copy of run12's ``6_1_fill.odb`` with the wire of ``pay3_rdata[223]``
  taken up (a scratch session, not in the flow), through
  ``flow/final_extract.tcl`` and ``flow/final_hold.tcl``::

    Error: final_hold.tcl, 102 Final hold: 1 nets lost their wires

Seen to fail on a copy of run12's build folder, with the bad inputs under
``tests/cases/flow_stops/``:

* ``eco_tree_edits_no_instance.txt`` copied over ``5_3_eco_tree_edits.txt``,
  through ``flow/eco_tree_apply.tcl``::

    Error: eco_tree_apply.tcl, 112 ECO tree apply: no instance no_such_buffer

* ``flow/eco_tree.tcl`` with ``SLOW_LIB_FILES`` set on make's command line to
  one fast-corner library::

    Error: eco_tree.tcl, 37 ECO tree: no slow-corner library name holds _SS_, so no typical library was found

* ``flow/final_hold.tcl`` with ``RXLL_FLOW_SDC`` set to
  ``final_hold_setup_miss.sdc`` (300 ps of setup uncertainty), which read
  -268.0 ps of setup at SS before it stopped::

    Error: final_hold.tcl, 37 Final hold: setup is already missed at the slow corner

``flow/eco_route.tcl``, which the tree, buffer and reroute sessions route
with, routes again when the router stops on a pin without an access point
(DRT-1231), after taking up the wires of the nets that its log names. It
stops when the log cannot be read or names no new pin, when a named pin has
no instance or net, and at a fifth such stop. Its retry ran in run14's tree
session::

    ECO route: try 1 stopped on DRT-1231 at u_eb_b.entry\[5\].data\[60\]$_DFF_P_/SE; the wires of net10281 are taken up

and the second try routed. None of its stops has been seen to fail on a bad
input.

``flow/final_hold_buffer.tcl`` stops when its delay cell is missing, when a
pin to delay has no net or gets no new one, when the new cells do not match
the insertions, when legalization moves any other cell, and when a signal
net is left without a wire. The last was seen to fail on the copy of run12's
``6_1_fill.odb`` whose ``pay3_rdata[223]`` lost its wire (above), in a dry
run (``FINAL_HOLD_BUFFER_DRY=1``, which stops before routing and writes
nothing) of the session's first draft, whose line numbers differ::

    Final hold buffer: net pay3_rdata\[223\] has no wire
    Error: final_hold_buffer.tcl, 132 Final hold buffer: 1 nets have no wire

A dry run on a copy of run14's ECO database (``6_1_fill.odb`` taken from
``5_route.odb`` after the Vt session, with ``5_5_eco_out.spef``) found 84
pins under 1 ps and legalized their cells with no other cell moved. Its other
stops have not been seen to fail.

``flow/eco_setup.tcl`` stops when the ECO's extraction is missing, when SS
setup does not read as a number, when repair removed a cell, when
legalization moves any cell other than the new and resized ones, and when a
signal net is left without a wire. It was run on the ORFS example design
``gcd``, routed in ASAP7 by the stock flow in a scratch folder with this
project's corners, and timed with a clock 8 ps too tight at SS: it resized
one buffer, legalized it and routed its two nets, with no marker left
(-8.1 to -7.0 ps). With that design's extraction removed it stopped::

    Error: eco_setup.tcl, 29 ECO setup: no extraction .../results/asap7/gcd/base/5_5_eco_out.spef

A copy of that database with the wire of one net taken up did not stop it:
the session's incremental routing routed that net again. Its other stops
have not been seen to fail.

``scripts/worst_ten.tcl`` (``make worst-paths``, the ten worst paths of the
run records) stops on an unset variable, a corner other than SS or FF, a file
it cannot read, a library set other than the kit's 15 of that corner, a
parasitics report that it cannot read or that names a driver without
parasitics while it drives a load (drivers of nothing, the tree's dummy
loads and unread SRAM outputs, are counted apart), and fewer paths than
asked. Seen to fail, run by hand:

* from the checkout, where ``views/`` holds no netlist::

    worst_ten: cannot read views/rxll.v

* on a netlist and extraction written from run15's routed database before
  its ECO (``5_3_fillcell.odb``), with the extraction cut before its 20,000th
  net::

    worst_ten: 37354 drivers without parasitics, 453 of them driving nothing
    worst_ten: 36901 drivers with loads have no parasitics, first cfg_clk

With the whole extraction it wrote its table (453 drivers of nothing, no
other driver without parasitics); those figures are of the database before
the ECO and are not a run's result.

Not seen to fail on a bad input: the clock-pin slew that does not read as a
number and the leaf with a driver other than a buffer or with fewer than four
loads (``flow/eco_tree.tcl``); the driver without an input or output net, the
twin that cannot be created, legalization moving other cells, and the net
left without a wire (``flow/eco_tree_apply.tcl``); and the added, removed or
reshaped cell (``flow/final_hold.tcl``). No bad input was built for these;
most of them guard the sessions' own edits.

Mutant survivors
----------------

The mutant check of ``signoff`` on commit 99b4de4 (``signoff run signoff/rxll.toml --only function``
in a clean clone) catches 29 of 30 drawn mutants and 17 of 20 control
mutants. Four survive. A survivor passes
every bench run in the check itself. The table gives the reason, argued
from the specification and the RTL, not proved.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench does not see it
   * - 27, ``rtl/rxll_seq_check.sv`` line 127, ``flit_set`` stuck at 0 in
       ``flit_present``
     - The term matters only for a flit in stage K in the cycle right after a
       park. The pipeline takes one flit every two core cycles, so stage K
       never holds flits in two cycles in a row.
   * - 102, ``rtl/rxll_seq_check.sv`` line 180, ``drain_turn`` stuck at 0
     - The order of the two ports' drains in one cycle is free in the
       specification (Drain), so either order is correct.
   * - 95, ``rtl/rxll_elastic_buffer.sv`` line 123, bit 1 of the reset value
       of ``u_eb_b.stamp`` inverted
     - Only the difference of the two halves' stamps is used, and the read
       side learns it again after every reset of either half, so the value
       from which a stamp counter starts cannot change any output.
   * - 106, ``rtl/rxll_flit_assembly.sv`` line 430, the term
       ``go_late || (late_wait && late_held)`` of ``late_passed`` stuck at 1
     - ``late_passed`` is read only in a ``late_wait`` or ``late_due``
       cycle, one or two cycles after ``go_late``, and ``go_late`` never
       rises in two cycles in a row, because each verdict needs a new beat 1.
       In the ``go_late`` cycle the term is 1 anyway. The value at
       ``late_due`` changes only if the ``go_late`` cycle flushed, so that
       neither ``late_held`` nor ``late_passed`` follows, and the next cycle
       does not flush while a half shows ``EB_DEPTH - 5`` beats. A flush
       moves both read pointers to the synchronized write pointers, and a
       cycle later at most two more beats are visible. Only a write pointer
       that jumps in that cycle can show more, which needs a PHY half reset
       that the core sees for exactly the verdict cycle (``rx_rst_a_n`` or
       ``rx_rst_b_n`` low for less than about one forwarded-clock cycle).
       The RTL without the fault then also reads entries written before the
       reset. For a half reset held across two forwarded-clock edges the
       fault changes no output.

``tests/cases/verdict_overlap/run.sh`` proves ``!(verdict_wait &&
verdict_due)`` by k-induction (sby, smtbmc) on the flit assembly from any
state, and fails on a copy whose ``verdict_wait`` also follows
``verdict_due``. It passes on commit 99b4de4. It is run by hand and not in
CI.

The x20 pairing has a bench run of its own, ``test=pairing``. Its phases
and the faults that they were seen to catch on hand-made copies of the RTL:

.. list-table::
   :header-rows: 1

   * - Phase
     - What it judges
     - Seen to fail on
   * - copies
     - Half A retrained at 1.5 to 1.97 beats of skew while every flit is
       sent twice with a null after each copy, then single flits. Every
       intact flit after the second null that half A sees is taken.
     - the RTL of commit 52e77dc (S0 check alone)
   * - line errors in the first pairing
     - Flit 0 with one bad byte in each interleave at a checked pairing after
       a core reset, then flits 1 to 22 back to back, and a lone flit with a
       bad check byte after a half reset. All are taken and acknowledged.
     - the RTL of commit 52e77dc
   * - type 2 in the first pairing
     - A checked flit 0 of type 2 with correctable errors never reaches
       stage K.
     - ``c_held_ok`` stuck at 1
   * - pairing by time
     - No flit after a pairing by time is held for a check.
     - the trial left set after a pairing by time
   * - probed mark series
     - Valid errors with type 2 flits after each second null: the offset
       stays known, so they reach stage K.
     - ``match_run`` bit 1 stuck at 0
   * - burst
     - Flit 0 with correctable errors, then seven flits with no null, at two
       beats of skew. The held flit is passed on before a half reaches
       ``EB_DEPTH - 4`` beats.
     - (reaches the release; judged by the next phase)
   * - checked pair on trial
     - The flit after the next null is checked on trial; a released flit of
       type 2 is taken out before stage K, a released flit that passes
       confirms the offset (``ERROR.ALIGN`` on a later lone mark), and a
       flit released at its S0 verdict is taken on its first copy.
     - the late confirm stuck at 0, and a copy that holds the flit at its S0
       verdict instead of passing it on

Branches that no bench run reaches (``signoff`` coverage on commit
99b4de4, 98.35% of lines and 97.81% of branches) are, in
``rtl/rxll_flit_assembly.sv``, the repair's flush when the other half is
deep (line 256), its discard of a next beat that carries no ``first`` mark
(259), its wait for a second beat (266) and its flush on a second beat that
holds ``sof`` (267), the flushes of a head whose half is deep at a
misalignment (302, 310), and a beat 0 in both halves with equal ``first``
marks and ``sof`` not in both (318); and in ``rtl/rxll_seq_check.sv`` a
``REPLAY_TIMEOUT`` of 0 (line 245).
