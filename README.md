# Sangamon-ILKN

Sangamon-ILKN is an Interlaken-style die-to-die bridge. It takes 128-bit
AXI4-Stream packets from the chiplet fabric, tagged with a channel, queues them
per channel in sixteen SRAM banks, and sends them as bursts over eight 16-bit
source-synchronous lanes in two groups with their own forwarded clocks. The
receive path captures, aligns and checks the lanes, reassembles the bursts per
channel and hands them back to the fabric. Per-channel XON/XOFF travels in a
calendar on every control word. The block is one flat level, `ilkn_bridge`,
built in ASAP7 for an 889 ps core clock with 18 SRAM macros, in the modes
`func` and `shift`.

<img src="runs/route-third.png" width="220" alt="Routed ilkn_bridge: transmit banks north, receive banks south, logic band between, M7 bands shown as blockages">

The design is **not signed off**. It has been taken to GDS three times, and
the whole sign-off run has been made on each pass. On the third (run
`route-third`) every check but slack passes on its own items, among them
DRC, LVS, routing, gate-level simulation, equivalence, rtl, power, static IR
drop, clock pin slew and electrical slew, and setup is met in both modes at
every corner. Hold is open at FF (62 endpoints, -15.7 ps) and TT (3
endpoints, -1.3 ps), and stands in `signoff/pending` with its cause.
`make signoff` from a clean checkout (run `clean-rebuild`) rebuilt that
design bit for bit, and its sign-off run had slack as the only open check.
The RTL is frozen (see RTL freeze below).

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV | setup met in func and shift at SS, TT and FF, +5.9 ps worst, extracted | `route-third`, `cc45b57` |
| Hold | 8 ps uncertainty, SS and FF | met at SS (+2.1 ps); -15.7 ps at FF on 62 endpoints in func, transmit bank data inputs and ingress scan inputs, and -1.3 ps at TT on 3 (missed) | `route-third`, `cc45b57` |
| Transmit lanes against `tx_clk` | change within 70 ps of the falling edge | data from 35.4 ps before to 13.3 ps after the edge at SS, port checks met | `route-third`, `cc45b57` |
| Receive lanes | 180 ps either side of the rx_clk edge | setup and hold met at the capture flops | `route-third`, `cc45b57` |
| Per-lane receive spread | 50 ps at SS and FF | 22.8 ps worst (SS) | `make lane-skew`, `route-third` |
| Per-lane transmit spread | 50 ps at SS and FF | 36.0 ps worst (SS) | `make lane-skew`, `route-third` |
| core_clk skew | 80 ps | 85.2 ps at SS (missed), 64.6 ps at FF | `make clock-report`, `route-third` |
| core_clk insertion | 350 ps | 415.2 ps at SS (missed), 284.0 ps at FF | `make clock-report`, `route-third` |
| Utilization | 53% routed | 52.56% | `make area-report`, `route-third` |
| SLVT share | at most 32% of cells | 2.84% | `make area-report`, `route-third` |
| Static IR drop | 3% per rail | 2.24% VDD, 1.75% VSS | `route-third`, `cc45b57` |
| Throughput, each direction | a beat on 90% of cycles | 92% transmit, 92% receive | `route-third` bench, `cc45b57` |
| XOFF bound | next grant blocked within 20 cycles | 11 cycles, worst over every lane and page | `route-third` bench, `cc45b57` |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.7% of branches | `route-first`, `e7fb4b2` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 19 of 20 | `route-first`, `e7fb4b2` |
| Planned size | 50,000 placed instances | 138,979 cells routed at 48 channels, plus 10,871 taps; corrected to about 130,000 before hold buffering | `route-third` |
| Power | | 226.8 mW on the workload | `route-third` |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 checks pass, none fails; slack open on hold | `clean-rebuild`, `be5ba20` |

`CHANNELS` is 48. The first synthesis gave 127,133 cells at 64 channels and
116,638 at 48, so no allowed setting comes near the planned 50,000 instances;
the specification's section Size gives the corrected figure and its cause.

## Tools

You need the installed `signoff` command, which is the project's sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, read in place. `make model` also needs the
Debian package `rumur` and a C compiler.

## Building and testing

The test command that CI runs is:

    make ci

It runs `signoff run signoff/ilkn_bridge.toml --only lock,design,bench`,
`--only mutants` and `--only coverage`, the reference model's tests, the four-state reset check, the flow through global
placement with its constraint, supply, floorplan and scan checks, and
`signoff run --early` on the placed database, and the coverage check.
`.ci/run` installs pytest and calls it. A run from a clean clone takes about
18 minutes on 8 cores.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place`, `cts`, `cts_repair`, `global_route`, `detail_route`, `final` | the flow, one database per stage in `build/flow`; a stage reruns when its inputs' content changes |
| `make eco` | the timing ECO on the routed database (outside the chain: its detailed routing reroutes every net and ran out of memory) |
| `make gds`, `make views` | the GDS, and the hand-off netlists, abstract, SPEF, Liberty at SS and FF, and SDC |
| `make flow-image`, `make final-image` | the layout pictures of the placed and the routed design |
| `make bench`, `make mutants` | the testbench and the mutant check through `signoff` |
| `make xcheck` | the four-state reset check (`make xcheck-case` shows it failing on a design that is never reset) |
| `make flow-check-cases` | shows the floorplan check failing on each wrong input in `tests/cases/check_floorplan` |
| `make model` | the two Murphi protocol models (outside CI, about 6 minutes) |
| `make pytest` | the reference model's tests |
| `make signoff` | rebuilds everything to GDS and the views, runs the project's own checks and their failing cases, then `signoff run` |

Make `build/` a link to a folder under `/var/cache` on a work machine, so that
long runs survive a new checkout.

`make signoff` from a clean checkout of commit `be5ba20` took 5 hours 9
minutes on 8 threads (run `clean-rebuild`). GDS and the views were done after
3 hours 38 minutes, 2 hours 50 minutes of it detailed routing, the project's
own checks and their cases took about 18 minutes, and the whole `signoff
run` 73 minutes. Other work ran beside it for part of that time, so a
machine left to it alone should take somewhat less. Detailed routing peaks
at about 43 GB, so run nothing else large beside it on a 48 GB machine.

## Checks of the project's own

`signoff` does not measure every target of the specification, so the
project checks the rest with short scripts of its own. `make signoff` runs
each of them, and each has been seen to fail on a deliberately wrong input.

| Target | Script | Failing cases |
|---|---|---|
| Per-lane receive and transmit spread, 50 ps at SS and FF, written as the per-lane skew report for integration | `make lane-skew` (`flow/lane_skew.tcl`, `scripts/lane_skew.py`) | `make lane-skew-cases`: a capture flop moved far from its pin, a cut capture net, an open output |
| core_clk skew 80 ps and insertion 350 ps, SS and FF | `make clock-report` (`flow/clock_report.tcl`) | `make clock-report-cases`: the placed database, which has no tree |
| Routed utilization 53% and SLVT share 32% | `make area-report` (`flow/area_report.tcl`) | `make area-report-cases`: every cell swapped to SLVT, every cell upsized |
| Scan chains shift through the final netlist | `make scan-shift` (`scripts/scan_shift.py`) | `make scan-shift-case`: swapped, cut and misordered chains |
| No control output unknown after reset (Icarus, four-state) | `make xcheck` (`scripts/xcheck.sh`) | `make xcheck-case`: a design that is never reset |
| Floorplan, pins, macros, chains and layers of the placed design | `make flow-ci` (`scripts/check_floorplan.py`) | `make flow-check-cases` |

The constraints set no slew limit on clock paths, so no clock slew script is
needed; `signoff` holds clock pins to the kit's limit. A design of one flat
level has no flat-timing script to write.

## RTL freeze

The RTL is frozen at commit `af5675f`, the last commit that changed a file
under `rtl/`. The routed passes and the bench runs since then called for no
RTL change: the bench, the coverage runs and the mutants found no fault, and
every sign-off miss of runs `route-first` to `route-third` lies in the
layout, the constraints or the pairing of two merged registers.

The outline for 53% utilization on a rectangle of 1.3 to 1, long edges east
and west, follows from the areas of the routed design of run `route-third`.

| Item | Count | Area (um2) |
|---|---|---|
| Standard cells, buffers included | 138,979 | 20,718.0 |
| of which buffers | 31,299 | 3,241.4 |
| Taps | 10,871 | 317.0 |
| Macros | 18 | 23,033.5 |
| Counted for utilization | | 44,068.5 |

At 53% this needs a core of 83,148 um2. Rounded up to whole sites (0.054 um)
and rows (0.27 um), that is a core of 252.94 by 328.86 um (83,180 um2,
52.98%), and with the floorplan's margin of 2.16 um a die of 257.26 by
333.18 um (85,713 um2). The present core is 253.91 by 330.21 um.

## Known weaknesses

* Hold is repaired on placement estimates before global routing, with a
  margin of 15 ps. On 62 paths at FF, transmit bank data inputs and ingress
  scan inputs, those estimates read at least 15 ps, and up to about 31 ps,
  better than the extracted wires, and these paths miss hold after routing
  (run `route-third`).
* The eco stage is not in the chain. Its repair works on the extracted
  wires, but its detailed routing reroutes every net in the first iteration
  and was killed for memory at 44 GB (run `route-second`).
* Hold repair after the tree stops after one pass, at -35.6 ps; global
  routing calls it again.
* Clock pins that read over 50 ps at SS on the global routes get a buffer
  below their leaf. That adds a level to the tree at those pins, and the
  core_clk skew at SS then misses its target (85.2 ps, run `route-third`).
* The core_clk insertion delay misses its target at SS, and the receive trees
  are balanced trees, not the single level to the capture column that the
  plan gives; three buffers on each receive lane bit, added before hold
  repair, make up for their latency.
* The rtl check proves the running disparity of the transmit lanes only by
  its random runs, since synthesis merges bit 0 of two registers behind it.
  In run `route-second`, bit 3 of six lanes never changed in
  those runs, so that bit is neither proved nor exercised there.
* The transmit link RAM and its refill logic are unreachable under the credit
  rules, and `tx_queue` and `rx_queue` carry two copies of one queue scheme.
* Bring-up on an idle link can hold a false word lock until the
  five-metaframe timeout.

## Documents

* `doc/specification.rst`: the specification, with floorplan and clocking
* `doc/interface.rst`: ports, registers and integration notes
* `doc/design_review.rst`: the review findings and the tests that cover them
* `model/README.rst`: the protocol models and the reference model
* `tb/README.rst`: the testbench and its runs
* `runs/`: the run table and a record of each run that decided something

## Open items

Open items stand in `signoff/pending` and `tb/pending`.
