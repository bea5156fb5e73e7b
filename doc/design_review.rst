Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below was worked through as a concrete failing case, and the plan or
the specification was changed to fix it. The last column names the test or
run that shows the fix. Findings R1 to R13 come from the first review of the
plan, S1 to S6 from a second review of the plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An older checked XON undoes a newer fast XOFF. One word of lane skew
       then lets a grant through 23 cycles after the XOFF.
     - high
     - A fast XOFF holds its channel off for ``FAST_HOLD`` to
       ``2 * FAST_HOLD`` cycles, longer than the checked path takes for the
       same word (specification, Received calendar). This replaces the
       metaframe-position tag of the plan, see S5.
     - flow-control model; bench run ``xoff`` (11 cycles worst, against 20)
   * - R2
     - A lock loss in one lane group stops every burst, and the scheduler
       keeps granting on stale XON state during the relock.
     - high
     - Any lane's lock loss or group reset drops the alignment of all lanes
       and lowers ``link_up``. Open packets close with an error mark, and the
       received calendar is all XOFF until a full round of checked pages.
     - bench runs ``reset`` and ``lane_errors``
   * - R3
     - 128 blocks cannot give 63 channels two credits each.
     - high
     - One owned unit per data channel and a shared pool from which an active
       channel borrows a second.
     - bench runs ``credits`` and ``workload``; flow-control model
   * - R4
     - With the transmit side idle, an XOFF never leaves and the receive pool
       overflows.
     - high
     - Every control word, idle ones included, carries a calendar page.
     - bench run ``credits``
   * - R5
     - The forwarded clock misses the 70 ps window at SS, since the data path
       has the flop's clock-to-output and the clock path one inverter.
     - high
     - Delay cells matched to the output flops' clock-to-output in the
       ``tx_clk`` path.
     - per-lane transmit skew script and the port budget checks, SS and FF;
       not run yet, since the clock tree is not built (placement alone misses
       the budget by 62 ps, as this finding predicts)
   * - R6
     - No receive reserve was derived.
     - medium
     - Reserve derived in the specification (Receive reserve) and a stop bit
       raised at it.
     - bench runs ``credits`` (32-byte bursts, egress held) and ``overflow``
       (a far die that ignores the stop bit)
   * - R7
     - Crossing data words had no bound and were timed as synchronous paths.
     - medium
     - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` on
       every crossing in both modes, words bounded no longer than pointers.
     - signoff early run (constrained and exceptions pass in both modes);
       the crossings check needs the final netlist and has not run
   * - R8
     - ``rst_n`` lets a transfer complete on the reset edge, and the fabric
       keeps stale credits.
     - medium
     - Handshake and credit-valid outputs gated by the asynchronously asserted
       reset; the integration notes make the fabric clear its credit state.
     - bench run ``reset``
   * - R9
     - Enqueue and dequeue on one channel in one cycle leave a stale head, or
       the refill read misses a same-cycle link write.
     - medium
     - One merged per-channel update per cycle with forwarding into head or
       next-head, and link RAM write-to-read forwarding.
     - queue pipeline model; bench run ``queue_depth``
   * - R10
     - The configuration channel's credits never came back.
     - medium
     - The configuration channel has its own credits, returned when a command
       has run and its response is buffered.
     - bench run ``config``
   * - R11
     - Reserving every third M7 track leaves room only for thin supply straps.
     - medium
     - The chiplet's third of M7 is kept as 10 um bands every 30 um.
     - floorplan check script (bands present); IR drop not run yet
   * - R12
     - A core sized from synthesized area at 53% ends at 56 to 58%.
     - medium
     - Core sized from synthesized area plus scan, taps, hold buffers and
       growth, and utilization measured on the routed design.
     - utilization script on the routed design, not written yet (49.5% at
       placement)
   * - R13
     - The Gray pointer synchronizer can take four cycles, not three.
     - low
     - The XOFF budget counts four, for 14 of 20 cycles.
     - bench run ``xoff``
   * - S1
     - While this side is unaligned the far die is still sent XON, and whole
       packets are lost during the relock.
     - high
     - The stop bit is set in every control word from reset or alignment
       loss until all eight lanes are aligned.
     - bench run ``far_die`` (each side locking first)
   * - S2
     - A corrupted channel field removes a burst from a packet that is then
       delivered as good.
     - high
     - A CRC24 failure closes every open packet with an error-marked last
       beat, and those channels discard bursts until their next SOP.
     - bench run ``lane_errors``
   * - S3
     - Sending the newest change first can starve a calendar page.
     - medium
     - Control words alternate between plain rotation and the next changed
       page in round-robin order, so every change leaves within ``2 * PAGES``
       control words.
     - bench run ``calendar``
   * - S4
     - The receive reserve left out the PHY crossings.
     - medium
     - Both crossings, 8 cycles each, are in the reserve (specification,
       Receive reserve), and the interface specification states the limit.
     - bench run ``credits`` with 8 cycles of PHY delay each way
   * - S5
     - Metaframe positions cannot order an XON against an older XOFF, so a
       valid XON can be ignored for a whole metaframe.
     - high
     - No position tag. A fast XOFF holds for a bounded time that outlasts the
       checked path, and checked pages then apply in order.
     - flow-control model; bench run ``xoff``
   * - S6
     - Credit top-up and credit return at grant contradict each other, and the
       shared pool drains.
     - medium
     - At a grant the unit returns to the channel only if the fabric holds no
       credit of it, otherwise to the pool, ending the borrow. Only the first
       kind makes a credit pulse.
     - flow-control model; bench run ``credits``

Review of the first job after release 1.0
-----------------------------------------

The plan of release 1.1, which builds the receive capture and the forwarded
clocks at their cause, was reviewed once against the released design's
constraints, records and the kit's Liberty. Findings J1 to J4 come from that
review. The closing run of release 1.1, ``closure-fifth``, signed off the
layout of run ``capture-second`` after a new ECO reroute, and confirms each
fix below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Centering the receive data in the middle of its 360 ps window gives
       away setup, which pays 27 ps of uncertainty and the scan flop's setup
       time, against 8 ps and a smaller hold time. A lane with a 30 ps spread
       around the middle leaves its latest bit about 98 ps of setup at SS.
     - high
     - Each lane is sized by whole delay cells on all 16 bits until its worst
       setup and hold slacks over SS and FF come closest, judged by the
       slacks, with an allowance for the routed wires.
     - runs ``capture-first`` (98.7 ps of setup on lane 1 at SS, a miss) and
       ``capture-second``; closing run ``closure-fifth`` (130.0 ps of setup
       and 129.2 ps of hold at SS, 143.0 and 131.8 ps at TT, 148.8 and 132.1
       ps at FF, on the extracted wires); ``make receive-pins`` in
       ``make signoff``, which gave the same figures on that run's build
   * - J2
     - A capture column one level behind the clock mux leads the rest of its
       group's tree by far more than the 5% of the period that the
       ``signoff`` clocks check allows the registers on port paths, and the
       same skew lands on the capture flops' loads as hold repair.
     - high
     - The tree stage's figures decided it: a feed level above the lane
       buffers still left the column 82 ps ahead, so the 128 capture flops
       are listed as registers clocked apart for pin timing, and the buffers
       behind them are counted.
     - run ``capture-trials``; the ``signoff`` clocks check on run
       ``capture-first``; ``make receive-cells`` on runs ``capture-second``
       and ``closure-fifth`` (258 buffers behind the capture flops against
       66, and 384 receive delay cells against 1,087); the ``signoff``
       clocks check passing in run ``closure-fifth``
   * - J3
     - An exception on the receive pins' hold in shift leaves those ports
       with setup and no hold, which the ``signoff`` constrained check
       rejects.
     - high
     - No exception. The short capture clock path meets the shift hold of
       the receive pins, and the shift hold stage adds no cell to them.
     - runs ``capture-first`` (+37.4 to +44.0 ps at FF on the extracted
       wires, and the constrained check passing), ``capture-second``
       (+32.0 to +42.4 ps at FF) and ``closure-fifth`` (the constrained
       check passing, shift hold +4.5 ps at worst at FF over the design)
   * - J4
     - Scan hop buffers placed at the tree stage are lost, since the reorder
       of the chains by clock leaf restitches every scan input.
     - high
     - The hop buffers stay after the reorder, and the forwarded clock delay
       is set in a stage of its own after the last repair of the output
       flops, at SS alone.
     - runs ``capture-first``, ``capture-second`` and ``closure-fifth``: the
       ECO's balance session took nothing out, and the transmit spread is
       12.2 ps at most

Review of the second job after release 1.0
------------------------------------------

The plan of release 1.2, which makes each lane lock at its true block
boundary from any bit offset and has the running disparity proved, was
reviewed once against the released specification, bench guide, RTL and run
records. Findings L1 to L5 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A scrambled payload breaks the saturation run, whose balanced words
       walk each lane down to -127. Scrambled words are rarely balanced, and
       the inversion rule then pulls the running disparity back toward zero.
     - high
     - The link format stays as specified. The receiver takes word lock from
       the sync block, compared at every bit offset in both polarities
       (specification, Lane lock).
     - bench run ``saturation`` unchanged and passing; bench run ``bringup``
       and ``make bringup-sweep``
   * - L2
     - The disparity assertion as first planned cannot pass, since the
       running disparity stays between -127 and +64, and a rewrite that still
       registers an odd step leaves a register that synthesis merges.
     - high
     - ``tx_lane`` registers the word's ones count and forms both odd steps
       after the register, so the ``[[retimed]]`` entry is gone. The
       saturation run asserts -127 and +64 on every lane, and +127 stays
       listed as unreachable.
     - the rtl check of ``signoff run`` with no ``[[retimed]]`` entry; bench
       run ``saturation`` (+64 reached 6 to 27 times a lane, -127 held at
       least 84 times)
   * - L3
     - A 67-offset sweep at 2,048 blocks is about a million cycles, beyond
       one run's watchdog and the bench's 40 s, which gate simulation and
       mutants repeat.
     - high
     - One bring-up run in the bench, its twelfth. The sweep, the 64 and
       4,095 block cases, the relock and the far die that ignores the stop
       bit run in ``make bringup-sweep`` outside it.
     - the bench check with twelve runs; ``make bringup-sweep`` in
       ``make signoff`` and CI (5,014,948 cycles, 51 s in four runs side by
       side)
   * - L4
     - During the search the lanes carry only idle, fill and framing words,
       so a loaded case never reaches an unaligned receiver in loopback, and
       the false offsets are more than the one named first.
     - high
     - The mechanism is stated with its offsets (specification, Lane lock).
       The idle case binds, and a far die that sends bursts from reset
       regardless of the stop bit is the robustness case.
     - ``make bringup-sweep`` on release 1.1 (false offsets -30, -11, -10,
       -2, 7, 9, 15, 18 and 22 on lanes 0 and 4, and +2 on the others, up to
       49 metaframes to frame lock) and on release 1.2 (3.9994 metaframes to
       frame lock and 4.9975 to ``link_up`` at worst, no false lock, the far
       die case 3.0051 and 4.0028); the reference model's tests of the header
       search and the sync search
   * - L5
     - The ECO fix was aimed at one cell. DRT-1231 comes back wherever the
       router meets a pin that it cannot reach.
     - medium
     - The routing session works out the access points of every pin before
       routing and routes again, with the changed nets, every routed net that
       ends on a pin at a routing cell boundary away from the pin's access
       point. Its log showed access points for every pin already in release
       1.1, so the cause lies in the router's windows, not in missing access
       points.
     - the ECO stage logs of run ``sync-lock-first``: three iterations of
       the routing session ran without DRT-1231, and the fourth was stopped
       for memory, so one complete session is still to be shown (open)
