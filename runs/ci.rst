CI from a fresh clone
=====================

``bash .ci/run`` ran twice in a fresh clone with an empty home folder and no
build folder, both times on a machine that was also running the engine's
detailed routing (load about 13 on 15 cores). Both ended with
``9 passed, 0 failed`` and exit 0.

In the first run (288745a) every step ran in series, and CI took about 24
minutes. The mutant check and the engine's flow took most of it. The mutant
check reads only the RTL and the bench and writes only its own folder, so
``flow/ci.sh`` now starts it in the background after the bench runs and
collects it at the end, while the engine flow runs. The second run (2b2853c
with that change) took 15 minutes:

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

.. list-table::
   :header-rows: 1

   * - Step
     - In series, 288745a (s)
     - Mutants beside the flow, 2b2853c (s)
   * - engine-function (lock, design, bench)
     - 51
     - 42
   * - top-function (lock, design, bench)
     - 52
     - 42
   * - top-mutants
     - 466
     - 815, beside the next four steps
   * - engine-gplace (synthesis to global placement)
     - 567
     - 610
   * - engine-check
     - 27
     - 28
   * - engine-floorplan-targets
     - 11
     - 11
   * - engine-early
     - 45
     - 45
   * - top-netlist
     - 85
     - 77
   * - top-early
     - 48
     - 44
   * - Whole run
     - about 1,440
     - 902

The mutant check itself reports ``2 of 2 items passed, 425 s``. Beside the
engine flow it took 815 s of wall time and ended with the flow's last step.

A third run, from a fresh clone of 30aacff (wider tap column, ``scan_en`` free
in the flow), again beside the engine's detailed routing, ended with
``9 passed, 0 failed`` in 17 minutes 12 seconds: engine-gplace 687 s, the
mutant check 927 s beside it.

From c93c5f7 on, CI also runs the four-state simulation and the line and
branch coverage of both levels' RTL through the top's bench, beside the
mutants. An earlier run, on 9e79f38, failed one step,
``engine-check``: the flow had just left ``scan_en`` untimed, and the check read
the flow's constraints, so 4,934 scan enables counted as unconstrained
endpoints. The check now reads the constraints as sign-off does (53778c5).
A fresh clone of c93c5f7, with an empty home folder and the machine idle,
ended with ``11 passed, 0 failed`` in 12 minutes 49 seconds: engine-gplace
467 s, with the engine's pins fixed and the chains stitched after global
placement, and the mutant and coverage checks 689 s beside it.

A fresh clone of 3669077, with an empty home folder, beside the engine's ECO
run (5 threads) and its own checks, ended with ``11 passed, 0 failed`` in
19 minutes 55 seconds: the mutant and coverage checks took 1,088 s beside the
flow steps, and engine-gplace 758 s.

A fresh clone of e9000fc (repaired reset crossings and tap staging, the two
new reset runs in the bench, ``scan_en`` timed in shift mode), with an empty
home folder, beside the engine's detailed routing on 15 threads, ended with
``11 passed, 0 failed`` in 23 minutes 16 seconds. The benches passed 16 of 16
items at the engine (117 s) and 17 of 17 at the top (104 s); the mutant check
caught 96.7% of all and 90% of the control mutants (724 s) and coverage was
100% of 1,232 lines and 474 branches, both beside the flow steps (1,167 s).

A fresh clone of d4cc262 (the engine's tree-step change, records), with an
empty home folder and the machine otherwise idle, ended with ``11 passed, 0
failed`` in 11 minutes 44 seconds; the top's mutant and coverage checks took
629 s side by side. CI builds the engine only to global placement, so the
tree-step change is not exercised by it.

A fresh clone of c30f6eb (``tdfe_sync_clear`` in a file of its own, the
top's ``scan_en`` tree and finish repair), with an empty home folder, at
nice 10 beside the engine's timing ECO (5 threads) and the top's detailed
routing (10 threads), ended with ``11 passed, 0 failed`` in 37 minutes 56
seconds. The benches passed 16 of 16 items at the engine (109 s) and 17 of
17 at the top (116 s); engine-gplace took 1,551 s, and the mutant and
coverage checks 2,022 s beside the flow steps. CI builds the engine only to
global placement and the top only to its netlist, so neither flow change is
exercised by it.

A fresh clone of 0725743 (the narrower engine core, the views' input
transition limit, the top's global-routing and finish fixes, the
``burst_limit`` case), with an empty home folder and the machine otherwise
idle, ended with ``11 passed, 0 failed`` in 7 minutes 5 seconds. The benches
passed at both levels (23 s and 24 s); the top's mutant and coverage checks
took 377 s side by side. CI builds the engine only to global placement and
the top only to its netlist, so the views', routing and finish changes are
not exercised by it.
