# Cepheus-RCE

Cepheus-RCE is the raw Bayer wavelet encoder of a cinema camera SoC, one copy for each 2,048-column stripe of an 8K sensor. It takes one 12-bit pixel a cycle at 1.125 GHz, splits the four colour planes, runs one vertical and four horizontal levels of reversible 5/3 lifting on each, measures every precinct (two plane rows of all four planes) at eleven candidate base indices, picks the finest that fits the frame's size budget, and sends the coded precinct as 64-bit words with valid and ready. A 72-bit statistics stream crosses the block in four cycles, and a register ring on its own 200 MHz clock sets it up. The block is flat in ASAP7, about 50,000 cells and 16 SRAM macros, on a 5:1 strip with pins on its short edges only.

![layout](runs/layout.png)

The routed layout of the fifth full pass (commit e9b6019), without M1, M2, M5 and M6: line store (west) and coefficient store (middle) in two turned rows along the long edges, the logic in the channel between them, the coder at the east end.

## Status

The design is **not signed off**. The last whole sign-off run (`signoff run signoff/cepheus_rce.toml --record`, on the layout that `make final` builds from commit e9b6019) ends SIGNOFF FAIL, because the pending list then still held rows written before the first routed layout, which name checks that now pass; with those rows removed, the two layout items below are what fails. Function, timing in both modes at every corner, power, IR drop, equivalence, crossings, LVS, placement, grid and clocks pass. What stays open is listed in `signoff/pending`, with its figure:

- **DRC, rule M4.W.5 (135 markers in the sampled windows).** The SRAMs are turned so that their pin edge faces the channel, which makes every M4 pin face north or south. The router can only reach them with wrong-way M4 stubs as narrow as the 24 nm pins, below the 44 nm that the rule asks. A macro view with room at the pins, or another arrangement of the macros, is needed.
- **Routing, three end-of-line markers on M5** beside the pins of ``u_line_0``, at the same SRAM access.
- The routed-layer part of the bus-plan check is not written yet; the placed part passes every station.

Closed: the specification and interface, the reference model, the RTL of every unit at full size with eleven candidates, the testbench (twelve runs, all passing, coverage 99.5% of lines and 98.9% of branches, mutants caught 100% and 90%), the constraints of both modes, the flow from synthesis to GDS, the scan chains with their flush check, the reset check, and CI.

## Targets

Figures are from the sign-off run above (layout of commit e9b6019, whose RTL is unchanged at the head of the repository) unless the last column says otherwise.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 888 ps, setup slack at least 0 | +43.8 ps worst setup slack, both modes, all corners | sign-off `slack` |
| hold | at least 0, 10 ps uncertainty | +7.7 ps worst hold slack | sign-off `slack` |
| throughput | 1 pixel a cycle, sustained | 1.000 pixel a cycle | bench `workload` |
| frame size | 98% to 100% of target | 98.80% | bench `workload` |
| rate loop | at most 10 cycles | 8 cycles | bench `workload` (`LOOP_MAX`) |
| feedthrough | at most 4 cycles | 4 cycles | bench `workload` |
| cells | about 50,000 planned, 100,000 ceiling | 49,970 synthesized, 49,889 logic cells and 59,705 placed cells after layout | sign-off `size`, `placement` |
| SLVT share | at most 35% of cells | 5.1% (3,059 of 59,705) | own count on the same layout's final netlist, fill and taps apart |
| starting utilization | 46% | 47.0% at the floorplan, 49.0% final | floorplan check of the same layout, sign-off `placement` |
| outline | 5:1 strip, pins on the short edges | core 456.192 x 91.260 um, die 458.352 x 93.420 um | sign-off `placement`, floorplan check |
| static IR drop | at most 3% a rail | 0.48% | sign-off `ir` |
| power on the workload | (none) | 105 mW, SRAMs at 2 mW each, estimate | sign-off `power` |
| routing layers | signals on M1 to M7 | M1 to M7 | sign-off `routing` |
| port skew, clock slew | 5% of the period or 30 ps; 60 ps | 8.5 ps; 30.5 ps | sign-off `clocks` |
| bus plan | routed design held to the plan | placed design: 10 of 10 stations; routed layers not checked yet | `make bus-plan-check` on the placement of commit af8bf06 (eleven candidates) |

Figures that rest on the SRAM's typical-only view (paths through it, its power) are estimates.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | what the block computes and how it is built: geometry, wavelet, slot order, quantizer, code, rate control, cadence, units, memories, clocks and resets, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, the ring packet, the coded stream, resets and stall limits |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro rows, pins, power grid and supply points, stations |
| [doc/bus_plan.rst](doc/bus_plan.rst) | every bus longer than a third of the strip, with its stations, layers and latency |
| [doc/design_review.rst](doc/design_review.rst) | the faults found in the plan, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [tb/README.rst](tb/README.rst) | the testbench's twelve runs |
| [model/README.rst](model/README.rst) | the bit-exact reference model and its checks |
| [runs/](runs/) | the run table and the records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the testbench with its coverage and mutants, synthesis, the layout through placement, the equivalence of the placed netlist with the RTL, the early sign-off of the placed design and the floorplan check. It ends with a line `N passed, N failed`.

`make signoff` rebuilds the design from a clean checkout to GDS and runs the whole sign-off. Other targets: `make synth`, `make place`, `make final` (routed layout and GDS), `make floorplan-check`, `make bus-plan-check`, `make eq-synth`, `make eq-placed`, `make scan-flush`, `make reset-check`.

The build needs the ASAP7 platform of the installed OpenROAD flow scripts (`$FLOW_HOME`), KLayout, Verilator, Python 3 with NumPy, and the installed `signoff` command, which is this project's sign-off: only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools are named in `tools/`, which is the only place to change when a tool changes.
