Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases came later from a reading
of the plan. Each row gives the failing case as it was shown, its severity,
the fix now in the specification, and the test or run that covers it. Runs
named ``test=...`` are runs of the testbench ``tb/meq_tb.sv``; assertions are
live in every run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With staggered combiner reads but one shared re-read and write-back
       phase, weight macros 1 and 2 get two accesses in one cycle.
     - high
     - Re-read and write-back are staggered by lane as well, and each lane
       delays the errors by its own index, so macro l uses three distinct
       slot phases.
     - assertion in ``meq_lane`` (one access per macro per cycle), every run
   * - R2
     - Adding the detector output with positive gains drives the phase away.
     - medium
     - The loop subtracts: Phi <- Phi - (D << (32 - kp)) - I.
     - ``test=phase``: an offset on each antenna in turn, error energy
       falling block by block
   * - R3
     - One clock gate per lane closed for the gap freezes bin 255 in flight.
     - medium
     - Each stage's gate follows that stage's own delayed slot valid.
     - ``test=workload`` latency and loop checks with gating active; the
       mutants on the enables
   * - R4
     - A full-scale sample rotated by 45 degrees overflows 12 bits.
     - medium
     - x' is rounded to 13 bits, and the 27-bit sums stay exact.
     - ``test=numerics``: full-scale corner samples near odd multiples of
       45 degrees
   * - R5
     - The error taken from the rounded, saturated symbol is wrong in
       saturation and at ties.
     - medium
     - e = sat10(rnd(d 2^12 - y, 12)) from the exact sum.
     - ``test=numerics``: slicer ties and saturation against the model
   * - R6
     - A host weight write between a bin's re-read and its write-back is
       acknowledged and then lost.
     - high
     - Host writes are served only in idle cycles of the datapath.
     - ``test=host``: weight writes while adapting, read back through the
       next block's symbols
   * - R7
     - Crossing data changes while the far side is about to sample it.
     - high
     - A holding copy per request until its acknowledge, ERROR on a second
       request while busy, and busy bits in STATUS.
     - ``test=host``: back-to-back applies and column writes; the crossing
       check at sign-off
   * - R8
     - After one domain's reset alone the toggles disagree and a request is
       replayed.
     - high
     - In-reset flags that lead the toggles, all toggles held at 0 while
       either flag is seen, pending requests dropped and reported.
     - ``test=reset_compute``, ``test=reset_host`` and ``test=reset_both``
   * - R9
     - Bank reuse by block parity lets short blocks overwrite a bank before
       it is read.
     - medium
     - Starts closer than P are refused, which also keeps banks apart.
     - ``test=framing``; buffer assertions
   * - R10
     - A gated register misses its synchronous reset.
     - lesser
     - Gate enables are forced on while the domain's reset is asserted.
     - four-state simulation after reset
   * - R11
     - A multi-word status value tears between two reads.
     - lesser
     - The snapshot is latched by the read of its first word.
     - ``test=host``: snapshot reads while blocks complete
   * - R12
     - Lane strips cannot hold the bit-slice columns.
     - high
     - Strips over the full core height, registers folded into rows of at
       most 13 bits with bit 0 west.
     - the slice-plan check in CI (worst 0.000 um) and runs/02
   * - R13
     - L other than 4 does not fit the floorplan.
     - medium
     - Not needed: the block is built at L = 4. Only L = 4 elaborates, and
       the counts at L = 3 and 6 were not taken.
     - ``runs/`` records the count at L = 4
   * - R14
     - Zero wait states cannot give ERROR.
     - medium
     - OKAY with no wait state, ERROR in two cycles.
     - AHB assertions in the testbench; ``test=host`` provokes each ERROR
   * - R15
     - A 256-entry quarter-wave table cannot hold 1.0.
     - lesser
     - Half-step sampling at an amplitude of 4,095.
     - the model's table is computed from the formula and every symbol
       depends on it; ``test=numerics`` sweeps the phase
   * - R16
     - A single-cut stack to the rails drops too much.
     - lesser
     - Multi-cut stacks and M9 straps at most 25 um apart over the lanes.
     - the ir check of the whole sign-off run (1.10%, runs/05)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A compute reset of 2 cycles between two hclk edges replays the last
       weight write, because hclk never sees it and its request toggle stays
       at 1.
     - high
     - Each domain's in-reset flag stays set until the far side acknowledges
       it, after clearing its own toggles.
     - ``test=reset_compute``: one-cycle resets at several phases after a
       completed write
   * - S2
     - An early start lets both banks read out at once.
     - high
     - A start is accepted only P or more cycles after the last accepted one.
     - ``test=framing``: starts 16 and about 500 cycles early
   * - S3
     - After a compute reset the datapath runs on reset values while the
       registers show the host's.
     - medium
     - Starts are refused until a configuration copy, which the hclk side
       issues by itself after either reset.
     - ``test=reset_compute``, ``test=reset_host`` and ``test=reset_both``
   * - S4
     - A configuration cannot complete before traffic starts.
     - medium
     - The copy is made in any idle cycle of the datapath, and configuration
       and weight requests have separate pending bits.
     - ``test=host``: configuration and weight writes with no traffic
   * - S5
     - A transfer in the first cycle after a reset is accepted and lost.
     - medium
     - Port capture registers take the reset from the pin, the logic behind
       them the registered copy.
     - ``test=reset_host`` (AHB write in the first cycle),
       ``test=reset_compute`` (start in the first cycle, refused and counted)
       and ``test=reset_both`` (both, after the later of two resets)

Release 1.1: stream mask
------------------------

The stream mask (CONFIG[23:20]) was reviewed as a change, by a reviewer who
had no part in it and had only the requirements, the specification and the
RTL change. The reviewer worked the mask through the packing and crossing,
the read-back, applies swept across a block boundary, each reset alone, the
update arithmetic at every mu and a randomized regression, and found the two
faults M1 and M2. M3 and M4 came from the bench run that puts a second
reset right after a flag handshake, an open item of release 1.0. E1 to E5
are the findings of the release review of 1.0 that the ECO had to meet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The RTL change alone fails release 1.0's ``test=host``: CONFIG
       written with all ones reads 0x00F31FFF, where 1.0's bench expects
       0x00031FFF.
     - low
     - The bench's register model and the RTL change travel in one patch,
       ``eco/stream_mask.patch``.
     - ``test=host`` on the patched sources
   * - M2
     - The detector gain in the specification sums over every stream. With
       streams masked it sums over the others only, and with all four masked
       D_a is 0 while the loop keeps turning by I_a.
     - low
     - The specification now says so under Phase detector and loop filter.
     - ``test=mask_streams`` (the block with all four masked)
   * - M3
     - A COMMIT whose data phase meets the first cycle in which the hclk side
       sees the compute domain in reset is neither sent nor reported, so the
       column is lost without a trace. Release 1.0 fails so in 2 to 5 of the
       run's 52 points per seed.
     - medium
     - The dropped bit also counts a COMMIT in its data phase (RTL fix in
       ``eco/release_1_1.patch``).
     - ``test=reset_after_handshake``
   * - M4
     - A column written in the very cycle in which the compute reset begins
       is reported dropped, because its acknowledge reaches the hclk side
       with the compute flag. When the request toggle is 0, the acknowledge
       that the reset forces to 0 looks the same, so the RTL cannot tell
       the two apart without losing a write silently.
     - low
     - No RTL change. The interface now says that such a write is written
       and may still be reported dropped, and that writing it again is
       harmless.
     - ``test=reset_after_handshake`` (either column value after a report)
   * - E1
     - The error leaves the slicer as one bus tagged with its stream, and E
       is squared from that bus. A mask applied at the update, the detector
       and E separately can disagree between them.
     - medium
     - The mask is applied once, where the error register loads, with the
       stream tag of the same stage.
     - ``test=mask_streams``, ``test=mask_apply_reset``
   * - E2
     - The router read hold 2.6 ps more hopeful than sign-off on the same
       layout, so a margin chosen on its figures can leave ends under it.
     - medium
     - The ECO's hold stage times the edited layout on sign-off's own
       parasitics, one file a corner, and pads only the ends under its
       target.
     - ECO sign-off, ``runs/07-eco.rst``
   * - E3
     - Release 1.0's final database is filled, so an edit finds no free
       site.
     - medium
     - The ECO starts from 1.0's database before fill and fills again at
       the end, with the supplies connected afresh.
     - ECO sign-off (placement, grid, frozen)
   * - E4
     - New flip-flops outside the chains, or a chain that ends on a new
       flop or crosses clocks without its lockup latch, breaks the scan
       shift and the balance of the chains.
     - medium
     - Each new flop joins a chain in its own clock's part (hclk ahead of
       the lockup latch, clk never last), the short chains first, and the
       chain file is written again for the shift simulation.
     - scan shift simulation and floorplan check on the ECO layout
   * - E5
     - A new flop on a clock net of its own lengthens the tree or leaves
       the flop off it.
     - low
     - Each new flop hangs on the clock net of a register of its own group
       (CONFIG, the holding copy, the working copy).
     - clock tree check on the ECO layout

Release 1.1 closure
-------------------

The release run of 1.1 left its equivalence open and four test items that no
run reached. C1 is the cause of the open equivalence, C2 to C5 are the test
items, each worked from the specification into the bench of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Synthesis of the patched RTL builds lane 0's four weight-update
       products in another form than release 1.0's synthesis (17 against 78
       AO332 cells, 227 against 199 full adders), although their text is
       unchanged, and the equivalence check leaves their 72 registers
       undecided against the ECO's layout, which keeps 1.0's cells. The
       form follows any logic in front of the slicer's error register,
       which lane 0 reads through a single delay register.
     - medium
     - No RTL change. The form moves with the synthesis of the whole design,
       and no setting held all four lanes to 1.0's forms at once (runs/09).
       The row stays in ``signoff/pending``.
     - ``make eco-lane-cones`` (every lane register's cone equals 1.0's)
   * - C2
     - A domain that raises its acknowledgement in the same cycle as it
       clears its toggles lets the far side see the acknowledgement before
       the toggles, so a stale request can be taken as new. In simulation
       without delays no port shows it.
     - medium
     - No RTL change (the RTL keeps the rule). The bench checks in both
       domains that the acknowledgement rises only on an edge after the
       toggles were 0.
     - handshake check in every run of ``make eco-sim``, planted fault
       ``seen_early.patch``
   * - C3
     - A second ``hresetn`` within a few ``hclk`` cycles of the end of a flag
       handshake, with transfers queued, was not run.
     - medium
     - No RTL change needed. 11 more points in the run, second reset 0 to 10
       cycles after the host flag falls, for 1 or 3 cycles.
     - ``test=reset_after_handshake``
   * - C4
     - Masked weight rows were judged only through later symbols, so a
       masked row that changes in its low bits shows late or not at all.
     - low
     - The bench compares every weight column that the model knows with the
       lane's macro at each block end, and each masked row with its value
       before the read-out.
     - weight check in every run of ``make eco-sim``
   * - C5
     - A lane's combiner clock gate with its enable held at 1 changes power
       only, and the specification gave no rule for its activity.
     - low
     - The specification gives the gate's pulses edge by edge, and the bench
       checks every lane's gated clock against it.
     - gate check in every run of ``make eco-sim``. Sign-off's mutant check
       runs the port-level bench and still lists the mutant.

Release 1.2
-----------

Release 1.2 lays release 1.1's function out anew with less logic power
while streaming, at release 1.0's outline and pins. Its one review round
found five faults in the plan, all serious.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With ``tb/`` holding release 1.1's locked bench and ``rtl/`` the
       newest RTL, release 1.0's sign-off runs a bench whose mask read-back
       fails on 1.0's RTL, the 1.1 build patches an already patched tree,
       1.0's planted faults patch the wrong RTL, and a reversed patch does
       not give 1.0 back.
     - serious
     - Release 1.0's RTL, bench and design file stand in ``releases/1.0/``.
       Its configuration, faults (``tests/faults/release_1_0/``), synthesis,
       bench runs and own checks point there, and release 1.1 is that tree
       with its patch. No patch is ever reversed.
     - The release run (runs/12): final DEFs of 1.0 and 1.1 byte-identical
       to runs/09, and the lock check passing in all three configurations
   * - P2
     - The released IR drop was taken over the whole workload, mostly
       weight loading with the datapath stopped, so a top that used the
       rest of 3% could overrun while the block streams.
     - serious
     - Power and IR are judged in the window from the first output symbol
       of the first block to the last input bin of the last block
       (``signoff/window.toml``). Release 1.1 was measured there first
       (runs/10), and the integration notes give each release's drop in
       the window and the top's share.
     - Sign-off's ir check of release 1.2 in the window; the baseline run
       of release 1.1 in it
   * - P3
     - A new gate enabled by its stage valid alone misses loads in the gap
       and at APPLY, so the phase loop would open.
     - serious
     - Each new gate's enable is the full load condition of its registers,
       forced open in reset, with ``scan_en`` as test enable. None of the
       gated groups is loaded by the host, APPLY or in the gap, and the
       specification says so. The derotator's phase registers, which are,
       got no gate.
     - ``phase`` and ``host`` runs; the gate check inside the design for
       every new gate, seen to fail on a held-open and a late gate
   * - P4
     - A fixed correction of the router's extraction cannot hold 1 ps,
       since the router read hold more hopefully than sign-off on release
       1.0 and more cautiously on release 1.1.
     - serious
     - No correction. The last hold padding and setup repair run after
       detailed routing on sign-off's own extraction, padding to 7 ps.
       Sign-off then extracts the routed result again, and the flow
       checks it one mode and corner a session, as sign-off times it, and
       repairs it until no end is within 2 ps of setup or 6.5 ps of hold,
       or stops with the ends named. The views are made on
       sign-off's extraction of the final layout, one mode and corner a
       session, each counting its port budgets from the register that
       sign-off picks at that corner, and are read back one corner a
       session. In runs/12 a single SS view per mode, read back with both
       corners, missed by up to 3.3 ps on port paths (runs/13).
     - The hold goal of at least 6 ps in ``signoff/meq_power.toml``; the
       settle check of the hold stage and of the final layout, seen to
       stop on the final layout of d2ddd26 (-0.58 ps);
       ``make power-check-views`` within 1 ps of sign-off, seen to fail on
       ``tests/cases/check_views/corners_apart``; within 0.3 ps in
       runs/13
   * - P5
     - Operand isolation ahead of the rotator would sit on the worst setup
       path, and the multipliers have no idle cycles at L = 4.
     - serious
     - No operand isolation. The savings are clock gates at the registers'
       own loads and power recovery of spare slack after routing, which
       leaves the late paths alone.
     - The worst paths of release 1.2 against release 1.1's in runs/11.
       The derotator's product path does not keep release 1.1's +26.1 ps:
       +18.0 ps in runs/11's attempt 2, set by the new layout before any
       power change (+17.6 ps by the router after detailed routing).

Release 1.3: speed grade
------------------------

The speed grade plan (release 1.1's function at a ``clk`` period of
0.833 ns, at release 1.0's outline and pins) was reviewed by two reviewers,
each on their own, with the requirements, the plan, the drafted limits, the
specification, these notes, the run records and the locked bench. F1 to F7
are their findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Port budgets taken as the specification's shares of 0.833 ns (333
       and 377 ps) are looser than its 375 and 425 ps. A ``bin_`` path of
       470 ps inside the block passes the block at +2 ps and fails in the
       modem at -40 ps.
     - serious
     - The limits and ``constraints/meq_fast_func.sdc`` keep 375 and 425 ps.
       What they leave the top at 1.2 GHz (33 ps) is in :doc:`integration`.
     - Sign-off's port budgets at 0.833 ns; ``make fast-check-views``, which
       read 216.2 ps of ``bin_`` setup margin and 242.6 ps of ``sym_``
       margin in runs/14, and 207.3 and 201.1 ps on the layout of runs/17
   * - F2
     - The skew budget of 47 ps came from the port budgets' remainder in
       thirds, which gives 11 ps at 0.833 ns. Release 1.2 met its budget
       only by a clock buffer after routing at one SRAM clock pin.
     - serious
     - The own budget is 5% of the period, 41.7 ps, with its reason given
       afresh in :doc:`floorplan`. The cause of the SRAM pin's 24 ps was
       traced to its 30 um leaf net into the 25 fF pin, estimated on M5 and
       routed on M6; moving its buffer to the pin failed, since the channel
       beside the pin has no rows, so the buffer after routing stays as the
       repair.
     - ``make fast-clock-tree`` on the routed layout at 41.7 ps: 37.1 ps in
       runs/14, and 37.3 ps in runs/17 after the clock balance on the routed
       layout (``flow/clock_balance.tcl``)
   * - F3
     - A gap measured at placement hides the scan inputs (+244 ps instead of
       about -11 ps), the clock-gate enables and the SRAM clock pins.
     - serious
     - The baseline and every attempt are timed after the clock tree with
       propagated clocks and at global route (``make fast-gap``).
     - runs/14, The gap at 0.833 ns. After the tree only the 14 scan inputs
       failed (down to -60.1 ps).
   * - F4
     - The bench runs at 0.941 ns by default and the window file holds
       0.941 ns times, so power and IR would be 1.0625 GHz figures, or the
       window would take in about 14% of drain.
     - serious
     - ``design_fast.json`` gives ``clk`` 0.833 ns, which sign-off passes to
       every bench run as ``+period_ns``, and the make runs pass it too. The
       window was measured again at that period (``make fast-window``) and
       stands in ``signoff/window_fast.toml``: 31,873.496 to 35,345.440 ns,
       4,168 cycles, as at 0.941 ns.
     - Sign-off's power and ir checks of release 1.3, which confirm that the
       workload ran clk at 0.833 ns: 89.237 mW in the window, IR drop
       1.396% (runs/14); 88.964 mW and 0.916% in runs/17
   * - F5
     - The expected gaps were taken from release 1.0's records, though the
       first run uses release 1.2.
     - lesser
     - The plan states release 1.2's slacks, lanes first, and 4 spare loop
       cycles. The measured gap differed from the expected one: synthesis
       at 0.833 ns built the products shorter, and after the tree only the
       scan inputs failed.
     - runs/14, The gap at 0.833 ns
   * - F6
     - The weight write into the SRAM is short and bound by hold, so it is
       no setup risk, and a faster write costs hold margin.
     - lesser
     - Taken off the setup list and left as short as it is.
     - ``make fast-gap``: the SRAM write-data ends keep 109.1 ps of setup
       after the tree and 101.9 ps at global route in release 1.3's layout
       of runs/14; sign-off's FF hold goal, +6.5 ps in runs/14 and in the
       release run of runs/15, +6.9 ps in runs/16
   * - F7
     - The 6 ps hold promise at FF is not in the locked limits.
     - lesser
     - No change to the limits. The goal stands in ``signoff/meq_fast.toml``,
       as it does in release 1.2's configuration.
     - The goal in ``signoff/meq_fast.toml`` and sign-off's FF hold figure,
       +6.5 ps in both modes in runs/14 and in the release run of runs/15,
       +6.9 ps in runs/16
