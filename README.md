# RXLL

RXLL is the receive link layer of a 20-lane cache-coherent socket link, built
as one flat hard block in ASAP7 at a 1.125 GHz core clock. It takes two
ten-lane PHY halves on their own forwarded clocks, forms one x20 port or two
x10 ports, corrects and checks 80-byte flits (three interleaved Reed-Solomon
fields and a CRC-32), restores their order after a selective replay through a
reorder window in six SRAM macros, and hands two 16-byte message slots per
cycle to the protocol layer. Credits, acknowledges and replay requests go to
the transmit link layer, and the block is configured over AXI4-Lite.

![RXLL placement by unit, run15](runs/run15_units.png)

The picture is run15's final placement coloured by unit (`make picture`): the
SRAM row along the north edge, the two elastic-buffer bands with their
capture flops along the south edge under the PHY pins, and the pipeline
between them.

**Status: release 1.0 is commit a22edf1, tag `v1.0` (run13), signed off.**
At that commit, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--release` in a clean
clone (on a copy of run13's build folder, every flow stage up to date) gave
SIGNOFF PASS with every check passing, and the project's own checks passed
(`runs/run13_release.txt`). The RTL is frozen (commit 27a0b29). The outline
is a core of 225.936 x 112.32 um (25,377 um2) in a die of 230.256 x 116.64 um
(26,857 um2), which the sign-off goal holds at 26,858 um2 at most.

**The flow at the head of `main` was last run as run15** (`runs/run15.rst`):
`make final NUM_CORES=8` in a clean clone with an empty build folder, the
first since run9. The clone started at commit e0f69bc and took 7d70245 and
5ebd231 (final stage) and 7df4adb (ECO) before the stages that they change;
each stage ran on the inputs that it has at the head of `main`. Run15 gave
run14's figures through routing; its ECO tree session routed the nets it
changes without the tree's double-spacing rule, which took the bypass clock
feed from 212 um to 114.7 um, and the hold misses that run14 left on the
`u_msg_out.bypass_slots` writes are gone. After `make views` and
`make update-views`, a `signoff run -j 8 --record` on it gave
**SIGNOFF PASS, 29 checks** (`runs/run15_signoff.txt`), with **+5.6 ps of FF
hold in both modes and +5.1 ps of SS setup**, so the hand-off margins of
`doc/plan.rst` are met and `signoff/pending` is empty. The own checks passed
(`make own-checks` in the same clone). Then `make signoff NUM_CORES=8` in a
clean clone of commit e2574d7, on a copy of run15's build folder, gave
SIGNOFF PASS with 30 checks, `rebuilt` and `record` included
(`runs/run15_compare.txt`). Run15 is not a release: no `--release` run was
made on it. The table gives each target against run15.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (flits per 1,000 core cycles) | at least 500 | 500 | bench `test=workload` in the `--record` run on run15 |
| In-order latency, first read to bus (cycles) | at most 12 | 8 (x20), 10 (x10) by construction; pin to bus 11.4 (x20), 14.4 (x10) against 17 and 19 | same |
| Bench runs | all pass | all, on the RTL and both netlists of run15 (gatesim) | same |
| Line and branch coverage | at least 90% | 99.4% lines, 99.3% branches | same |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20; the three survivors are argued unobservable in `doc/checks.rst` | same |
| Placed instances | about 50,000 | 55,844 logic cells (9,252 flops, 43,452 combinational, 861 clock, 2,277 hold, 2 ECO), 12% over; the specification gives this size by class (`doc/plan.rst`, Placed size). Run14: 55,935 | run15, `runs/run15_classes.csv` |
| Die area (sign-off goal) | at most 26,858 um2 | 26,857 um2 | run15 |
| Starting utilization | 52% | 52.9% (56.7% placed) | run15, `scripts/measure/measure.py` |
| Setup and hold, both modes, SS and FF, sign-off | met | func SS setup +5.1 ps, FF hold +5.6 ps; shift SS setup +193.6 ps, FF hold +5.6 ps | `signoff run --record` on run15 |
| Hand-off margins (`doc/plan.rst`) | hold at least 5 ps at FF, setup met at SS | met: FF hold +5.6 ps (`u_capture_a.lane[1].data_q[11]` to `u_eb_a.entry[8].data[27]`), SS setup +5.1 ps; ten worst of each in `runs/run15_worst.csv`. Run14: +1.5 ps | same |
| Detailed routing, DRC, LVS, equivalence | no violation | router no marker after routing and after each ECO route; sign-off routing, drc, lvs and equiv pass | same |
| Port skew and clock slew (sign-off `clocks`) | 44.4 ps, 60 ps at TT | port registers at most 26.3 ps from the mean; clock-pin slew 53.1 ps at TT; `clocks` 28 of 28 | same |
| Static IR drop per rail | at most 2.5% | 2.40% VDD, 2.19% VSS | same |
| core_clk insertion / skew, SRAM pins included | 350 / 80 ps | 298.2 / 35.7 ps at SS, 177.4 / 26.9 ps at FF; SRAM pins at most 11.5 ps early | run15, `runs/run15_measure.csv` |
| Forwarded-clock insertion / lane spread / half spread | 120 / 20 / 50 ps | 107.9 / 1.4 / 4.8 ps at SS | run15 |
| cfg_clk mean against core_clk mean | within 40 ps | 16.3 ps at SS, 10.2 ps at FF | run15 |
| Per-lane table, SS and FF | all lanes in budget | 20 of 20; setup at least 353.8 ps, hold at least 51.0 ps | run15, `runs/run15_lanes.csv` |
| SLVT share | at most 32% of cells | 14.1% of logic cells | run15 |
| Power, workload | reported | 68.7 mW at TT | `signoff run --record` on run15 |
| Scan shift through all 21 chains | passes | passes on the final netlist, longest chain 900 flops | `make scan` on run15 |
| Reset X check | no unknown control output | passes | `make xcheck` on run15 |
| Sign-off | SIGNOFF PASS | run15: SIGNOFF PASS, 29 checks (`record` writes, so not compared); then `make signoff NUM_CORES=8` in a clean clone of e2574d7 on a copy of run15's build: SIGNOFF PASS, 30 checks, `rebuilt` 6 of 6 and `record` 18 of 18 (`runs/run15_compare.txt`). No `--release` run on run15. Release 1.0 (run13): `--release`, 30 checks, `rebuilt` and `record` included | `signoff run --record` on run15, `runs/run15_signoff.txt`; `make signoff SIGNOFF_ARGS=--release` at a22edf1 on run13, `runs/run13_release.txt` |

Hold cells by the endpoints they delay, at the tree step, after global route
and in the final database (`make classes`):

| Hold cells | Scan inputs | Capture to storage | SRAM inputs | Other | Total |
|---|---|---|---|---|---|
| run14 and run15, tree step | 583 | 20 | 1,135 | 93 | 1,831 |
| run14 and run15, after global route and final | 649 | 63 | 1,396 | 169 | 2,277 |
| run9 and run13, tree step | 598 | 236 | 956 | 90 | 1,880 |
| run9 and run13, after global route and final | 664 | 294 | 1,213 | 146 | 2,317 |
| run5 and run6, tree step | 6,369 | 310 | 2,059 | 176 | 8,914 |

Run15's final database also holds 2 ECO cells: one leaf clock driver and
one slew buffer; its final stage found no register data pin under 5 ps of FF
hold and added no delay cell. Run14's held 93: 90 delay cells (`eco_hold*`)
on the `bypass_slots` writes, one leaf clock driver and two slew buffers.

Run5 and run6 had 8,914 hold buffers at the tree step, 6,369 of them on scan
inputs. The chains are now regrouped by clock leaf after the tree, hold is
repaired with the kit's delay cells (one `HB4xp67` for three `BUFx2`), each
half's capture flops and elastic-buffer storage lie in a band under its own
PHY pins, and the margin of the tree step follows from run5's estimated
against routed hold (11 ps). `runs/run9.rst` gives the causes, the
experiments and the figures before and after.

Run9's release run failed on two clock items: four `core_clk` trunk nets
that the router took round `u_pay2` to their loads in the `u_pay2`-`u_pay3`
channel (up to 94 ps of wire), and one elastic-buffer leaf with 65.7 ps of
clock slew. The ECO now starts with a tree session that moves such a trunk
driver to its loads and splits such a leaf; the routed core tree read 57.5 ps
of skew at SS before the ECO's threshold-voltage balance, against 101.2 ps in
run9 (`runs/run13.rst`).

Known weaknesses:
- The storage flops of each elastic buffer are still clocked after the
  capture flops: one clock gate deeper. On run15's sign-off parasitics their
  mean arrives 26 ps after the capture flops' mean at FF (36 ps at SS), and
  the capture-to-storage writes carry 63 delay cells (294 before the storage
  branch went to SLVT in run14) and hold the block's worst FF hold, +5.6 ps.
  Clocking the storage no later than the capture mean was tried at the tree
  step and not reached within the capture trees' 120 ps (`runs/run14.rst`).
- Detours round `u_pay2` are mended in the ECO, not the tree step: the tree
  is built and balanced on straight estimated wires. When the ECO moved a
  driver into the `u_pay2`-`u_pay3` channel, the net above it took the long
  way instead: in run14 `clknet_0_u_msg_out.bypass_clk` routed 212 um
  against 59 um estimated, and the writes from `u_fec.c_flit` into
  `u_msg_out.bypass_slots` kept the block's worst FF hold (+1.5 ps). Probes
  on run15's routed database found the cause: the tree's double-spacing rule
  on that net, for which the incremental global route finds no room on M6
  (the clocks' only horizontal layer) over the macro once the signal wires
  are in; without the rule it goes straight over (140 um of guides against
  279 um). The ECO tree session now routes its nets without the rule
  (`runs/run15.rst`); in run15 the net routed 114.7 um. Other clock nets of
  the tree keep the rule, and the first global route can still take a net
  round a macro (run14's `u_pay3` SRAM clock feed, which has no rule; that
  cause is not found).
- `u_pay3`'s SRAM clock comes up the channel from a driver 87 um away and
  reads 25 ps after the core mean at FF on the tree step's estimate, so the
  SRAM inputs take 1,396 hold cells (run14 and run15), against 1,213 in
  run13.
- Every figure that touches the SRAMs rests on their typical-only views,
  derated by 10%, so those are estimates.
- Run15 ran from an empty build folder through sign-off, and `make signoff`
  passed in a clean clone of e2574d7 on a copy of its build folder, but no
  `--release` run was made on it, so release 1.0 stays run13. The final stage's delay-cell rounds at the 5 ps
  margin found no pin to delay in run15, so they have not added a cell on
  any database yet.
- The setup margin is +5.1 ps at SS on the CRC residue cone, which has been
  the setup limit since run9 (`runs/run15.rst`, Worst paths).

## What you need

| Tool | Used for |
|---|---|
| `signoff` | the project's sign-off; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`) | synthesis (Yosys with `read_slang`), floorplan, placement, clock trees, routing, GDS |
| Verilator 5, Icarus Verilog 13 | bench (through `signoff`), reset X check, scan shift simulation |
| Python 3 | reference model, case generator, report scripts |
| rumur (Debian package) | the Murphi models, outside CI |

## How you use it

| Command | Does |
|---|---|
| `make test` | what CI runs: `signoff` lock, design, bench, coverage and mutants, synthesis through global placement with its checks, and `signoff run --early` |
| `make model` | the two Murphi models of the replay rules |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow up to each stage; a stage reruns when the content of its inputs changes |
| `make views` | the hand-off views in `build/rxll/views`: GDS, abstract LEF, netlist, a Liberty timing model and SPEF for each corner (each corner in an OpenROAD session of its own, from `constraints/rxll_func.sdc` without its driving cells), each mode's SDC resolved by `write_sdc` (`flow/views_sdc.tcl`) and the pin table (`scripts/pin_order.tcl`). `scripts/check_views.py` then fails unless the fast model is faster on every clock-to-output and clock-tree arc, and `scripts/check_sdc.tcl` reads each SDC with the netlist in a fresh OpenSTA session and fails on a warning or an unconstrained endpoint |
| `make update-views` | copies the text views (LEF, both Liberty models, both SDCs, the pin table) into `views/`, which sign-off compares with `build/rxll/views` |
| `make signoff` | every result from a clean checkout to GDS, then the views, `signoff` and the project's own scripts (reset X check, scan shift, `measure.py`, `make classes`); `SIGNOFF_ARGS=--record` or `--release` is passed to the sign-off run |
| `make classes` | placed cells and hold cells by class at the tree step, after global route and in the final database (`scripts/cell_classes.tcl`) |
| `make hold-gap` | estimated against routed clock arrival and FF hold slack, and the hold margin they give (`scripts/hold_gap`) |
| `make picture` | the placement picture coloured by unit (`scripts/unit_picture.py`) |

The `eco` stage first mends the clock tree where only the routed wires show
a fault (`flow/eco_tree.tcl` finds, `flow/eco_tree_apply.tcl` edits): a
`core_clk` trunk net whose wire to a load passes 30 ps at the slow corner,
which is a detour round a macro, has its driver and the driver's dummy loads
moved to the median of its loads, and a register leaf whose clock pins pass
55 ps of slew at typical gets a second driver of the same cell beside its far
loads. Only the moved and new cells are legalized and only their nets are
routed again. The stage then extracts the routed database and changes only
threshold voltages, which keep every cell's outline, pins and wires: first the core
clock tree's buffers, a subtree whose registers all lie late or early at the
slow corner moving to a faster or slower Vt (`flow/eco_clock.tcl`), then the
cells of setup misses (faster), of hold misses under 6 ps (slower) and the
drivers of pins over their slew limit (faster, `flow/eco_slew.tcl`). A
second session applies the list to the routed database with odb alone and
checks that every signal net keeps its wire. Where pins are still over their
slew limit, a third session (`flow/eco_buffer.tcl`) splits each such net
with one buffer halfway to its far loads, legalizes the new buffers with
every other cell locked, and routes only the split nets again. A last
session (`flow/eco_reroute.tcl`) fences off any marker that detailed routing
left, routes its nets again and fails unless none is left. The sessions that
route do so through `flow/eco_route.tcl`, which routes again when the router
stops on a pin without an access point, with that pin's net taken up too. The
`final` stage then copies the ECO's database and extracts it in a session of
its own (`flow/final_extract.tcl`). Each register or SRAM data pin still
under the 6 ps hand-off margin of FF hold that keeps 45 ps of SS setup gets one
`HB1xp67` delay cell (`eco_hold*`, `flow/final_hold_buffer.tcl`), legalized
alone and routed alone. After a second extraction the same session runs
again for the pins that the first one's edits made earlier. The stage
extracts once more and moves each cell of a path under 6.5 ps of FF hold to
a slower Vt while SS setup holds (`flow/final_hold.tcl`), before the report
and the GDS. The ECO's tree session routes the nets that it changes without
the tree's double-spacing rule (`flow/eco_tree_apply.tcl`).

The block is one flat level, so no flat timing across a hierarchy is
reported. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, and the
floorplan derivation in `doc/floorplan.rst`. Runs and their records are in
`runs/`.
What the top level must provide and connect is in `doc/integration.rst`.
