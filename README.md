# RXLL

RXLL is the receive link layer of a 20-lane cache-coherent socket link, built
as one flat hard block in ASAP7 at a 1.125 GHz core clock. It takes two
ten-lane PHY halves on their own forwarded clocks, forms one x20 port or two
x10 ports, corrects and checks 80-byte flits (three interleaved Reed-Solomon
fields and a CRC-32), restores their order after a selective replay through a
reorder window in six SRAM macros, and hands two 16-byte message slots per
cycle to the protocol layer. Credits, acknowledges and replay requests go to
the transmit link layer, and the block is configured over AXI4-Lite.

![RXLL placement by unit, run31](runs/run31_units.png)

The picture is run31's final placement coloured by unit (`make picture`): the
SRAM row along the north edge, the two elastic-buffer bands with their
capture flops along the south edge under the PHY pins, and the pipeline
between them.

**Status: release 1.0 is commit a22edf1, tag `v1.0` (run13), signed off.
The RTL at the head of `main` (commits 2a8cfd8 and 5f35077) is not signed
off: its layout, run34, was stopped in the ECO stage (`runs/run34.rst`).
The latest layout signed off is run31, of the RTL of commit 52e77dc, which
is not a release; `views/` holds its views.** The head RTL judges a
doubtful x20 first pairing after a reset on the FEC's S0 syndromes or, for
a correctable flit, on its corrected CRC and type, keeps the offset of a
checked pairing on trial until a later flit confirms it, and repairs a
rejected pairing from the waiting half's next flit (`doc/plan.rst`, Read
scheduling; `+test=pairing` and `+test=realign` on the bench). Its
function figures below come from `signoff run --only function` at commit
99b4de4; every layout, timing and power figure is run31's, of the RTL of
52e77dc, which passes two copies of one flit at a checked pairing and
rejects a correctable line error in it (`+test=pairing` fails on it). The
hand-off hold margin is 6 ps at FF (`doc/plan.rst`, Hand-off margins). The
outline is a core of 225.936 x 112.32 um (25,377 um2) in a die of 230.256
x 116.64 um (26,857 um2), which the sign-off goal holds at 26,858 um2 at
most.

**Run34** (`runs/run34.rst`): `make final NUM_CORES=10` in a clean clone of
commit 84911ef (the head RTL, and the flow whose global route repairs setup
once more), from an empty build folder. Global route met setup at +2.6 ps
(after the second repair; -86.5 ps after the stock one) and hold at
+10.4 ps with no overflow, and detailed routing left no violation. The routed database read -75.7 ps of SS setup (SRAM write data of
`u_pay3` and `u_pay2`, the CRC residue), the ECO's threshold-voltage swaps
took it to -13.2 ps, and its setup session's repair left -13.5 ps on one port-budget path
into `u_credit.tl_crd_count[2]`, -19.5 ps after its routing (endpoint not
read). The run was stopped at
the start of the final stage and was not signed off.

**Run31** (`runs/run31.rst`): `make final NUM_CORES=10` in a clean clone
with an empty build folder, at the flow of commit e70db9e, whose ECO stage
sizes and buffers where its threshold-voltage pass leaves SS setup missed.
After `make views` and `make update-views` at commit adb3da3,
`signoff run signoff/rxll.toml -j 10 --record` gave **SIGNOFF PASS, 29
checks** (`runs/run31_signoff.txt`), with **+6.5 ps of FF hold in both
modes and +5.1 ps of SS setup**, so the hand-off margins are met. Hold at
SS is +3.0 ps (below). `make xcheck scan classes measure` passed in the
same clone. `make signoff` with make's defaults, in a clean clone of commit
c28d4fe on a copy of run31's build folder, found every stage up to date and
gave SIGNOFF PASS with 30 checks, `rebuilt` and `record` included, and its
own checks passed (`runs/run31_compare.txt`). No `--release` run was made
on run31. Runs repeat exactly only at a fixed thread count, and make's default is 10, the
count of run21 and later.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (flits per 1,000 core cycles) | at least 500 | 500 | bench `test=workload`, `signoff run --only function` on the head RTL (commit 99b4de4); also 500 in the `--record` run on run31 (RTL 52e77dc) |
| In-order latency, first read to bus (cycles) | at most 12 | 8 (x20), 10 (x10) by construction; pin to bus 11.37 (x20), 14.38 (x10) against 17 and 19 | same, at 99b4de4 and on run31 |
| Bench runs | all pass | `bench` 18 of 18 items on the head RTL (99b4de4); `gatesim` 24 of 24 on both netlists of run31 (RTL 52e77dc); no netlist of the head RTL has been simulated | `signoff run --only function` at 99b4de4; `signoff run --record` on run31 |
| Line and branch coverage | at least 90% | 98.35% lines, 97.81% branches | `signoff run --only function` at 99b4de4 |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20; the survivors (27; 95, 102, 106) are argued in `doc/checks.rst`, one of each draw is proved equivalent | same |
| Placed instances | about 50,000 | 58,129 logic cells (9,395 flops, 46,308 combinational, 763 clock, 1,593 hold, 70 ECO), 16% over; the specification gives this size by class (`doc/plan.rst`, Placed size) | run31, `runs/run31_classes.csv` |
| Die area (sign-off goal) | at most 26,858 um2 | 26,857 um2 | run31 |
| Starting utilization | 52% | 53.3% (57.9% placed) | run31, `scripts/measure/measure.py` |
| Setup and hold, both modes, SS and FF, sign-off | met | run31 (RTL 52e77dc): func SS setup +5.1 ps, FF hold +6.5 ps, SS hold +3.0 ps, TT hold +5.7 ps; shift SS setup +158.6 ps, the same hold | `signoff run --record` on run31 |
| Hand-off margins (`doc/plan.rst`) | hold at least 6 ps at FF, setup met at SS | met in sign-off: FF hold +6.5 ps (`u_window.hold_slots[459]` to `u_window.u_pay3.u_ram/wd_in[203]`), SS setup +5.1 ps (CRC residue cone, `u_fec.l_err_val[3]` to `u_fec.u_crc.c_residue[9]`); ten worst of each in `runs/run31_worst.csv` | same |
| Detailed routing, DRC, LVS, equivalence | no violation | router no marker after routing and after each ECO route; sign-off routing, drc, lvs and equiv pass | same |
| Port skew and clock slew (sign-off `clocks`) | 44.4 ps, 60 ps at TT | port registers at most 24.7 ps from the mean (`rx_fclk_b`, SS); clock-pin slew 51.6 ps at TT; `clocks` 28 of 28 | same |
| Static IR drop per rail | at most 2.5% | 2.39% VDD, 2.18% VSS | same |
| core_clk insertion / skew, SRAM pins included | 350 / 80 ps | 294.9 / 30.7 ps at SS, 174.5 / 29.5 ps at FF; SRAM pins at most 10.0 ps early | run31, `runs/run31_measure.csv` |
| Forwarded-clock insertion / lane spread / half spread | 120 / 20 / 50 ps | 110.5 / 1.9 / 6.0 ps at SS | run31 |
| cfg_clk mean against core_clk mean | within 40 ps | 18.7 ps at SS, 11.6 ps at FF | run31 |
| Per-lane table, SS and FF | all lanes in budget | 20 of 20; setup at least 354.4 ps, hold at least 48.9 ps | run31, `runs/run31_lanes.csv` |
| SLVT share | at most 32% of cells | 10.6% of logic cells | run31 |
| Power, workload | reported | 70.0 mW at TT | `signoff run --record` on run31 |
| Scan shift through all 21 chains | passes | passes on the final netlist, longest chain 928 flops | `make scan` on run31 |
| Reset X check | no unknown control output | passes | `make xcheck` in run31's clone |
| Sign-off | SIGNOFF PASS | head RTL (2a8cfd8, 5f35077): not signed off, run34 stopped after the ECO stage at -19.5 ps of SS setup (`runs/run34.rst`). run31 (RTL 52e77dc): SIGNOFF PASS, 29 checks (`record` writes, so not compared). Compare run (`make signoff` at c28d4fe on run31's build): SIGNOFF PASS, 30 checks, `rebuilt` 6 of 6 and `record` 18 of 18. No `--release` run on run31. Release 1.0 (run13): `--release`, 30 checks, `rebuilt` and `record` included | `signoff run --record` on run31, `runs/run31_signoff.txt`; `make signoff SIGNOFF_ARGS=--release` at a22edf1 on run13, `runs/run13_release.txt` |

Hold cells by the endpoints they delay, at the tree step, after global route
and in the final database (`make classes`):

| Hold cells | Scan inputs | Capture to storage | SRAM inputs | Other | Total |
|---|---|---|---|---|---|
| run31, tree step | 547 | 15 | 722 | 133 | 1,417 |
| run31, after global route and final | 615 | 48 | 765 | 165 | 1,593 |
| run21, tree step | 594 | 32 | 865 | 108 | 1,599 |
| run21, after global route and final | 673 | 51 | 955 | 142 | 1,821 |
| run19, tree step | 604 | 24 | 788 | 122 | 1,538 |
| run19, after global route and final | 674 | 58 | 1,052 | 225 | 2,009 |
| run5 and run6, tree step | 6,369 | 310 | 2,059 | 176 | 8,914 |

Run31's final database also holds 70 ECO cells: one leaf clock driver
(`eco_leaf_1`), one slew buffer (`eco_slew_1`) and 68 delay cells
(`eco_hold*`) that the final stage put ahead of register and SRAM data pins
under 6 ps of FF hold. The class rules for hold
cells count only cells that the flow's hold repair made
(`scripts/cell_classes.tcl`); the `eco_hold*` cells are counted as ECO cells.

Run5 and run6 had 8,914 hold buffers at the tree step, 6,369 of them on scan
inputs. The chains are now regrouped by clock leaf after the tree, hold is
repaired with the kit's delay cells (one `HB4xp67` for three `BUFx2`), each
half's capture flops and elastic-buffer storage lie in a band under its own
PHY pins, and the margin of the tree step follows from run5's estimated
against routed hold (11 ps). `runs/run9.rst` gives the causes, the
experiments and the figures before and after.

Every ECO of run31 is a step of the flow's `eco` and `final` stages; no
script or patch outside the flow was applied to it. Two changes that run19's
probes found and that the flow of `main` does not hold are kept as patches
against commit 35e97c2, outside the build and CI (`runs/run19_unapplied.patch`,
made by `git diff`; `runs/run19.rst` gives their figures): the tree step's
balance review, which took run19's tree-step skew from 84.8 to 51.0 ps on a
probe, and sourcing the SDC after the SPEF in the ECO's own sessions.

Known weaknesses:
- The head RTL is not signed off. Run34 reached detailed routing with no
  violation and was stopped in the ECO stage (`runs/run34.rst`); the views
  in `views/` and every layout figure above are run31's, of the RTL of
  52e77dc, whose x20 checked first pairing passes two copies of one flit
  and rejects a correctable line error (`+test=pairing` fails on it).
- x20 first pairing: the time rule assumes that a beat becomes visible less
  than a cycle early or late against its write. A write that falls inside a
  synchronizer's aperture at exactly two beats of skew is outside that
  argument, and a pair that time settles is taken without a check. A held
  flit that is passed on early because a half is one beat short of
  `EB_DEPTH - 4`, and that then fails its corrected CRC, flushes both
  halves instead of repairing the pairing, so the halves pair at a later
  null. The trial on a checked pairing ends at the first passing flit whose
  corrected CRC field differs from the last one's, so a pairing across
  adjacent nulls whose flit passes by chance (one in 2^24 on S0, one in
  2^32 on the CRC) just as the flits change is kept. The bench retrains
  only half A in its copies phase, with half B behind at 1.5 to 1.97
  beats, and reaches the repair after a rejected check only along its main
  path (`doc/checks.rst`, Mutant survivors, gives the branches it misses).
- Run31's global route read +12.1 ps of SS setup, and its routed database
  -23.8 ps before the ECO. The ECO's threshold-voltage swaps reached
  -5.9 ps, on the 80-bit zero test into `u_fec.c_corrected`, whose gates
  follow the `l_err_pos` flops across the die. The ECO's setup session
  sized up one gate on it, to +5.1 ps (`runs/run31.rst`).
- SS hold is +3.0 ps and TT hold +5.7 ps in run31's sign-off, on one scan
  hop (`u_seq_check.req[1]` to the SI pin of `u_window.hold_slots[43]`).
  The 6 ps hand-off margin is stated for FF, and the final stage mends
  hold at FF only, so a top-level run that reads hold worse than the block
  alone may take this path under zero at SS.
- The tree step's `core_clk` balance took back its last round in run31 and
  went to routing at 74.5 ps of estimated skew; the ECO's threshold-voltage
  balance then brought the routed tree to 30.9 ps. The per-buffer review of
  run19's probes is in `runs/run19_unapplied.patch` and not in the flow.
- The ECO's own sessions (`flow/eco.tcl`, `eco_apply.tcl`,
  `eco_buffer.tcl`) source the SDC before they read the routed parasitics,
  so they pick the register from which the port budgets count on wires not
  yet extracted. The final stage's sessions read the parasitics first, as
  sign-off does. The fix is in `runs/run19_unapplied.patch`.
- The storage flops of each elastic buffer are still clocked after the
  capture flops: one clock gate deeper. The capture-to-storage writes carry
  48 hold cells, and the worst of them reads +6.5 ps of FF hold in
  `make worst-paths`, as does the block's worst endpoint, an SRAM input of
  `u_pay3` (`runs/run31_worst.csv`).
  Clocking the storage no later than the capture mean was tried at the tree
  step and not reached within the capture trees' 120 ps (`runs/run14.rst`).
- Detours round `u_pay2` are mended in the ECO, not the tree step: the tree
  is built and balanced on straight estimated wires, and run31's ECO moved
  four trunk drivers to their loads. The ECO's tree session routes the nets
  it changes without the tree's double-spacing rule (`runs/run15.rst`);
  other clock nets keep it.
- Every figure that touches the SRAMs rests on their typical-only views,
  derated by 10%, so those are estimates.
- The setup margin is +5.1 ps at SS, on the CRC residue cone, the setup
  limit since run9, and the x20 read path into `u_flit_assembly.flit_b`.
- Run31 is not a release: no `--release` run was made on it, so release
  1.0 stays run13. `make hold-gap` was not run on it, and
  only the thread count of 10 was run.
- The hand-off SDC names one register, nearest the mean clock arrival at
  both corners, from which the port budgets count; sign-off picks one for
  each corner.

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
every other cell locked, and routes only the split nets again. Where SS
setup is still missed, a fourth session (`flow/eco_setup.tcl`) runs
`repair_timing` with sizing, pin swaps and buffers up to a 5 ps margin,
legalizes only the new and resized cells with every other cell locked, and
routes only their nets again. A last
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
