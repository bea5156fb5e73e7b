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

<img src="runs/closure-first.png" width="220" alt="Routed ilkn_bridge: transmit banks north, receive banks south, logic band between, M7 bands shown as blockages">

The design is **not signed off**. The first closure pass (run `closure-first`) laid out the
frozen outline of 257.256 by 333.18 um and took hold at FF from 62 endpoints
at -15.7 ps to 11 at -1.1 ps, with hold met at SS and TT. Its partial
sign-off run, every check but rtl, gatesim and the function checks other
than the bench, leaves hold at FF, one electrical slew item on a tie net,
and the `core_clk` insertion and skew at SS open; `signoff/pending` gives
each with its cause. The last whole `signoff run` (run `clean-rebuild`, on
the layout of run `route-third`) ended SIGNOFF OPEN with 26 checks passing.
The RTL is frozen at commit `af5675f`.

## Targets and results

Figures that rest on the typical-only SRAM timing model or on the abstract
macro views are marked as estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV | setup met in func and shift at SS, TT and FF, extracted | `closure-first` |
| Hold | 8 ps uncertainty, SS and FF | met at SS and TT; -1.1 ps at FF on 11 endpoints, one a transmit bank input (estimate) (missed) | `closure-first` |
| Transmit lanes against `tx_clk` | change within 70 ps of the falling edge | port checks met at every corner | `closure-first` |
| Per-lane receive spread | 50 ps at SS and FF | 25.4 ps worst (SS) | `make lane-skew`, `closure-first` |
| Per-lane transmit spread | 50 ps at SS and FF | 39.7 ps worst (SS) | `make lane-skew`, `closure-first` |
| core_clk insertion | 350 ps | 414.6 ps at SS (missed), 278.5 ps at FF | `make clock-report`, `closure-first` |
| core_clk skew | 80 ps | 102.7 ps at SS (missed), 68.5 ps at FF | `make clock-report`, `closure-first` |
| Outline | die at most 85,720 um2, 1.3 to 1 | 257.256 by 333.18 um, 85,713 um2 | `closure-first` |
| Utilization | 53% routed | 51.40% | `make area-report`, `closure-first` |
| SLVT share | at most 32% of cells | 3.30% | `make area-report`, `closure-first` |
| Static IR drop | 3% per rail | 1.99% worst rail (estimate) | `closure-first` |
| Electrical | Liberty's and the SDC's limits | 9 pins of one tie net over the slew limit (missed) | `closure-first` |
| Throughput, each direction | a beat on 90% of cycles | 92% transmit, 92% receive | `closure-first` bench |
| XOFF bound | next grant blocked within 20 cycles | 11 cycles, worst over 8 lanes and 3 calendar pages | `make xoff-latency`, `closure-first` |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.7% of branches | `route-first` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 19 of 20 | `route-first` |
| Planned size | 50,000 placed instances | about 121,000 cells at 48 channels; the specification's section Size corrects the plan | `closure-first` |
| Power | | 225.6 mW on the workload (estimate) | `closure-first` |
| Sign-off | SIGNOFF PASS | partial run of 20 checks: hold open, electrical fails; last whole run SIGNOFF OPEN | `closure-first`, `clean-rebuild` |

`CHANNELS` is 48. No allowed setting comes near the planned 50,000
instances; the specification's section Size gives the corrected figure and
its cause.

## Tools

You need the installed `signoff` command, which is the project's sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, read in place. `make model` also needs the
Debian package `rumur` and a C compiler.

## Building and testing

The test command that CI runs is:

    make ci

It runs `signoff run` on the lock, design and bench checks, the mutants and
the coverage, the reference model's tests, the four-state reset check, the
flow through global placement with its floorplan and scan checks, and
`signoff run --early` on the placed database. `.ci/run` installs pytest and
calls it. A run from a clean clone takes about 17 minutes on 8 cores.

`make signoff` rebuilds everything from the sources to GDS and the views,
runs the project's own checks and their failing cases, and then the whole
`signoff run`. From a clean checkout it took 5 hours 9 minutes on 8 threads
(run `clean-rebuild`). `doc/flow.rst` lists every target and the project's
own checks.

## Closed and open

Closed in run `closure-first`: the frozen outline, hold at SS and TT, the
shift-mode input paths, the transmit bank inputs but one, the per-lane
spreads, utilization, the SLVT share, clock pin slew and the hand-off
constraints, which give the sign-off port slacks within 0.001 ps (`make
handoff-sdc-check`). Open: hold at FF on 11 endpoints, the slew of one tie
net, the `core_clk` insertion and skew at SS, and the ECO stage, which has
routed a small change in a trial but has not run whole. No release is
declared.

Open items stand in `signoff/pending`, each with its cause and its best
figure. `doc/flow.rst` lists the known weaknesses.

## Documents

* `doc/specification.rst`: the specification, with floorplan and clocking
* `doc/interface.rst`: ports and registers
* `doc/integration.rst`: integration notes for the chip team
* `doc/flow.rst`: the flow, the project's own checks and known weaknesses
* `doc/design_review.rst`: the review findings and the tests that cover them
* `model/README.rst`: the protocol models and the reference model
* `tb/README.rst`: the testbench and its runs
* `runs/`: the run table and a record of each run that decided something
