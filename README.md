# RXLL

RXLL is the receive link layer of a 20-lane cache-coherent socket link, built
as one flat hard block in ASAP7 at a 1.125 GHz core clock. It takes two
ten-lane PHY halves on their own forwarded clocks, forms one x20 port or two
x10 ports, corrects and checks 80-byte flits (three interleaved Reed-Solomon
fields and a CRC-32), restores their order after a selective replay through a
reorder window in six SRAM macros, and hands two 16-byte message slots per
cycle to the protocol layer. Credits, acknowledges and replay requests go to
the transmit link layer, and the block is configured over AXI4-Lite.

![RXLL placement by unit, run13](runs/run13_units.png)

The picture is run13's final placement coloured by unit (`make picture`): the
SRAM row along the north edge, the two elastic-buffer bands with their
capture flops along the south edge under the PHY pins, and the pipeline
between them.

**Status: signed off; release 1.0 is commit a22edf1, tag `v1.0`.** At that
commit, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--release` in a clean clone
(on a copy of run13's build folder, every flow stage up to date) gave
SIGNOFF PASS with every check passing, and the project's own checks passed
(`runs/run13_release.txt`). `signoff/pending` is empty. The RTL is frozen (commit 27a0b29). The
outline is a core of 225.936 x 112.32 um (25,377 um2) in a die of 230.256 x
116.64 um (26,857 um2), which the sign-off goal holds at 26,858 um2 at most.

Run13 is run9's synthesis, placement, tree step and routing (`make signoff
NUM_CORES=8` from an empty build folder, flow 4496726), whose stage inputs
have not changed since, with the `eco` stage run again at flow cae70d3
(run12) and the `final` stage at flow c836d10, `make final NUM_CORES=8` in
clones on copies of the build folder (`runs/run13.rst`). The table gives
each target against run13.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (flits per 1,000 core cycles) | at least 500 | 500 | bench `test=workload` in the release run on run13 |
| In-order latency, first read to bus (cycles) | at most 12 | 8 (x20), 10 (x10) by construction; pin to bus 11.4 (x20), 14.4 (x10) against 17 and 19 | same |
| Bench runs | all pass | all, on the RTL and both netlists of run13 (gatesim) | same |
| Line and branch coverage | at least 90% | 99.4% lines, 99.3% branches | same |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20; the three survivors are argued unobservable in `doc/checks.rst` | same |
| Placed instances | about 50,000 | 55,859 logic cells (9,252 flops, 43,435 combinational, 852 clock, 2,317 hold, 3 ECO), 12% over; the specification gives this size by class (`doc/plan.rst`, Placed size). Run5: 62,772 | run13, `runs/run13_classes.csv` |
| Die area (sign-off goal) | at most 26,858 um2 | 26,857 um2 | run13 |
| Starting utilization | 52% | 52.9% (56.7% placed) | run13, `scripts/measure/measure.py` |
| Setup and hold, both modes, SS and FF, sign-off | met | func SS setup +5.0 ps, FF hold +5.7 ps; shift SS setup +205.9 ps, FF hold +5.7 ps | `signoff run --record` on run13 |
| Hand-off margins (`doc/plan.rst`) | hold at least 5 ps at FF, setup met at SS | met in both modes | same |
| Detailed routing, DRC, LVS, equivalence | no violation | router one marker, 0 after the ECO's reroute; sign-off routing, drc, lvs and equiv pass | same |
| Port skew and clock slew (sign-off `clocks`) | 44.4 ps, 60 ps at TT | `core_clk` port registers 16.6 / 17.3 / 18.2 ps at SS / TT / FF; clock-pin slew 48.5 ps at TT (run9: 64.9 ps at FF and 65.7 ps, both over) | same |
| Static IR drop per rail | at most 2.5% | 2.40% VDD (16.8 mV at u_tag0), 2.19% VSS | same |
| core_clk insertion / skew, SRAM pins included | 350 / 80 ps | 294.7 / 31.2 ps at SS, 179.5 / 27.9 ps at FF; SRAM pins at most 14.6 ps early | run13, `runs/run13_measure.csv` |
| Forwarded-clock insertion / lane spread / half spread | 120 / 20 / 50 ps | 105.3 / 1.1 / 5.7 ps at SS | run13 |
| cfg_clk mean against core_clk mean | within 40 ps | 12.8 ps at SS, 8.3 ps at FF | run13 |
| Per-lane table, SS and FF | all lanes in budget | 20 of 20; setup at least 351.5 ps, hold at least 53.9 ps | run13, `runs/run13_lanes.csv` |
| SLVT share | at most 32% of cells | 13.9% of logic cells | run13 |
| Power, workload | reported | 68.7 mW at TT | `signoff run --record` on run13 |
| Scan shift through all 21 chains | passes | passes on the final netlist, longest chain 900 flops | `make own-checks` in run13 |
| Reset X check | no unknown control output | passes | `make own-checks` in run13 |
| Sign-off (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass, `rebuilt` and `record` against the committed views and `runs/signoff.csv` included | `make signoff SIGNOFF_ARGS=--release` at a22edf1 on run13, `runs/run13_release.txt` |

Hold cells by the endpoints they delay, at the tree step, after global route
and in the final database (`make classes`; the first two are run9's):

| Hold cells | Scan inputs | Capture to storage | SRAM inputs | Other | Total |
|---|---|---|---|---|---|
| tree step | 598 | 236 | 956 | 90 | 1,880 |
| after global route | 664 | 294 | 1,213 | 146 | 2,317 |
| final, run13 | 664 | 294 | 1,213 | 146 | 2,317 |
| run5 and run6, tree step | 6,369 | 310 | 2,059 | 176 | 8,914 |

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
- The storage flops of each elastic buffer are clocked about 43 ps after
  its capture flops at FF (one clock gate and one leaf buffer deeper), so the
  capture-to-storage writes carry 294 delay cells. Clocking the storage no
  later than the capture flops' mean would remove them, and is not done.
- The detours are mended in the ECO, not in the tree step: the tree is
  still built and balanced on straight estimated wires, and the router then
  takes four trunk nets round `u_pay2`. One of them, to `u_pay3`'s SRAM
  clock buffer, is not mended, since two of its driver's three loads lie west
  of the macro; `u_pay3`'s write data have the worst FF hold (5.7 ps).
- Every figure that touches the SRAMs rests on their typical-only views,
  derated by 10%, so those are estimates.
- Run13's stages up to routing are run9's, reused because their inputs are
  unchanged; the ECO and final stages ran in clones of later commits on
  copies of the build folder. No run of this flow has started from an empty
  build folder since run9.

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
| `make views` | the hand-off views in `build/rxll/views`: GDS, abstract LEF, netlist, a Liberty timing model and SPEF for each corner (each corner in an OpenROAD session of its own, from `constraints/rxll_func.sdc` without its driving cells), each mode's SDC resolved by `write_sdc` (`flow/views_sdc.tcl`) and the pin table (`scripts/pin_order.tcl`). `scripts/check_views.py` then fails unless the fast model is faster on every clock-to-output and clock-tree arc, and `scripts/check_sdc.tcl` reads each SDC with the netlist in a fresh OpenSTA session and fails on a warning or an unconstrained endpoint. Run5's models (before commit 97ec952) carried the port driver in their clock arcs, 12 ps fast and 34 ps slow |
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
cells of setup misses (faster), of hold misses under 5 ps (slower) and the
drivers of pins over their slew limit (faster, `flow/eco_slew.tcl`). A
second session applies the list to the routed database with odb alone and
checks that every signal net keeps its wire. Where pins are still over their
slew limit, a third session (`flow/eco_buffer.tcl`) splits each such net
with one buffer halfway to its far loads, legalizes the new buffers with
every other cell locked, and routes only the split nets again. A last
session (`flow/eco_reroute.tcl`) fences off any marker that detailed routing
left, routes its nets again and fails unless none is left. The `final` stage
then copies the ECO's database, extracts it in a session of its own
(`flow/final_extract.tcl`) and moves each cell of a path under 5.5 ps of FF
hold to a slower Vt while SS setup holds (`flow/final_hold.tcl`), before the
report and the GDS.

The block is one flat level, so no flat timing across a hierarchy is
reported. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, and the
floorplan derivation in `doc/floorplan.rst`. Runs and their records are in
`runs/`.
What the top level must provide and connect is in `doc/integration.rst`.
