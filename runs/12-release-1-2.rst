Release run of releases 1.0, 1.1 and 1.2
========================================

The release run was made on a fresh clone of commit 3f13908 inside the
workspace, so that the lock was compared, with its build folder empty, by
one ``make -j2 signoff SIGNOFF_FLAGS=--record``. It rebuilt release 1.0
from ``releases/1.0/``, release 1.1 from that tree and its patch, and
release 1.2 from ``rtl/``, each to GDS with its views and pictures, then
ran the sign-off command and the own checks of each release, one sign-off
at a time, and release 1.2's whole-run variant. It took 1 h 55 min 46 s, from 19:38:37 to 21:34:23 by the machine's clock; CI ran on another clean clone beside it.

The run recorded its figures (``--record``). Release 1.2 had no row in
``runs/signoff.csv`` before, and its record check can only pass once a run
has written one, so this run wrote it, and the rows of releases 1.0 and 1.1
were written again. That record check therefore compares the run with
itself for release 1.2; a later clean run compares with these rows.

Release 1.0
-----------

SIGNOFF PASS, as before, and its own checks pass::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        13 of 13 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  slack        36 of 36 items passed, 365 s
   PASS  drc          3 of 3 items passed, 1008 s
   PASS  rtl          7 of 7 items passed, 1145 s
   PASS  faults       5 of 5 items passed, 125 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS meq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

It was built from ``releases/1.0/``, and its final DEF is byte-identical to
the one of runs/09 (``cmp``). Its record was written, not compared, so the
byte-identical DEF is what ties this run to runs/09's figures. The lock has
three items now, the locked bench among them, and passes in every
configuration.

Release 1.1
-----------

SIGNOFF OPEN on its listed equivalence alone, as in runs/09, with every own
check passing (views read back within 0.6 ps of sign-off, LEF pins equal to
release 1.0's, lane cones equal)::

   OPEN  equiv        5 of 6 items passed, 1123 s
           error registers: 72 of 8637 registers' next states are undecided: g_lane[0].u_lane.update_ii[10], ...
   SIGNOFF OPEN meq_eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, record

Its sources are release 1.0's tree with the patch applied, and its final
DEF is byte-identical to the one of runs/09.

Release 1.2
-----------

Release 1.2 was built from ``rtl/``, its pins copied from release 1.0's,
and failed on setup, besides its listed power goal::

   FAIL  slack        35 of 36 items passed, 366 s
           fail setup/func/SS: -0.010145 ns (at least 0), scan_in[9] to u_host.snapshot[2]$_DFF_P_/SI; 3 of 18166 endpoints miss, by 0.02678 ns in all
   PASS  frozen       3 of 3 items passed, 433 s
   PASS  equiv        6 of 6 items passed, 500 s
   PASS  gatesim      24 of 24 items passed, 524 s
   PASS  ir           2 of 2 items passed, 1011 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail logic_power_mw: 27.547 (at most 27.17) [open: ...]
   PASS  faults       9 of 9 items passed, 218 s
   SIGNOFF FAIL meq_power (not signed off): 28 passed; failed: slack; open: goals; not applicable: antenna, rebuilt, levels, record

Logic power in the window was 27.547 mW (9.751 sequential, 14.599
combinational, 3.197 clock), 8.8% below release 1.1, and the IR drop in
the window 1.535%. The failing paths run from three scan inputs across the
die to the host's flip-flops through long wires and six inverters. The
router read +6.6 ps there after power recovery to 0 and the repair back to
6 ps, on its own extraction; the hold stage's report on sign-off's
extraction already read -4.0 ps before its hold cells, and only reported
it.

Three own checks missed:

* Clock tree: the skew of ``clk`` is 47.3 ps against the budget of 47 ps,
  from a bin-buffer SRAM's clock pin (196.1 ps) to a weight SRAM's
  (243.4 ps).
* Views: the read-back differs from sign-off by more than 1 ps in four
  cases (func SS setup -6.85 against -10.14 ps, func SS hold 25.94 against
  27.17, func FF setup 201.70 against 204.44, shift SS hold 16.67 against
  13.48). The difference was not traced in this run. The worst setup
  ends are port paths here, whose budgets count from a reference register,
  while release 1.1's worst ends are internal and its read-back stayed
  within 0.6 ps.
* Every other own check passed: scan shift (16 chains of 539 or 540),
  four-state, SLVT (15.3%), bench figures, floorplan (0 misses), LEF pins
  equal to release 1.0's (301).

Release 1.2's whole-run variant (``--only bench,size,placement,power,goals``)
passed its goals, with 56.251 mW against release 1.1's 56.4888 mW.

Setup repair on sign-off's parasitics
-------------------------------------

The hold stage now repairs setup in place on sign-off's parasitics before
it pads hold (commit f3a7cd9). In the same clone, ``make power-route
power-views`` rebuilt the hold and final stages and the views, and a whole
``signoff run signoff/meq_power.toml`` compared with the rows that the
release run had recorded:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 346 s
           fail setup/func/SS: -0.001444 ns (at least 0), scan_in[9] to u_host.snapshot[2]$_DFF_P_/SI; 1 of 18166 endpoints miss, by 0.001444 ns in all
   PASS  frozen       3 of 3 items passed, 417 s
   PASS  equiv        6 of 6 items passed, 480 s
   PASS  ir           2 of 2 items passed, 992 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail logic_power_mw: 27.615 (at most 27.17) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL meq_power (not signed off): 29 passed; failed: slack; open: goals; not applicable: antenna, rebuilt, levels

The repair added 184 cells and took the worst end on sign-off's parasitics
from -4.0 to +1.6 ps, which is as far as sizes and buffers on the placed
cells went; once the hold cells were routed, sign-off read -1.4 ps at one
scan input. A margin of 10 ps (commit 8c0fb3a) reached the same +1.6 ps
with 197 cells in the hold stage; its sign-off was not run in this session.
The path runs about 160 um from ``scan_in[9]`` to a host flip-flop through
six inverters, so its cure is a shorter route or a scan order with that
input next to its first flop, not more repair at the end of the flow.
Logic power was 27.615 mW (9.739 sequential, 14.678 combinational, 3.198
clock), IR drop 1.535%, hold +7.3 ps at FF in both modes. The own checks
were not run again after this repair.

What this leaves
----------------

* Release 1.0 is signed off again, and release 1.1 stays open on its
  listed equivalence alone.
* Release 1.2 is not signed off: setup misses by 1.4 ps at one scan input,
  the logic power goal is missed (27.44 to 27.62 mW against 27.17 mW,
  listed in ``signoff/pending``), and in the release run two own checks
  missed (clock skew 47.3 ps against 47 ps, views' read-back). Every other
  check of sign-off passed, the lock, frozen pins and outline, equivalence
  with every register decided, bench, coverage, mutants, faults, gate-level
  runs, DRC, LVS and IR among them.
