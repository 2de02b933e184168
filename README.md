# Chaffinch-SAB

Chaffinch-SAB is the receive beamformer of a multibeam survey sonar, in IHP SG13G2. It takes four subbands of 64 staves from the front end at 50 MHz, forms 128 beams per snapshot with three steering lanes and a split-aperture correlator, and sends amplitude, phase and coherence of each beam to the host on a forwarded-clock byte port. An SPI slave configures it, and a March C- BIST covers its eleven SRAMs. The core runs at 115 MHz inside a 72-pad ring, with full scan in four chains.

![Placed chip](runs/placed.png)

The specification is doc/plan.rst, the pins and registers are in doc/interface.rst, the pad list is doc/pads.rst, and the design review is doc/design_review.rst. Run records are in runs/.

## Status

The chip is **not signed off**. The RTL, reference model and testbench are complete and pass `signoff run --only lock,design,bench,coverage,mutants`; the flow reaches a clock tree with timing met at both corners and a global route, but detailed routing did not converge (Metal4 shorts to the SRAMs' supply pins over the bank column, runs/route_first.rst). No GDS or whole `signoff` run exists yet, and the RTL is not frozen. signoff/pending lists every check that the routed chip still owes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, func, slow corner, 5% OCV | 8.695 ns | +0.876 ns setup after CTS; +0.143 ns at global route after repair | runs/route_first.rst |
| Hold, slow and fast | no negative slack | +0.052 ns slow, +0.018 ns fast after CTS | runs/route_first.rst |
| Snapshot time x lanes | at most 32,768 cycles | 10,916 x 3 = 32,748 | bench `test=workload` |
| BIST over 11 macros | under 40,000 cycles | 7,702 | bench `test=bist` |
| Placed cells | about 32,000 (locked ceiling 64,000) | 35,312 with three lanes | runs/lanes.rst |
| Utilization with SRAMs | 52% | 51.6% placed, 53.1% after CTS | runs/lanes.rst |
| Scan | four chains within 1% | 1,012 to 1,013 flops, flush passes | runs/scan_clock.rst |
| Bench runs | all pass | 12 of 12 | `signoff run --only bench` |
| Coverage | 90% lines and branches | 99.5% and 99.1% | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff run --only mutants` |
| Routing on Metal1 to Metal5 | clean | 4,625 router markers, stopped | runs/route_first.rst |
| Static IR drop | 3% per rail | not run | |
| DRC and LVS with seal ring and fill | clean | not run | |

The figures come from the runs named, on the commits that added their records. The table of runs is runs/runs.rst.

## Use

The test command is `bash .ci/run`. It checks the lock, runs the model's unit tests, the bench, coverage and mutants through `signoff`, the four-state Icarus check, the flow through placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, the floorplan and scan target check, and the scan flush; each of the project's own checks is also run once on a bad input, where it must fail. It takes about 15 minutes.

| Command | What it does |
|---|---|
| `make synth floorplan place` | flow stages; each saves its database under build/flow/ and reruns only when its inputs' content changes |
| `make cts route final` | clock tree, routing, GDS with seal ring and fill |
| `make ci-flow` | synthesis to placement plus the flow's checks |
| `make cases` | regenerates tests/cases/ from model/gen_cases.py |
| `make model-test` | the model's unit tests |
| `make xcheck` | four-state Icarus run: no output unknown after reset (and the same check failing on a planted fault) |
| `make scan-check` | shifts a pattern through the four scan chains of a database's netlist (`SCAN_DB=`), and `make scan-check-bad` shows it failing on a cut chain |
| `make clock-report` | insertion delay and skew per clock and corner after the tree (`CLOCK_DB=`) |
| `make signoff` | every check of `signoff` on the final layout |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. Nothing is downloaded at build time.
