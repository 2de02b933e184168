# Chaffinch-SAB

Chaffinch-SAB is the receive beamformer of a multibeam survey sonar, in IHP SG13G2. It takes four subbands of 64 staves from the front end at 50 MHz, forms 128 beams per snapshot with its steering lanes and a split-aperture correlator, and sends amplitude, phase and coherence of each beam to the host on a forwarded-clock byte port. An SPI slave configures it, and a March C- BIST covers its eleven SRAMs. The core runs at 115 MHz inside a 72-pad ring, with full scan in four chains.

It comes in two parts with the same function, register map, pads, clocks and port timing, each with its own hand-off views. Revision 2 has three steering lanes and is the part for a front end that sends up to 10.5k snapshots/s (one every 10,923 core cycles). The four-lane derivative is the part for up to 14.0k snapshots/s (one every 8,192 core cycles), on a die 64 um wider each way. The host tells the two apart by `STATUS[15:8]` (3 or 4). Neither is signed off; the items that stay open, and why, are under Status.

<img src="runs/routed.png" alt="Routed chip" width="480">

| Document | Contents |
|---|---|
| doc/plan.rst | the specification |
| doc/interface.rst | pins, the SPI and BIST register map (revision 2, with `LOAD_FRAME`), the BIST procedure |
| doc/pads.rst | the pad list by group and by edge |
| doc/integration.rst | supplies, reset, clocks, port timing, dual-head SPI, tester notes |
| doc/design_review.rst | the design review and the run that answers each finding |
| eco/ | ECO 1: the RTL and bench patches for revision 2, the patch gates and the ECO script |
| lanes4/, flow/lanes4/ | the four-lane derivative's RTL patches, design description and block files |
| runs/ | run records; runs/runs.rst lists them, runs/eco_1.rst describes the ECO, runs/lanes4_trial.rst the derivative's trial and first full pass, runs/lanes4_closure.rst its closure, runs/release_1_4.rst the release of all three levels |

## Revisions and releases

Revision 1 (`ID` 0xC5AB0001) is the release 1.2 database, commit 6687e05 (runs/release_1_2.rst; releases 1.0 and 1.1 are runs/release_1_0.rst and runs/release_1_1.rst). Its RTL, bench and flow scripts are frozen, and `make` still rebuilds it byte for byte in build/flow.

Revision 2 (`ID` 0xC5AB0002) adds the read-only register `LOAD_FRAME` at 0x000B, which tells the host which beam frame is the first of each new averaging period (doc/interface.rst). It is ECO 1 on the revision 1 database: eco/ holds the RTL and bench patches, the patch gates and the ECO script, and the result is in build/eco/flow (runs/eco_1.rst). Release 1.3 (commit 0c06dd3, runs/release_1_3.rst) was its first release.

The four-lane derivative is revision 2 with `LANES` = 4: the same function, register map, pads, clocks, modes and port budgets, `ID` 0xC5AB0002, and `STATUS[15:8]` = 4. A snapshot takes exactly 8,192 core cycles, so the front end may send 14.0k snapshots/s against 10.5k. Its level is `chaffinch_lanes4` (signoff/chaffinch_lanes4.toml, with the locked signoff/chaffinch_lanes4.limits.toml). `make lanes4-src` lays its sources in build/lanes4/src from the frozen rtl/ and tb/ with eco/rtl.patch, eco/tb.patch, lanes4/lanes.patch and lanes4/select.patch; the last gives each lane its own crossbar select register. Its flow is the base's stages in build/lanes4/flow with the block setup flow/lanes4/setup.tcl and the rules in flow/lanes4/: the outline, the SRAM clock leaves at the channel mouths, registers taken off copied clock leaves, tree-root inverters, select-net drivers sized by slew, diodes at the SRAM clock pins, and antenna repair that adds no load to a net already at 8 loads. Only the derivative's make rules read them, and the base still rebuilds to release 1.2's final DEF byte for byte. runs/lanes4_trial.rst has its trial and first full pass, runs/lanes4_closure.rst the causes read on that pass and their fixes.

Release 1.4 is commit 2f5b866, rebuilt from a clean clone with an empty build folder by one `make signoff SIGNOFF_ARGS=--record`, which built and signed off all three levels in 18,472 s (5 h 8 min), exit 0 (runs/release_1_4.rst). Its verdicts and own-check summaries:

```
BASE DEF PASS: build/flow/final/chaffinch.def is release 1.2's final DEF (SHA-256 cb9685c2a4afedcb...)
SIGNOFF OPEN chaffinch (not signed off): 26 passed; open: mutants, routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
OWN CHECKS PASS: 5 passed
SIGNOFF OPEN chaffinch_eco1 (not signed off): 27 passed; open: mutants, routing, electrical; not applicable: rebuilt, levels, faults, record
OWN CHECKS PASS: 5 passed
SIGNOFF OPEN chaffinch_lanes4 (not signed off): 26 passed; open: mutants, routing, electrical; not applicable: frozen, rebuilt, levels, faults, record
OWN CHECKS PASS: 5 passed
make signoff: 18472 s, exit 0
```

## Status

Nothing is signed off: no level reaches SIGNOFF PASS. Revision 2's database (handed off for up to 10.5k snapshots/s) and the four-lane derivative's (for up to 14.0k snapshots/s) each meet timing in func, bist, shift and capture at the slow, typical and fast corners; their clock trees pass, DRC with seal ring and fill and LVS are clean, gate simulation passes on the synthesized and final netlists, equivalence holds, and IR drop, power and current density pass. The same three items stay open for all three levels in signoff/pending, each with its figure and cause:

- electrical: `spi_miso`'s tri-state pad sees 10.25 pF, the board's 10 pF plus the pad pin's own 0.249 pF, where every tri-state and bidirectional pad of the kit is characterized only to 10 pF (runs/closure.rst). Every slew and fanout item passes.
- mutants: 25 of 30 caught against 26; the five survivors are equivalent, with the argument for each in the pending row. The patched RTL and the four-lane RTL draw the same five.
- routing, top_layer: the check counts the 44 signal bond pads on TopMetal2 as routing above Metal5. This is a 'tool:' row, tried again with signoff 1.6d in the release 1.4 run with the same result; sign-off's own wire length by layer, 0 um on TopMetal1 and TopMetal2, stands in for it.

Sign-off does not judge antennas on the macros' own gates. The stricter copy of the kit's antenna deck marks no SRAM or pad gate on the ECO's or the derivative's GDS of the release 1.4 run: the ECO lists one hold cell's input at 200.7, under the 220 that may stand (the base's GDS gave the same line in release 1.3 and was not run again), and the derivative has no marker at all (runs/release_1_4.rst).

Listed misses and weaknesses of the derivative, from the release 1.4 run (runs/lanes4_closure.rst): its crossbar select path loses 0.366 ns between global route and sign-off (+2.701 to +2.335 ns on the worst path), against the target of 0.2 ns; the loss is in lane multiplexer gates that drive routed wires a quarter heavier than estimated, and the path keeps 1.44 ns more slack than the chip's worst. The clean rebuild missed its aim of about four hours: `make signoff` took 5 h 8 min. The derivative's chain ended after 3 h 47 min, but the sign-offs of revisions 1 and 2, at 4 jobs each once the ECO was built (18:48), took 3 h 18 min and 3 h 34 min, and for their last 80 minutes seven cores stood idle; the split of jobs between the chains is to be balanced again. Known and left for a later release on revisions 1 and 2: the core_clk tail of 0.74 ns at slow from one copied SRAM clock leaf that legalization moved 340 um off bank_0, and the two antenna diodes that took one lane net's fanout to 10 (runs/closure.rst, runs/release_1_2.rst).

The base RTL is frozen at commit a91c0fb (doc/plan.rst, "RTL freeze"); revision 2 changes it only through eco/rtl.patch and the derivative through its patches on top. Revision 2's core is 1806.72 x 1806.84 um in a die of 2,530 x 2,530 um; the derivative's is 1871.04 x 1871.10 um in a die of 2,594 x 2,594 um.

The figures below come from the release 1.4 run (commit 2f5b866): revision 2 from the ECO's sign-off and own checks, the four-lane part from the derivative's. Revision 2's equal release 1.3's, since its final DEF is the same.

| Target | Limit | Revision 2, three lanes | Four-lane part | Run |
|---|---|---|---|---|
| Core clock, setup in func and bist, slow corner, 5% OCV | 8.695 ns | met in every mode and corner, worst +0.760 ns (crossbar select path) | met in every mode and corner, worst +0.898 ns (`u_beam_table` read data); select path +2.335 ns | release |
| Hold in every mode and corner | no negative slack | met, worst +0.024 ns (beam output trail, fast), +0.053 ns inside the chip | met, worst +0.039 ns (a BIST collar's address to its SRAM, fast); beam outputs at least +0.208 ns | release |
| Port budgets against the clock pin | the specification's | sdc 44 of 44, constrained 33 of 33 | sdc 44 of 44, constrained 33 of 33 | release |
| Clock pin slew, fanout 8 on clock buffers, port skew | 150 ps at typical; port skew 1.2 ns in shift | clocks 32 of 32; port skew 1.0753 ns | clocks 32 of 32; port skew 1.0173 ns | release |
| Electrical: slew, capacitance, fanout | the Liberty's | open: spi_miso 10.25 pF; slew and fanout pass | open: spi_miso 10.25 pF; slew and fanout pass | release |
| Snapshot time x lanes | at most 32,768 cycles | 10,916 x 3 = 32,748 (10.5k snapshots/s) | 8,192 x 4 = 32,768 (14.0k snapshots/s) | release, bench `test=workload` |
| BIST over 11 macros | under 40,000 cycles | 7,702 | 7,702 | release, bench `test=bist` |
| Placed cells | about 32,000 (locked ceiling 64,000) | 41,100, 40,884 of them from release 1.2 | 47,934 | release |
| ECO size | at most 400 cells added and 1,000 nets rerouted | 211 cells added, none removed, resized or moved; 541 nets rerouted | not an ECO: built from its RTL | release |
| Utilization with SRAMs | 52% | 52.7%, core 1806.72 x 1806.84 um | 51.7%, core 1871.04 x 1871.10 um | own checks, release |
| Die area | the level's goal: at most 6,400,900 and 6,728,836 um2 | 6,400,900 um2 | 6,728,836 um2 | release |
| Clock skew, core_clk (routed spread) | port registers in their window | 0.737 ns slow, 0.413 ns fast | 0.672 ns slow, 0.351 ns fast | own checks, release |
| Scan | four chains within 1% | 1,030, 1,024, 1,028 and 1,030 flops, flush passes | 1,147 flops each, flush passes | own checks, release |
| Bench runs | all pass | 12 of 12 (17 of 17 items) | 12 of 12 (17 of 17 items) | release |
| Gate-level bench | all pass | 12 of 12 on the resynthesized and the final netlist, four starts each | 12 of 12 on the synthesized and the final netlist, four starts each | release |
| Coverage | 90% lines and branches | 99.0% and 98.5% | 99.0% and 98.8% | release |
| Mutants | 85% overall, 85% control | 25 of 30 (83.3%), control 85.0% | 25 of 30 (83.3%), control 85.0% | release |
| Routing on Metal2 to Metal5 | clean | 0 um above Metal5, antennas clean | 0 um above Metal5, antennas clean | release |
| Stricter antenna deck | no SRAM or pad gate, worst under 220 | one hold cell at 200.7, no SRAM or pad gate | no marker | strict deck |
| Power | reported | 35.97 mW, clock 9.74 mW | 39.48 mW, clock 10.17 mW | release |
| Static IR drop | 3% per rail | 0.20% on the worse rail | 0.23% (2.70 mV) on VSS | release |
| DC current density | technology LEF | at most 18.0% of the limit (VSS, Metal1) | at most 37.0% of the limit (VSS, Metal1) | own checks, release |
| DRC with seal ring and fill | clean | clean | clean | release |
| LVS | clean | clean (kit pads and SRAMs as black boxes) | clean (kit pads and SRAMs as black boxes) | release |

"release" is the level's sign-off in the release 1.4 run, runs/release_1_4.rst; "own checks" are the ones that its `make signoff` ran on the same final database; "strict deck" is `make strict-antenna-eco` and `make strict-antenna-lanes4`. Revision 1's figures equal release 1.2's (runs/release_1_2.rst). Sign-off's figures are in runs/signoff.csv under chaffinch, chaffinch_eco1 and chaffinch_lanes4.

Three cell counts appear in the records. The synthesized logic count is Yosys's netlist without the buffers that ABC adds and the floorplan removes (30,041 for revision 1). Sign-off's `synth_cells` figure counts every cell of the synthesized netlist as it reads it, ABC's buffers included (39,026 for revision 1, 39,137 for the resynthesized revision 2, 47,583 for the derivative). Placed and routed cells are the standard cells of the final database without fill and decap: the logic after scan insertion, with the clock trees, the repair and hold buffers, the bank channel buffers and the antenna diodes, which equals sign-off's `placed_cells` on the same database.

## Hand-off

Each part has its own hand-off views. For revision 2, `make handoff FLOW_BUILD=build/eco/flow SIGNOFF_CONFIG=signoff/chaffinch_eco1.toml` writes them into build/eco/flow/handoff/ from the ECO's final database, and `make reports` with the same settings writes the reports into build/eco/flow/reports_handoff/; without the settings both work on the base in build/flow. For the four-lane part, `make lanes4-handoff lanes4-reports` writes the same views into build/lanes4/flow/handoff/ and the reports into build/lanes4/flow/reports_handoff/, from its final database and its sign-off's ir folder, and `make lanes4-handoff-check lanes4-handoff-check-bad` compares its models as below. Nothing under build/ is committed; runs/release_1_3.rst keeps revision 2's excerpts, and runs/release_1_4.rst and runs/release_1_4_lanes4_reports.txt the four-lane part's.

| View | File |
|---|---|
| GDS with seal ring and fill (the one sign-off judged) | chaffinch.gds |
| LEF abstract: outline, the 72 bond-pad pins on TopMetal2, obstructions | chaffinch.lef |
| Liberty timing models, func and shift, slow, typical and fast | chaffinch_{func,shift}_{corner}.lib |
| Verilog netlist without and with supply pins | chaffinch.v, chaffinch_power.v |
| SPEF at each corner, sign-off's extraction rules and capacitance scale | chaffinch_{corner}.spef |
| SDC of each mode as read on the final database | chaffinch_{func,bist,shift,capture}.sdc |

The Liberty models are written one corner per session from the mode's SDC without the board's driving cells. `make handoff-check` compares the func and shift models arc by arc with the same paths on the routed database at every corner and requires them to agree within 10 ps. In the func models it times every stave input's setup and hold, every beam output and `spi_miso`. In the shift models it times every arc that ends on a port: setup and hold of the tester inputs, setup of `rst_n` and `ping_trigger`, every tester output, `bist_done` and the forwarded `beam_clk`. The clock insertion arcs of `core_clk` are the only shift arcs left out, because every other arc already includes the insertion delay. `make handoff-check-bad` shows the check failing when the fast models are set against slow timing and when the shift model lacks its hold arcs. The reports give worst setup and hold by mode and corner, every port-budget path of the stave, beam, SPI and scan ports, clock skew and insertion per tree, and IR drop per rail with a drop map, from sign-off's ir check (`IR_DIR=`), with the current-density summary.

## Use

The test command is `bash .ci/run`. It checks the lock, runs the model's unit tests, lays the patched copy of revision 2 (`make eco-src`), runs the bench, coverage and mutants through `signoff` on the ECO's configuration and the four-state Icarus check on the patched RTL, since the base RTL and bench are frozen at release 1.2, then the flow through placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, the floorplan and scan target check, and the scan flush. It then does the same for the four-lane derivative on its own copy of the sources: the bench on chaffinch_lanes4, the flow through placement in build/ci_lanes4, `signoff run --early`, the floorplan and scan targets and the scan flush. Each of the project's own checks is also run once on a bad input, where it must fail, the base DEF comparison among them. On a clean clone of commit c9fc480 with an empty HOME and six threads (the derivative's steps take its pinned seven) it passed 21 of 21 steps in 1,243 s on an otherwise idle machine. It does not run `make signoff`, which needs the routed chip.

| Command | What it does |
|---|---|
| `make synth floorplan place` | flow stages; each saves its database under build/flow/ and reruns only when its inputs' content changes |
| `make cts global_route route` | clock trees, global and detailed routing |
| `make post_route` | repair of the routed chip in func, bist, shift and capture, one corner a session, from the extraction, then incremental routing; a last guard round at slow |
| `make final` | final database, netlists, GDS with seal ring and fill, and the layout picture |
| `make signoff` | builds and signs off the three levels in two chains side by side: the base and the ECO at 8 threads (the count that release 1.2's DEF needs), then their two sign-offs together at 4 jobs each, and beside them the four-lane derivative at 7 threads and 7 jobs (`SIGNOFF_ARGS=--record` renews each row of runs/signoff.csv). It compares the base's final DEF with release 1.2's SHA-256, runs the own checks below on each final database and the stricter antenna deck on the derivative's GDS, writes each level's output to build/signoff_logs/, and prints one verdict line and one own-check summary per level and the wall time. It exits non-zero when a level fails to build, a command fails or an own check fails or cannot run |
| `make eco-src eco-synth` | the patched copy of rtl/ and tb/ in build/eco/src, laid anew each time, and its resynthesis in build/eco/flow/synth |
| `make eco eco-post_route eco-final` | ECO 1 on build/flow/final/chaffinch.odb, the base flow's post-route round on its result, and its final database, GDS and picture, all in build/eco/flow |
| `make strict-antenna-eco` | the stricter antenna deck on the ECO's GDS |
| `make lanes4-src` | the four-lane derivative's copy of rtl/ and tb/ in build/lanes4/src: eco/rtl.patch, eco/tb.patch, lanes4/lanes.patch and lanes4/select.patch, laid anew each time |
| `make lanes4-synth` ... `make lanes4-final` | the base flow's stages for the derivative in build/lanes4/flow, with its block setup flow/lanes4/setup.tcl |
| `make signoff-lanes4` | the derivative's final database, `signoff run signoff/chaffinch_lanes4.toml`, then `make own-checks-lanes4` and `make strict-antenna-lanes4` on the same database |
| `make strict-antenna-lanes4` | the stricter antenna deck on the derivative's GDS (build/strict_antenna_lanes4) |
| `make lanes4-handoff lanes4-reports` | the derivative's hand-off views in build/lanes4/flow/handoff/ and its reports in build/lanes4/flow/reports_handoff/, from its final database and its sign-off's ir folder |
| `make lanes4-handoff-check lanes4-handoff-check-bad` | the derivative's Liberty models against its routed timing arc by arc, and the same check failing on the wrong corner's models and on a shift model without hold arcs |
| `openroad -exit scripts/select_report.tcl` | the worst setup path at slow from each of the derivative's crossbar select registers, on a final database with sign-off's SPEF (`SELECT_SPEF=`) or on a global route stage's database; the stage settings come from the environment, as in the script's header |
| `make lanes4-ci-flow lanes4-check-floorplan` | the derivative's synthesis to placement with the flow's checks, and its floorplan and scan targets (`LANES4_FLOW=` names the folder) |
| `make lanes4-placed-picture` | the derivative's placed database drawn for the records |
| `make base-def-check` | the base's final DEF against release 1.2's SHA-256 (also run by `make signoff`); `make base-def-check-bad` shows it failing on another DEF |
| `make own-checks` | the own checks alone, one result line each: scan flush of the final netlist, the four-state check with its planted fault, the clock report, current density from the run's ir folder (build/signoff/chaffinch/ir, from the configuration's name) and the floorplan and scan targets; `make own-checks-bad` shows the summary failing without the ir folder |
| `make strict-antenna` | the kit's antenna deck made stricter at run time (a diode counts only on the layers that join it) on the whole final GDS (`STRICT_GDS=`); fails on any gate over 220 and lists those from 200 to 220 with instance, pin and net; not a sign-off item, and `make strict-antenna-bad` shows it failing on a 300 um antenna |
| `make handoff reports` | hand-off views and reports of the base (`FLOW_BUILD=build/eco/flow SIGNOFF_CONFIG=signoff/chaffinch_eco1.toml` for revision 2's), above |
| `make ci-flow` | synthesis to placement plus the flow's checks |
| `make cases` | regenerates tests/cases/ from model/gen_cases.py |
| `make model-test` | the model's unit tests |
| `make xcheck` | four-state Icarus run: no output unknown after reset (and the same check failing on a planted fault); `XCHECK_RTL=` and `XCHECK_TB=` name the sources |
| `make scan-check` | shifts a pattern through the four scan chains of a database's netlist (`SCAN_DB=`), and `make scan-check-bad` shows it failing on a cut chain |
| `make clock-report` | utilization, insertion delay, skew and port-register windows per clock and corner (`CLOCK_DB=`), and `make clock-report-bad` shows it failing on a database without trees |
| `make current-density` | DC current density of the supply grid against the technology LEF, from the currents of signoff's ir check (`IR_DIR=`), and `make current-density-bad` shows it failing on currents a thousand times larger |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow's ihp-sg13g2 platform in `$FLOW_HOME` (its copy of the standard-cell Liberty, the one sign-off times with, and its extraction rules). Nothing is downloaded at build time.

One item of `signoff` cannot serve this chip. Its routing check counts the TopMetal2 bond pad on each of the 44 signal nets as routing above Metal5, so it reports 44 nets above the top layer; the row stands in signoff/pending with a reason that starts with 'tool:'. The router's wire length by layer, which sign-off itself reports as zero on TopMetal1 and TopMetal2, stands in for it (runs/release_1_2.rst); with signoff 1.6d the item still fails the same way in release 1.2.
