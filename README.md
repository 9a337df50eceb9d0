# Cepheus-RCE

Cepheus-RCE is the raw Bayer wavelet encoder of a cinema camera SoC, one copy for each 2,048-column stripe. It takes one 12-bit pixel a cycle, runs reversible 5/3 lifting on each colour plane, codes every precinct with an adaptive run-length Rice code at the finest of eleven base indices that fits the frame's budget, and sends it as 64-bit words with valid and ready. A 72-bit statistics feedthrough and a 200 MHz register ring complete it, flat in ASAP7 with 16 SRAMs on a 5:1 strip. Two layouts of one function ship with one LEF abstract and pin order: the 1.125 GHz layout and the 1.25 GHz grade, both built afresh from the RTL with the patches of ECO 1, ECO 2 and ECO 3, with the supply pins on M7.

![The 1.125 GHz layout](runs/layout.png)

The 1.125 GHz layout (464.454 x 94.770 um, west on the left), drawn by `flow/overview.py` from its final DEF, built from commit 62d884c. Grey is cell density, blue the SRAMs, colour the stations, dark lines the 22 supply columns on M7.

## Targets

Both columns are the whole sign-off with `--record` of each layout and the own checks on the same layouts, built from commit 62d884c ([run record](runs/repaired_layouts.rst)) and rebuilt byte for byte by release 1.6's clean build.

| target | specification | 1.125 GHz layout | 1.25 GHz grade | from |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 888 ps (grade 800 ps), setup slack at least 0 | +36.1 ps worst setup slack, both modes, every corner | +17.9 ps | sign-off `slack` |
| hold | at least 0, 10 ps uncertainty | +7.8 ps worst hold slack | +8.0 ps | sign-off `slack` |
| throughput | 1 pixel a cycle, sustained | 1.000 pixel a cycle | 1.000 pixel a cycle | bench `workload` |
| frame size | 98% to 100% of target | 99.12% | 99.12% | bench `workload` |
| rate loop | at most 10 cycles | 8 cycles | 8 cycles | bench `workload` (`LOOP_MAX`) |
| feedthrough | at most 4 cycles | 4 cycles | 4 cycles | bench `workload` |
| cells | about 50,000 planned, 100,000 ceiling | 60,031 synthesized, 69,384 placed | 60,646 synthesized, 70,732 placed | sign-off `size`, `placement` |
| SLVT share | at most 35% of cells | 6.1% of 69,384 logic cells | 8.9% of 70,732 logic cells | `make eco3-own-checks`, `make grade-own-checks` |
| starting utilization | 46%, outline fixed at the RTL freeze | 45.7% at the freeze (commit 6c74e1a); 49.7% at the floorplan, 51.9% final | 49.8%, 52.2% final | own floorplan check |
| outline | 5:1 strip, pins on the short edges | core 462.294 x 92.610 um, die 464.454 x 94.770 um | the same, LEF and pin order byte for byte the 1.125 GHz layout's | sign-off `goals`, `rebuilt`, floorplan check |
| supply pins | reachable by the SoC from above | VDD and VSS on M7 in 22 columns, M7 open over them only, no signal of the block in them | the same | hand-off LEF check, sign-off `grid`, `drc` |
| static IR drop | at most 3% a rail | 0.67% (VDD 0.67%, VSS 0.67%), 198 points a net on M7 | 0.72% (VDD 0.72%, VSS 0.71%) | sign-off `ir` |
| power on the workload | (none) | 111 mW at 1.125 GHz, SRAMs at their view's power and 2 mW each, estimate | 120 mW at 1.25 GHz | sign-off `power` |
| routing layers | signals on M1 to M7 | M1 to M7, no router marker, no DRC marker | the same | sign-off `routing`, `drc` |
| port skew, clock slew | 5% of the period; 60 ps | 17.8 ps (of 44.4); 29.1 ps | 11.5 ps (of 40); 30.8 ps | sign-off `clocks` |
| clock at both ends | same mean arrival at the west and east port registers, within 30 ps | east minus west -13.1 ps at SS, -16.5 ps at FF | -1.6 ps at SS, -1.5 ps at FF | `make clock-ends-check` |
| bus plan | routed design held to the plan | every item of every bus, scan chains included (46 of 46) | 46 of 46 | `make bus-plan-check-routed` |

## Status

The current release is 1.6, commit 1fec508 (tag `v1.6`, [release notes](doc/releases.rst)). Both layouts of ECO 3's RTL are signed off: `make signoff` on a clean clone of it gave SIGNOFF PASS in `signoff/cepheus_rce_eco3.toml` and `signoff/cepheus_rce_1250_eco3.toml` (29 checks passed each, `record` included), own checks 14 of 14 and view checks 12 of 12 on each, and `signoff run --release` passed on both (`runs/release_1_6_signoff.txt`). That build rebuilt the final DEFs of the recorded runs byte for byte. Later commits change only the release notes, records and this page.

Closed:

- ECO 3 mends `STATUS.busy` after a frame dropped whole, marker errors lost across resets, frames coded with a later frame's weights, and status shown during a core reset (design review rows S31 to S34). Each has a bench phase that fails on release 1.5's RTL.
- The supply pins are M7 straps in 22 columns that the SoC reaches from its M8 grid, and the drop is signed off at the points where those straps land (row S35, [floorplan notes](doc/floorplan.rst), [integration notes](doc/integration.rst)).
- Specification, interface, model, RTL, testbench (twelve runs on the RTL and both netlists), all three ECOs and their reviews ([design review](doc/design_review.rst)).

Open:

- ECO 1's and ECO 2's layout scripts and release 1.2's layout of the frozen RTL no longer ship. They stay in the tree outside the sign-off and CI and ran last at commit 38eb174 (release 1.5); their configurations `cepheus_rce`, `cepheus_rce_eco1`, `cepheus_rce_eco2` and `cepheus_rce_1250` are those of that build ([ECO notes](eco/README.rst)).
- The 1.125 GHz layout's trunk reaches the east port registers 13 to 17 ps before the west ones (limit 30 ps), against about 0 ps in release 1.4's layout. The SRAMs' clock advance has not been measured again on these layouts.
- Figures through the SRAM rest on its typical-only view and are estimates ([floorplan notes](doc/floorplan.rst)).
- The drop assumes the SoC's M8 straps of each net cross every supply column at least every 10.8 um. The SoC's grid keeps 2.3% (2.25% for the grade) of the 3%.
- The macro finally used must leave the room around each pin that the layout's SRAM view has, and the layout clocks each SRAM early by its view's hold (integration notes).
- Rows S20 and S21 stay open. Clearing `STATUS.overrun` also takes an overrun that reached the bit after software's read, and the bit is not tied to a frame. After a drop, precincts of the next frame can also come out corrupt, keeping their lengths and setting the bit (row S24). An error or overrun not yet carried to the ring side when the core is reset is lost.
- Survivors of the hand-made mutants of ECO 1 and ECO 2 (`copy_no_ring_reset`, `full_zero_body`) and of the release draw (93, 108) stay, and the hand-made mutants were not run again on ECO 3's RTL. ECO 3's new bench phases check noise bodies by code and length only, and flat frames exercise only the band 4 weight ([testbench notes](tb/README.rst), in ECO 3's patch).
- Past a stall limit the bench switches off all design assertions (row S25); how far the store's writer runs ahead is checked in the unit benches only.
- The register unit bench's new reads around a core reset move its later ring-reset rounds, so the longest time from a ring reset's release to `STATUS.overrun` that it reaches is now 27.5 ns, where ECO 2's bench came to 57.5 ns of the 60.1 ns limit.
- The hand-off SDC checks cannot see a difference that shows only through common-clock pessimism removal ([hand-off views](handoff/README.rst)).
- ECO 2's scripts repeat ECO 1's sequence and cone walk, and `flow/eco1.tcl` copies procedures of `flow/eco_common.tcl`. `flow/layout_eco3.tcl` repeats the two settings of `flow/grade_1250.tcl`, which release 1.5's grade still needs at its commit. None of them is folded, since those scripts stay as they ran.
- The tags `v1.0` to `v1.6` exist in the local repository only.

`signoff/pending` is empty. No locked limit was found to misstate the requirements, and no item stands open for the sign-off tool.

## Building and testing

The test command is `bash .ci/run` (it runs `make ci`). `make signoff` builds both layouts of ECO 3's RTL from a clean checkout, signs off both configurations and runs the own and view checks on both, failing if any check does. Other main targets are `make eco3-layout`, `make grade-layout`, `make eco3-handoff` and `make grade-handoff` ([Building](doc/building.rst) lists all).

The build needs the ASAP7 platform of the OpenROAD flow scripts (`$FLOW_HOME`), KLayout, Verilator, Python 3 with NumPy, and the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS counts. [tools/](tools/README.rst) names the synthesis, layout, simulation and equivalence tools.

## Documents

| document | contents |
|---|---|
| [Specification](doc/specification.rst) | function, architecture |
| [Interface](doc/interface.rst) | ports, registers, stream, stall limits |
| [Floorplan](doc/floorplan.rst) | outline, power, stations, clock, the grade |
| [Bus plan](doc/bus_plan.rst) | the long buses, their stations and layers |
| [Design review](doc/design_review.rst) | faults found, fixes and tests |
| [Integration notes](doc/integration.rst) | for chip integration |
| [Hand-off views](handoff/README.rst) | delivered views and their checks |
| [Release notes](doc/releases.rst) | each release, its build and open items |
| [Building](doc/building.rst) | make targets and CI steps |
| [ECO notes](eco/README.rst) | ECO 1 and ECO 2 on the routed database, ECO 3's patches |
| [Testbench notes](tb/README.rst) | bench runs, unit benches, mutants |
| [Reference model](model/README.rst) | the bit-exact model |
| [Run records](runs/README.rst) | run table and decisive runs |
| [Tools](tools/README.rst) | tools, versions, steps |
