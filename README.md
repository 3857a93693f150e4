# RXLL

RXLL is the receive link layer of a 20-lane cache-coherent socket link, built
as one flat hard block in ASAP7 at a 1.125 GHz core clock. It takes two
ten-lane PHY halves on their own forwarded clocks, forms one x20 port or two
x10 ports, corrects and checks 80-byte flits (three interleaved Reed-Solomon
fields and a CRC-32), restores their order after a selective replay through a
reorder window in six SRAM macros, and hands two 16-byte message slots per
cycle to the protocol layer. Credits, acknowledges and replay requests go to
the transmit link layer, and the block is configured over AXI4-Lite.

![RXLL routed layout](runs/run2_routed.png)

**Status: not signed off.** The table below gives each target against the
latest measured figure, with the commit and run behind it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput (flits per 1,000 core cycles) | at least 500 | 500 | bench `test=workload`, commit 950b347 |
| In-order latency, first read to bus (cycles) | at most 12 | 8 (x20), 10 (x10) by construction; pin to bus 11.4 (x20), 14.4 (x10) against 17 and 19 | bench, commit 950b347 |
| Bench runs | all pass | 11 of 11 | `signoff run --only design,bench`, commit 950b347 |
| Line and branch coverage | at least 90% | 99.4% lines, 99.3% branches | `signoff run --only coverage,mutants`, commit 950b347 |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `signoff run --only coverage,mutants`, commit 950b347 |
| Placed instances | about 50,000 | 54,104 (2,863 of them taps) | placement `run2`, commit 950b347 |
| Starting utilization | 52% | 52.8% (core 225.936 x 112.32 um, 25,377 um2) | floorplan, `runs/2026-12-20-place.rst` |
| Placed setup at SS, func (ideal clocks) | WNS no worse than -44 ps | 0 ps | placement `run2`, commit 950b347 |
| Global-route overflow at placement | 0 | 0 | `runs/2026-12-20-place.rst` |
| Setup and hold after global route, func, SS and FF (estimated parasitics) | met | setup +0.6 ps, hold +3.7 ps | `run2` global route, commit 950b347, `runs/runs.csv` |
| Setup and hold, both modes, SS and FF, sign-off | met | func SS setup -47.5 ps (35 endpoints, CRC residue cone); func and shift FF hold -4.2 ps (35 endpoints, half B capture to storage); the rest met | `signoff run` on `run2`, commit 950b347, `runs/run2_route.rst` |
| Detailed routing | no violation | 0 after 7 iterations, antennas 0 | `run2`, `runs/run2_route.rst` |
| core_clk insertion / skew, SRAM pins included | 350 / 80 ps | 373 / 126 ps at SS, 236 / 95 ps at FF; SRAM pins at most 27 ps early (routed) | `run2`, `runs/run2_route.rst` |
| Forwarded-clock insertion / lane spread / half spread | 120 / 20 / 50 ps | 99 / 1.7 / 7.5 ps at SS (routed) | `run2`, `runs/run2_route.rst` |
| cfg_clk mean against core_clk mean | within 40 ps | -5.7 ps at SS, -2.8 ps at FF (routed) | `run2`, `runs/run2_route.rst` |
| Per-lane table, SS and FF | all lanes in budget | 20 of 20; setup at least 331 ps, hold at least 58 ps, spread at most 1.8 ps | `runs/run2_lanes.csv` |
| SLVT share | at most 32% of cells | 15.0% of logic cells (routed) | `run2`, `runs/run2_route.rst` |
| Static IR drop per rail | at most 2.5% | 2.72% on VDD (19 mV at u_tag0) | `signoff run` on `run2` |
| Power, workload | reported | 68.5 mW | `signoff run` on `run2` |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass (gatesim, equiv, routing, drc, lvs among them); rtl, structure, crossings, ir, slack, clocks, electrical and record are open | `signoff run` on `run2`, commit 950b347, `runs/run2_route.rst` |

The routed clock figures use the sign-off run's extracted parasitics. Every
SRAM figure rests on the typical-only fakeram views, derated by 10%, so those
are estimates. Open items are listed in `signoff/pending`.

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
| `make test` | what CI runs: `signoff` lock, design, bench and mutants, synthesis through global placement with its checks, and `signoff run --early` |
| `make model` | the two Murphi models of the replay rules |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow up to each stage; a stage reruns when the content of its inputs changes |
| `make views` | the hand-off views in `build/rxll/views`: GDS, abstract LEF, netlist, a Liberty timing model and SPEF for each corner (each corner in an OpenROAD session of its own, without port drivers), and the SDC files |
| `make signoff` | every result from a clean checkout to GDS, then `signoff`, the project's own scripts and the views |

The `eco` stage extracts the routed database, and when setup, hold or slew
misses it repairs them on the extracted wires, legalizes only new and resized
cells, and routes again only the nets whose pins changed. A database that
meets timing passes through unchanged.

The block is one flat level, so no flat timing across a hierarchy is
reported. The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review findings in `doc/design_review.rst`, and the
floorplan derivation in `doc/floorplan.rst`. Runs and their records are in
`runs/`.
