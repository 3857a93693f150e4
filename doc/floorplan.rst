RXLL floorplan
==============

RXLL is placed as one flat block in a rectangle of about 2:1. The six SRAM
macros form a row along the north edge of the core, the PHY pins and capture
flops sit along the long south edge, and the logic between them flows from
south to north. The floorplan is fixed by ``flow/config.mk`` and the hook
scripts in ``flow/``, which find every object by query.

Size
----

The core is sized from the first synthesis of the full RTL, before scan and
repair, at a starting utilization of 52%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized standard cells
     - 6,896 um2 (51,371 cells, 9,256 of them flops)
   * - Macros (four ``fakeram7_64x256``, two ``fakeram7_64x28``)
     - 6,400 um2
   * - Core area at 52%, (6,896 + 6,400) / 0.52
     - 25,570 um2
   * - Core at 2:1
     - 226.1 x 113.1 um

The SRAM row needs 219 um (four macros of 33.25 um, two pin channels of
18 um and a central gap of 50 um), so the area sets the width here and the
row is given the rest of it.

The core height is rounded to a multiple of 2.16 um, which is both a whole
number of rows (0.27 um) and of M4 tracks (0.048 um), so that macros flush
with the north edge have their pins on track. The width is rounded to a
multiple of 0.432 um, which is both a whole number of sites (0.054 um) and of
M5 tracks. That gives a core of 225.936 x 112.32 um (25,377 um2, 52.4%
starting utilization, aspect 2.01). The die adds a margin of 2.16 um on
every side for the pins, so it is 230.256 x 116.64 um.

If the RTL grows, you recompute the core from the same formula and keep the
height on the 2.16 um grid. ``scripts/check_floorplan.py`` fails when the
starting utilization leaves 50 to 55% or the aspect ratio leaves 1.8 to 2.2.

Macros
------

The payload macros keep all 521 signal pins on one M4 edge, so each pin edge
faces a routing space of its own. The west pair is mirrored so that its pins
face east, and the east pair is not, so its pins face west. ``u_pay0`` and
``u_pay3`` each face a pin channel of 18 um, and ``u_pay1`` and ``u_pay2``
face the central gap, which holds the tag macros, window control, the output
select and the message bus flops under the protocol-layer pins.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Lower left (um)
     - Pins face
   * - ``u_pay0``
     - ``fakeram7_64x256``
     - MY
     - 2.160, 67.680
     - east, its own channel
   * - ``u_pay1``
     - ``fakeram7_64x256``
     - MY
     - 53.406, 67.680
     - east, central gap
   * - ``u_pay2``
     - ``fakeram7_64x256``
     - R0
     - 143.532, 67.680
     - west, central gap
   * - ``u_pay3``
     - ``fakeram7_64x256``
     - R0
     - 194.832, 67.680
     - west, its own channel
   * - ``u_tag0``
     - ``fakeram7_64x28``
     - R0
     - 107.730, 108.480
     - west, toward ``u_pay1``
   * - ``u_tag1``
     - ``fakeram7_64x28``
     - MY
     - 107.730, 98.160
     - east, toward ``u_pay2``

``flow/floorplan.tcl`` computes these places from the core, the macro sizes,
the site and the M4 track pitch. The central gap comes out at 56.9 um. Every
macro carries a row keep-out of 1.512 um at its sides and 1.08 um above and
below (``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``), so no cell touches
its pins. Signals cross the macros on M5 to M7, because the macros block only
M1 to M4.

Elastic-buffer bands
--------------------

Each PHY half keeps its capture flops and its elastic-buffer storage in a
band along the south edge of the core, under that half's own pins. The
band is an inclusive region (``eb_band_a``, ``eb_band_b``), so those cells
must stay inside it while other cells may use its free sites. It is made by
``flow/eb_region.tcl`` after the scan swap, which finds the cells by name
(``u_capture_a.*`` and ``u_eb_a.entry*`` for half A) and takes the span from
the pin rule of ``flow/pins.tcl``.

.. list-table::
   :header-rows: 1

   * - Band
     - x (um)
     - y (um)
     - Cells
   * - ``eb_band_a``
     - 2.92 to 112.21
     - 2.16 to 15.66 (50 rows)
     - 1,791 (652 um2)
   * - ``eb_band_b``
     - 118.04 to 227.34
     - 2.16 to 15.66 (50 rows)
     - 1,791 (652 um2)

The band height gives the capture and storage cells a density of 45%, which
leaves room for the clock gates, the leaf buffers of the storage tree and the
delay cells on the write paths. The edges are snapped to whole sites, because
the detailed placer otherwise leaves cells across them. Without the bands,
half B's storage spread from x = 84 um to 215 um, into half A, and up to
y = 27 um, so its write and scan paths crossed the middle of the block.


.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Order
   * - ``core_clk``, ``core_rst_n``
     - north, middle
     - M5
     - beside each other at the centre line
   * - ``pl_``
     - north
     - M5
     - centred on the core clock, 0.144 um apart
   * - ``tl_``
     - north
     - M5
     - east of the ``pl_`` pins
   * - ``phy_a_``, ``rx_fclk_a``, ``rx_rst_a_n``
     - south, west half
     - M5
     - lanes 0 to 9 west to east, clock, reset and valid between lanes 4 and 5
   * - ``phy_b_``, ``rx_fclk_b``, ``rx_rst_b_n``
     - south, east half
     - M5
     - as half A
   * - ``s_axi_``, ``cfg_clk``, ``cfg_rst_n``
     - west, below the SRAM row
     - M4
     - clock and reset in the middle
   * - ``scan_``, ``test_mode``
     - east, below the SRAM row
     - M4
     - ``scan_en``, ``test_mode``, then ``scan_in`` and ``scan_out`` of each chain

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - mesh, also over the macros, where it takes their M4 supply bars
   * - M6
     - 0.288
     - 5.4
     - mesh
   * - M7
     - 0.544
     - 10.8
     - straps, which are the block's supply pins

The vias from M6 to M7 use a cut pitch of 0.34 x 0.08 um, because the default
via array breaks the V6 cut spacing rule of the kit's deck.

Scan
----

Every flop except those of the four reset synchronizers is swapped for the
SDFH scan flop of the same drive after the floorplan (``flow/scan_swap.tcl``).
After global placement ``flow/scan_stitch.tcl`` traces each flop's clock
through buffers and clock gates to its port, cuts each domain into columns of
equal flop count and stitches each column south to north. A flop fed from an
asynchronous domain is stitched just ahead of the flop that it feeds, so no
chain ends on a synchronizer's first stage. SDFH has only an inverted output,
so the data inverts from one flop to the next.

Once the clock trees are built, ``flow/scan_reorder.tcl`` regroups the flops
of each chain by the clock leaf that drives them, walking from leaf to
nearest leaf, so that a chain changes leaf as seldom as it can. A shift hop
between two leaves needs hold delay as large as their skew, and in run5,
before the reorder, such hops took 6,369 of the 8,914 hold buffers of the
tree step. The chain keeps its first and last flop, because the buffers to
``scan_out`` can be shared with functional loads, and the script fails
unless every pin other than the scan inputs keeps its net.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain (first placement)
   * - 0 to 15
     - ``core_clk``
     - 342 or 343
   * - 16, 17
     - ``rx_fclk_a``
     - 900
   * - 18, 19
     - ``rx_fclk_b``
     - 900
   * - 20
     - ``cfg_clk``
     - 102

The forwarded-clock chains are the longest, because each half's capture
flops and elastic buffer share two chains. The chain order is written to
``scan_chains.txt`` in the build's reports folder.

Checking
--------

``make check-flow`` runs the flow through global placement and checks that
database, as CI does. ``make check-flow CHECKED=build/rxll/placed.odb`` checks
the detailed placement instead, which also holds every cell to its site and
outside the macro keep-outs. The checks fail on an unconstrained endpoint or a
constraint that matches nothing in either mode, on an illegal or misplaced
macro, on a supply pin without a net, on a port on the wrong edge or out of
lane order, on a flop left out of the chains or a chain that leaves its
domain, on more than 32% SLVT cells, and on a pin above M7.

``make congestion`` routes a copy of the placed database globally and draws
``build/rxll/place.png``. It also counts the route guides that cross the
bottom of the SRAM row in each pin channel and in the central gap, which is
the channel check of the floorplan.
