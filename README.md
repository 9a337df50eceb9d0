# Cepheus-RCE

Cepheus-RCE is the raw Bayer wavelet encoder of a cinema camera SoC, one copy for each 2,048-column stripe. It takes one 12-bit pixel a cycle, runs reversible 5/3 lifting on each colour plane, codes every precinct with an adaptive run-length Rice code at the finest of eleven base indices that fits the frame's budget, and sends it as 64-bit words with valid and ready. A 72-bit statistics feedthrough and a 200 MHz register ring complete it, flat in ASAP7 with 16 SRAMs on a 5:1 strip. Two layouts of one function ship with one LEF abstract and pin order: ECO 2's layout at 1.125 GHz and the 1.25 GHz grade, built afresh at 800 ps.

![ECO 2's layout](runs/layout.png)

ECO 2's routed layout (464.454 x 94.770 um, west on the left), drawn by `flow/overview.py` from the final DEF of commit fc86de7, which releases 1.4 and 1.5 rebuilt byte for byte. Grey is cell density, blue the SRAMs, colour the stations.

## Targets

The 1.125 GHz column is release 1.4's clean build (commit 945f4e0), matched by the `--record` run on commit fc86de7. The grade's is its `--record` sign-off and own checks ([run record](runs/grade_1250.rst), attempt 2), repeated by release 1.5's build, which also gave both SLVT shares (row S29).

| target | specification | 1.125 GHz, ECO 2's layout | 1.25 GHz grade | from |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 888 ps (grade 800 ps), setup slack at least 0 | +41.6 ps worst setup slack, both modes, every corner | +21.7 ps | sign-off `slack` |
| hold | at least 0, 10 ps uncertainty | +6.1 ps worst hold slack | +5.2 ps | sign-off `slack` |
| throughput | 1 pixel a cycle, sustained | 1.000 pixel a cycle | 1.000 pixel a cycle (the same RTL) | bench `workload` |
| frame size | 98% to 100% of target | 99.12% | 99.12% | bench `workload` |
| rate loop | at most 10 cycles | 8 cycles | 8 cycles | bench `workload` (`LOOP_MAX`) |
| feedthrough | at most 4 cycles | 4 cycles | 4 cycles | bench `workload` |
| cells | about 50,000 planned, 100,000 ceiling | 60,030 synthesized from the RTL of both patches, 68,100 placed cells after layout | 60,260 synthesized at 800 ps, 69,590 placed | sign-off `size`, `placement` |
| SLVT share | at most 35% of cells | 5.6% of 68,100 logic cells | 8.3% of 69,590 logic cells | `make floorplan-check-final` |
| starting utilization | 46%, outline fixed at the RTL freeze | 45.7% at the freeze (commit 6c74e1a); 49.5% at the floorplan with the run mode, 51.5% final | 51.9% final | floorplan notes, sign-off `placement` |
| outline | 5:1 strip, pins on the short edges | core 462.294 x 92.610 um, die 464.454 x 94.770 um | the same, LEF and pin order byte for byte the release's | sign-off `goals`, `rebuilt`, floorplan check |
| static IR drop | at most 3% a rail | 0.56% (VDD 0.50%, VSS 0.56%) | 0.61% (VDD 0.55%, VSS 0.61%) | sign-off `ir` |
| power on the workload | (none) | 111 mW at 1.125 GHz, SRAMs at 2 mW each, estimate | 120 mW at 1.25 GHz, the same way | sign-off `power` |
| routing layers | signals on M1 to M7 | M1 to M7, no router marker | M1 to M7, no router marker | sign-off `routing` |
| global routing | no overflow before detailed routing (flow criterion) | none after the first route or after repair (release 1.2's route) | none after the first route or after repair | route stage log |
| port skew, clock slew | 5% of the period; 60 ps | 20.3 ps (of 44.4); 30.0 ps | 17.5 ps (of 40); 30.4 ps | sign-off `clocks` |
| clock at both ends | same mean arrival at the west and east port registers, within 30 ps | east minus west +0.0 ps at SS, +1.6 ps at FF | +0.7 ps at SS, -2.4 ps at FF | `make clock-ends-check` |
| bus plan | routed design held to the plan | every item of every bus, scan chains included (46 of 46) | 46 of 46 | `make bus-plan-check-routed` |
| ECO 1 | no released cell moved or removed | 158 cells added, 0 removed or moved, 247 nets routed again | (a fresh build) | sign-off `frozen`, `goals` of ECO 1's configuration |
| ECO 2 | no released cell moved or resized; removed only where the comparison asks | 416 cells added, 156 removed (all named), 0 moved or resized, 960 nets routed again | (a fresh build) | sign-off `frozen`, `goals` |

## Status

The current release is 1.5, commit 38eb174 (tag `v1.5`), with the verdicts of one clean build of it ([release notes](doc/releases.rst), `runs/release_1_5_signoff.txt`). Later commits change documents, records and a comment, the copy of the locked limits, and (dbf34c1) placement of station regions of several rectangles, which leaves the released layouts' one-rectangle regions as they were. No clean build has run on them yet.

Closed:

- Exit criteria on both layouts: SIGNOFF PASS, the 32-row workload at 1.000 pixel a cycle in 4,060 of 4,096 words (99.12%, window 98.4% to 100%), and the routed bus plan at 46 of 46.
- Own checks 14 of 14 and view checks 12 of 12 on both; CI 14 of 14 on commit 38eb174.
- Specification, interface, model, RTL, testbench (twelve runs on the RTL and both netlists), both ECOs and their reviews ([design review](doc/design_review.rst)).

Open:

- The grade's hold slack is 5.2 ps (shift, FF), against 6.1 ps. Its worst setup paths launch 22 to 26 ps after capture without derates, which an untried skewed tree could give back (run record).
- Figures through the SRAM rest on its typical-only view and are estimates. The grade's worst read path (+82.1 ps at 800 ps on release 1.4's layout) would keep only a few ps with the architecture's slow figure ([floorplan notes](doc/floorplan.rst)).
- The release does not take the grade's two flow settings (station-wall keep-outs, buffers on far SI pins), since its layouts must rebuild byte for byte (floorplan notes).
- The grade's IR drop (0.61% on VSS) leaves the SoC's grid 2.35%, against 2.4% for release 1.4, each SRAM at its view's power and 2 mW ([integration notes](doc/integration.rst)).
- The macro finally used must leave the room around each pin that the layout's SRAM view has, and the layout clocks each SRAM early by its view's hold (integration notes).
- Rows S20 and S21 stay open. Clearing `STATUS.overrun` also takes an overrun that reached the bit after software's read, and the bit is not tied to a frame.
- After a drop, precincts of the next frame can also come out corrupt, keeping their lengths and setting the bit (row S24).
- Of 47 hand-made mutants of both ECOs, 45 are caught. `copy_no_ring_reset` and `full_zero_body` survive, argued from the RTL, not proved. The `cmd_dropped` term into `STATUS.overrun` is neither mutated nor reached by a unit bench. Survivors 93 and 108 of the release draw stay ([testbench notes](tb/README.rst)).
- The ECO 2 review placed no cut that drops the last chunk's remainder pad, and simulated no netlist, blanking or height but 32. The unit benches have not run on a netlist.
- Past a stall limit the bench switches off all design assertions, though only the store's overwrite assertion needs it (row S25); how far the store's writer runs ahead is checked in the unit benches only.
- The hand-off SDC checks cannot see a difference that shows only through common-clock pessimism removal (10.4 ps on ring outputs, [hand-off views](handoff/README.rst)).
- ECO 2's scripts repeat ECO 1's sequence and cone walk, and `flow/eco1.tcl` copies procedures of `flow/eco_common.tcl`; folding them waits for a build that may rebuild releases 1.3 and 1.4.
- The tags `v1.0` to `v1.5` exist in the local repository only.

`signoff/pending` is empty. No locked limit was found to misstate the requirements, and no item stands open for the sign-off tool.

## Building and testing

The test command is `bash .ci/run` (it runs `make ci`). `make signoff` builds release 1.2's layout, ECO 1's, ECO 2's and the grade's, signs off all four configurations and runs the own and view checks on both shipped layouts, failing if any check does (10,050 s in release 1.5's build). Other main targets are `make synth`, `make final`, `make eco2-layout`, `make grade-layout` and `make handoff` ([Building](doc/building.rst) lists all).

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
| [ECO notes](eco/README.rst) | ECO 1 and ECO 2 on the routed database |
| [Testbench notes](tb/README.rst) | bench runs, unit benches, mutants |
| [Reference model](model/README.rst) | the bit-exact model |
| [Run records](runs/README.rst) | run table and decisive runs |
| [Tools](tools/README.rst) | tools, versions, steps |
