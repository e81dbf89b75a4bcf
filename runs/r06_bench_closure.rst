Bench closure: mutants, known gaps and an OUT_DELAY fault
=========================================================

``signoff run --only lock,design,bench,coverage,mutants`` at commit
``ece869d`` (sign-off folder ``bench_final``), after the bench gained cases
for four surviving mutants, a check of every output pin in every clock
around resets and BIST, and directed cases for three known gaps.

Sign-off report::

    PASS  bench        12 of 12 runs, 22.2 s together
    PASS  coverage     98.18% lines, 97.12% branches
    PASS  mutants      28 of 30 (93.3%), control 18 of 20 (90%)

========================= =================== ===================
figure                    9a71d67 (r04 bench) ece869d
========================= =================== ===================
mutants, general draw     24 of 30            28 of 30
mutants, control draw     18 of 20            18 of 20
lines covered             98.2%               98.18%
branches covered          97.1%               97.12%
rows in tb/pending        1                   0
========================= =================== ===================

One new case failed. In ``core_reset`` ``OUT_DELAY`` is lengthened from 479
to 4,033 pixel clocks, and the second line of the next frame started about
1,700 clocks early. ``fifo_read`` compared the line's start against the old
delay in the clock in which the frame's first line starts, because
``output_timing`` gave it the active delay while the new one was only being
taken over. ``output_timing`` now passes the new delay through in that clock
(commit ``ece869d``), and the case passes.

The two remaining survivors (``line_lock`` ``MEASURE`` match, and
``phase_accumulator`` ``valid`` without reset) are equivalent at the ports.
The argument for each is in ``doc/verification.rst``, and a comparison of
every output pin in every clock of the twelve runs between the RTL and each
mutated netlist found no difference.

Not run here: gate simulation, which runs on the layout of ``ece869d`` in the
whole sign-off.
