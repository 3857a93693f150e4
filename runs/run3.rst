Full pass with the routed ECO (run3)
====================================

Run3 took the frozen RTL (commit 27a0b29, flow at aab159b) from synthesis to
GDS on 8 threads, then through the ECO stage of commit 732ba7c. It carried
the fixes that run2's sign-off run called for:

.. list-table::
   :header-rows: 1

   * - run2 miss
     - Change
   * - ``rtl``: 217 credit registers differ from the RTL
     - Register arrays packed, since Yosys kept the unpacked ``credit`` array as
       a 192-bit memory that the check could not map
   * - ``ir``: 2.72% at ``u_tag0``
     - M7 straps at 10.8 um instead of 21.6 um
   * - ``slack``: -47.5 ps setup, -4.2 ps hold
     - Setup, hold and slew margins of 20 ps, 12 ps and 20% in repair, the
       clock nets held to M5 and above at global route, and the ECO stage
   * - ``clocks``: 165 ps clock slew on the half B reset synchronizer
     - The forwarded tree's other registers clustered within 20 um
   * - ``structure``, ``crossings``
     - An ``[[allow]]`` entry for the two constant AXI response bits, and the
       shift-mode reset entry dropped, since shift holds the resets by case
       analysis

Flow
----

The stages took 125 s (floorplan), 326 s (global placement), 256 s
(placement), 375 s (clock trees), 102 minutes (routing, of which detailed
routing is most) and 342 s (final). The hold margin of 12 ps made the tree
step insert 7,008 hold buffers for 7,277 endpoints, against 4,227 in run2, so
the final database holds 61,335 logic cells (taps, fillers and macros left
out), against the plan's 50,000::

    [INFO RSZ-0046] Found 7277 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7008 hold buffers.
    Global route: worst setup slack 20.2 ps, worst hold slack -3.2 ps
    [INFO DRT-0199]   Number of violations = 23387.
    ...
    [INFO DRT-0199]   Number of violations = 0.

ECO
---

The extracted routed database missed setup at SS in the CRC residue cone of
stage C, as in run2, although global route had shown 20 ps of slack::

    ECO before: slow setup -31.8 ps, hold 10.1 ps
    ECO before: fast setup 183.5 ps, hold 0.1 ps

Three ECO forms were tried. Repair with new buffers followed by an
incremental route rerouted every net of the block, with 1.9 million markers
in the first pass, and was stopped. A swap to faster threshold voltages with
the global router started took the wires of the swapped cells' nets with it
(63 nets open at sign-off). The stage that stands lists the swaps in one
session and applies them with odb alone in a second one, which checks that
every signal net keeps its wire::

    ECO: u_fec.c_flit[411]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold at u_msg_out.bypass_slots[451]$_DFF_P_/SI
    ECO: 33 cells swapped to another threshold voltage
    ECO: applied 33 swaps
    ECO applied: slow setup 6.5 ps, hold 10.1 ps
    ECO applied: fast setup 183.5 ps, hold 2.0 ps

The first sign-off run of this database failed routing, drc and lvs with
thousands of corner-spacing errors on M2 to M6 and 101 pieces of M2 missing
from the GDS, which the detailed router had not reported. The router's own
checker (``drt::check_drc``) on one window of 24 x 11 um found 20 markers in
the routed and filled databases, and 36,747 in the ECO's output. Loading and
writing the database alone left it at 20, and adding ``extract_parasitics``
before the write gave 36,747, so extraction rewrites the wires it reads. The
GDS merge had also warned on 102 M2 paths with a 3 nm end segment, which
came from the same rewrite. The ECO now writes its database ahead of
extraction (commit baea6cf). The rebuilt final database reads 20 markers in
the same window, and the GDS merge gives no warning.

Sign-off
--------

``signoff run signoff/rxll.toml -j 8`` on the final database rebuilt at
commit baea6cf:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, routing, drc, lvs,
       power (68.6 mW), ir (2.40% VDD, 2.18% VSS), corners, parasitics,
       electrical, sdc, constrained, exceptions, goals, and slack in both
       modes at SS and FF (setup +6.5 ps, hold +2.0 ps)
   * - open
     - clocks, record

After the rebuild the whole sign-off run (commit baea6cf) ends with SIGNOFF
OPEN: 27 checks pass, routing, drc and lvs among them, and only clocks and
record are open. The verdict lines are in ``runs/run3_signoff.txt``.

``clocks`` misses port skew at SS by 6 to 10 ps on three registers
(``u_eb_a.wr_code[1]``, ``u_eb_b.wr_ptr[1]``, ``u_fec.c_flit[550]``) and clock
slew at TT on 3 of 9,252 core clock pins (73 ps against 60 ps).

Clock trees and lanes
---------------------

``scripts/measure/measure.py`` on the final database with the sign-off
run's parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - run2 SS
     - run3 SS
     - run3 FF
     - Limit
   * - ``core_clk`` insertion, largest (ps)
     - 372.7
     - 358.1
     - 230.7
     - 350
   * - ``core_clk`` skew, SRAM pins included (ps)
     - 125.9
     - 113.1
     - 89.5
     - 80
   * - Capture insertion, largest (ps)
     - 99.1
     - 97.7
     - 55.9
     - 120
   * - Worst lane spread / half spread (ps)
     - 1.7 / 7.5
     - 0.9 / 7.5
     - 1.1 / 6.9
     - 20 / 50
   * - ``cfg_clk`` mean less ``core_clk`` mean (ps)
     - -5.7
     - -7.7
     - -4.8
     - within 40
   * - Lane table, worst setup / hold slack (ps)
     - 331 / 58.5
     - 305.9 / 58.7
     - 355.3 / 94.4
     - 0 / 0
   * - SLVT share of logic cells
     - 15.0%
     - 12.2%
     -
     - 32%

Holding the clock nets to M5 and above took 15 ps off the core tree's
insertion and 13 ps off its skew, which is not enough. The register spread
alone is 105 ps at SS. The tree builder balances the gated branches coarsely,
and that is the next work on the tree. The full lane table is
``runs/run3_lanes.csv``.

Not done
--------

The scan shift simulation and the reset X check passed on the final netlist
and the RTL of commit baea6cf (21 chains, longest 900 flops). ``make views``
wrote the hand-off views of the final database. ``make signoff`` from a clean
checkout was not run end to end in this session, so the stages ran from
the build folder with content stamps.

.. image:: run3_routed.png
