# Cepheus-RCE

Cepheus-RCE is the raw Bayer wavelet encoder of a cinema camera SoC, one copy for each 2,048-column stripe of an 8K sensor. It takes one 12-bit pixel a cycle at 1.125 GHz, splits the four colour planes, runs one vertical and four horizontal levels of reversible 5/3 lifting on each, measures every precinct (two plane rows of all four planes) at eleven candidate base indices, picks the finest that fits the frame's size budget, and sends the coded precinct as 64-bit words with valid and ready. A 72-bit statistics stream crosses the block in four cycles, and a register ring on its own 200 MHz clock sets it up. The block is flat in ASAP7, about 50,000 cells and 16 SRAM macros, on a 5:1 strip with pins on its short edges only.

![layout](runs/layout.png)

@TARGETS@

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
