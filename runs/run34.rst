Run34: the checked pairing judged on the corrected CRC, laid out up to the ECO
==============================================================================

Run34 lays out the RTL of commit 5f35077: the x20 read side that judges a
doubtful first pairing on the S0 syndromes or, for a correctable flit, on
the corrected CRC and type, and keeps the offset of a checked pairing on
trial (``doc/plan.rst``, Read scheduling). The flow is that of commit
84911ef, whose global-route stage repairs setup once more when the stock
repair leaves it missed. The RTL and flow files are those of the head of
``main``; after 84911ef only the bench and the documents changed.

**Run34 did not reach the final stage, and was not signed off.** Sign-off
of the head RTL is open, and run31 (RTL 52e77dc) stays the latest layout
signed off.

How it ran
----------

``make final NUM_CORES=10`` in a clean clone of commit 84911ef with its
``build/`` a link to an empty folder. A first start of the same command
was cut off in its ECO stage when its machine was shut down, and its build
folder was lost; every figure below is from the second start, from an empty
folder, on a machine that ran each step 1.6 to 2.4 times slower than the
one of run31. The figures noted from the first start
(tree-step skew 55.1 ps and 2,132 hold buffers, global route -86.5 ps then
+2.6 ps, no detailed-routing violation) are those of the second; its logs
were lost with its folder, so nothing else was compared. Step times (seconds)::

   1_2_yosys 233, 2_1_floorplan 84, 3_3_place_gp 335, 3_4_place_resized 135,
   3_5_place_dp 171, 4_1_cts 836, 5_1_grt 2,041, 5_2_route 5,253 (peak 24.9 GB)

Placement and tree step
-----------------------

The tree step's report (``4_1_cts.log``, estimated wires, slack in ps):

::

   worst slack max 19.85
   worst slack min 11.00
   core_clk balance: 75 buffers added, 261.1 to 316.2 ps, mean 286.4, skew 55.1 ps at the slow corner
   [INFO RSZ-0032] Inserted 2132 hold buffers.

The balance's third round raised skew from 55.1 to 60.9 ps and was taken
back. The tree step put 2,132 hold buffers in, against run31's 1,417; the
split by class is not measured, since ``make classes`` reads the final
database too.

Global route
------------

The stock repair at global route left SS setup at -86.5 ps, on
``u_fec.l_err_pos[24]`` to ``u_fec.u_crc.c_residue[29]``, where a
``BUFx6f`` drove an ``INVx1`` 94 um away. The flow of 84911ef repairs setup
once more in that case (``flow/global_route.tcl``: ``repair_timing -setup
-setup_margin 10 -skip_gate_cloning``, incremental global route, detailed
placement, parasitics estimated again)::

   Global route: setup -86.5 ps after the stock repair, repairing again
   Global route: worst setup slack 2.6 ps, worst hold slack 10.4 ps

No overflow on any layer (M2 51.0%, M3 48.4%, M4 43.6% used), 790,717 um
of wire, 60,104 nets.

Detailed route
--------------

::

   [INFO DRT-0199]   Number of violations = 0.
   5_2_route 5,253 s, peak 24.9 GB

ECO
---

The tree session moved four trunk drivers to their loads (``core_clk_regs``
twice, ``u_msg_out.bypass_clk`` and ``u_window.hold_clk``) and added three
leaf drivers to elastic-buffer leaves of half B whose clock pins passed
55 ps of slew at typical. Its detailed routing stopped once on DRT-1231 (a
pin of ``u_window.hold_slots[358]`` without an access point) and passed on
the second try::

   ECO tree: 4 trunk drivers to move, 3 leaf drivers to add
   ECO tree apply: worst register clock-pin slew 54.9 ps at typical
   ECO before: slow setup -75.7 ps, hold 0.7 ps
   ECO before: fast setup 132.8 ps, hold -11.3 ps
   ECO clock, pass 2: 5688 clock pins, 263.0 to 296.5 ps, skew 33.5 ps
   ECO: 490 cells swapped to another threshold voltage
   ECO applied: slow setup -13.2 ps, hold 10.4 ps
   ECO applied: fast setup 132.1 ps, hold -4.1 ps
   ECO buffer: 35 pins over their slew limit (4 nets split), 0 left
   ECO setup before: slow setup -16.6 ps, hold 9.9 ps
   ECO setup after repair: slow setup -13.5 ps, hold 9.9 ps
   ECO setup: place12739 resized BUFx3_ASAP7_75t_SL to BUFx4f_ASAP7_75t_SL
   ECO setup: 17 nets to route again
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO setup: setup still missed at the slow corner, -19.5 ps
   ECO reroute: no marker, the database is left as it is

Before the ECO, the routed database read -75.7 ps of SS setup on
``u_window.u_pay3.u_ram/wd_in[114]``, -55.3 ps into ``u_pay2`` and about
-45 ps on the CRC residue (``u_fec.u_crc.c_residue[6]``), against run31's
-23.8 ps. Global route had read +2.6 ps on the same netlist, so the routed
wires cost about 78 ps here, against 36 ps in run31. After the
threshold-voltage swaps one endpoint stayed under zero,
``u_credit.tl_crd_count[2]``; the next was ``u_flit_assembly.trial`` at
+3.2 ps. The FF hold misses under 6 ps are left for the final stage's delay
cells, as in run31.

The setup session's ``repair_timing`` sized one buffer and swapped pins on
three cells, and could not buffer the path (RSZ-0075, ``makeBufferedNet
failed`` for the drivers ``input441/Y`` and ``_68392_/Y``), so it left
-13.5 ps on ``u_credit.tl_crd_count[2]`` before routing. After
its routing the stage read -19.5 ps; which endpoint that is was not read. That endpoint is fed from an input
port's buffer, so the miss is on a port budget path; its cause (the
distance from the port to the credit counter, or the budget) has not been
read from a path report yet. With that miss the final stage would stop on
setup, as run28c's did.

What failed or went unchecked
-----------------------------

* The run did not reach sign-off: the ECO stage ended with -19.5 ps of SS setup after its setup
session and no routing marker, and the run was stopped at the start of the
final stage, when the work had to be handed in and -4.1 ps of FF hold before the final stage. Nothing of run34 is in
  ``views/``, which still holds run31's views (RTL 52e77dc).
* No gate-level simulation, equivalence, timing, power, IR drop, DRC or LVS
  figure of the head RTL exists.
* Global route met setup only after the second repair, at +2.6 ps on
  estimated global-route parasitics, against run31's +12.1 ps.
* Only the thread count of 10 was run.
