# RXLL

RXLL is the receive link layer of a 20-lane cache-coherent socket link, built
as one flat hard block in ASAP7 at a 1.125 GHz core clock. It takes two
ten-lane PHY halves on their own forwarded clocks, forms one x20 port or two
x10 ports, corrects and checks 80-byte flits (three interleaved Reed-Solomon
fields and a CRC-32), restores their order after a selective replay through a
reorder window in six SRAM macros, and hands two 16-byte message slots per
cycle to the protocol layer. Credits, acknowledges and replay requests go to
the transmit link layer, and the block is configured over AXI4-Lite.

![RXLL placement by unit, run6](runs/run6_units.png)

**Status: signed off (SIGNOFF PASS on run6, `make signoff` from a clean
checkout of commit 97ec952).** The RTL is frozen (commit 27a0b29), and the
outline is fixed at a core of 225.936 x 112.32 um (25,377 um2) in a die of
230.256 x 116.64 um (26,857 um2). The table below gives each target against
the latest measured figure, with the commit and run behind it. Run6 rebuilt
every database through the clock-tree stage bit for bit and every sign-off
figure of run5 (flow at commit 93c5b3c), so each run5 figure below is run6's
too. The runs are recorded in `runs/run6.rst`, `runs/run5.rst` and
`runs/run4.rst`; run7 (`runs/run7.rst`), which tried a scan-chain reorder,
failed sign-off and is not behind any figure here.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (flits per 1,000 core cycles) | at least 500 | 500 | bench `test=workload` in `signoff run` on run5 |
| In-order latency, first read to bus (cycles) | at most 12 | 8 (x20), 10 (x10) by construction; pin to bus 11.4 (x20), 14.4 (x10) against 17 and 19 | same |
| Bench runs | all pass | all, on the RTL and both netlists (gatesim) | same |
| Line and branch coverage | at least 90% | 99.4% lines, 99.3% branches | same |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20; the three survivors are argued unobservable in `doc/checks.rst` | same |
| Placed instances | about 50,000 | 62,772 logic cells in the final database (51,815 placed before the trees); the hold margin of 12 ps added 8,914 hold buffers at the tree step, 4,908 of them on scan inputs. Run7's scan reorder by clock leaf gave 58,090 but broke the function (sign-off FAIL), and its fix has not been run through | run5 and run6, `runs/run5.rst`; run7, `runs/run7.rst` (open: `instance_count`) |
| Starting utilization | 52% | 52.9% (56.5% placed) | run5, `scripts/measure/measure.py` |
| Setup and hold, both modes, SS and FF, sign-off | met | met: func SS setup +4.7 ps, FF hold +2.3 ps; shift SS setup +147 ps | `signoff run` on run5 |
| Detailed routing, DRC, LVS | no violation | router 0 after 5 iterations, and 0 after the ECO's reroute of one split net; sign-off routing, drc and lvs pass | `signoff run` on run5 |
| Slew, capacitance, fanout | within limits | electrical passes after the ECO's slew repair (run4: 14 pins over) | `signoff run` on run5 |
| core_clk insertion / skew, SRAM pins included | 350 / 80 ps | 332.7 / 64.5 ps at SS, 222.5 / 70.2 ps at FF; SRAM pins at most 17.4 ps early | run5, `runs/run5_measure.csv` |
| Port skew and clock slew (sign-off `clocks`) | 44 ps, 60 ps at TT | met: port skew at most 19.9 ps at SS (core_clk), clock slew 45.9 ps at TT | `signoff run` on run5 |
| Forwarded-clock insertion / lane spread / half spread | 120 / 20 / 50 ps | 97.7 / 1.5 / 8.2 ps at SS | run5 |
| cfg_clk mean against core_clk mean | within 40 ps | 2.1 ps at SS, 2.9 ps at FF | run5 |
| Per-lane table, SS and FF | all lanes in budget | 20 of 20; setup at least 307.9 ps, hold at least 59.0 ps | `runs/run5_lanes.csv` |
| SLVT share | at most 32% of cells | 12.1% of logic cells | run5 |
| Static IR drop per rail | at most 2.5% | 2.40% VDD (16.8 mV at u_tag0), 2.19% VSS | `signoff run` on run5 |
| Power, workload | reported | 68.9 mW at TT | `signoff run` on run5 |
| Scan shift through all 21 chains | passes | passes on the final netlist, longest chain 900 flops | `make own-checks` on run5 |
| Reset X check | no unknown control output | passes | `make own-checks` on run5 |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, `record` included (figures within 2% of run5's `runs/signoff.csv`), the rest not applicable | `make signoff` from a clean checkout of 97ec952 (run6), `runs/run6_signoff.txt`; run5's `--record` run wrote `runs/signoff.csv` |

The core tree is balanced in two places: after the tree builder on
estimated wires (`flow/core_balance.tcl`), which the routed wires largely
undo near the SRAM pin channels, then on the routed database by threshold
voltage (`flow/eco_clock.tcl`), which took run5's routed tree from 111.7 ps
to 64.0 ps of skew. The routed clock figures use the sign-off run's extracted
parasitics. Every SRAM figure rests on the typical-only fakeram views,
derated by 10%, so those are estimates. Open items are listed in
`signoff/pending`. `make signoff` ran end to end from a clean checkout of
97ec952 in 219 minutes on 8 threads (run6), 51 of them paused while another
run's detailed route held the memory.

Known weaknesses: sign-off hold at FF is +2.3 ps, from
`u_window.hold_slots[429]` into the SRAM `u_window.u_pay3`, whose view is
typical only (run6's `timing/func/FF/hold.rpt`). A block's hold has read 4
to 6 ps worse in flat timing at a top than alone; run7's ECO reached +5.3 ps
with a 5 ps target, but that run failed for another reason, so the target is
not in the flow. `flow/scan_reorder.tcl`, fixed after run7, is in the
repository but no stage sources it (commit 0d2d27a has the flow with it in
place).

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
| `make signoff` | every result from a clean checkout to GDS, then the views, `signoff` and the project's own scripts |

The `eco` stage extracts the routed database and changes only threshold
voltages, which keep every cell's outline, pins and wires: first the core
clock tree's buffers, a subtree whose registers all lie late or early at the
slow corner moving to a faster or slower Vt (`flow/eco_clock.tcl`), then the
cells of setup misses (faster), of hold misses within 2 ps (slower) and the
drivers of pins over their slew limit (faster, `flow/eco_slew.tcl`). A
second session applies the list to the routed database with odb alone and
checks that every signal net keeps its wire. Where pins are still over their
slew limit, a third session (`flow/eco_buffer.tcl`) splits each such net
with one buffer halfway to its far loads, legalizes the new buffers with
every other cell locked, and routes only the split nets again.

The block is one flat level, so no flat timing across a hierarchy is
reported. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, and the
floorplan derivation in `doc/floorplan.rst`. Runs and their records are in
`runs/`.
What the top level must provide and connect is in `doc/integration.rst`.
