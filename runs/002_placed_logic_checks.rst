Run 002: sign-off's logic checks on the placed netlist
======================================================

Commit ``2acdc02`` plus the crossing entries of commit ``6bfc00b``. The
sign-off command was pointed at run 001's placed database
(``3_place.odb``) and synthesized netlist through a scratch copy of
``signoff/mte.toml``, to find faults in the logic before routing. Each group
ran in its own output folder.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - notes
   * - size
     - pass
     - 23,731 logic cells, 25,808 synthesized cells in all
   * - structure
     - pass
     - no latch, loop, constant output, unread input or bad driver
   * - equiv
     - pass
     - placed netlist against the synthesized one, with ``scan_en`` and
       ``test_mode`` at 0
   * - rtl
     - pass
     - placed netlist against the RTL
   * - gatesim
     - pass
     - all ten bench runs on both netlists, from three random starts and all
       ones (143 s)
   * - crossings
     - pass after listing
     - the first run found the unlisted crossings below
   * - placement, macros
     - pass
     -
   * - grid
     - fail
     - 10,118 supply pins of cells added by repair are on no net

The crossings check listed the handshake levels, the two reset pins and the
request and response fields::

   fail unlisted/func: 1709 crossings with no [[crossing]] entry: ring_rst_n (asynchronous)
   to u_ring_reset.gen_async_assert.stage[1] (ring_clk), rst_n (asynchronous) to
   u_main_reset.gen_sync_assert.stage[0] (clk), u_registers.ack (clk) to
   u_ring_node.ack_sync.first_stage (ring_clk) and 6 more.

They are now listed in ``signoff/mte.toml``: the three levels as
synchronizers, the fields as qualified by them, and the resets with their
synchronizers in ``func``. With those entries the check passes (7 of 7).

The grid failure is expected at this stage. The flow connects the supply
pins of the cells that repair adds only in later steps, so the check is judged
again on the routed database. The shift mode was not searched for crossings,
because it only shifts the chains; the scan shift simulation covers it.
