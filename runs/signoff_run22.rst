Release bars on the repaired RTL, commit 2d4b35f (run 22, release 1.1)
======================================================================

``make signoff TOOL_THREADS=4 SIGNOFF_FLAGS="--release -j 4"`` rebuilt both
levels from a clean checkout of commit 2d4b35f into an empty build folder.
That commit holds the RTL, bench, constraints and layout scripts of commit
df97003 (run 21) and the record that run 21 wrote into
``runs/signoff.csv``. Both sign-off runs went at the release bars, which
compare every recorded figure with that record and allow nothing pending.

::

   SIGNOFF PASS wqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wqm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       24 of 24 items passed, 0 s     (wqm)
   PASS  record       25 of 25 items passed, 0 s     (wqm_eco)

Both reports carry ``"release": true``. The layouts are those of run 21
byte for byte (``6_final.def`` and ``6_final.v`` of both revisions have the
SHA-256 sums in ``signoff_run21.rst``), so every slack, area, power and
IR-drop figure equals run 21's. The revision's goals pass 4 of 4 with
``eco_cells_changed`` 215, and its frozen check 10 of 10.

The own scripts after each run: scan shift 8 of 8 chains on both levels,
reset check 8 of 8 outputs known, clock report 6 of 6 (``clk`` skew 23.4
and 38.0 ps at FF and SS on the base, 24.4 and 39.4 ps on the revision),
and ``make eco-eqcheck`` proves the revision's routed netlist equivalent to
the patched RTL. The whole run took 1 h 56 min.

The bench check timed the twelve runs at 29.8 s (base) and 35.7 s
(revision) of RTL simulation, with the two runs side by side.

Not checked by this run: antenna rules, which the kit does not have. The
DRC deck ran on the 116 windows of the die that the command samples.
