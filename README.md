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

<img src="runs/closure-fifth.png" width="220" alt="Routed ilkn_bridge: transmit banks north, receive banks south, logic band between, M7 bands shown as blockages">

**Release 1.1** is commit `2a20b71`, and its note is
`runs/release-1.1.rst`. Its closing run (run `closure-fifth`, `make signoff`
from a clean checkout of commit `b412845`) ended **SIGNOFF PASS**: every
check of the `signoff` command passed, inside the frozen outline of 257.256
by 333.18 um, with timing met at every corner in both modes, and every check
of the project's own passed. `signoff run --release` on that build ended
SIGNOFF PASS too. Release 1.1 builds the receive capture and the forwarded
clocks at their cause. Release 1.0 is commit `dd3bd9f` (run
`closure-fourth`), and its note is `runs/release-1.0.rst`.

**Release 1.2 is in progress** and not yet signed off. It is the first
functional change on the released block. Each receive lane now takes word
lock from the sync word, compared at every bit offset in both polarities,
instead of from 64 valid headers, which idle lanes also show at false
offsets. Bring-up at the default metaframe of 2,048 blocks takes at most 4.0
metaframes to frame lock and 5.0 to `link_up` from any offset, against up to
49 and 50 in release 1.1 (`make bringup-sweep`). The transmit lanes register
their word's ones count, so the rtl check no longer needs a `[[retimed]]`
entry for the running disparity. The receive reserve resets to 73 blocks,
derived at one-beat bursts with the far die's transmit pipeline and burst
former (specification, Receive reserve), where 60 let a far die that obeys
the stop bit overrun the receive pool. The first diagnostic word after a
reset or a CONTROL write carries all ones, and a CONTROL write that keeps the
framing in place keeps its metaframe's CRC32. The RTL is frozen at commit
`f1c9d01`. Run `closure-sixth` laid it out from an empty folder to the
final database, the GDS and the views (`runs/closure-sixth.rst`). Its
`signoff run` ended SIGNOFF FAIL on two checks. The rebuilt check found the
committed hand-off views to be release 1.1's, and this build's views are now
in `handoff/`. The rtl check found 6,403 registers whose next states differ
from the RTL, a failure whose cause is not traced and which stands in
`signoff/pending`. The closing run and the release run are still to come.

## Targets and results

Figures come from run `closure-fifth`, the closing run of release 1.1,
unless another run is named. Figures that rest on the typical-only SRAM
timing model or on the abstract macro views are marked as estimates. The
table after it gives what release 1.2's RTL and bench have reached so far.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 0.63 V, 100 C, 5% OCV | setup met in func and shift at SS, TT and FF, extracted, worst +12.4 ps at SS | `closure-fifth` |
| Hold | 8 ps uncertainty, SS and FF | met in func and shift at every corner, worst +4.5 ps at FF | `closure-fifth` |
| Transmit lanes against `tx_clk` | change within 70 ps of the falling edge | from 12.1 ps before to 9.2 ps after at SS, port checks met at every corner | `make lane-skew`, `closure-fifth` |
| Per-lane receive spread | 50 ps at SS and FF | 12.6 ps worst (lane 1, SS) | `make lane-skew`, `closure-fifth` |
| Per-lane transmit spread | 50 ps at SS and FF | 12.2 ps worst (lane 5, SS) | `make lane-skew`, `closure-fifth` |
| Receive pins | setup and hold at least 100 ps at SS, TT and FF | setup and hold at least +130.0 and +129.2 ps at SS, +143.0 and +131.8 at TT, +148.8 and +132.1 at FF | `make receive-pins` on the build of `closure-fifth` |
| core_clk insertion | 350 ps | 317.1 ps at SS, 225.9 ps at FF | `make clock-report`, `closure-fifth` |
| core_clk skew | 80 ps | 65.3 ps at SS, 52.7 ps at FF | `make clock-report`, `closure-fifth` |
| Outline | die at most 85,720 um2, 1.3 to 1 | 257.256 by 333.18 um, 85,713 um2 | `closure-fifth` |
| Utilization | 53% routed | 51.08% | `make area-report`, `closure-fifth` |
| SLVT share | at most 32% of cells | 2.40% | `make area-report`, `closure-fifth` |
| Static IR drop | 3% per rail | 2.45% worst rail, 17.1 mV (estimate) | `closure-fifth` |
| Electrical | Liberty's and the SDC's limits | met | `closure-fifth` |
| Throughput, each direction | a beat on 90% of cycles | 92% transmit, 92% receive | `closure-fifth` bench |
| XOFF bound | next grant blocked within 20 cycles | 11 cycles, worst over 40 events on 8 lanes and 3 calendar pages | `make xoff-latency`, `closure-fifth` |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.7% of branches | `closure-fifth` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 19 of 20 | `closure-fifth` |
| Planned size | 50,000 placed instances | 119,240 cells at 48 channels; the specification's section Size corrects the plan | `closure-fifth` |
| Power | | 232.1 mW on the workload, 23.6 mW of it in the clock (estimates) | `closure-fifth` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass; every own check passes | `closure-fifth` |

Release 1.2 so far, on the RTL of commit `f1c9d01`:

| Target | Specification | Release 1.1 | Release 1.2 so far | Run |
|---|---|---|---|---|
| Frame lock from any bit offset, 2,048 blocks | 6 metaframes | 49.0 metaframes | 3.9994 metaframes | `make bringup-sweep` |
| `link_up` from any bit offset, 2,048 blocks | 7 metaframes | 50.0 metaframes | 4.9975 metaframes | `make bringup-sweep` |
| False frame lock | none | none seen | none seen in 72 bring-ups | `make bringup-sweep` |
| Bench bring-up run | 6 and 7 metaframes | 34.0 and 35.0, a miss | 3.999 and 4.997 | bench run `bringup` |
| Receive pool at one-beat bursts, far die obeying the stop bit | no overflow | reserve 60: the pool overran in round 3, DISCARD_COUNT 2 | reserve 73: least free count 11 | bench run `credits` |
| First diagnostic word after a reset or CONTROL write | all ones | `0000_0000` | `FFFF_FFFF` at all 9 writes of the restart sweep | bench runs `bringup` and `config` |
| Throughput at 2,048 blocks | a beat on 90% of cycles | 92.8% and 92.6% with `+metaframe=2048` (bench guide of release 1.1) | 92.8% transmit, 92.7% receive | bench run `workload` |
| Running disparity | every bit changes | bit 3 of six lanes never changed (run `route-second`) | -127 and +64 reached on every lane | bench run `saturation` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 19 of 20 | 27 of 30 and 19 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 98.8% and 98.7% | 98.8% and 98.7% | `signoff run --only coverage` |
| Synthesized cells | | 116,396 | 124,630 | run `closure-sixth` |
| Layout | every target of release 1.1 | met (`closure-fifth`) | final database; setup +9.9 ps at SS, hold +5.7 ps at FF; `signoff run` failed rtl and rebuilt, passed the other 27 | run `closure-sixth` |

The release 1.1 figures of the first three rows come from the same sweep run
on release 1.1's RTL, and those of the receive pool and the diagnostic word
from the bench runs with the files of commit `2147513` (`tb/README.rst`,
section Results).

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

For release 1.1 the flow took 2 hours 48 minutes from synthesis to the final
database on 8 threads, counted stage by stage from the stage logs of the
build of run `closure-fifth`. Detailed routing took 53 minutes at a router
peak of 38.2 GB, and the ECO stage 82 minutes at 39.6 GB, since its reroute
loads every routed net. The closing run kept every flow stage and view and
took 1 hour 14 minutes for the own checks and `signoff run`, at a peak of
17.0 GB. In run `sync-lock-first` on release 1.2's RTL, detailed routing
took 72 minutes at a router peak of 39.3 GB, and the ECO stage's router
needed more than 44 GB on 8 threads, more than this 48 GB machine could give
beside its other work. In run `closure-sixth` the flow took 3 hours 26
minutes from synthesis to the end of the detailed routing stage, of which
detailed routing took 2 hours 8 minutes at a router peak of 39.5 GB. Its ECO
stage took 2 hours 58 minutes, with a routing session on 4 threads of 2
hours 2 minutes at a peak of 41.4 GB, so it needs the machine to itself.
`make signoff` then took about 1 hour 55 minutes for the final database,
the GDS, the views, the own checks and `signoff run`.
`doc/flow.rst` lists every target and the project's own checks.

To rebuild a release, check out its commit, link `build/` to an empty folder
and run `make signoff`. Release 1.1 is commit `2a20b71` and release 1.0
commit `dd3bd9f`. Release 1.2 has no commit yet.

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
  alone afterwards, in the checkout and folders of the failed one. From
  release 1.2 on, the release run gets an output folder of its own and runs
  alone after the closing run.

## Closed and open

Done for release 1.2 so far: the lane lock from the sync word with its
false offsets stated (specification, Lane lock), the bench's twelfth run
`bringup` at 2,048 blocks with an entry walk over every position of a sync
block in both polarities, `make bringup-sweep` over all 67 offsets on every
lane with the 64 and 4,095 block cases, a relock and a far die that ignores
the stop bit, both run first on release 1.1's RTL, where they fail, the
saturation run reaching -127 and +64 on every lane, the workload at 2,048
blocks, `make receive-pins` for the receive pin slacks at SS, TT and FF in
`make signoff`, a setup repair after the incremental global route, and an
ECO routing session that works out every pin's access points, routes again
the nets that DRT-1231 came from, and leaves no database behind when it
fails. Since then the receive reserve is derived at one-beat bursts and
resets to 73 blocks, the first diagnostic word after a reset or a CONTROL
write carries all ones, the bench checks both at its ports (runs `credits`,
`bringup` and `config`, each failing on the earlier files), its monitor
locks its lanes from the sync word, and the RTL is frozen again at
`f1c9d01`. The specification and the interface specification now state the
top-up timing, the rotation pointer, a cut segment, queued blocks, a failed
control word's burst bit, CONTROL writes with bursts in flight, the first
checked diagnostic word, the five-metaframe timeout, closes, close control
words and the resets as the design behaves.

Open for release 1.2: the closing run and the release run on the
hand-off views of run `closure-sixth`, and the release note. Run
`closure-sixth` has its final database, and its `signoff run` failed the
rtl and rebuilt checks and passed the other 27 (`runs/closure-sixth.rst`). Its ECO stage's routing
session ran to its end on 4 threads at 41.4 GB, so the memory question of
`sync-lock-first` is settled for a machine with nothing else running. The
ECO routing case, which does not reproduce DRT-1231 on its small window,
stands in `signoff/pending`. The flow's own shift mode reports on the ECO
database read two chain inputs from scan ports 4.88 ps short of hold at FF
and 1.05 ps at SS, where `signoff` reads the same paths at +28.0 and +21.4
ps (`doc/flow.rst`, Known weaknesses).

The credits run's failure with `+seed=3` came from the bench. It gave
`link_up` 300 cycles to fall after the switch to the far die, and with that
seed the switch keeps every lane's block boundary, so the lanes lose frame
lock only at the fourth missed sync word, and `link_up` fell after 953
cycles, as the specification's lane lock requires. The bench now derives its
bound from that rule (1,103 cycles at 64 blocks), and the credits and
far_die runs pass with seeds 1 to 6 (`tb/README.rst`, Link loss after a
switch). `make link-loss-case` shows the bound failing a receiver that needs
a fifth missed sync word.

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

For release 1.1 nothing was open in `signoff/pending`. Against release 1.0, setup slack fell
by 2.3 to 2.7 ps at every corner, hold slack at FF by 0.4 ps and the IR drop
rose by 0.05 points, all still within their limits, and the flow takes
about an hour longer. `runs/release-1.1.rst` and `doc/flow.rst` list the
known weaknesses.

## Documents

* `doc/specification.rst`: the specification, with floorplan and clocking
* `doc/interface.rst`: ports and registers
* `doc/integration.rst`: integration notes for the chip team
* `doc/flow.rst`: the flow, the project's own checks and known weaknesses
* `doc/design_review.rst`: the review findings and the tests that cover them
* `model/README.rst`: the protocol models and the reference model
* `tb/README.rst`: the testbench and its runs
* `runs/`: the run table and a record of each run that decided something
