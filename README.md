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

<img src="runs/place-first.png" width="220" alt="Placed ilkn_bridge: transmit banks north, receive banks south, logic band between, M7 bands in maroon">

The design is **not signed off**. It has been synthesized and placed; the clock
tree, routing, GDS and a whole sign-off run are the next work.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV | core_clk register paths +34 ps after placement, ideal clocks | `place-first`, `fde195d` |
| Transmit lanes against `tx_clk` | change within 70 ps of the falling edge | -62 ps after placement with ideal clocks; the matched delay comes with the clock tree | `place-first`, `fde195d` |
| Receive lanes | 180 ps either side of the rx_clk edge | +120 ps at the capture flops after placement | `place-first`, `fde195d` |
| Shift mode | 5 ns scan clock | setup met, +602.9 ps | `place-first`, `fde195d` |
| Hold | 8 ps uncertainty, SS and FF | -9.3 ps before the clock tree and hold repair | `place-first`, `fde195d` |
| Throughput, each direction | a beat on 90% of cycles | 92% transmit, 92% receive (link capacity 92.1% at the workload's 512-block metaframe) | `signoff --only bench`, `022a3cc` |
| XOFF bound | next grant blocked within 20 cycles | 11 cycles, worst over XOFF events on every lane and page | `signoff --only bench`, `022a3cc` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 19 of 20 | `signoff --only mutants`, build of `7381cab` with the bench of the next commit |
| Planned size | 50,000 placed instances | 112,481 placed at 48 channels; corrected to about 130,000 | `synth-channels`, `place-first` |
| Utilization | 53% routed | 49.5% at placement | `place-first`, `fde195d` |
| SLVT share | at most 32% of cells | 0.2% at placement | `place-first`, `fde195d` |
| core_clk skew and insertion | 80 ps and 350 ps | not measured, no clock tree yet | |
| Per-lane receive and transmit spread | 50 ps at SS and FF | not measured, no clock tree yet | |
| Static IR drop | 3% per rail | not measured | |
| Sign-off | SIGNOFF PASS | not run on a routed design | |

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

It runs `signoff run signoff/ilkn_bridge.toml --only lock,design,bench` and
`--only mutants`, the reference model's tests, the four-state reset check, the flow through global
placement with its constraint, supply, floorplan and scan checks, and
`signoff run --early` on the placed database. `.ci/run` installs pytest and
calls it. A run from a clean clone takes about 21 minutes on 8 cores.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `scan`, `global_place`, `place` | the flow, one database per stage in `build/flow`; a stage reruns when its inputs' content changes |
| `make flow-image` | the layout picture of the placed design |
| `make bench`, `make mutants` | the testbench and the mutant check through `signoff` |
| `make xcheck` | the four-state reset check (`make xcheck-case` shows it failing on a design that is never reset) |
| `make flow-check-cases` | shows the floorplan check failing on each wrong input in `tests/cases/check_floorplan` |
| `make model` | the two Murphi protocol models (outside CI, about 6 minutes) |
| `make pytest` | the reference model's tests |
| `make signoff` | every sign-off check; it needs the routed database, which the flow does not build yet |

Make `build/` a link to a folder under `/var/cache` on a work machine, so that
long runs survive a new checkout.

## Checks of the project's own

The four-state reset check (`scripts/xcheck.sh`) and the floorplan check
(`scripts/check_floorplan.py`) are the project's own; each has been seen to
fail on a bad input. The per-lane skew report, the clock skew and insertion
script, the routed utilization and the clock-path slew measurement need the
clock tree and are not written yet. A design of one flat level has no flat
timing script to write.

## Documents

* `doc/specification.rst`: the specification, with floorplan and clocking
* `doc/interface.rst`: ports, registers and integration notes
* `doc/design_review.rst`: the review findings and the tests that cover them
* `model/README.rst`: the protocol models and the reference model
* `tb/README.rst`: the testbench and its runs
* `runs/`: the run table and a record of each run that decided something

## Open items

Open items stand in `signoff/pending` and `tb/pending`.
