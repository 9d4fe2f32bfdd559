CI from a fresh clone
=====================

``bash .ci/run`` ran in a fresh clone of 288745a with an empty home folder and
no build folder, on a machine that was also running the engine's detailed
routing and the top's placement (load about 13 on 15 cores). It ended with
``9 passed, 0 failed`` and exit 0 after about 24 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Seconds
   * - engine-function (lock, design, bench)
     - 51
   * - top-function (lock, design, bench)
     - 52
   * - top-mutants
     - 466
   * - engine-gplace (synthesis to global placement)
     - 567
   * - engine-check
     - 27
   * - engine-floorplan-targets
     - 11
   * - engine-early
     - 45
   * - top-netlist
     - 85
   * - top-early
     - 48

The mutant check and the engine's flow take most of the time. They share no
file, so running them side by side would bring CI near 17 minutes.
