Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. The record of a run gives its commit, the tool lines that mattered,
the diagnosis and what followed. Figures are at the slow corner
(``slow_1p08V_125C``) for setup and the fast corner (``fast_1p32V_m40C``) for
hold, with the long-life derates and the specification's uncertainty. Before
the clock tree, clocks are ideal.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 10 10 10 10 8 16

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - standard-cell area (um2)
   * - 001
     - ``2acdc02``
     - detailed placement
     - +0.205
     - 0.000
     - -0.289
     - not routed
     - not routed
     - 674,545 placed
   * - 002
     - ``6bfc00b``
     - sign-off logic checks on run 001
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - run 001's
   * - 003
     - ``cf48e50``
     - detailed routing, not converged
     - +0.004 at global route
     - 0.000
     - +0.031
     - 0
     - 206 to 456
     - not measured
   * - 004
     - ``80d0b65``, repair ``e5cadc0``, sign-off ``e4f706b``
     - GDS and the whole sign-off, both modes
     - -0.889 (sign-off)
     - -6.383
     - +0.042 (sign-off)
     - 0
     - 35,526 (sign-off)
     - 831,006 placed, final
