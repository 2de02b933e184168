# Chaffinch-SAB

Chaffinch-SAB is the receive beamformer of a multibeam survey sonar, in IHP SG13G2. It takes four subbands of 64 staves from the front end at 50 MHz, forms 128 beams per snapshot with its steering lanes and a split-aperture correlator, and sends amplitude, phase and coherence of each beam to the host on a forwarded-clock byte port. An SPI slave configures it, and a March C- BIST covers its eleven SRAMs. The core runs at 115 MHz inside a 72-pad ring, with full scan in four chains.

It comes in two parts with the same function, register map, pads, clocks and port timing, each with its own hand-off views. Revision 2 has three steering lanes and is the part for a front end that sends up to 10.5k snapshots/s (one every 10,923 core cycles). The four-lane derivative is the part for up to 14.0k snapshots/s (one every 8,192 core cycles), on a die 64 um wider each way. The host tells the two apart by `STATUS[15:8]` (3 or 4). Both carry the fixes of fixes/rtl.patch (runs/fixes.rst, runs/release_1_6.rst) and were rebuilt from their RTL for release 1.7, from a clean clone by one `make signoff`. Neither is signed off; the items that stay open, and why, are under Status.

<img src="runs/routed.png" alt="Routed chip" width="480">

| Document | Contents |
|---|---|
| doc/plan.rst | the specification |
| doc/interface.rst | pins, the SPI and BIST register map (revision 2, with `LOAD_FRAME`), the BIST procedure |
| doc/pads.rst | the pad list by group and by edge |
| doc/integration.rst | supplies, reset, clocks, port timing, dual-head SPI, tester notes |
| doc/design_review.rst | the design review and the run that answers each finding |
| eco/ | ECO 1: the RTL and bench patches for revision 2, the patch gates and the ECO script |
| fixes/ | the reset and read-return fixes of both parts (rtl.patch), their bench runs (tb.patch) and revision 2's design description |
| lanes4/, flow/lanes4/ | the four-lane derivative's RTL patches, design description and block files |
| runs/ | run records; runs/runs.rst lists them, runs/eco_1.rst describes the ECO, runs/lanes4_trial.rst the derivative's trial and first full pass, runs/lanes4_closure.rst its closure, runs/release_1_4.rst the release of all three levels, runs/fixes.rst the fixes and the release 1.5 run, runs/release_1_6.rst the second round of fixes, the fill and clock changes and the release 1.6 run, runs/release_1_7.rst the TopMetal2 core ring space and the release 1.7 run |

## Revisions and releases

Revision 1 (`ID` 0xC5AB0001) is the release 1.2 database, commit 6687e05 (runs/release_1_2.rst; releases 1.0 and 1.1 are runs/release_1_0.rst and runs/release_1_1.rst). Its RTL and bench are frozen. It keeps the four faults of runs/fixes.rst and the request fault of runs/release_1_6.rst (requests lost or merged while the register file waits for the table clear), which fixes/rtl.patch mends in the other parts; the test-mode soft reset fault of runs/release_1_6.rst came with fixes/rtl.patch and is not in it. `make` rebuilt it byte for byte in build/flow in release 1.4. Since then the final stage takes its source stage from FINAL_FROM, whose default is the base's own post_route, and the hand-off rules take the level's SDC folder; the base was not rebuilt after these changes.

Revision 2 (`ID` 0xC5AB0002) adds the read-only register `LOAD_FRAME` at 0x000B, which tells the host which beam frame is the first of each new averaging period (doc/interface.rst). Releases 1.3 and 1.4 delivered it as ECO 1 on the revision 1 database (runs/eco_1.rst, runs/release_1_3.rst), with the faults of revision 1, and ECO 1's RTL keeps them too. ECO 1's patch gates, ECO script and make rules (eco/load_frame.tcl, eco/load_frame_patch.v, eco/design.json, flow/eco.mk and the flow's eco scripts) no longer build a delivered part. They stay in the tree, outside `make signoff` and CI, and run as delivered at commit 2f5b866 (release 1.4), where `make eco-final` built that database in build/eco/flow. eco/rtl.patch and eco/tb.patch still lay the sources of both parts. Since release 1.5 revision 2 is laid out anew from its RTL with the fixes, in build/rev2/flow (flow/rev2.mk): the frozen rtl/ and tb/ with eco/rtl.patch, eco/tb.patch, fixes/rtl.patch and fixes/tb.patch, the base's stages and setup with the block setup flow/rev2/setup.tcl, which takes the four-lane part's clock leaf rules, the SDC folder constraints/parts, and one more stage, beam_hold, which gives the beam outputs their hold on the routed database. Its level is `chaffinch_rev2` (signoff/chaffinch_rev2.toml, with the locked limits of revision 1).

The four-lane derivative is revision 2 with `LANES` = 4: the same function, register map, pads, clocks, modes and port budgets, `ID` 0xC5AB0002, and `STATUS[15:8]` = 4. A snapshot takes exactly 8,192 core cycles, so the front end may send 14.0k snapshots/s against 10.5k. Its level is `chaffinch_lanes4` (signoff/chaffinch_lanes4.toml, with the locked signoff/chaffinch_lanes4.limits.toml). `make lanes4-src` lays its sources in build/lanes4/src from the frozen rtl/ and tb/ with eco/rtl.patch, eco/tb.patch, lanes4/lanes.patch, lanes4/select.patch, fixes/rtl.patch and fixes/tb.patch; the select patch gives each lane its own crossbar select register. Its SDC folder is constraints/parts, as revision 2's. Its flow is the base's stages in build/lanes4/flow with the block setup flow/lanes4/setup.tcl and the rules in flow/lanes4/: the outline, the SRAM clock leaves at the channel mouths, registers taken off copied clock leaves, tree-root inverters, clock gates moved out of the bank channels, select-net drivers sized by slew, diodes at the SRAM clock pins, and antenna repair that adds no load to a net already at 8 loads. Only the derivative's make rules read them. runs/lanes4_trial.rst has its trial and first full pass, runs/lanes4_closure.rst the causes read on that pass and their fixes.

Release 1.4 is commit 2f5b866, rebuilt from a clean clone by one `make signoff SIGNOFF_ARGS=--record` with all three levels (runs/release_1_4.rst). Release 1.5 carried the fixes of runs/fixes.rst into both parts on databases laid out anew from their RTL.

Release 1.6 is commit 84e747e (runs/release_1_6.rst). Release 1.7 is commit 22e0c8c, which sets the parts' TopMetal2 core rings 5.0 um apart for the kit's recommended rule TM2.bR and adds its check, `make wide-space`. It was rebuilt from a clean clone with an empty build folder by one `make signoff SIGNOFF_ARGS=--record`, which built and signed off both parts in 17,471 s (4 h 51 min), exit 0 (runs/release_1_7.rst). Its verdicts, own-check summaries, antenna deck verdicts and TM2.bR verdicts:

```
== rev2 (build/signoff_logs/rev2.log)
SIGNOFF OPEN chaffinch_rev2 (not signed off): 25 passed; open: mutants, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
OWN CHECKS on build/rev2/flow/final/chaffinch.odb
scan-flush       pass  chain 0 1038 flops 0 mismatches pass; chain 1 1039 flops 0 mismatches pass; chain 2 1038 flops 0 mismatches pass; chain 3 1039 flops 0 mismatches pass;
xcheck           pass  xcheck: 2666 samples, 0 with an unknown output, ID c5ab0002 xcheck rejected the planted fault, as it must
clock-report     pass  slow core_clk skew 0.645;fast core_clk skew 0.314;Result: pass
current-density  pass  worst of all rails and layers: VSS: Metal1 worst 0.1589 mA/um of 1.0 (15.9%), 0 over, at 1202.9400,861.8400 CURRENT DENSITY PASS
floorplan        pass  floorplan check: passed (utilization 52.6%, chains 1038, 1039, 1038, 1039)
OWN CHECKS PASS: 5 passed
STRICT ANTENNA PASS: no gate over 220
WIDE SPACE PASS: no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um (TM2.bR)

== lanes4 (build/signoff_logs/lanes4.log)
SIGNOFF OPEN chaffinch_lanes4 (not signed off): 25 passed; open: mutants, routing, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
OWN CHECKS on build/lanes4/flow/final/chaffinch.odb
scan-flush       pass  chain 0 1157 flops 0 mismatches pass; chain 1 1157 flops 0 mismatches pass; chain 2 1158 flops 0 mismatches pass; chain 3 1158 flops 0 mismatches pass;
xcheck           pass  xcheck: 2666 samples, 0 with an unknown output, ID c5ab0002 xcheck rejected the planted fault, as it must
clock-report     pass  slow core_clk skew 0.961;fast core_clk skew 0.542;Result: pass
current-density  pass  worst of all rails and layers: VSS: Metal1 worst 0.1541 mA/um of 1.0 (15.4%), 0 over, at 352.6650,1073.5200 CURRENT DENSITY PASS
floorplan        pass  floorplan check: passed (utilization 51.9%, chains 1157, 1157, 1158, 1158)
OWN CHECKS PASS: 5 passed
STRICT ANTENNA PASS: no gate over 220, worst ratio 202.2
WIDE SPACE PASS: no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um (TM2.bR)

make signoff: 17471 s, exit 0
```

The commits after 22e0c8c change records, documents, signoff/pending and the runs' pictures, and nothing that the layout reads.

## Status

Nothing is signed off: no level reaches SIGNOFF PASS. The release 1.7 databases of revision 2 (handed off for up to 10.5k snapshots/s) and of the four-lane derivative (for up to 14.0k snapshots/s) each meet timing in func, bist, shift and capture at the slow, typical and fast corners. Their clock trees pass, LVS and DRC with seal ring and fill are clean, the kit's recommended rule TM2.bR, which the sign-off deck does not report, passes in `make wide-space`, and equivalence, crossings, bench, coverage, gate simulation, IR drop, power and current density pass. Both runs end SIGNOFF OPEN on the same three items, which stand in signoff/pending with their figures and causes:

- electrical: `spi_miso`'s tri-state pad sees 10.25 pF, the board's 10 pF plus the pad pin's own 0.249 pF, where every tri-state and bidirectional pad of the kit is characterized only to 10 pF (runs/closure.rst). Every slew and fanout item passes.
- mutants: 25 of 30 caught against 26 on each part, with the same five survivors on the same lines. Each is equivalent, with the argument in the pending rows.
- routing, top_layer: the check counts the 44 signal bond pads on TopMetal2 as routing above Metal5. This is a 'tool:' row, tried again with signoff 1.6d in the release 1.7 runs with the same result; sign-off's own wire length by layer, 0 um on TopMetal1 and TopMetal2, stands in for it.

Listed misses and weaknesses of release 1.7 (runs/release_1_7.rst):

- The four-lane part's routed core clock spread is 0.961 ns at slow (0.542 ns at fast), above the target of 0.737 ns that release 1.4 met at 0.672 ns. Its latest sinks are the crossbar's `bank_address[53]` to `[63]`, the tail of release 1.6 too, where one branch of the main tree crossed a bank channel and back (runs/release_1_6.rst); the gate rule does not move the main tree's own buffers, and the branch on the release 1.7 database was not traced. Revision 2 meets the target at 0.645 ns.
- The hand-off views are outside `make signoff`. They were built from the release 1.7 databases in the release clone after the run, with the model checks (`make rev2-handoff-check`, `make lanes4-handoff-check`): all 39 func and 59 shift arcs of each part agree with its routed timing within 10 ps at the three corners. `make rev2-reports` and `make lanes4-reports`, and the hand-off check's bad cases, were not run on them.
- Revision 1 and ECO 1 keep their faults, and their TopMetal2 core rings 3 um apart (flow/setup.tcl), which breaks the kit's recommended rule TM2.bR along the core's top and bottom sides: chaffinch:drc:rule/TM2.bR and chaffinch_eco1:drc:rule/TM2.bR, read from the flow's settings and not measured. The sign-off deck does not report it. They were not rebuilt, so `make wide-space` was not run on their GDS, and the base's final DEF was not compared with release 1.2's after the FINAL_FROM change and the new tree-stage hook, whose base case returns without a change.
- The soft reset paths (scripts/soft_reset_report.tcl) and the four-lane crossbar select path (scripts/select_report.tcl) were not read on the release 1.7 databases; sign-off times them as register paths, and its slack item passed 84 of 84 on both parts.

The base RTL is frozen at commit a91c0fb (doc/plan.rst, "RTL freeze"); revision 2 changes it only through eco/rtl.patch and fixes/rtl.patch, and the derivative through its patches on top. Revision 2's core is 1806.72 x 1806.84 um in a die of 2,530 x 2,530 um; the derivative's is 1871.04 x 1871.10 um in a die of 2,594 x 2,594 um.

The figures below come from the release 1.7 sign-off runs of `chaffinch_rev2` and `chaffinch_lanes4` and the own checks on the same databases (runs/release_1_7.rst).

| Target | Limit | Revision 2, three lanes | Four-lane part | Run |
|---|---|---|---|---|
| Core clock, setup in func and bist, slow corner, 5% OCV | 8.695 ns | met in every mode and corner, worst +0.250 ns (a lane's operand register); +0.046 ns in capture (`scan_en`) | met in every mode and corner, worst +0.823 ns (a correlator beam register); +0.017 ns in capture (`scan_en`) | release |
| Hold in every mode and corner | no negative slack | met, worst +0.053 ns (bank 0's address input, fast); beam outputs at least +0.112 ns | met, worst +0.058 ns (bank 2's address input, fast); beam outputs at least +0.131 ns | release |
| Port budgets against the clock pin | the specification's, `scan_en` 40% in capture | sdc 44 of 44, constrained 33 of 33 | sdc 44 of 44, constrained 33 of 33 | release |
| Clock pin slew, fanout 8 on clock buffers, port skew | 150 ps at typical; port skew 1.2 ns in shift and capture | clocks 32 of 32; port skew 1.0274 ns, the beam clock divider listed under timing.offset | clocks 32 of 32; port skew 0.9956 ns, the same | release |
| Electrical: slew, capacitance, fanout | the Liberty's | open: spi_miso 10.25 pF; slew and fanout pass | open: spi_miso 10.25 pF; slew and fanout pass | release |
| Snapshot time x lanes | at most 32,768 cycles | 10,916 x 3 = 32,748 (10.5k snapshots/s) | 8,192 x 4 = 32,768 (14.0k snapshots/s) | release, bench `test=workload` |
| BIST over 11 macros | under 40,000 cycles | 7,702 | 7,702 | release, bench `bist,bist_inject,read_stale,request_wait_read,request_wait_write` |
| Placed cells | about 32,000 (locked ceiling 64,000) | 40,921 | 48,224 | release |
| Utilization with SRAMs | 52% | 52.6%, core 1806.72 x 1806.84 um | 51.9%, core 1871.04 x 1871.10 um | own checks |
| Die area | the level's goal: at most 6,400,900 and 6,728,836 um2 | 6,400,900 um2 | 6,728,836 um2 | release |
| Clock skew, core_clk (routed spread) | port registers in their window; the plan's target 0.737 ns at slow | 0.645 ns slow, 0.314 ns fast | 0.961 ns slow, 0.542 ns fast (misses the target) | own checks |
| Scan | four chains within 1% | 1,038, 1,039, 1,038 and 1,039 flops, flush passes | 1,157, 1,157, 1,158 and 1,158 flops, flush passes | own checks |
| Bench runs | all pass | 12 of 12 (17 of 17 items) | 12 of 12 (17 of 17 items) | release |
| Gate-level bench | all pass | 24 of 24 items, synthesized and final netlists, four starts each | 24 of 24 items, synthesized and final netlists, four starts each | release |
| Coverage | 90% lines and branches | passed, 3 of 3 items | passed, 3 of 3 items | release |
| Mutants | 85% overall, 70% control | 25 of 30 (83.3%), control draw passed | 25 of 30 (83.3%), control draw passed | release |
| Routing on Metal2 to Metal5 | clean | 0 um above Metal5, antennas clean | 0 um above Metal5, antennas clean | release |
| Stricter antenna deck | no SRAM or pad gate, worst under 220 | no gate over 200 | worst 202.2 (a hold delay cell's input, Metal2), none over 220 | strict deck |
| Power | reported | 35.46 mW, clock 9.11 mW | 39.82 mW, clock 10.26 mW | release |
| Static IR drop | 3% per rail | 0.19% (2.32 mV) on VDD | 0.21% (2.56 mV) on VDD | release |
| DC current density | technology LEF | at most 15.9% of the limit (VSS, Metal1) | at most 15.4% of the limit (VSS, Metal1) | own checks |
| DRC with seal ring and fill | clean | clean | clean | release |
| TopMetal2 space beside a wide line (TM2.bR, not in the sign-off deck) | 5.0 um beside a line wider than 5.0 um over more than 50 um | no space under it | no space under it | TM2.bR check |
| LVS | clean | clean (kit pads and SRAMs as black boxes) | clean (kit pads and SRAMs as black boxes) | release |

"release" is the level's sign-off in the release 1.7 run (runs/release_1_7.rst); "own checks" are the ones run after it on the same final database; "strict deck" is `make strict-antenna-rev2` and `make strict-antenna-lanes4`, and "TM2.bR check" `make wide-space-rev2` and `make wide-space-lanes4`, in the same run. Revision 1's figures equal release 1.2's (runs/release_1_2.rst) and ECO 1's release 1.3's (runs/release_1_3.rst). Sign-off's figures are in runs/signoff.csv under chaffinch_rev2 and chaffinch_lanes4.

Three cell counts appear in the records. The synthesized logic count is Yosys's netlist without the buffers that ABC adds and the floorplan removes (30,041 for revision 1). Sign-off's `synth_cells` figure counts every cell of the synthesized netlist as it reads it, ABC's buffers included (39,026 for revision 1, 39,137 for the resynthesized revision 2, 47,583 for the derivative). Placed and routed cells are the standard cells of the final database without fill and decap: the logic after scan insertion, with the clock trees, the repair and hold buffers, the bank channel buffers and the antenna diodes, which equals sign-off's `placed_cells` on the same database.

## Hand-off

Each part has its own hand-off views. For revision 2, `make rev2-handoff rev2-reports` writes them into build/rev2/flow/handoff/ and the reports into build/rev2/flow/reports_handoff/, from its final database, its sign-off's ir folder and the SDC folder constraints/parts, and `make rev2-handoff-check rev2-handoff-check-bad` compares its models as below. For the four-lane part, `make lanes4-handoff lanes4-reports` and `make lanes4-handoff-check lanes4-handoff-check-bad` do the same in build/lanes4/flow. `make handoff reports` with no settings work on revision 1 in build/flow, and with `FLOW_BUILD=build/eco/flow SIGNOFF_CONFIG=signoff/chaffinch_eco1.toml` on ECO 1. Nothing under build/ is committed; runs/release_1_7.rst gives the release 1.7 model checks and runs/release_1_6.rst those of release 1.6 (`make rev2-reports` and `make lanes4-reports` were not run in either), runs/fixes.rst those of release 1.5, and runs/release_1_3.rst and runs/release_1_4_lanes4_reports.txt keep the earlier releases' excerpts.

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

The test command is `bash .ci/run`. It checks the lock, runs the model's unit tests, lays revision 2's copy of the sources (`make rev2-src`), runs the bench, coverage and mutants through `signoff` on chaffinch_rev2, shows the runs of fixes/tb.patch failing on the RTL they were written for (`make fixes-bench-bad`), and runs the four-state Icarus check on the patched RTL, since the base RTL and bench are frozen at release 1.2. It then runs revision 2's flow through placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, the floorplan and scan target check, and the scan flush. It does the same for the four-lane derivative on its own copy of the sources: the bench on chaffinch_lanes4, the flow through placement in build/ci_lanes4, `signoff run --early`, the floorplan and scan targets and the scan flush. Each of the project's own checks is also run once on a bad input, where it must fail: the floorplan check on a bad floorplan and on a pinless gap of 30 um, the fill check, the flow's constraint check, the scan flush, the stricter antenna deck, the TM2.bR check and the base DEF comparison. On a clean clone of commit 22e0c8c with an empty HOME and four threads, run beside the release 1.7 build, it passed 25 of 25 steps in 44 minutes; the commits after it change records, documents, signoff/pending and the runs' pictures. It does not run `make signoff`, which needs the routed chip.

| Command | What it does |
|---|---|
| `make synth floorplan place` | flow stages; each saves its database under build/flow/ and reruns only when its inputs' content changes |
| `make cts global_route route` | clock trees, global and detailed routing |
| `make post_route` | repair of the routed chip in func, bist, shift and capture, one corner a session, from the extraction, then incremental routing; a last guard round at slow |
| `make final` | final database, netlists, GDS with seal ring and fill, and the layout picture |
| `make signoff` | builds and signs off the two parts in two chains side by side, revision 2 at 8 threads and 8 jobs and the four-lane derivative at 7 (`SIGNOFF_ARGS=--record` renews each row of runs/signoff.csv); runs the own checks below, the stricter antenna deck and the TM2.bR check (`make wide-space`) on each final database, writes each level's output to build/signoff_logs/, and prints one verdict line, one own-check summary, the antenna deck's verdict and the TM2.bR check's verdict per level and the wall time. It exits non-zero when a level fails to build, a command fails or an own check fails or cannot run. Revision 1 and ECO 1 are signed off by `make signoff-base` and `make signoff-eco` |
| `make rev2-src` | revision 2's copy of rtl/ and tb/ in build/rev2/src: eco/rtl.patch, eco/tb.patch, fixes/rtl.patch and fixes/tb.patch, laid anew each time |
| `make rev2-synth` ... `make rev2-final` | the base flow's stages for revision 2 in build/rev2/flow, with the SDC folder constraints/parts, the block setup flow/rev2/setup.tcl and the stage beam_hold (flow/beam_hold.tcl) between post_route and final |
| `make signoff-rev2` | revision 2's final database, `signoff run signoff/chaffinch_rev2.toml`, then `make own-checks-rev2`, `make strict-antenna-rev2` and `make wide-space-rev2` on the same database |
| `make rev2-handoff rev2-reports rev2-handoff-check rev2-handoff-check-bad` | revision 2's hand-off views in build/rev2/flow/handoff/, its reports, and the model check with its bad cases |
| `make rev2-ci-flow rev2-check-floorplan` | revision 2's synthesis to placement with the flow's checks, and its floorplan and scan targets (`REV2_FLOW=` names the folder) |
| `make fixes-bench-bad` | the runs of fixes/tb.patch on the RTL they were written for, where each must fail: revision 2's RTL without fixes/rtl.patch (tests/cases/unmended.toml) and with release 1.5's copy of it (tests/cases/release15.toml, tests/cases/rtl_release15.patch) |
| `make test-gap-fill-pinch` | the fill check of flow/stream.py on two fill pieces that touch at a corner, where it must fail, and on a clean pair, where it must pass |
| `make test-check-floorplan-gap` | the floorplan check on a placed floorplan whose bank pair 1 is moved to leave a pinless gap of 30 um, where it must fail (`REPORT_DIR=` names the placed flow's reports) |
| `openroad -exit scripts/soft_reset_report.tcl` | the setup and hold slack of the synchronized stave soft reset to the stave side and of the core soft reset to the beam side, at one corner with sign-off's SPEF; settings in the script's header |
| `openroad -exit scripts/scan_enable_report.tcl` | the setup and hold slack from `scan_en` to every scan flop and clock gate in capture, at one corner with sign-off's SPEF |
| `make eco-src eco-synth` | the patched copy of rtl/ and tb/ in build/eco/src, laid anew each time, and its resynthesis in build/eco/flow/synth |
| `make eco eco-post_route eco-final` | ECO 1 on build/flow/final/chaffinch.odb, the base flow's post-route round on its result, and its final database, GDS and picture, all in build/eco/flow |
| `make strict-antenna-eco` | the stricter antenna deck on the ECO's GDS |
| `make lanes4-src` | the four-lane derivative's copy of rtl/ and tb/ in build/lanes4/src: eco/rtl.patch, eco/tb.patch, lanes4/lanes.patch, lanes4/select.patch, fixes/rtl.patch and fixes/tb.patch, laid anew each time |
| `make lanes4-synth` ... `make lanes4-final` | the base flow's stages for the derivative in build/lanes4/flow, with its block setup flow/lanes4/setup.tcl |
| `make signoff-lanes4` | the derivative's final database, `signoff run signoff/chaffinch_lanes4.toml`, then `make own-checks-lanes4`, `make strict-antenna-lanes4` and `make wide-space-lanes4` on the same database |
| `make strict-antenna-lanes4` | the stricter antenna deck on the derivative's GDS (build/strict_antenna_lanes4) |
| `make lanes4-handoff lanes4-reports` | the derivative's hand-off views in build/lanes4/flow/handoff/ and its reports in build/lanes4/flow/reports_handoff/, from its final database and its sign-off's ir folder |
| `make lanes4-handoff-check lanes4-handoff-check-bad` | the derivative's Liberty models against its routed timing arc by arc, and the same check failing on the wrong corner's models and on a shift model without hold arcs |
| `openroad -exit scripts/select_report.tcl` | the worst setup path at slow from each of the derivative's crossbar select registers, on a final database with sign-off's SPEF (`SELECT_SPEF=`) or on a global route stage's database; the stage settings come from the environment, as in the script's header |
| `make lanes4-ci-flow lanes4-check-floorplan` | the derivative's synthesis to placement with the flow's checks, and its floorplan and scan targets (`LANES4_FLOW=` names the folder) |
| `make lanes4-placed-picture` | the derivative's placed database drawn for the records |
| `make base-def-check` | the base's final DEF against release 1.2's SHA-256 (also run by `make signoff-base`); `make base-def-check-bad` shows it failing on another DEF |
| `make own-checks` | the own checks alone, one result line each: scan flush of the final netlist, the four-state check with its planted fault, the clock report, current density from the run's ir folder (build/signoff/chaffinch/ir, from the configuration's name) and the floorplan and scan targets; `make own-checks-bad` shows the summary failing without the ir folder |
| `make strict-antenna` | the kit's antenna deck made stricter at run time (a diode counts only on the layers that join it) on the whole final GDS (`STRICT_GDS=`); fails on any gate over 220 and lists those from 200 to 220 with instance, pin and net; not a sign-off item, and `make strict-antenna-bad` shows it failing on a 300 um antenna |
| `make wide-space` | the kit's recommended rule TM2.bR, which the sign-off deck does not report, on the whole final GDS (`WIDE_GDS=`, scripts/wide_space): fails on any TopMetal2 space under 5.0 um beside a line wider than 5.0 um over a parallel run of more than 50 um, and lists each with its place; `make wide-space-rev2` and `make wide-space-lanes4` run it on the parts' GDS, and `make wide-space-bad` shows it failing on tests/cases/wide_space_case.py |
| `make handoff reports` | hand-off views and reports of the base (`FLOW_BUILD=build/eco/flow SIGNOFF_CONFIG=signoff/chaffinch_eco1.toml` for ECO 1's), above |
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
