Run 016: clock gates at their registers, a clean run
====================================================

``make signoff NUM_CORES=6 SIGNOFF_FLAGS=--record`` in a clean clone of a
work commit, ``491fbfb``: commit ``4fc2224`` with each clock gate moved to
the middle of the registers that it clocks before the tree is built (trial q
of run 015, with the 50 um reach as a setting). It ran beside run 015's
later stages on an empty build folder, without a stop. The commit is not in
the main line, because the clock report's skew is further from its limit
than run 015's insertion delay (below).

.. image:: 016_layout_final.png

Results
-------

``SIGNOFF PASS mte: 29 passed`` (the ``lock`` check compared the locked
limits and passed). Against run 015 (``4fc2224``, the flow without the move):

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
     - run 016
   * - balance target
     - 2.954 ns (transport gate)
     - 2.534 ns (``queue.entry[20]`` gate)
   * - ``clk`` padding buffers (census, ``ring_clk`` included)
     - 1,666
     - 990
   * - setup before and after the repair after routing
     - -0.105 and +0.066 ns
     - -0.239 and +0.085 ns
   * - hold buffers of that repair
     - 1,304
     - 705
   * - sign-off setup, ``func`` slow
     - +0.066 ns
     - +0.085 ns
   * - sign-off hold, ``func`` fast
     - -0.004 ns
     - +0.053 ns
   * - clock insertion delay (clock report)
     - 3.020 ns
     - 2.705 ns (``u_coarse.push_entry[72]``)
   * - clock skew (clock report)
     - 0.463 ns
     - 0.706 ns (earliest 2.000 ns, ``pair_bank[1].upper.write_data_q[18]``)
   * - sign-off's own clock skew and latency
     - not read
     - 0.661 ns, 2.183 ns
   * - 1% and 99% of sinks
     - 2.647 and 2.944 ns
     - 2.187 and 2.517 ns
   * - power, workload, typical corner
     - 56.11 mW
     - 48.74 mW
   * - placed cells
     - 38,978
     - 37,350
   * - wire length
     - 2,836,211 um
     - 2,804,428 um
   * - trunk report
     - pass
     - pass
   * - views check
     - pass
     - fails: ``rst_n`` setup from the slow model 0.064 ns over flat timing, against the 0.05 ns tolerance

The move takes 0.32 ns off the insertion delay, 676 pads and 7.4 mW, and
the sign-off passes, but 98% of the sinks lie within 0.33 ns while the
earliest and latest sit 0.19 ns under and above that band, so skew misses by
0.106 ns. Run 015's global routes read 0.429 ns of spread and its final
layout 0.463 ns; run 016's read 0.567 ns and 0.706 ns. The scan shift, the
four-state check and the trunk report pass.
