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

<img src="runs/closure-seventh.png" width="220" alt="Final ilkn_bridge: transmit banks north, receive banks south, logic band between, M7 bands shown as blockages">

**Release 1.2** is commit `69edaa1`, and its note is
`runs/release-1.2.rst`. Its closing run (run `closure-seventh`, `make
signoff` on that commit from an empty build folder) ended **SIGNOFF PASS**:
every check of the `signoff` command passed, inside the frozen outline of
257.256 by 333.18 um, with timing met at every corner in both modes, and
every check of the project's own passed. `signoff run --release` on that
build, alone on the machine afterwards, ended SIGNOFF PASS too. The RTL is
frozen at commit `f1c9d01`.

Release 1.2 is the first functional change on the released block. Each
receive lane takes word lock from the sync word, compared at every bit
offset in both polarities, so bring-up at the default metaframe of 2,048
blocks takes at most 4.0 metaframes to frame lock and 5.0 to `link_up` from
any offset. The receive reserve resets to 73 blocks, derived at one-beat
bursts with the far die's transmit pipeline and burst former (specification,
Receive reserve). The first diagnostic word after a reset or a CONTROL write
carries all ones, and a CONTROL write that keeps the framing in place keeps
its metaframe's CRC32.

Release 1.1 is commit `2a20b71` (run `closure-fifth`) and release 1.0
commit `dd3bd9f` (run `closure-fourth`). Their notes are
`runs/release-1.1.rst` and `runs/release-1.0.rst`.

## Targets and results

Figures come from run `closure-seventh`, the closing run of release 1.2.
Figures that rest on the typical-only SRAM timing model or on the abstract
macro views are marked as estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV | setup met in func and shift at SS, TT and FF, extracted, worst +9.9 ps at SS | `closure-seventh` |
| Hold | 8 ps uncertainty, SS and FF | met in func and shift at every corner, worst +5.7 ps at FF | `closure-seventh` |
| Transmit lanes against `tx_clk` | change within 70 ps of the falling edge | from 15.4 ps before to 8.2 ps after at SS, port checks met at every corner | `make lane-skew`, `closure-seventh` |
| Per-lane receive spread | 50 ps at SS and FF | 11.2 ps worst (lane 0, SS) | `make lane-skew`, `closure-seventh` |
| Per-lane transmit spread | 50 ps at SS and FF | 9.8 ps worst (lane 0, SS) | `make lane-skew`, `closure-seventh` |
| Receive pins | setup and hold at least 100 ps at SS, TT and FF | setup and hold at least +128.3 and +132.4 ps at SS, +141.2 and +134.6 at TT, +147.8 and +134.4 at FF | `make receive-pins`, `closure-seventh` |
| core_clk insertion | 350 ps | 317.3 ps at SS, 222.3 ps at FF | `make clock-report`, `closure-seventh` |
| core_clk skew | 80 ps | 61.7 ps at SS, 46.9 ps at FF | `make clock-report`, `closure-seventh` |
| Outline | die at most 85,720 um2, 1.3 to 1 | 257.256 by 333.18 um, 85,713 um2 | `closure-seventh` |
| Utilization | 53% routed | 52.21% | `make area-report`, `closure-seventh` |
| SLVT share | at most 32% of cells | 2.25% | `make area-report`, `closure-seventh` |
| Static IR drop | 3% per rail | 2.31% worst rail, 16.2 mV (estimate) | `closure-seventh` |
| Electrical | Liberty's and the SDC's limits | met | `closure-seventh` |
| Throughput, each direction | a beat on 90% of cycles | 92.8% transmit, 92.7% receive | `closure-seventh` bench |
| XOFF bound | next grant blocked within 20 cycles | 11 cycles, worst over 40 events on 8 lanes and 3 calendar pages | `make xoff-latency`, `closure-seventh` |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.7% of branches | `closure-seventh` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30 and 19 of 20 | `closure-seventh` |
| Planned size | 50,000 placed instances | 127,639 cells at 48 channels; the specification's section Size corrects the plan | `make area-report`, `closure-seventh` |
| Power | | 235.0 mW on the workload, 23.7 mW of it in the clock (estimates) | `closure-seventh` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass; every own check passes | `closure-seventh` |

Release 1.2 against release 1.1:

| Target | Specification | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|
| Frame lock from any bit offset, 2,048 blocks | 6 metaframes | 49.0 metaframes | 3.9994 metaframes | `make bringup-sweep` |
| `link_up` from any bit offset, 2,048 blocks | 7 metaframes | 50.0 metaframes | 4.9975 metaframes | `make bringup-sweep` |
| False frame lock | none | none seen | none seen in 72 bring-ups | `make bringup-sweep` |
| Bench bring-up run | 6 and 7 metaframes | 34.0 and 35.0, a miss | 3.999 and 4.997 | bench run `bringup` |
| Receive pool at one-beat bursts, far die obeying the stop bit | no overflow | reserve 60: the pool overran in round 3, DISCARD_COUNT 2 | reserve 73: least free count 11 | bench run `credits` |
| First diagnostic word after a reset or CONTROL write | all ones | `0000_0000` | `FFFF_FFFF` at all 9 writes of the restart sweep | bench runs `bringup` and `config` |
| Running disparity | every bit changes | bit 3 of six lanes never changed (run `route-second`) | -127 and +64 reached on every lane | bench run `saturation` |

The release 1.1 figures of the first three rows come from the same sweep run
on release 1.1's RTL, and those of the receive pool and the diagnostic word
from the bench runs with the files of commit `2147513` (`tb/README.rst`,
section Results). The release 1.2 figures of the sweep come from `make
bringup-sweep` and those of the bench's bringup run from `signoff run`, both
in run `closure-seventh`, and those of the other bench runs from
`tb/README.rst`, section Results.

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
bring-up sweep and its failing case, the flow through global placement with
its floorplan and scan checks, and `signoff run --early` on the placed
database. `.ci/run` installs pytest and calls it. A run from a clean clone of
commit `a81209d` passed in 41 minutes on 8 cores beside an ECO routing
session.

`make signoff` rebuilds everything from the sources to GDS and the views,
then runs the whole `signoff run` and, beside it, the project's own checks
and their failing cases. `make handoff` copies the small hand-off views into
`handoff/`, which `signoff run` compares with each build.

For release 1.2 the flow took 3 hours 24 minutes from synthesis to the final
database on 8 threads in run `closure-seventh`, from an empty folder with
the machine to itself. Detailed routing took 59 minutes at a router peak of
39.3 GB, and the ECO stage 89 minutes, with a routing session on 4 threads
at a peak of 41.4 GB, since its reroute loads every routed net. Give the ECO
stage the machine to itself. `make signoff` then took 1 hour 3 minutes, with
its largest process at 16.4 GB, for the GDS, the views, the own checks and
`signoff run`. The same flow took 1 hour 54 minutes in detailed routing and
2 hours 2 minutes in the ECO's router in run `closure-sixth`, and the cause
of the difference is not known. `doc/flow.rst` lists every target and the
project's own checks.

To rebuild a release, check out its commit, link `build/` to an empty folder
and run `make signoff`. Release 1.2 is commit `69edaa1`, release 1.1 commit
`2a20b71` and release 1.0 commit `dd3bd9f`.

## Corrections to the release 1.1 records

Two statements of the release 1.1 records need correcting. The records
themselves stay as they were landed.

* Release 1.1's closing run, `closure-fifth`, was not rebuilt from an empty
  folder. Its `build/` linked to a copy of the build folder of an earlier
  attempt, and every flow stage, the GDS and the views were kept by the
  content hash of their inputs. The release note's figure of about three
  hours from an empty folder adds up stage logs of several runs.
* The first release run of 1.1, which failed the rtl check, ran in its own
  checkout of commit `b412845` with `build/` linked to its own copy of the
  build folder, and wrote its report to `build/signoff/release/` there. The
  closing run ran at the same time in another checkout of `b412845`, with
  `build/` linked to another copy, and wrote `build/signoff/ilkn_bridge/`.
  The two runs shared no checkout, build folder or output folder. The
  release note put the cause in the command's register matching, but no run
  shows that, and the cause is not known. The release run that passed ran
  alone afterwards, in the checkout and folders of the failed one.

## Closed and open

Closed by release 1.2 (run `closure-seventh`): the lane lock from the sync
word with its false offsets stated (specification, Lane lock), the bench's
twelfth run `bringup` at 2,048 blocks with an entry walk over every position
of a sync block in both polarities, `make bringup-sweep` over all 67 offsets
on every lane with the 64 and 4,095 block cases, a relock and a far die that
ignores the stop bit, the saturation run reaching -127 and +64 on every
lane, the workload at 2,048 blocks, the receive reserve of 73 blocks, the
first diagnostic word after a reset or a CONTROL write, a CONTROL write that
keeps the framing in place, the bench's link loss bound after a switch
(`tb/README.rst`, Link loss after a switch, and `make link-loss-case`),
`make receive-pins` for the receive pin slacks at SS, TT and FF, a setup
repair after the incremental global route, and an ECO routing session that
works out every pin's access points, routes again the nets that DRT-1231
came from, and leaves no database behind when it fails. The bench checks the
reserve and the diagnostic words at its ports (runs `credits`, `bringup` and
`config`), each failing on the earlier files. The specification and the
interface specification state the top-up timing, the rotation pointer, a cut
segment, queued blocks, a failed control word's burst bit, CONTROL writes
with bursts in flight, the first checked diagnostic word, the five-metaframe
timeout, closes, close control words and the resets as the design behaves.

Open for release 1.2:

* `signoff/pending` holds the ECO routing case, which does not reproduce
  DRT-1231 on its 40 by 40 um window. The case stays in
  `tests/cases/eco_route`, outside the build and CI, and runs on the routed
  database of release 1.1, commit `2a20b71`.
* The rtl check of `signoff run` failed in run `closure-sixth`, with 6,403
  registers whose next states differ from the RTL, and in the first release
  run of release 1.1. Both times it ran beside other work. It passed on
  release 1.2's RTL in run `closure-seventh` and on four databases of an
  earlier rebuild of the same flow. The cause is not known.
* The flow's own shift mode reports on the ECO database read two chain
  inputs from scan ports short of hold, where `signoff` reads the same paths
  with margin (`doc/flow.rst`, Known weaknesses).

Closed by release 1.1 (run `closure-fifth`): the receive capture columns
with their short clock path, the receive lanes sized by their slacks with
no ECO trim, shift hold of the receive pins without an exception, the
forwarded clock delay set after the last change to the output flops, the
ECO stage's shared backward walk and receive lag measurement, and an ECO
reroute that leaves no corner spacing marker. The hand-off timing models
now list their timing groups in a fixed order, so that a rebuild gives the
same files.

Closed by release 1.0 (run `closure-fourth`): every check of the `signoff`
command, the `core_clk` tree within its insertion and skew limits, hold at
every corner in both modes, the frozen outline, the per-lane spreads,
utilization, the SLVT share, clock pin slew and the stand-alone hand-off
constraints, which give the sign-off port slacks within 0.5 ps in all 120
comparisons (`make handoff-sdc-check`).

Against release 1.1, setup slack at SS fell from +12.4 to +9.9 ps, the
worst receive pin setup from +130.0 to +128.3 ps and the earliest transmit
data from 12.1 to 15.4 ps before the `tx_clk` falling edge, all still within
their limits. The power estimate rose from 232.1 to 235.0 mW and the
standard cells from 119,240 to 127,639. Hold at FF rose from +4.5 to +5.7
ps, the IR drop fell from 2.45% to 2.31% and both spreads narrowed.
`runs/release-1.2.rst` and `doc/flow.rst` list the known weaknesses.

## Documents

* `doc/specification.rst`: the specification, with floorplan and clocking
* `doc/interface.rst`: ports and registers
* `doc/integration.rst`: integration notes for the chip team
* `doc/flow.rst`: the flow, the project's own checks and known weaknesses
* `doc/design_review.rst`: the review findings and the tests that cover them
* `model/README.rst`: the protocol models and the reference model
* `tb/README.rst`: the testbench and its runs
* `runs/`: the run table and a record of each run that decided something
