# Cepheus-RCE

Cepheus-RCE is the raw Bayer wavelet encoder of a cinema camera SoC, one copy for each 2,048-column stripe of an 8K sensor. It takes one 12-bit pixel a cycle at 1.125 GHz, splits the four colour planes, runs one vertical and four horizontal levels of reversible 5/3 lifting on each, measures every precinct (two plane rows of all four planes) at eleven candidate base indices, picks the finest that fits the frame's size budget, and sends the coded precinct as 64-bit words with valid and ready. A 72-bit statistics stream crosses the block in four cycles, and a register ring on its own 200 MHz clock sets it up. The block is flat in ASAP7, about 50,000 cells and 16 SRAM macros, on a 5:1 strip with pins on its short edges only.

![layout](runs/layout.png)

The routed layout of the nineteenth full pass (commit e550129), without M1, M2, M5 and M6: line store (west) and coefficient store (middle) in two turned rows along the long edges, the logic in the channel between them, the bus stations as columns across it, the coder at the east end.

## Status

The sign-off command passes. `make signoff`, run as one command in a fresh clone of commit e550129, rebuilt the design from synthesis to GDS and ended the whole sign-off with **SIGNOFF PASS** (29 checks passed, none failed: lock, function, timing in both modes at every corner, electrical, power, IR drop, equivalence with the RTL, crossings, placement, grid, macros, routing, DRC, LVS and the record of the main figures). The excerpt is in `runs/nineteenth_pass_signoff.txt`. `runs/signoff.csv` holds the figures recorded on the thirteenth full pass, which the nineteenth pass matched within the 2% of the record check.

One item of the project's own checks stays open, listed in `signoff/pending` with its figures, so `make signoff` itself ends with an error after the sign-off's PASS:

- **Bus plan, scan chains' row.** The routed bus-plan check holds every bus of the plan to its layers, drops and spans. The eight functional buses pass every item. 17 of 13,776 scan hops have under 90% of their long east-west wire on M2 and M4, because they hang on bus nets that keep to M5 to M7 (ten on the feedthrough, crossing a gap between flip-flops on M6), and the last hop of one chain, from a feedthrough station register to its `scan_out` buffer, drops 23.6 um on M7. Every scan hop stays within its span. The causes and the runs are in `doc/bus_plan.rst` and the run records.

The other eleven own checks pass on the same layout: the committed supply points against the floorplan, the floorplan and scan targets at the floorplan, placement and final stages, the clock arrival at both ends (west and east port registers within 6.9 ps at both corners), scan flush through all 16 chains and the four-state reset check on the final netlist, and the bad-input test of every other check, the bus-plan check's included. The supply points' own bad-input test (`make supply-points-check-test`, one point dropped from a copy) was added after that run and was seen to fail the comparison on the same layout.

The layout reads a view of the SRAM with a notch of room around each pin, written from the kit's view at every build (floorplan notes, "Pin access"); the kit's view leaves no access to a turned macro's pins that the deck accepts. The macro that is finally used must leave the same room.

Closed: the specification and interface, the reference model, the RTL of every unit at full size with eleven candidates (frozen; the outline below is derived from it), the testbench (twelve runs, all passing, coverage 99.5% of lines and 98.9% of branches, mutants caught 100% and 90%), the constraints of both modes, the flow from synthesis to GDS with the designed clock trunk and the bus layers, the scan chains, and CI.

## Targets

Figures are from the sign-off and own checks of the nineteenth full pass (`make signoff` on commit e550129) unless the last column says otherwise.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 888 ps, setup slack at least 0 | +30.1 ps worst setup slack, both modes, all corners | sign-off `slack` |
| hold | at least 0, 10 ps uncertainty | +7.8 ps worst hold slack | sign-off `slack` |
| throughput | 1 pixel a cycle, sustained | 1.000 pixel a cycle | bench `workload` |
| frame size | 98% to 100% of target | 98.80% | bench `workload` |
| rate loop | at most 10 cycles | 8 cycles | bench `workload` (`LOOP_MAX`) |
| feedthrough | at most 4 cycles | 4 cycles | bench `workload` |
| cells | about 50,000 planned, 100,000 ceiling | 49,970 synthesized, 49,889 logic cells and 59,080 placed cells after layout | sign-off `size`, `placement` |
| SLVT share | at most 35% of cells | 5.6% of 61,937 cells (taps included, fill apart) | `make floorplan-check-final` |
| starting utilization | 46% | 45.7% at the floorplan, 47.7% final | `make floorplan-check`, sign-off `placement` |
| outline | 5:1 strip, pins on the short edges | core 462.294 x 92.610 um, die 464.454 x 94.770 um | sign-off `placement`, floorplan check |
| static IR drop | at most 3% a rail | 0.56% | sign-off `ir` |
| power on the workload | (none) | 107 mW, SRAMs at 2 mW each, estimate | sign-off `power` |
| routing layers | signals on M1 to M7 | M1 to M7, no router marker | sign-off `routing` |
| port skew, clock slew | 5% of the period or 30 ps; 60 ps | 15.0 ps; 31.9 ps | sign-off `clocks` |
| clock at both ends | same mean arrival at the west and east port registers | east minus west -6.9 ps at SS and at FF | `make clock-ends-check` |
| bus plan | routed design held to the plan | 8 functional buses pass every item; scan chains fail layers and drops (open) | `make bus-plan-check-routed` |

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

`make signoff` rebuilds the design from a clean checkout to GDS, runs the whole sign-off and then the project's own checks (`make own-checks`: supply points, floorplan at every stage, bus plan, clock ends, scan flush and reset check, each with its test on a bad input), and fails if any of them does. Other targets: `make synth`, `make place`, `make final` (routed layout and GDS), `make floorplan-check`, `make bus-plan-check`, `make bus-plan-check-routed`, `make clock-ends-check`, `make eq-synth`, `make eq-placed`, `make scan-flush`, `make reset-check`, `make outline`.

The build needs the ASAP7 platform of the installed OpenROAD flow scripts (`$FLOW_HOME`), KLayout, Verilator, Python 3 with NumPy, and the installed `signoff` command, which is this project's sign-off: only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools are named in `tools/`, which is the only place to change when a tool changes.
