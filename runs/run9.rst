Run9: hold fixed at its causes
==============================

Run5 and run6 signed off with 62,772 logic cells in the final database, of
which 9,465 were hold buffers: 8,914 from the tree step and 551 from global
route. The tree step's hold repair was then split by the endpoints each
buffer delays (``scripts/cell_classes.tcl``, ``make classes``). A buffer
that reaches several classes counts once, in the order scan, storage, SRAM,
other.

.. list-table:: Hold cells at the tree step, by the endpoints they delay
   :header-rows: 1

   * - Run or experiment
     - Flow change
     - Scan inputs
     - Capture to storage
     - SRAM inputs
     - Other
     - Total
   * - run5, run6
     - (signed off)
     - 6,369
     - 310
     - 2,059
     - 176
     - 8,914
   * - run8
     - scan reorder by clock leaf
     - 1,107
     - 456
     - 2,752
     - 199
     - 4,514
   * - exp-keep-buffers
     - and HB4xp67 delay cells for hold
     - 734
     - 177
     - 1,361
     - 116
     - 2,388
   * - exp-band
     - and elastic-buffer bands
     - 679
     - 256
     - 1,025
     - 103
     - 2,063
   * - exp-grt-balance
     - reorder, delay cells, balance and repair on global routes, no bands
     - 494
     - 162
     - 741
     - 67
     - 1,464
   * - run9
     - reorder, delay cells, bands, 11 ps margin
     - 598
     - 236
     - 956
     - 90
     - 1,880

The experiments ran the tree step alone, from run5's placement or, for the
bands, from a placement of their own, at 6 threads (``runs/runs.csv``).
Run9 is ``make signoff NUM_CORES=8`` from a clean checkout.

Causes and fixes
----------------

Scan inputs. A chain stitched by location after global placement hops
between clock leaves, and each hop needs as much hold delay as the skew
between the two leaves. The reorder after the tree (``flow/scan_reorder.tcl``)
walks each chain from leaf to nearest leaf, which took the leaf changes along
all chains from 6,943 to 1,615 (run8's log). Its check that only scan inputs
change runs in every flow run and passed in run9 on 56,180 instances.

SRAM inputs. The fakeram view asks for 50 ps of hold at every corner, and
the SRAM clock pins came 10 to 25 ps after the core mean at FF on estimated
wires. The launching flop gives about 30 ps, so each input needed about
45 ps of delay, which was three or four ``BUFx2`` of 13 ps each. The kit's
delay cell ``HB4xp67`` gives about 35 ps at FF for 1.4 times the area, so
hold is now repaired with delay cells (``flow/post_cts.tcl``). The platform
bars them with its other fractional-drive cells, so they are freed for the
hold repair only. The setup repair that follows removed one of them from a
scan input in the first trial (hold -21.1 ps at the tree step), so it now
runs with ``-skip_buffer_removal``. A step that moved the SRAM buffers up the
tree to clock them ahead of the mean at FF was tried and dropped: one level
up is 35 to 55 ps at SS, past the 30 ps that the clock plan allows, and the
longer branch to ``u_pay3`` made it later instead.

Capture to storage. The storage flops are clocked through a branch buffer,
their entry's clock gate and a leaf buffer, the capture flops through the
spine and a lane buffer, so the storage flops are clocked about 43 ps after
the capture flops at FF (90.4 against 46.8 ps on exp-delay-cells' tree). The
bands (``flow/eb_region.tcl``, ``doc/floorplan.rst``) keep each half's
capture and storage cells within 13.5 um of the south edge and within its
own half, where half B's storage had spread over 131 um and into half A.
They took the total down by 325 cells, but the storage class rose from 177
to 256, since the write wires became shorter while the clock offset stayed.
Clocking the storage no later than the capture flops' mean needs one stage
less on the gated branch, which a gate for each entry cannot give within the
capture tree's 120 ps. That is listed under what is open.

Hold margin. The margin stands for the difference between estimated and
routed hold at FF. On run5's databases (4_cts against 5_2_route with the
ECO's extraction) that difference, over endpoints within 30 ps of a miss,
has a 99th percentile of 11.6 ps, and of 10.4 ps away from the five
upper-tree clock nets that the router detours. The 99th percentile is taken
because the routed ECO can mend hold only by threshold voltage, so run9 uses
11 ps where run5 used 12. Its derivation is ``scripts/hold_gap``
(``make hold-gap``), and its figures for run9 are in
``runs/run9_hold_gap.csv``.

Estimated against routed clock. The same analysis found the cause of the
gap between run5's tree on estimated wires (59.5 ps of skew) and routed
(111.7 ps). Five upper-tree nets that feed the pin channel between
``u_pay2`` and ``u_pay3`` are routed 69 to 106 um longer than their Steiner
estimate, down to y = 32 um, east on M6 and back up the channel on M5. The
182 registers there arrive 39 ps late at SS and ``u_pay3``'s clock 55 ps
late. Without those nets the routed skew is 47.8 ps. The leaf nets run 97%
on M2 and M3, because OpenROAD treats a net that touches a register's clock
pin as a signal net, and the placement estimate used the platform's 51.4
ohm/um where the extracted upper-tree nets have 31.4. Global-route
parasitics predicted the routed arrivals to 5.6 ps (one standard deviation
at SS) against 14.0 ps for the placement estimate, so the balance and the
hold repair were moved onto global routes at the tree step:

* without bands (exp-grt-balance), the balance took the skew on global
  routes from 92.8 to 62.2 ps and the repair needed 1,464 delay cells, but
  setup on the global routes was -62.7 ps after repair;
* with bands, the balance diverged over three rounds (49.2, 120.8, 122.8 ps),
  because a leaf hung on a new buffer was routed anew and each take-back
  rerouted the old net differently, and the run was stopped.

Run9 therefore balances on placement estimates as run5 did. What still
separates the estimated and routed trees is the detour into the
``u_pay2``-``u_pay3`` channel.

Run9
----

Run9 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 4496726 with
an empty build folder. Detailed routing ended with one marker that 64
iterations did not remove: an M3 line end of ``pay3_rdata[223]`` 13 nm from
``u_pay2``'s obstruction at its south edge (x = 149.0 um, y = 67.67 um).
Sign-off's ``routing`` check allows no marker, so while the route stage ran,
``flow/eco_reroute.tcl`` was added as the ECO stage's last session (commit
b2a66ff) and pulled into run9's clone before its ECO stage began. No earlier
stage reads that script or ``scripts/flow_stage.sh``'s ECO entry, so run9's
databases are those that b2a66ff builds. The session fences each marker off
on its layer with a small obstruction, takes up the wires of its signal
nets, routes them again, removes the obstruction and fails unless the router
leaves no marker.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth, floorplan, gplace, place
     - 154, 99, 341, 274
     - bands of 50 rows under each PHY half
   * - cts
     - 561
     - 1,880 delay cells, setup +21.4 ps, hold +10.3 ps on estimated wires
   * - route
     - 5,275
     - global route: setup +10.3 ps, hold +10.9 ps, 450 hold buffers, no
       overflow; detailed route 23,439, 4,300, 3,393, 53, 6, then one marker
       to the 64th iteration
