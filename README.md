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

<img src="runs/closure-third.png" width="220" alt="Routed ilkn_bridge: transmit banks north, receive banks south, logic band between, M7 bands shown as blockages">

The closing run (run `closure-third`, `make signoff` from a clean checkout
of commit `32ce134`) ended **SIGNOFF PASS**: every check of the `signoff`
command passed, inside the frozen outline of 257.256 by 333.18 um, with
timing met at every corner in both modes. One target of the project's own
is still missed: the `core_clk` insertion and skew at SS, which
`make clock-report` measures and `signoff/pending` lists with its cause and
five attempts. A fifth tree meets both on estimates and waits for the next
layout pass (runs `cts-fifth` and `next-pass-grt`). The RTL is frozen at
commit `af5675f`. No release is declared while that target is open.

## Targets and results

Figures come from run `closure-third` unless another run is named. Figures
that rest on the typical-only SRAM timing model or on the abstract macro
views are marked as estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV | setup met in func and shift at SS, TT and FF, extracted, worst +9.4 ps at SS | `closure-third` |
| Hold | 8 ps uncertainty, SS and FF | met in func and shift at every corner, worst +4.1 ps at FF | `closure-third` |
| Transmit lanes against `tx_clk` | change within 70 ps of the falling edge | port checks met at every corner | `closure-third` |
| Per-lane receive spread | 50 ps at SS and FF | 25.4 ps worst (SS) | `make lane-skew`, `closure-third` |
| Per-lane transmit spread | 50 ps at SS and FF | 39.7 ps worst (SS) | `make lane-skew`, `closure-third` |
| core_clk insertion | 350 ps | 414.6 ps at SS (missed), 278.5 ps at FF | `make clock-report`, `closure-third` |
| core_clk skew | 80 ps | 102.7 ps at SS (missed), 68.5 ps at FF | `make clock-report`, `closure-third` |
| Outline | die at most 85,720 um2, 1.3 to 1 | 257.256 by 333.18 um, 85,713 um2 | `closure-third` |
| Utilization | 53% routed | 51.42% | `make area-report`, `closure-third` |
| SLVT share | at most 32% of cells | 3.29% | `make area-report`, `closure-third` |
| Static IR drop | 3% per rail | 1.99% worst rail (estimate) | `closure-third` |
| Electrical | Liberty's and the SDC's limits | met | `closure-third` |
| Throughput, each direction | a beat on 90% of cycles | 92% transmit, 92% receive | `closure-third` bench |
| XOFF bound | next grant blocked within 20 cycles | 11 cycles, worst over 8 lanes and 3 calendar pages | `make xoff-latency`, `closure-third` |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.7% of branches | `closure-third` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 19 of 20 | `closure-third` |
| Planned size | 50,000 placed instances | 121,449 cells at 48 channels; the specification's section Size corrects the plan | `closure-third` |
| Power | | 225.6 mW on the workload (estimate) | `closure-third` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass; record wrote its figures and compared none; the own check of the `core_clk` tree fails | `closure-third` |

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
(run `clean-rebuild`); the ECO stage now adds about 28 minutes, and from the
ECO stage on the closing run took 2 hours 4 minutes (run `closure-third`).
`doc/flow.rst` lists every target and the project's own checks.

## Closed and open

Closed in run `closure-third`: every check of the `signoff` command, with
the corner spacing markers that the ECO stage left between rerouted and held
nets in run `closure-second`; the stage now checks each round with the
router's rule checker and routes the marked nets again. Closed before it:
hold at every corner in both modes, the tie nets' slew, the ECO stage in the
chain, the frozen outline, the per-lane spreads, utilization, the SLVT
share, clock pin slew and the stand-alone hand-off constraints, which give
the sign-off port slacks within 0.5 ps (`make handoff-sdc-check`).

Open: the `core_clk` insertion and skew at SS. A fifth tree meets both on
estimates at the tree stage (run `cts-fifth`). On the branch `next-pass` it
reached global routing with no overflow, where it reads 361.0 ps on the
global-route estimates and misses the spread and port setup of one transmit
lane and shift hold at FF on the receive capture flops (run
`next-pass-grt`). No release is declared while it is open.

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
