Reset mends in all four releases
================================

Two faults showed at the ports of every release: the AHB response to a
command in the first ``hclk`` cycle after a one-cycle ``hresetn``, and the
phase-loop assertion after a legal ``rst_n``. This record gives their
causes, the mends, the bench runs before and after, and the new layouts and
sign-off of each release that the mends made necessary.

Causes and mends
----------------

**Command after a one-cycle hresetn.** The address-phase registers take
``hresetn`` from the pin, the rest of the host the registered copy
(``reset = ~hresetn_q``). After a one-cycle ``hresetn``, ``reset`` is still
high in the cycle of the first address phase, and ``command_error`` read
the pending state from before the reset. An APPLY then ended OKAY although
the automatic apply is queued on that very edge, and a COMMIT ended ERROR
for a weight request that the reset drops. The mend, in release 1.0's host
and in ``rtl/meq_host.sv`` (release 1.1 takes release 1.0's host through its
patch, releases 1.2 and 1.3 take ``rtl/``)::

   assign command_error = (decoded[APPLY] & (compute_in_reset | reset | config_pending | apply_phase))
                        | (decoded[COMMIT] & (compute_in_reset | (weight_pending & ~reset) | commit_phase));

No other decision of that cycle reads a register that the registered reset
clears. The address phase decides only ``address_error``, whose one
register-fed term is ``command_error``; the phase registers take the pin's
reset; ``compute_in_reset`` comes from a synchronizer without reset; and a
read or write whose data phase falls in the cycle with ``reset`` high
cannot exist, because its address phase was sampled with ``hresetn`` low.

**loop_bound after rst_n.** The assertion's antecedent,
``$past(slot_valid && slot_last, 31)``, reached back across a compute reset
that cancels the phase load, and ``disable iff`` covers only the cycles of
the reset itself. The antecedent now also needs ``rst_n_q`` high in each of
the 31 cycles, written as 31 ``$past`` terms. The forward form
``|-> ##31 phase_load[3]`` is what the four-state simulator takes, but
Verilator stops on it ("Unsupported: Implication with sequence
expression"), and sign-off builds the bench in Verilator. A counter of
cycles since the reset, the other way, would add registers to the RTL that
only the assertion reads.
Synthesis of release 1.0's mended RTL gives the same netlist byte for byte
with the old and the new assertion.

The new assertion was seen to fail: with the antecedent moved to 30
cycles, ``reset_compute`` stops on it in the four-state simulator (exit 1,
``[ProcAssertFail]`` at ``rtl/meq.sv:296``).

Bench
-----

The locked bench was copied again: ``reset_host`` ends with cases A
(APPLY) and B (COMMIT), ``reset_compute`` with the one-cycle ``rst_n`` ten
cycles after a block's last slot. Release 1.0's own bench has the same
cases. Its model appended the cleared snapshot of an ``hresetn`` behind a
block end still to come, which the locked bench corrected in release 1.1;
case B reads the snapshot of such a block, so release 1.0's bench now
places it as the locked bench does. Release 1.1's patch was written again
against that tree, without its two hunks that the base now holds, and it
gives the same patched tree as before plus the new cases.

Runs of seed 1 before the mend (commit c6a96e4's RTL with the new benches)
and after it (commit 63aaf82):

.. list-table::
   :header-rows: 1

   * - Release, run
     - Before, both simulators
     - After
   * - 1.0 to 1.3, ``reset_host``
     - fails: "AHB write 0x18 size 2: response ERROR, expected OKAY",
       "register 0x14 reads 00000001, expected 00000003", "AHB write 0x10
       size 2: response OKAY, expected ERROR"
     - passes in both
   * - 1.0 to 1.3, ``reset_compute``
     - fails on ``loop_bound`` (Verilator: "Assertion failed in
       meq_tb.dut.loop_bound"; four-state: ``[ProcAssertFail]``)
     - passes in both

The cycles of the failures are the same in releases 1.0 to 1.2 (15,346,
15,354 and 16,472) and 15,784, 15,793 and 16,906 in release 1.3 at
0.833 ns. Our make build of the bench in Verilator runs with assertions and
caught ``loop_bound`` there too. Release 1.0's bench without the snapshot
placement also reported "snapshot blocks 7 ... matches no block end" after
case B, on the mended RTL as well, which is how that bench fault showed.

After the mend every run of every release passes in both simulators
(``make sim sim-verilator eco-sim power-sim fast-sim``, 90 runs), and
again with seeds 1 to 7: 630 runs, none failed.

Pins of release 1.0
-------------------

The mended host changed release 1.0's synthesis throughout, not only in the
host: 47,731 cells against 47,650, with the adders and AO/OA cells of the
lanes mapped anew (SLVT 19.9% against 18.6%). Release 1.0's floorplan placed
its pins with the pin placer, whose result follows the netlist, and the first
rebuilt layout moved 273 pin shapes and 247 places in the order. In the
first sign-off of this round release 1.0 passed on that layout and release
1.1 ended open on its listed equivalence, but release 1.2's frozen check
failed against it (pins, 273 changes; pin order, 247), and the run was
stopped there. Release 1.0's floorplan now copies
``flow/pins_release_1_0.tsv``, the table of its signed-off pins that
releases 1.2 and 1.3 already copied (commit 730327c), and the rebuilt
layout's pins equal the table.

Layouts and sign-off
--------------------

With the pins fixed, the four final DEFs were built from the sources of
commit 730327c (releases 1.2 and 1.3 from the start of the round: their
synthesis of the final RTL gave the same netlists byte for byte, so make
kept their layouts), and one ``make -j3 signoff SIGNOFF_FLAGS=--record``
signed them off and ran every own check in 58 min 54 s, writing the rows of
``runs/signoff.csv``. Final DEFs (sha256): release 1.0 bf05a5e6...,
release 1.1 791025dd..., release 1.2 2d8a21ac..., release 1.3
cd825467....

.. code-block:: text

   SIGNOFF PASS meq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   OPEN  equiv        5 of 6 items passed, 820 s
           error registers: 72 of 8637 registers' next states are undecided: g_lane[0].u_lane.update_ii[10], ...
   SIGNOFF OPEN meq_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, record
   OPEN  goals        6 of 7 items passed, 0 s
           fail logic_power_mw: 28.292 (at most 27.17) [open: ...]
   SIGNOFF OPEN meq_power (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS meq_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

The record check has nothing to compare in a run that writes the rows, so
it counts as not applicable there.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
     - 1.2
     - 1.3 (0.833 ns)
   * - Setup, func SS (ps)
     - +26.6
     - +26.6
     - +38.5
     - +16.8
   * - Hold at FF, both modes (ps)
     - +4.1
     - +7.1
     - +6.9
     - +6.9
   * - Cells after synthesis, placed
     - 47,731; 52,209
     - 47,707; 52,337
     - 47,932; 53,262
     - 49,847; 55,105
   * - SLVT share
     - 23.8%
     - 23.7%
     - 27.8%
     - 27.8%
   * - Power in the window, total and logic (mW)
     - 82.465; 30.447
     - 82.484; 30.466
     - 80.431; 28.292
     - 88.973; 32.932
   * - Power over the whole run (mW)
     - 56.689
     - 56.695
     - 56.459
     - 60.609
   * - IR drop, VDD and VSS
     - 1.021%; 0.771%
     - 1.021%; 0.771%
     - 1.089%; 0.813%
     - 1.628%; 0.822%
   * - Clock skew, own check (ps)
     - 44.9 (47.0)
     - 44.9 (47.0)
     - 40.9 (47.0)
     - 43.8 (41.7), fails
   * - Coverage, lines and branches
     - 931/931; 498/498
     - 937/937; 500/500
     - 939/939; 503/503
     - 966/967; 510/511
   * - Mutants, all and control
     - 29/30; 17/20
     - 29/30; 18/20
     - 29/30; 17/20
     - 27/30; 17/20

The window figures of releases 1.0 and 1.1 come from
``signoff run signoff/meq_window.toml --only power,ir`` and
``signoff/meq_eco_window.toml`` on the same layouts (IR drop in the
window; over the whole run the VSS figure is 0.558%). Release 1.1's ECO
added 128 cells (goal at most 250). Every own check passed but release
1.3's clock tree check. The views read back within 0.7 ps of sign-off in
releases 1.1 to 1.3 (release 1.0's views are written on the router's
extraction and read func SS setup +20.3 ps against sign-off's +26.6 ps,
as its earlier layouts did). Release 1.1's lane cones are 5,331, equal to
release 1.0's cell for cell, and every LEF holds release 1.0's 301 pins.

Release 1.2: power recovery taken back
--------------------------------------

Release 1.2's logic power rose from 27.558 mW (runs/13) to 28.292 mW, and
its SLVT share from 15.4% to 27.8%. In its ECO stage the recovery's last
step resized 8,275 cells and ended at -2.773 ps on the router's
extraction, under its margin of 0, and the router took the whole recovery
back::

   3f |       0 |    8275 |        0 |      0 |     0 |    -0.4% |   -2.773 |       -9.1 |      7 | g_lane\[3\].u_lane.combiner_qi\[23\]
   [INFO RSZ-9930] The repair is taken back (WNS -2.773, TNS -9.1, area -0.8%): it saved no area, or it cost slack.

Five settings of the recovery were tried on a scratch copy of the
detail-routed database: a margin of 1, 2 or 3 ps, and 90% or 50% of the
paths. Every one ended taken back, or with nothing recovered. The flow was
left as it is, because the goal was open before and this round changes no
flow for power. The goal of 27.17 mW stays 10% below release 1.1's
30.192 mW of runs/10; release 1.1's layout of this round gives 30.466 mW.

Release 1.3: clock skew
-----------------------

Release 1.3 is signed off, but its own clock tree check reads 43.8 ps
against 41.7 ps. The earliest sink is a derotator register on the output
of its select gate (204.5 ps), the latest a sum register of lane 1
(248.3 ps). The 140 sinks under 206.5 ps are mostly the derotator's, and
the 68 over 246.3 ps are sum registers of lanes 1 and 2 behind their
gates. These trials were made, on the final database in memory or
on a copy, and none was taken into the flow:

* the tree builder's repair of a routed tree at a skew of 36 ps: its round
  broke hold and setup by over 90 ps, and the tool took it back;
* upsizing the buffers of lane 1's and lane 2's sum-gate trees: 41.2 ps,
  with a loop filter register the latest, too close to the budget to
  keep;
* downsizing the leaves of the derotator's phase gate: the earliest
  arrival moved to 198.3 ps, earlier, not later;
* a clock buffer at every clock net whose registers lead the mean by more
  than half the budget, in the hold stage: on sign-off's extraction no net
  led by more than 15.8 ps, so it added nothing.

The miss is open, in the README and the integration notes.

Clean clone and CI
------------------

A clean clone of commit 730327c, with ``build/`` a link to a new, empty
folder, rebuilt the four final DEFs with one ``make -j3`` in 22 min 23 s,
byte for byte equal to those above, while the CI run below shared the
machine.

In that clone, checked out at commit 3974492 (whose changes since commit
730327c are documents and ``signoff/pending``, so make kept every
layout), one ``make -j3 signoff`` without ``--record`` ran every sign-off
and own check in 68 min 36 s, alone on the machine, from 02:35:26. Each
record check compared the run with the committed rows and passed:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN meq_eco (not signed off): 30 passed; open: equiv; not applicable: antenna, rebuilt, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN meq_power (not signed off): 30 passed; open: goals; not applicable: antenna, rebuilt, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS meq_fast: 31 passed; not applicable: antenna, rebuilt, levels
   clk            204.5          248.3    300  43.8   41.7  MISS skew
   CLOCK TREE CHECK FAIL (1 misses)

Every figure equals the record run's, and every own check passed but
release 1.3's clock tree check, so make exited with status 2.

``bash .ci/run`` on another clean clone of commit 165e1b4, with an empty
environment (``PATH`` alone) and an empty ``HOME``, gave 18 passed,
0 failed in 640 s. Its longest step was release 1.3's sign-off subset
(589 s).

What this round does not show
-----------------------------

* The views of every release are read back against its own sign-off, and
  no top-level timing with them was run.
* The SRAM views are typical only, so paths through the macros, power and
  IR drop rest on estimates.
