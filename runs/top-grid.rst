Top power grid for the engines' drop
====================================

The first routed top failed sign-off's drop analysis with 4.29% on VDD and
4.21% on VSS, against its 1.5% share. The worst point was the middle of
``u_engine1``. The sign-off tool's script shows how it loads a hardened
engine: the engine's whole power (60.03 mW from its own run) goes into its M6
supply pins at the column through the instance's centre, 87.6 mA on VDD that
entered the top's grid through the 440 V6 vias of the two M7 straps on either
side of that column:

.. code-block:: text

   u_engine1,VDD,M1,333.3420,59.7570,0.669953          (voltage file)
   M6 328.2640 116.4570 -> M7   2.496e-03 A            (largest V6 via current)
   440 V6 vias over u_engine1 carry 0.0876 A, all at x = 328.26 and 339.06 um

So the drop came from carrying each engine's current sideways from its centre
column to the bumps, over M6 pins 0.288 um wide and M7 straps 0.544 um wide
every 10.8 um.

Probes
------

Each probe rebuilt the grid on the first top's tapped floorplan
(``2_3_floorplan_tapcell.odb``, die 891.5 x 231.4 um), removed the standard
cells, and ran the sign-off tool's own VDD script with its powers for the
engines and macros and its bump sources. The standard cells' 9 mW is left
out, so each figure is slightly low. Widths that break the kit's rules were
tried only to find the cause (M7 accepts widths up to 0.544 um, M8 at most
2.0 um with 1.0 um spacing).

.. list-table::
   :header-rows: 1
   :widths: 8 62 15 15

   * - Probe
     - Grid and bumps
     - VDD drop
     - Worst point
   * - base
     - the first top's grid and 43.2 um bump grid
     - 30.0 mV, 4.29%
     - ``u_engine1``
   * - e1
     - M7 1.0 um every 5.4 um over the engines (illegal width)
     - 20.2 mV
     - ``u_engine1``
   * - e2
     - e1, M8 2.0 um every 5.4 um (illegal spacing)
     - 14.3 mV
     - ``u_engine1``
   * - e3
     - e2, M7 2.0 um over the engines (illegal width)
     - 10.4 mV
     - ``u_engine1``
   * - e4
     - M7 0.544 um every 1.28 um over the engines, M8 2.0 um every 6.0 um
     - 10.8 mV
     - ``u_engine1``
   * - e5
     - e4 with M7 every 2.56 um
     - 14.3 mV
     - ``u_engine1``
   * - e6
     - e4, M9 4.2 um wide
     - 10.2 mV
     - ``u_engine1``, then an error-return file
   * - e7
     - e6, bumps in five columns to an engine pitch, one over each engine's centre
     - 10.2 mV
     - error-return file (engines 5 to 8 mV)
   * - e8
     - e6 with M7 every 1.28 um over the whole core, M5 straps of their own over the memories
     - 10.6 mV
     - ``u_engine1`` (error-return files 2.5 mV)
   * - e9
     - e8 with the bumps of e7 (VSS run too)
     - 7.87 mV, 1.12%; VSS 8.62 mV, 1.23%
     - engines
   * - e10
     - e9 with the memories' M5 straps 0.12 um wide, as the core's
     - 7.87 mV; VSS 8.62 mV
     - engines

The two findings are that the register files of the error return were fed by
only one or two of the core's M5 straps each, and that the engines' drop
follows how far their centre column stands from the nearest bump. The top's
signals used 0.06% of the M7 tracks on the first routing, so dense M7 costs
little routing.

Change
------

``flow/tdfe/pdn.tcl`` now has the grid of e10, whose memory straps keep the
via arrays of the core's M5 straps, which passed DRC on the first top. The
bumps of e9 are written
by ``scripts/bumps.tcl`` from the floorplan into ``signoff/tdfe.bumps.toml``:
five columns to an engine pitch, one over each engine's centre, and rows
43.2 um apart through the engines' centre line. VDD and VSS alternate like a
checkerboard, so two engines have two VDD bumps on their centre column and one
VSS bump, and the other two the reverse. The floorplan check verifies that
every bump point lies on an M9 strap of its net.

The engine's own drop analysis is fed where the top's M7 straps now land on
its M6 pins, one point at each V6 via (``scripts/engine_feeds.tcl``, about
3,700 a rail), in place of the 440 of the 10.8 um grid.

Not covered: the probes ran VDD alone except e9, left out the standard cells,
and rest on the typical-only macro views, so they are estimates. Sign-off on
the next routed top gives the figure that counts.
