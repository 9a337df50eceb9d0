# Cepheus-RCE

Cepheus-RCE is the raw Bayer wavelet encoder of a cinema camera SoC, one copy for each 2,048-column stripe of an 8K sensor. It takes one 12-bit pixel a cycle at 1.125 GHz, or at 1.25 GHz in its faster speed grade, splits the four colour planes, runs one vertical and four horizontal levels of reversible 5/3 lifting on each, measures every precinct (two plane rows of all four planes) at eleven candidate base indices with an adaptive run-length Rice code, picks the finest that fits the frame's size budget, and sends the coded precinct as 64-bit words with valid and ready. A 72-bit statistics stream crosses the block in four cycles, and a register ring on its own 200 MHz clock sets it up. The block is flat in ASAP7, about 60,000 synthesized cells and 16 SRAM macros, on a 5:1 strip with pins on its short edges only.

![layout](runs/layout.png)

ECO 2's routed layout of release 1.4, drawn by `flow/overview.py` from its final DEF of the layout of commit fc86de7, byte for byte the release build's (die 464.454 x 94.770 um, west on the left). Grey is the standard-cell density (fill, decap and tap cells left out, darker is denser). The blue blocks are the 16 SRAM macros in two rows along the long edges, the line store in the west and the coefficient store in the middle. The coloured columns are the station regions of the bus plan: red for the four feedthrough stations, orange for the three lane stations, green for the ladder station and purple for the lengths station. The thin lines are wires longer than 20 um on M4 (tan) and M6 (teal). The ticks on both short edges are the pins, coloured by interface. The cells of both ECOs stand among the coder's, the packer's and the coefficient store's logic and beside the ring node, and do not show at this scale.

![layout of the 1.25 GHz grade](runs/layout_1250.png)

The 1.25 GHz grade's routed layout, drawn the same way from its final DEF (attempt 2 of its run record, which the release build of the grade gives byte for byte). Outline, macros, pins and stations are the release's. The logic stands a little further from the station columns' walls, where the grade keeps a soft keep-out of 0.54 um.

## Status

Release 1.5 (commit 38eb174, tag `v1.5`) adds the 1.25 GHz speed grade to release 1.4. It is one clean build: a fresh clone with the build folder under `/var/cache`, in which one `make signoff` (10,050 s, with the grade's release run beside it for 47 minutes) rebuilt release 1.2's layout, applied ECO 1 and ECO 2 (the three final DEFs byte for byte those of release 1.4's build), built the grade from synthesis to GDS (its final DEF byte for byte that of its recorded run, and its LEF and pin order byte for byte the release views) and signed off the four configurations one after another. Release 1.2's layout ended with **SIGNOFF PASS** (29 passed), ECO 1's with **SIGNOFF PASS** (30 passed), ECO 2's with **SIGNOFF PASS** (31 passed) and the grade's with **SIGNOFF PASS** (30 passed, `rebuilt` and `record` at 20 of 20 among them). The own checks passed 14 of 14 on ECO 2's layout and 14 of 14 on the grade's, and the checks of the views 12 of 12 on ECO 2's views and 12 of 12 on the grade's, so `make signoff` ended without an error. `signoff run --release` on the grade's configuration in the same build, run beside the make, ended with SIGNOFF PASS (30 passed, 46.5 minutes). Excerpts of the runs are in `runs/release_1_5_signoff.txt`. CI (`bash .ci/run` on a clean clone with an empty HOME) passed 14 of 14 steps on the release commit in 17 min 20 s, while the release build ran beside it, and again on commit 648855b, the last but this README line, in 18 min 19 s on a machine running nothing else.

The 1.25 GHz grade is the SoC's faster bin: the same function (the RTL with both ECOs' patches), built afresh at an 800 ps core period on release 1.4's outline, macros, pins and pin order, so that its LEF abstract and pin order are the release's byte for byte and each copy drops into the same slot. Only the period and the bounds that follow it change in the constraints (`CORE_PERIOD_PS`, floorplan notes "1.25 GHz grade"); the port budgets stay the same in absolute time. Release 1.4's layout timed at 800 ps missed by 57.4 ps (46.4 ps with the sign-off's extraction) on 335 endpoints, every worst path bound by logic depth. The grade's plan was reviewed against the requirements, which gave design review rows S26 to S30 (the IR share left to the SoC, the power estimate, the port skew allowance, the SLVT share counted without the taps, and `out_ready`'s loads). Three runs, each recorded in `runs/grade_1250.rst`: the release's flow at 800 ps met timing but left one gcell edge over capacity at a station wall; a soft keep-out beside the station walls removed it; and a buffer for each SI pin far out on a functional net took the last scan legs off M5, so that the routed bus plan passes every item. The grade's layout signs off with setup +21.7 ps and hold +5.2 ps at 800 ps, 69,590 placed cells, 8.3% SLVT, 119.6 mW at 1.25 GHz and a static IR drop of 0.61%. Its timing models are in `handoff/1250/`, and the integration notes say what differs for the SoC.

Release 1.4 is release 1.3 changed by ECO 2, which mends the two serious faults that the review of release 1.3 left open (design review, rows S16 and S17). Far beyond the stall limits the coder used to send a body of another length than its header states, and a stall of about 20,000 cycles overfilled its two-entry command queue. Now every precinct that is sent has its header's length: the packer pushes no body word once the header's count has been sent and pads a body that ends short with zero words, and `out_last` follows the count. A command that finds the queue full is dropped, the coefficient store is credited with its words, the drop is reported in `STATUS.overrun`, and the frame flags move to the precincts that are sent, so that every frame ends with `out_last` and no frame exceeds its target. The interface document ("Coded output", "Dropped precincts") states what a receiver then sees and from which stall a drop can happen (more than 14,264 stall cycles since the coder last waited). The specification (sections 7.1, 8.3 and 11) and the integration notes ("Frame status") follow.

Like ECO 1, ECO 2 is a change of the routed database that ships, not a new build (`eco/README.rst`, run record `runs/eco2.rst`). Its RTL and bench changes are patches in `eco/` applied after ECO 1's, so `rtl/`, `tb/`, ECO 1's patches and the stages of both earlier layouts are unchanged and `make` still rebuilds both earlier databases byte for byte. The registers that the patch changes (78, and 3 new) come from a register-by-register comparison of ECO 1's and ECO 2's syntheses by the equivalence checker. `flow/eco2.tcl` joins their new cones to the nets of ECO 1's layout, removes the 156 released cells of their old D logic that nothing else reads, adds 416 cells, moves and resizes none, and routes 960 nets again. LEF and pin order are release 1.3's byte for byte, and the Liberty models were renewed from ECO 2's layout.

All four layouts are signed off, each with its own configuration: `signoff/cepheus_rce.toml` (release 1.2), `signoff/cepheus_rce_eco1.toml` (ECO 1), `signoff/cepheus_rce_1250.toml` (the 1.25 GHz grade, whose `rebuilt` items compare its LEF and pin order with the release views in `handoff/` and its timing models with those in `handoff/1250/`) and `signoff/cepheus_rce_eco2.toml` (ECO 2), which compares its netlist with the RTL of both patches and its layout with ECO 1's final database (ports, pins, pin order, outline, placement and clock tree frozen, with each removed cell and each new sink named) and carries ECO 2's goals. The hand-off views, the own checks and the checks of the views are those of the two layouts that ship, ECO 2's and the grade's, and only their configurations compare the committed views with the built ones; the other two say in their files why they leave that check out.

Release 1.4 (commit 945f4e0, tag `v1.4`) is one clean build: a fresh clone with the build folder under `/var/cache`, in which one `make signoff` (7,018 s, while a run of the hand-made mutants shared the machine) rebuilt release 1.2's layout, applied ECO 1 and ECO 2 (the three final DEFs byte for byte those of release 1.3's build and of ECO 2's recorded run) and signed off the three configurations one after another. Release 1.2's layout ended with **SIGNOFF PASS** (29 passed), ECO 1's with **SIGNOFF PASS** (30 passed) and ECO 2's with **SIGNOFF PASS** (31 passed, among them `frozen` at 7 of 7, `goals` at 18 of 18, `rebuilt` at 5 of 5 and `record` at 20 of 20 against the recorded figures). The own checks on ECO 2's layout passed 13 of 13 and the checks of its views 12 of 12, so `make signoff` ended without an error. The views built there equal the committed ones byte for byte. `signoff run --release` on ECO 2's configuration in the same build ended with SIGNOFF PASS (31 passed). Excerpts of the runs are in `runs/release_1_4_signoff.txt`. CI (`bash .ci/run` on a clean clone with an empty HOME) passed 9 of 9 steps on the release commit in 826 s, and again on commit 662ee01, the last but this README line (792 s).

A review of ECO 2 by working concrete cases against the requirements and the changed sections found no fault of its function and three faults of its documents and checks (design review, rows S23 to S25: the drop threshold first stated one precinct period too high, the next frame after a drop not always intact, and the coder's body-length assertion firing on cut and padded bodies), all mended. The bench's runs of the cases from the review (S17's stalls of 20,000 and 30,000 cycles, resets during a drop, the rows S18, S21 and S22) pass on ECO 2's RTL and fail on ECO 1's where ECO 2 changes the behaviour (`tb/README.rst`).

What stays open:

- The grade: its hold margin at sign-off is 5.2 ps (shift, FF), against 6.1 ps in the release. On its worst setup paths, from the lane station into the estimator's scaling registers, the launch clock stands 22 to 27 ps after the capture clock with the derates taken out, which a skewed tree could give back; no such skew was tried. Its SRAM paths rest on the typical-only view as the release's do, and the worst SRAM read path (+82.1 ps on release 1.4's layout at 800 ps) would keep only a few ps with the slow figure that the architecture planned for.
- The grade's flow differs from the release's in two settings of `flow/grade_1250.tcl`, the soft keep-outs beside the station walls and a buffer for each SI pin far out on a functional net. Both would serve the release too, but taking them into its flow changes release 1.2's, ECO 1's and ECO 2's layouts, which must rebuild byte for byte, so the release keeps its settings.
- The grade's static IR drop (0.61% on VSS) leaves the SoC's grid 2.35% at its supply points, against 2.4% for release 1.4 (integration notes). Both figures count each SRAM at its view's power and the specification's 2 mW.
- Design review rows S20 and S21 are not taken by ECO 2. A clear of `STATUS.overrun` also takes an overrun that reached the bit after software's read, and the bit is not tied to a frame. The documents state both behaviours, and the integration notes tell software how to read the bit.
- After a drop the coder catches up with the store's writer only in the store rows and the frame gap, so precincts of the next frame can also come out corrupt (row S24). They keep their lengths, and each of their overwrites sets the bit.
- Mutants: the sign-off's draw on ECO 2's RTL put one mutant into ECO 2's logic, and the benches caught it. Of 47 hand-made mutants of both ECOs' logic the unit benches catch 45; `copy_no_ring_reset` and `full_zero_body` survive, each argued in `tb/README.rst` from the RTL, not by proof, and the `cmd_dropped` term of the OR into `STATUS.overrun` was mutated by no one and is reached by no unit bench (a drop always comes with overwrites of the store, so no port shows it alone). Survivors 93 and 108 of the release draw stay as before.
- The review could not place a cut whose dropped word is the remainder pad of the body's last chunk, and did not simulate a netlist, blanking or heights other than 32. The unit benches have not been run on a netlist. The twelve top-level runs, with the new phases inside them, pass on the synthesized and final netlists in the sign-off's `gatesim`.
- The checks of the hand-off SDC cannot see a difference that shows only through common-clock pessimism removal (10.4 ps on ring outputs, `handoff/README.rst`).
- Code written twice: `flow/eco1.tcl` keeps its own copies of the procedures that ECO 2's script takes from `flow/eco_common.tcl`, and `flow/eco2.tcl` repeats ECO 1's main sequence (placement of the new cells, buffers on released nets, scan stitching, repair of the new cells, incremental routing, fill and outputs) with its own changes, as `flow/eco2_cones.py` repeats the cone walk of `flow/eco1_cones.py` whose functions it imports. Folding them into shared procedures changes the inputs of release 1.3's and release 1.4's layouts, so it waits for a build that may rebuild both.
- The bench still switches off all of the design's assertions during a stall past a limit, although the coder's length assertion no longer fires there (row S25); only the store's overwrite assertion needs it. The store's check of the writer's lead therefore runs in the unit benches only.
- `signoff/pending` is empty. No locked limit was found to misstate the requirements, and no item stands open for the sign-off tool.
- The tags `v1.0` to `v1.5` exist in the local repository only.

Earlier releases: 1.4 (commit 945f4e0, tag `v1.4`), ECO 2's layout (`runs/release_1_4_signoff.txt`); 1.3 (commit 732f351, tag `v1.3`), ECO 1's layout (`runs/release_1_3_signoff.txt`); 1.2 (commit f7a61d7, tag `v1.2`), the thirty-third full pass (`runs/release_1_2_signoff.txt`); 1.1 (commit 992511c, tag `v1.1`) and 1.0 (commit 29719cf, tag `v1.0`), with excerpts in `runs/release_1_1_signoff.txt` and `runs/release_1_0_signoff.txt`.

The requirements' three exit criteria, on ECO 2's layout of release 1.4 and on the 1.25 GHz grade's layout:

| criterion | ECO 2's layout (1.125 GHz) | the grade's layout (1.25 GHz) |
|---|---|---|
| flat sign-off is clean against the targets | met: SIGNOFF PASS, as on release 1.2's and ECO 1's | met: SIGNOFF PASS, and SIGNOFF PASS with `--release` |
| the 32-row workload at one pixel a cycle, with the frame inside its size window | 1.000 pixel a cycle, 4,060 of 4,096 words (99.12%, window 98.4% to 100%), bench `workload` on the RTL of both patches | the same RTL and bench: 1.000 pixel a cycle, 99.12%, run at 800 ps in the grade's sign-off (`goals`, `power`) |
| the routed design matches the bus plan | met: every bus, the scan chains included, passes every item of `make bus-plan-check-routed` (46 of 46) | met: 46 of 46 on the grade's routed layout |

The layout reads a view of the SRAM with a notch of room around each pin, written from the kit's view at every build (floorplan notes, "Pin access"). The macro that is finally used must leave the same room, and the layout clocks it early by what the view's hold asks (integration notes).

Closed: the specification and interface, with the run mode of the code, `STATUS.overrun`, bodies held to their headers and dropped precincts, and their reviews; the reference model; the RTL of every unit at full size with eleven candidates; the testbench (twelve runs, passing on the RTL and both netlists); the constraints of both modes; the flow from synthesis to GDS, both ECOs on the routed databases and the 1.25 GHz grade built afresh; the bus plan in every row on both shipped layouts; the hand-off views of both with their checks; and CI (`bash .ci/run` on a clean clone with an empty HOME; on commit 38eb174: 14 passed, 0 failed).

## Targets

The release column holds the figures of ECO 2's layout in release 1.4 (`make signoff` on a clean clone of commit 945f4e0; the sign-off of ECO 2's configuration on the layout of commit fc86de7 and its run with `--record` gave the same figures). The grade's column holds those of the 1.25 GHz grade's layout, from its sign-off run with `--record` and its own checks (`runs/grade_1250.rst`, attempt 2); release 1.5's build (`make signoff` on a clean clone of commit 38eb174) rebuilt that layout byte for byte and gave the same sign-off figures (`record` at 20 of 20) and the same check figures. The SLVT share of both columns is counted over logic cells, as the check has done since design review row S29, and comes from that build's `make floorplan-check-final` on ECO 2's layout and on the grade's. The last column names the check. Closed and open items are in the status section above. ECO 1's figures are in `runs/eco2.rst`, and release 1.2's in `runs/eco1.rst`.

| target | specification | release 1.4 | 1.25 GHz grade | from |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 888 ps (grade 800 ps), setup slack at least 0 | +41.6 ps worst setup slack, both modes, all corners | +21.7 ps | sign-off `slack` |
| hold | at least 0, 10 ps uncertainty | +6.1 ps worst hold slack | +5.2 ps | sign-off `slack` |
| throughput | 1 pixel a cycle, sustained | 1.000 pixel a cycle | 1.000 pixel a cycle (the same RTL) | bench `workload` |
| frame size | 98% to 100% of target | 99.12% | 99.12% | bench `workload` |
| rate loop | at most 10 cycles | 8 cycles | 8 cycles | bench `workload` (`LOOP_MAX`) |
| feedthrough | at most 4 cycles | 4 cycles | 4 cycles | bench `workload` |
| cells | about 50,000 planned, 100,000 ceiling | 60,030 synthesized from the RTL of both patches, 68,100 placed cells after layout | 60,260 synthesized at 800 ps, 69,590 placed | sign-off `size`, `placement` |
| SLVT share | at most 35% of cells | 5.6% of 68,100 logic cells (5.3% of 70,957 with the taps, as counted before design review row S29) | 8.3% of 69,590 logic cells | `make floorplan-check-final` |
| starting utilization | 46%, outline fixed at the RTL freeze | 45.7% at the freeze (commit 6c74e1a); 49.5% at the floorplan with the run mode, 51.5% final | 51.9% final | floorplan notes, sign-off `placement` |
| outline | 5:1 strip, pins on the short edges | core 462.294 x 92.610 um, die 464.454 x 94.770 um | the same, LEF and pin order byte for byte the release's | sign-off `goals`, `rebuilt`, floorplan check |
| static IR drop | at most 3% a rail | 0.56% (VDD 0.50%, VSS 0.56%) | 0.61% (VDD 0.55%, VSS 0.61%) | sign-off `ir` |
| power on the workload | (none) | 111 mW at 1.125 GHz, SRAMs at their view's power and 2 mW each, estimate | 120 mW at 1.25 GHz, the same way | sign-off `power` |
| routing layers | signals on M1 to M7 | M1 to M7, no router marker | M1 to M7, no router marker | sign-off `routing` |
| global routing | no overflow before detailed routing (flow criterion) | none after the first route and none after repair (release 1.2's route) | none after the first route and none after repair | route stage log |
| port skew, clock slew | 5% of the period; 60 ps | 20.3 ps (limit 44.4 ps); 30.0 ps | 17.5 ps (limit 40 ps); 30.4 ps | sign-off `clocks` |
| clock at both ends | same mean arrival at the west and east port registers, within 30 ps | east minus west +0.0 ps at SS, +1.6 ps at FF | +0.7 ps at SS, -2.4 ps at FF | `make clock-ends-check` |
| bus plan | routed design held to the plan | every bus passes every item, the scan chains included (46 of 46) | 46 of 46 | `make bus-plan-check-routed` |
| ECO 1 | no released cell moved or removed | 158 cells added, 0 removed, 0 moved, 247 nets routed again | (a fresh build) | sign-off `frozen`, `goals` of ECO 1's configuration |
| ECO 2 | no released cell moved or resized; removed only where the comparison asks | 416 cells added, 156 removed (all named), 0 moved, 0 resized, 960 nets routed again | (a fresh build) | sign-off `frozen`, `goals` |

Figures that rest on the SRAM's typical-only view (paths through it, its power) are estimates.

## The code

Each band of each plane row is coded with its own Rice parameter, and aligned groups of coefficients whose length adapts per band are flagged with one bit, 0 when the whole group quantizes to zero (specification, section 4). A decoder can predict every flag position from what it has already decoded, so the bands still decode in lane order. The coder reads the flags from a 60-position look-ahead over the stored precinct, and the estimator counts the same bits causally at every candidate. The change was reviewed against the requirements by working concrete cases (design review, rows S9 to S15).

| figure | plain Rice code | with the zero groups | from |
|---|---|---|---|
| words a precinct, workload scene at base index 20 / 40 | 327.4 / 165.5 | 338.6 / 74.4 | `model/model_runs.py --short --compare`, model of commit 4999bcd against that of f9c7e63 |
| words a precinct, smooth gradient at base index 20 / 40 | 164.9 / 151.2 | 60.6 / 46.6 | `model/model_runs.py --short --compare`, model of commit 4999bcd against that of f9c7e63 |
| words a precinct, flat frame at any base index | 131 | 25 | `model/model_runs.py --short --compare`, model of commit 4999bcd against that of f9c7e63 |
| synthesized cells, flip-flops | 49,970, 12,327 | 59,770, 15,471 | synthesis of the nineteenth and thirty-first passes (clean builds of commits e550129 and 29719cf) |
| SLVT share after layout | 5.6% | 5.2% (6.6% on the thirty-first pass) | `make floorplan-check-final`, nineteenth and thirty-third passes |
| rate loop, throughput | 8 cycles, 1 pixel a cycle | 8 cycles, 1 pixel a cycle | bench `workload` |
| bits of both lanes at one position | at most 54, one 64-bit word | at most 56, one 64-bit word | specification 4.4 |

A plain Rice code cannot bring a precinct below 131 words, so a flat or dark frame, or any target under about one bit a coefficient, used to be met only by escapes. With the zero groups a precinct of zeros costs 25 words. On detailed content the flags cost a little (the workload at base index 20 is 3.4% dearer), because a coded group carries its flag as overhead.

## Hand-off

`make handoff` writes the views that chip integration receives into `build/handoff/`, from the final database (`make eco-handoff` from ECO 1's, which `make signoff` uses): the GDS as signed off, a LEF abstract (pins on their own layers, obstruction over the whole block on M1 to M7), Liberty models at SS, TT and FF in `func` (each written in a session of its own, without the clock port's driving cell), the final netlist with and without supply pins, the SPEF, one SDC for each mode that reads alone, the pin order of both short edges, and the bus plan of the routed design. The LEF, the Liberty models and the pin order are also committed in `handoff/` as release views, and the sign-off's `rebuilt` check compares them with the views just built. `handoff/README.rst` describes each view, and `doc/integration.rst` gives the abutment of the four copies, the budgets at each edge, the clock, resets, scan, power and the SRAM access that the layout assumes.

`make handoff-checks` runs one check for each view, each with a test on a broken copy that must fail: the LEF against the final DEF, the Liberty pins against the LEF and the netlist, the Liberty setup, hold and clock-to-output against flat timing of the routed design at each corner (within tolerances derived in `handoff/README.rst`), each SDC against the committed constraints in one session of one timer (endpoints, exceptions and every slack, to the rounding of the figures), the pin order against the LEF, and the copies against the layout.

## Documents

| document | contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | what the block computes and how it is built: geometry, wavelet, slot order, quantizer, code, rate control, cadence, units, memories, clocks and resets, floorplan, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, the ring packet, the coded stream, resets and stall limits |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macro rows, pins, power grid and supply points, stations, clock trunk, scan, and the 1.25 GHz grade's plan |
| [doc/bus_plan.rst](doc/bus_plan.rst) | every bus longer than a third of the strip, with its stations, layers and latency; the routed check reads its tables |
| [doc/design_review.rst](doc/design_review.rst) | the faults found in the plan, in the run mode, in `STATUS.overrun`, in ECO 2 and in the 1.25 GHz grade's plan, their fixes and the tests that cover them |
| [eco/README.rst](eco/README.rst) | ECO 1 and ECO 2: their patches and how each layout script changes the routed database |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [handoff/README.rst](handoff/README.rst) | the hand-off views and their checks |
| [tb/README.rst](tb/README.rst) | the testbench's twelve runs, the runs and phases of both ECOs, the unit benches, the mutants and the netlist checks |
| [model/README.rst](model/README.rst) | the bit-exact reference model and its checks |
| [runs/](runs/) | the run table and the records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the testbench with its coverage and mutants, the patched benches of ECO 1 and ECO 2 (lock, design and bench of each configuration), ECO 2's unit benches (`make eco2-unit-benches`), lock and design of the 1.25 GHz grade's configuration (`make signoff-grade-lock`), the grade's synthesis and layout through placement with the equivalence of its placed netlist with the RTL, its early sign-off and its floorplan check (`make grade-place`, `grade-eq-placed`, `grade-early`, `grade-floorplan-check`), and the same for release 1.2's design. The grade's bench is left out: it is ECO 2's bench on the same RTL, which CI already runs, and the grade's whole sign-off runs it again. It ends with a line `N passed, N failed`. Once, on commit c47a2e6, CI's first step stopped inside the sign-off's mutants check with 'Text file busy' as the check started one of its own run scripts: the check writes each script and starts it while its other threads start programs, a race in the check and not in the design. Three repeats of that step on the same commit, in a clean clone, passed. The step is neither retried nor wrapped, so such a failure fails CI as any crash does.

`make signoff` rebuilds release 1.2's design from a clean checkout to GDS, applies ECO 1 (`make eco-layout`: the patched copy in `build/eco1`, its synthesis, and the layout script on the released database) and ECO 2 (`make eco2-layout`: the copy with both patches in `build/eco2`, its synthesis, the comparison with ECO 1's synthesis, and the layout script on ECO 1's database), builds the 1.25 GHz grade afresh from the RTL of both patches at 800 ps (`make grade-layout`, under `build/1250`), builds the hand-off views from ECO 2's layout and from the grade's, runs the whole sign-off on the four configurations one after another (two whole sign-offs side by side do not fit in the machine's memory), then the project's own checks on ECO 2's layout and on the grade's (`make eco2-own-checks`, `make grade-own-checks`: supply points, floorplan at every stage with the SLVT share, bus plan, clock ends, scan flush and reset check, each with its test on a bad input) and the checks of their views (`make eco2-handoff-checks`, `make grade-handoff-checks`), and fails if any of them does. Other targets: `make synth`, `make place`, `make final` (release 1.2's routed layout, GDS and pictures), `make eco-synth`, `make eco-layout`, `make eco2-synth`, `make eco2-compare`, `make eco2-layout`, `make eco2-unit-mutants` (the hand-made mutants of both ECOs on the unit benches, about 20 minutes), `make grade-synth`, `make grade-place`, `make grade-layout`, `make grade-handoff`, `make grade-signoff`, `make grade-survey` and `make grade-survey-release` (timing of the grade's or release 1.4's routed layout at 800 ps), `make handoff`, `make own-checks`, `make handoff-checks` (the same on release 1.2's layout), `make floorplan-check`, `make bus-plan-check`, `make bus-plan-check-routed`, `make clock-ends-check`, `make eq-synth`, `make eq-placed`, `make scan-flush`, `make reset-check`, `make outline`.

The build needs the ASAP7 platform of the installed OpenROAD flow scripts (`$FLOW_HOME`), KLayout with its Python module, Verilator, Python 3 with NumPy, and the installed `signoff` command, which is this project's sign-off: only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools are named in `tools/`, which is the only place to change when a tool changes.
