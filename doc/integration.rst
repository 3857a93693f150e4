RXLL integration
================

RXLL is one flat hard block of 230.256 x 116.64 um that you place once for
each link of the socket. Its six SRAM macros form a row along the north edge,
under the protocol-layer and transmit-link-layer pins, and the capture flops
of the two PHY halves lie along the south edge, over the PHY pins. The block
runs on ``core_clk`` at 1.125 GHz, on ``cfg_clk`` at half that rate, and on
the two forwarded clocks of the PHY. The ports and registers are described in
the interface page (RXLL interface), and the behaviour behind them in the
specification.

``make views`` writes the hand-off views from the final database into
``build/rxll/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rxll.lef``
     - abstract, with every signal pin, the M7 supply straps and an
       obstruction over M1 to M7
   * - ``rxll.gds``
     - layout
   * - ``rxll.v``
     - netlist, without the physical-only cells
   * - ``rxll_slow.lib``, ``rxll_fast.lib``
     - timing models at SS (0.63 V, 100 C) and FF
   * - ``rxll_slow.spef``, ``rxll_fast.spef``
     - parasitics for flat timing with the netlist
   * - ``rxll_func.sdc``, ``rxll_shift.sdc``
     - the block's constraints for the two modes
   * - ``rxll_pins.csv``
     - pin order, one row for each pin

The views in ``views/`` at the head of ``main`` are run31's (``runs/run31.rst``),
whose sign-off passed with +6.5 ps of FF hold and +5.1 ps of SS setup, which
meets the block's hand-off margins. They are of the RTL of commit 52e77dc,
not of the RTL at the head of ``main``, whose layout (run34,
``runs/run34.rst``) has not reached sign-off. The head RTL changes the x20
pairing check inside the block and no port of ``rtl/rxll.sv``. Run31 is not a release, and release 1.0
(tag ``v1.0``) carries run13's views. The figures on this page were not read
again on run31, save where a row names it. Run31's clock and lane figures are
in ``runs/run31_measure.csv`` and ``runs/run31_lanes.csv``, and its ten worst
setup and hold paths in ``runs/run31_worst.csv``.

Figures on this page come from run13, recorded in ``runs/run13.rst``: run9's
database up to routing (``make signoff`` from a clean checkout, flow
4496726), with the ECO and final stages run again at the flow of commit
c836d10. The clock and lane figures are from ``make measure`` on its final
database with the sign-off parasitics, the slack, power and IR drop from its
sign-off run, and the model arcs from its views. The abstract LEF and the
pin table are the same as run9's. A newer run replaces the tables marked
with a run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - What you provide
   * - ``core_clk``
     - 1.125 GHz (888.9 ps)
     - the chip clock tree, with the insertion at the pin chosen so that the
       block's registers are clocked together with both neighbours
   * - ``cfg_clk``
     - 562.5 MHz (1,777.8 ps)
     - ``core_clk`` divided by two, rising with a rising edge of
       ``core_clk`` at the pins, high for one core period
   * - ``rx_fclk_a``, ``rx_fclk_b``
     - 1.125 GHz within 300 ppm
     - the forwarded clock of each PHY half, routed with its own lanes

The core tree is built inside the block and its insertion is held to 350 ps,
so that the block's registers match the neighbours, which are held to the
same figure. The port budgets below count from the mean arrival at the
block's registers. To keep them, you drive ``core_clk`` to the block's pin
so that this mean arrival lines up with the neighbours' own mean.

The block times ``cfg_clk`` and ``core_clk`` as one synchronous pair, with
both rising edges at time zero at the pins (``-waveform {0 888.9}`` in
``constraints/rxll_func.sdc``). Inside the block the ``cfg_clk`` tree is
balanced to the mean of the core tree. An offset between the two pins adds
to one side of every path between the domains, so you must keep the
``cfg_clk`` rising edge within the window in the table below. Note that the
window is the slack of those paths in run13 and holds no margin of its own.

At the PHY pins of each half, data and valid change only from 160 ps to
470 ps after the rising edge of that half's forwarded clock, and are
captured on the next edge. The window applies at the block's pins, so any
skew that the top-level wiring adds between a forwarded clock and its lanes
comes out of it. In run13 the least hold slack over the lanes is 53.9 ps
(lane ``A9`` at SS) and the least setup slack 351.5 ps (the valid of half A
at SS). A lane can therefore change at most 53 ps before the window opens,
or end at most 351 ps after it closes. The window is the same for every lane,
so the PHY's lane-to-lane skew (25 ps either way) must lie inside it.

In x20 both halves come from one transmitter. Their forwarded clocks have one
frequency and differ only in phase, and the beats of one flit reach the two
halves' pins at most two beats apart.

.. list-table:: Clock figures of run13
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - ``core_clk`` insertion, largest (ps)
     - 294.7
     - 179.5
     - 350
   * - ``core_clk`` insertion, mean (ps)
     - 278.1
     - 161.3
     -
   * - ``core_clk`` skew, SRAM clock pins included (ps)
     - 31.2
     - 27.9
     - 80
   * - ``cfg_clk`` mean insertion less ``core_clk`` mean (ps)
     - 12.8
     - 8.3
     - 40
   * - ``cfg_clk`` at its pin after ``core_clk``, largest (ps)
     - 72.1
     - 25.7
     -
   * - ``cfg_clk`` at its pin before ``core_clk``, largest (ps)
     - 97.6
     - 42.1
     -
   * - ``rx_fclk_a`` / ``rx_fclk_b`` insertion to capture flops, largest (ps)
     - 105.3 / 104.2
     - 60.2 / 59.9
     - 120
   * - Capture arrival spread, worst lane, half A / half B (ps)
     - 0.8 / 1.1
     - 0.9 / 1.2
     - 20
   * - Capture arrival spread across a half, A / B (ps)
     - 5.7 / 3.9
     - 5.1 / 4.3
     - 50

The insertion and spread rows are from ``scripts/measure/measure.py`` on
run13's final database with the sign-off parasitics (``runs/run13_measure.csv``).
Each arrival includes the delay of the driving buffer that the constraints
put on the clock pin, about 12 ps. The two ``cfg_clk`` offset rows are the
worst slack of the paths between the two domains, read with OpenSTA on run13's
final database and sign-off parasitics, in one session for each corner, with
``constraints/rxll_func.sdc``, propagated clocks and on-chip variation as in
sign-off. A late ``cfg_clk`` is limited by hold from ``core_clk`` into the
register block (``u_regs.s_axi_rdata[2]``), and an early one by hold from
``cfg_clk`` into ``u_regs.x20`` (at FF; ``u_regs.counter[27]`` at SS). Both
limits are tightest at FF, so ``cfg_clk`` may reach its pin up to 25.7 ps
after or 42.1 ps before the ``core_clk`` edge.

Resets
------

Every reset is low active. It is asserted asynchronously and released
through a two-flop synchronizer in its own domain, so its clock must be
running for the release to take effect.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - A reset of this domain alone
   * - ``core_rst_n``
     - ``core_clk``
     - restarts the link. Every port returns to sequence 0 with an empty
       window, and the credit and error counters clear. Each port stays down
       until link start and until each of its PHY halves has been reset and
       released again. The transmit link layer restarts at sequence 0 with
       it, because the remote acknowledge starts again from 255.
   * - ``rx_rst_a_n``, ``rx_rst_b_n``
     - ``rx_fclk_a``, ``rx_fclk_b``
     - retrains that half. The port keeps its sequence state, and the flits
       lost in flight are recovered by replay.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - returns the configuration registers to their defaults and drops any
       AXI4-Lite transfer. The link keeps running on the mode and timeout
       that the core sampled at link start.

Only one order matters. A PHY half's reset must end at least four
``core_clk`` cycles after ``core_rst_n`` ends. An earlier release may not be
seen, and the port then stays down until that half is reset again. The
power-up order
that the reset X check uses is ``cfg_rst_n``, ``core_rst_n``, ``rx_rst_a_n``
and then ``rx_rst_b_n``, and with it a port comes up as soon as software sets
``CTRL.START``. While a domain is in reset, no port behind it accepts a
transfer. In ``shift`` mode, and whenever ``test_mode`` is high, the
synchronizers are bypassed and the reset pins act directly, so you hold them
high while the chains shift.

The reset pins are timed with ``set_max_delay`` of one forwarded period
(888.6 ps) from the pin, with no hold check.

Port timing
-----------

Budgets are the share of the cycle taken outside the block. The core and
configuration budgets count from the mean clock arrival at the block's
registers, and the PHY budget counts from the forwarded clock at the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, min / max (ps)
     - ``shift``, min / max (ps)
   * - ``phy_a_*``, ``phy_b_*``
     - ``rx_fclk_a``, ``rx_fclk_b``
     - 160 / 470
     - 160 / 470
   * - ``pl_*``
     - ``core_clk``
     - 0 / 400
     - 0 / 400
   * - ``tl_*``
     - ``core_clk``
     - 0 / 445
     - 0 / 445
   * - ``s_axi_*``
     - ``cfg_clk``
     - 0 / 800
     - 0 / 800
   * - ``scan_in[i]``, ``scan_out[i]``
     - the clock of chain ``i``
     - 0 / 400
     - 0 / 1,000

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees 4 fF
in the constraints. The 4 fF stands for the neighbour's input and about
20 um of M4 or M5 wire, so the receiving register should sit near the edge.
Sign-off holds every port to these budgets at SS and FF in both modes.

The timing models do not hold the budgets. They hold the block's own arcs,
counted from its clock pins, with the block's clock insertion inside them:
setup and hold constraints at each input, a clock-to-output delay table over
load at each output, and the smallest and largest clock-tree path of each
clock pin. Your timer combines these with the neighbours' arcs and your own
clock tree. The models were written without the port driving cells, so
nothing outside the block is counted twice.

.. list-table:: Worst arcs of run13's timing models (ps, outputs at 4 fF)
   :header-rows: 1

   * - Ports
     - Setup, slow / fast
     - Hold, slow / fast
     - Clock to output, slow largest / fast smallest
   * - ``phy_a_*``
     - 25.6 / 5.8
     - 79.3 / 50.3
     -
   * - ``phy_b_*``
     - 9.0 / -3.2
     - 78.7 / 50.5
     -
   * - ``pl_*``
     - 1.2 / -29.4
     - 99.3 / 81.1
     - 442.8 / 206.4
   * - ``tl_*``
     - 80.6 / 46.7
     - 167.4 / 95.4
     - 568.5 / 217.7
   * - ``s_axi_*``
     - 325.1 / 155.0
     - 209.6 / 126.7
     - 490.3 / 231.8

.. list-table:: Clock-tree arcs of run13's timing models, rising edge (ps)
   :header-rows: 1

   * - Clock pin
     - Slow, smallest / largest
     - Fast, smallest / largest
   * - ``core_clk``
     - 227.2 / 264.6
     - 136.7 / 169.9
   * - ``cfg_clk``
     - 279.1 / 289.2
     - 163.7 / 169.7
   * - ``rx_fclk_a``
     - 81.8 / 169.7
     - 47.4 / 98.0
   * - ``rx_fclk_b``
     - 83.6 / 166.8
     - 48.3 / 102.3

The models take their wires from their own extraction and carry no driving
buffer on the clock pins, so their insertion reads lower than the measured
figures above. The largest forwarded-clock arcs are those of the
elastic-buffer storage, which hangs behind clock gates on a deeper branch
than the capture flops.

Pins
----

Every pin lies on the die boundary. North and south pins are 0.024 x 0.192 um
on M5, and west and east pins 0.192 x 0.024 um on M4. The full list is the
pin-order file ``views/rxll_pins.csv``, which ``make views`` writes from the
final database.

.. list-table:: Pins of run13's final database (as run9's)
   :header-rows: 1

   * - Interface
     - Side
     - Layer
     - Pins
     - Span (um)
   * - ``pl_*``
     - north
     - M5
     - 280 (12 in, 268 out)
     - x 94.908 to 135.372
   * - ``core_clk``, ``core_rst_n``
     - north
     - M5
     - 2
     - x 115.068, 115.212
   * - ``tl_*``
     - north
     - M5
     - 83 (1 in, 82 out)
     - x 135.516 to 147.324
   * - ``phy_a_*``, ``rx_fclk_a``, ``rx_rst_a_n``
     - south
     - M5
     - 163
     - x 3.228 to 111.900, clock at 56.892
   * - ``phy_b_*``, ``rx_fclk_b``, ``rx_rst_b_n``
     - south
     - M5
     - 163
     - x 118.332 to 227.052, clock at 172.044
   * - ``s_axi_*``, ``cfg_clk``, ``cfg_rst_n``
     - west
     - M4
     - 108 (67 in, 41 out)
     - y 27.228 to 42.636, clock at 34.860
   * - ``scan_*``, ``scan_en``, ``test_mode``
     - east
     - M4
     - 44 (23 in, 21 out)
     - y 28.716 to 41.100

The ``pl_*`` pins sit at 0.144 um pitch on either side of the core clock, and
the ``tl_*`` pins follow them to the east. Each PHY half keeps its lanes in
the PHY's order, lane 0 in the west, with the forwarded clock, its reset and
the valid between lanes 4 and 5. On the east edge ``scan_en`` and
``test_mode`` come first, then ``scan_in[i]`` and ``scan_out[i]`` of each
chain side by side.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M7
straps of its grid, 21 for each net, 0.544 um wide at a pitch of 10.8 um,
running north to south over the core (y 2.151 to 114.489). You connect them
with your M8 grid and V7 vias. Land your straps on every M7 strap along its
length, because the block's IR analysis takes every strap as an ideal
supply.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width / pitch (um)
     - Use
   * - M1, M2
     - 0.018 / 0.54
     - rails along the rows
   * - M5
     - 0.12 / 5.4
     - mesh, also over the macros, which it feeds through their M4 bars
   * - M6
     - 0.288 / 5.4
     - mesh
   * - M7
     - 0.544 / 10.8
     - straps, the supply pins

The static IR drop is analysed with each 64x256 macro at 4 mW and each
64x28 macro at 1 mW. The limit of 2.5% is the chip's whole budget for
static drop on each rail, and the block's drop and yours add.

The IR figures below are from the sign-off run on run13, and equal run9's
and run6's.

.. list-table:: Supply figures of run13
   :header-rows: 1

   * - Figure
     - ``VDD``
     - ``VSS``
   * - Static IR drop in the block
     - 2.40% (16.8 mV)
     - 2.19% (15.3 mV)
   * - Worst place
     - ``u_window.u_tag0``
     - ``u_window.u_tag0``
   * - Left for the top-level grid within 2.5%
     - 0.10% (0.7 mV)
     - 0.31% (2.2 mV)
   * - Power, workload at TT
     - 68.7 mW
     -

In run6 the block leaves almost nothing of the budget to the top-level
grid. You must either treat the M7 pins as nearly ideal or agree a share of
the budget for each level.

Routing
-------

Signals in the block use M1 to M7, and the abstract obstructs M1 to M7 over
the whole outline. You can route over the block on M8 and M9, which it does
not use. M7 carries signal wires as well as the supply straps, so you place
V7 vias only on the supply straps.

The views carry no keep-out around the block. The outline already holds a
ring of 2.16 um between the core and the die edge on every side, in which
there are only the pins. Your cells can abut the die edge, but you must
leave each pin reachable from outside on its own layer (M5 on the north and
south edges, M4 on the west and east).

Scan
----

Scan is full, with 21 chains, each inside one clock domain. Shift runs at
200 MHz (5 ns) on every clock, as constrained by
``constraints/rxll_shift.sdc``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Pins
   * - 0 to 15
     - ``core_clk``
     - 347 (chains 0, 2, 5, 8, 10, 13) or 346
     - ``scan_in[i]``, ``scan_out[i]``
   * - 16, 17
     - ``rx_fclk_a``
     - 900
     - ``scan_in[i]``, ``scan_out[i]``
   * - 18, 19
     - ``rx_fclk_b``
     - 900
     - ``scan_in[i]``, ``scan_out[i]``
   * - 20
     - ``cfg_clk``
     - 102
     - ``scan_in[20]``, ``scan_out[20]``

The chain lengths are those of run9 and run13 (``scan_chains.txt`` in the build's
reports). ``scan_en`` selects the scan input of every flop and enables every
clock gate. ``test_mode`` bypasses the four reset synchronizers, whose flops
are on no chain, so the reset pins drive each domain directly. In functional
use you tie both low. The scan flop (SDFH) has only an inverted output, so
``scan_out`` returns the pattern delayed by the chain length and inverted
when the chain holds an odd count of inversions.

``make scan`` shifts a random pattern through every chain of the final
netlist in Icarus Verilog, one clock domain at a time with the other clocks
held low. It passed on run13.

Lane table
----------

The table gives, for each lane of each half, the worst setup and hold slack
from its ``phy_`` pins to its 16 capture flops, and the spread of clock
arrival over those flops. Each limit is 0 ps for slack and 20 ps for the
spread. The valid flops have no spread of their own.

.. csv-table:: Lanes of run13 at SS and FF (``runs/run13_lanes.csv``)
   :file: ../runs/run13_lanes.csv
   :header-rows: 1

Every lane is inside its budget at both corners.

Known weaknesses
----------------

The SRAM timing views are typical only. Their delays are derated by 10%
instead of 5%. Every figure that rests on them is an estimate, which covers
the paths into and out of the macros, the SRAM clock pins in the core skew,
the power and the IR drop.

The block is handed off with the hold and setup margins that the
specification states (RXLL specification, Hand-off margins): at least 6 ps
of FF hold at every endpoint, the SRAM inputs included, and setup met at SS.
Run31 meets both in sign-off, after its ECO and the final stage's delay
cells and hold pass have mended hold at FF. Hold at SS is +3.0 ps and at TT
+5.7 ps, on one scan hop, which the margin does not cover.

.. list-table:: Margins of run31 (sign-off, ``runs/run31_signoff.txt``)
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - ``func`` setup, SS
     - +5.1 ps
     - ``u_fec.l_err_val[3]`` to ``u_fec.u_crc.c_residue[9]``
   * - ``func`` and ``shift`` hold, FF
     - +6.5 ps
     - ``u_window.hold_slots[459]`` to ``u_window.u_pay3.u_ram/wd_in[203]``
   * - ``func`` and ``shift`` hold, SS
     - +3.0 ps
     - ``u_seq_check.req[1]`` to ``u_window.hold_slots[43]/SI``
   * - ``shift`` setup, SS
     - +158.6 ps
     - ``u_eb_b.entry[0].stamp_q[2]`` to ``u_eb_b.rd_index[1]``
   * - Output hold, FF
     - +32.4 ps
     - ``u_msg_out.pl_msg_data[64]`` to ``pl_msg_data[64]``

If your flat timing of the block reads hold lower than sign-off, these
endpoints fail first.

The capture-to-storage paths of the elastic buffers carry 48 hold cells in
run31's final database (``make classes``), because the storage flops are
clocked one clock gate after the capture flops.

The core tree is balanced at the tree step on estimated wires, and the router
takes some trunk nets round ``u_pay2`` to their loads in the
``u_pay2``-``u_pay3`` channel. The ECO's first session moves such drivers to
their loads. In run31 it moved four, and the ECO's threshold-voltage balance
took the routed core tree to 30.9 ps of skew at SS (``runs/run31.rst``).
A capture-to-storage write of half B reads +6.5 ps of FF hold, as does the
block's worst endpoint.

The IR drop leaves almost none of the budget to the top-level grid (see
Power). The specification gives the placed size as about 56,000 logic cells
by class; run13 holds 55,859. The ``cfg_clk`` offset window was read in one
OpenSTA session for each corner and is not a sign-off check.
