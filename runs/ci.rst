Continuous integration with the mutants
=======================================

The mutant check of the top's bench takes 7 to 13 minutes, and CI without it
took 17 minutes (run record engine-gplace), so in series the two would have
come to 24 to 30 minutes. The check reads only the RTL and the bench and writes
only its own folder, so ``flow/ci.sh`` now starts it in the background after the
bench runs and collects it at the end, while the engine flow runs.

The whole of CI ran from a fresh clone of 2b2853c with an empty build folder
(``bash .ci/run``), while the engine was in detailed routing on the same
machine:

.. code-block:: text

   ci: engine-function passed in 42 s
   ci: top-function passed in 42 s
   ci: top-mutants started: signoff run signoff/tdfe.toml --only mutants --out build/ci/top-mutants
   ci: engine-gplace passed in 610 s
   ci: engine-check passed in 28 s
   ci: engine-floorplan-targets passed in 11 s
   ci: engine-early passed in 45 s
   ci: top-netlist passed in 77 s
   ci: top-early passed in 44 s
   ci: top-mutants passed in 815 s
   9 passed, 0 failed
   real	15m1.725s

The mutant check itself reports ``2 of 2 items passed, 425 s``. The engine's
global placement took 610 s instead of 748 s, because the engine RTL of
eb1f675 has 15% fewer cells. On a machine with other jobs, CI may take some
minutes longer.
