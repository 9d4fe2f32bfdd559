Top synthesis and outline
=========================

The top was synthesized at the specification's clocks with the engine kept as a
black box, so that its netlist does not wait for the engine's views. Slang gave
the black-box instances the engine's resolved parameters, and the netlist
reader then stopped on them (``STA-0171 ... syntax error`` in the first early
run), so the synthesis drops the parameters of every ``tdfe_engine`` instance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Synthesized (RTL b422d9b)
   * - Instances
     - 12,000
     - 25,514
   * - Cell area (um2)
     - 1,960
     - 3,221

The outline follows from the engine's (232.308 x 129.06 um): four engines and
three 10 um channels make the core 959.232 um wide. With 15% growth of the cells
the parts add up to 4 x 29,982 + 2,528 + 3,704 = 126,160 um2, which needs
233,630 um2 of core at 54%, plus the 1,600 um2 keep-out, so the core is
245.16 um high (908 rows) and the die 961.392 x 247.32 um.

The early run on this netlist passed lock, sdc, constrained and exceptions. The
engine had no Liberty yet, so its paths were not judged there.
