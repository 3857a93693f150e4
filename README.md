# RXLL

RXLL is the receive link layer of a 20-lane cache-coherent socket link, built
as one flat hard block in ASAP7 at a 1.125 GHz core clock. It takes two
ten-lane PHY halves on their own forwarded clocks, forms one x20 port or two
x10 ports, corrects and checks 80-byte flits (three interleaved Reed-Solomon
fields and a CRC-32), restores their order after a selective replay through a
reorder window in six SRAM macros, and hands two 16-byte message slots per
cycle to the protocol layer. Credits, acknowledges and replay requests go to
the transmit link layer, and the block is configured over AXI4-Lite.

![RXLL placement by unit, run19](runs/run19_units.png)

The picture is run19's final placement coloured by unit (`make picture`): the
SRAM row along the north edge, the two elastic-buffer bands with their
capture flops along the south edge under the PHY pins, and the pipeline
between them.

**Status: release 1.0 is commit a22edf1, tag `v1.0` (run13), signed off.
The head of `main` is run19, signed off and not released.** The RTL of run19
is that of commit d80a45c: the x20 hunt keeps the head that holds `first` at
a misalignment and flushes both halves when a lone `first` can wait no longer
(`+test=realign` on the bench), and the register block answers SLVERR for
`STATUS`, `ERROR` and the counters until the core is out of reset
(`+test=reset_core_axi`). The hand-off hold margin is 6 ps at FF
(`doc/plan.rst`, Hand-off margins). The outline is a core of 225.936 x
112.32 um (25,377 um2) in a die of 230.256 x 116.64 um (26,857 um2), which
the sign-off goal holds at 26,858 um2 at most.

**Run19** (`runs/run19.rst`): `make final NUM_CORES=10` in a clean clone with
an empty build folder, from commit 8ba4eb5 through detailed routing; the ECO
stage ran again at 3cdd133 and the final stage at 35e97c2, each on the
inputs that it has at the head of `main`, so `make final` there finds every
stage up to date on run19's build folder. After `make views` and
`make update-views`, `signoff run signoff/rxll.toml -j 10 --record` gave
**SIGNOFF PASS, 29 checks** (`runs/run19_signoff.txt`), with **+6.7 ps of FF
hold in both modes and +5.1 ps of SS setup**, so the hand-off margins are
met. `make xcheck scan classes measure` passed in the same clone. Then
`make signoff NUM_CORES=6` in a clean clone of commit 7fc0b8f, on a copy of
run19's build folder, gave SIGNOFF PASS with `rebuilt` (6 of 6) and `record`
(18 of 18) compared and its own checks passing (`runs/run19_compare.txt`;
that clone lay where `signoff` finds no lock, so `lock` was not compared
there). No `--release` run was made on run19. The table gives each target against run19; run15, the last layout
before the RTL changes, is in `runs/run15.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (flits per 1,000 core cycles) | at least 500 | 500 | bench `test=workload` in the `--record` run on run19 |
| In-order latency, first read to bus (cycles) | at most 12 | 8 (x20), 10 (x10) by construction; pin to bus 11.37 (x20), 14.38 (x10) against 17 and 19 | same |
| Bench runs | all pass | all: `bench` 18 of 18 items on the RTL, `gatesim` 24 of 24 on both netlists of run19 | same |
| Line and branch coverage | at least 90% | 99.1% lines, 99.0% branches | same |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20; the survivors (23, 30, 31; 99) are argued in `doc/checks.rst` | same |
| Placed instances | about 50,000 | 56,516 logic cells (9,253 flops, 44,464 combinational, 770 clock, 2,009 hold, 20 ECO), 13% over; the specification gives this size by class (`doc/plan.rst`, Placed size) | run19, `runs/run19_classes.csv` |
| Die area (sign-off goal) | at most 26,858 um2 | 26,857 um2 | run19 |
| Starting utilization | 52% | 53.1% (57.1% placed) | run19, `scripts/measure/measure.py` |
| Setup and hold, both modes, SS and FF, sign-off | met | func SS setup +5.1 ps, FF hold +6.7 ps; shift SS setup +170.6 ps, FF hold +6.7 ps | `signoff run --record` on run19 |
| Hand-off margins (`doc/plan.rst`) | hold at least 6 ps at FF, setup met at SS | met in sign-off: FF hold +6.7 ps (`u_window.hold_slots[496]` to `u_window.u_pay3` `wd_in[240]`, an estimate on the SRAM's typical view), SS setup +5.1 ps (`tl_crd_ready` to `u_credit.offered[0]`); ten worst of each in `runs/run19_worst.csv` | same |
| Detailed routing, DRC, LVS, equivalence | no violation | router no marker after routing and after each ECO route; sign-off routing, drc, lvs and equiv pass | same |
| Port skew and clock slew (sign-off `clocks`) | 44.4 ps, 60 ps at TT | port registers at most 29.0 ps from the mean (`rx_fclk_b`, SS); clock-pin slew 51.4 ps at TT; `clocks` 28 of 28 | same |
| Static IR drop per rail | at most 2.5% | 2.39% VDD, 2.18% VSS | same |
| core_clk insertion / skew, SRAM pins included | 350 / 80 ps | 289.1 / 34.8 ps at SS, 172.2 / 30.0 ps at FF; SRAM pins at most 13.0 ps early | run19, `runs/run19_measure.csv` |
| Forwarded-clock insertion / lane spread / half spread | 120 / 20 / 50 ps | 110.4 / 1.2 / 6.6 ps at SS | run19 |
| cfg_clk mean against core_clk mean | within 40 ps | 24.1 ps at SS, 14.3 ps at FF | run19 |
| Per-lane table, SS and FF | all lanes in budget | 20 of 20; setup at least 361.5 ps, hold at least 46.2 ps | run19, `runs/run19_lanes.csv` |
| SLVT share | at most 32% of cells | 16.0% of logic cells | run19 |
| Power, workload | reported | 69.3 mW at TT | `signoff run --record` on run19 |
| Scan shift through all 21 chains | passes | passes on the final netlist, longest chain 900 flops | `make scan` on run19 |
| Reset X check | no unknown control output | passes | `make xcheck` at run19's commit |
| Sign-off | SIGNOFF PASS | run19: SIGNOFF PASS, 29 checks (`record` writes, so not compared); then `make signoff` in a clean clone of 7fc0b8f on a copy of run19's build: SIGNOFF PASS, `rebuilt` 6 of 6 and `record` 18 of 18 (`runs/run19_compare.txt`). No `--release` run on run19. Release 1.0 (run13): `--release`, 30 checks, `rebuilt` and `record` included | `signoff run --record` on run19, `runs/run19_signoff.txt`; `make signoff SIGNOFF_ARGS=--release` at a22edf1 on run13, `runs/run13_release.txt` |

Hold cells by the endpoints they delay, at the tree step, after global route
and in the final database (`make classes`):

| Hold cells | Scan inputs | Capture to storage | SRAM inputs | Other | Total |
|---|---|---|---|---|---|
| run19, tree step | 604 | 24 | 788 | 122 | 1,538 |
| run19, after global route and final | 674 | 58 | 1,052 | 225 | 2,009 |
| run14 and run15, tree step | 583 | 20 | 1,135 | 93 | 1,831 |
| run14 and run15, after global route and final | 649 | 63 | 1,396 | 169 | 2,277 |
| run5 and run6, tree step | 6,369 | 310 | 2,059 | 176 | 8,914 |

Run19's final database also holds 20 ECO cells: three leaf clock drivers
(`eco_leaf_*`), two slew buffers (`eco_slew_*`) and 15 delay cells
(`eco_hold*`) that the final stage put ahead of SRAM and register data pins
under 6 ps of FF hold. The class rules for hold cells count only cells that
the flow's hold repair made (`scripts/cell_classes.tcl`); the `eco_hold*`
cells are counted as ECO cells.

Run5 and run6 had 8,914 hold buffers at the tree step, 6,369 of them on scan
inputs. The chains are now regrouped by clock leaf after the tree, hold is
repaired with the kit's delay cells (one `HB4xp67` for three `BUFx2`), each
half's capture flops and elastic-buffer storage lie in a band under its own
PHY pins, and the margin of the tree step follows from run5's estimated
against routed hold (11 ps). `runs/run9.rst` gives the causes, the
experiments and the figures before and after.

Every ECO of run19 is a step of the flow's `eco` and `final` stages; no
script or patch outside the flow was applied to it. Two changes that run19's
probes found and that the flow of `main` does not hold are kept as patches
against commit 35e97c2, outside the build and CI (`runs/run19_unapplied.patch`,
made by `git diff`; `runs/run19.rst` gives their figures): the tree step's
balance review, which took run19's tree-step skew from 84.8 to 51.0 ps on a
probe, and sourcing the SDC after the SPEF in the ECO's own sessions.

Known weaknesses:
- The tree step's `core_clk` balance took its first round back whole in
  run19, because late leaves that it hung higher up overshot to the early
  side, so the tree went to routing at 89.8 ps of estimated skew; the ECO's
  threshold-voltage balance then brought the routed tree to 34.8 ps. The
  review that takes back only the overshooting buffers is in
  `runs/run19_unapplied.patch` and not in the flow.
- The ECO's own sessions (`flow/eco.tcl`, `eco_apply.tcl`,
  `eco_buffer.tcl`) source the SDC before they read the routed parasitics,
  so they pick the register from which the port budgets count on wires not
  yet extracted. In run19 that register lay 34 ps after the routed mean and
  the ECO read -14.4 ps of SS setup on `u_credit.offered[0]` where sign-off
  reads +5.1 ps. The final stage's sessions read the parasitics first, as
  sign-off does.
- The storage flops of each elastic buffer are still clocked after the
  capture flops: one clock gate deeper. The capture-to-storage writes carry
  58 hold cells and, with the `u_pay3` SRAM writes, hold the block's worst
  FF hold (+6.7 ps in sign-off). Clocking the storage no later than the
  capture mean was tried at the tree step and not reached within the capture
  trees' 120 ps (`runs/run14.rst`).
- Detours round `u_pay2` are mended in the ECO, not the tree step: the tree
  is built and balanced on straight estimated wires, and run19's ECO again
  moved four trunk drivers to their loads (`runs/run19.rst`). The ECO's tree
  session routes the nets it changes without the tree's double-spacing rule
  (`runs/run15.rst`); other clock nets keep it.
- Every figure that touches the SRAMs rests on their typical-only views,
  derated by 10%, so those are estimates; that includes the worst FF hold.
- The setup margin is +5.1 ps at SS, on the `tl_*` input budgets into
  `u_credit.offered`, then +5.9 ps on the CRC residue cone, the setup limit
  since run9.
- Run19 is not a release: no `--release` run was made on it, so release
  1.0 stays run13.
- The hand-off SDC names one register, nearest the mean clock arrival at
  both corners, from which the port budgets count; sign-off picks one for
  each corner. On run19 the views' own timing reads SS setup +5.9 ps where
  sign-off reads +5.1 ps (`tl_crd_ready` into `u_credit.offered[0]`), and
  FF hold equal to sign-off's (`runs/run19.rst`, Worst paths).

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
| `make views` | the hand-off views in `build/rxll/views`: GDS, abstract LEF, netlist, a Liberty timing model and SPEF for each corner (each corner in an OpenROAD session of its own, from `constraints/rxll_func.sdc` without its driving cells), each mode's SDC resolved by `write_sdc` with both corners' parasitics read (`flow/views_sdc.tcl`) and the pin table (`scripts/pin_order.tcl`). `scripts/check_views.py` then fails unless the fast model is faster on every clock-to-output and clock-tree arc, and `scripts/check_sdc.tcl` reads each SDC with the netlist in a fresh OpenSTA session and fails on a warning or an unconstrained endpoint |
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
