First routed layout
===================

The placed design of run place-2 was taken through the clock tree, global
and detailed routing and one ECO round, and the sign-off command was run on
it with ``--only slack,clocks,routing,placement``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
     - Other
   * - Clock tree, before repair
     - +4.4 ps
     - -129 ps
     -
   * - Clock tree, after repair
     - +15.6 ps
     - +10.0 ps
     - 139 tree buffers
   * - Global route, after repair
     - +6.9 ps
     - +10.0 ps
     - no overflow
   * - Detailed route and ECO
     - 0.5 ps (router's own timing)
     - +9.7 ps
     - 1,377 router violations
   * - Sign-off
     - +6.9 ps
     - +7.5 ps
     - slack, clocks and placement pass, routing fails

The sign-off clocks check read an insertion delay of 226 ps, a skew of
36.9 ps, a port-register skew of 19.0 ps against 44.45 ps and a clock slew of
17.9 ps. The Vt mix was 8.2% SLVT and 78.0% RVT, and standard-cell leakage at
TT was 0.0588 mW.

Routing violations
------------------

Sign-off's routing check found 1,434 violations in two groups.

Delay banks 0 and 3 (about 720). Their pin edges sat exactly on the M5
tracks, because the floorplan snapped every bank to 0.216 um. Banks 1 and 2,
half a track off, routed clean. Moving banks 0 and 3 by 0.024 um in a trial
took the router's count from 1,273 to 511. The floorplan now puts every bank
on an odd multiple of 0.216 um.

Coefficient macro (494, of which 219 are shorts, one per pin). The macro lies
on its side, and its pins are 0.024 um squares on M4 at the macro's edge under
an M4 obstruction that covers the whole footprint. M4 runs east and west, so
the router reaches each pin through a via whose M4 enclosure is wider than the
pin and overlaps the obstruction. Moving the macro off the M5 tracks left the
pins unreachable. This is open.

Global routing needed layer adjustments of 0.25 on M2 to M4 and 0.10 on M5
to M7 to reach zero overflow; the middle band between the coefficient macro
and the banks is the most crowded, at 107% before those settings. About 3,650
hold buffers were inserted, against the plan's 800 to 1,600.
