Run 003: clock trees and routing, first attempts
================================================

Development runs of the clock tree and routing stages on run 001's placed
database, in a scratch folder, while the hooks committed at ``cf48e50`` were
written. Each figure below comes from one of those runs with the hooks as they
stood then, so the committed hooks have not yet been run end to end in one
pass. Eight threads.

Clock tree
----------

The ``clk`` trunk is a chain of ``sg13g2_buf_16`` buffers from the north-east
corner along the north of the middle region to three branch buffers (west,
middle and east), and the ``ring_clk`` trunk runs from its east pin to its
branch node. The tool built the trees below the 52 tap nets (branch nets,
clock gates and SRAM capture clocks) with at most 8 sinks to a buffer, and
padding buffers balanced the groups. The clock report at the slow corner with
derates read::

   macro pin u_span_table.even_table.sram_macro/A_CLK                 2.385 ns
   PASS insertion delay 2.902 ns is within 3.000 ns
   FAIL skew 0.670 ns is over 0.600 ns

Across the attempts the insertion delay ran from 2.62 to 3.11 ns and the skew
from 0.67 to 0.74 ns, so the skew limit has not been met yet. The spread comes
from the gated branches and the SRAM clock pins, which the tool does not
balance against the free branches.

Timing after the tree and after global routing (constraints read again after
the tree, repair at both corners):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns), slow
     - setup TNS (ns)
     - hold WNS (ns), fast
   * - after the tree
     - -0.054
     - -0.645
     - +0.047
   * - after global routing
     - +0.004
     - 0.000
     - +0.031

Global routing
--------------

With the first settings the global router left 3,539 overflows, 2,694 of them
on Metal4 and Metal5, with congested tiles over the macros of both columns::

   Metal4          504805         81853           16.21%             1 /  2 / 1190
   Metal5          633715         78465           12.38%             4 /  1 / 1504
   Total          1701382        399105           23.46%             9 /  6 / 3539

With Metal2 at
0.65, Metal3 at 0.35, Metal4 at 0.1 and Metal5 at 0.05, clock nets on Metal4 and
Metal5, and the SRAMs' Metal4 held back near their edges, it routed with no
overflow::

   Metal2          204516         85177           41.65%             0 /  0 /  0
   Metal3          479182        162333           33.88%             0 /  0 /  0
   Metal4          547830         75016           13.69%             0 /  0 /  0
   Metal5         1087170         64839            5.96%             0 /  0 /  0
   Total          2318698        387365           16.71%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3574051 um

Detailed routing
----------------

Detailed routing from that global route did not converge. Violations fell
from 1,923 after the second iteration to 206, then rose again to 456 by the
eighteenth, when the run was stopped. At the fifteenth iteration 198 of the
209 markers were shorts, most of them between clock or signal wires on Metal4
and Metal5 and the supply straps over the sample buffer's SRAMs, near the
macros' north edges::

   violation type: Short
       srcs: net:VSS net:clknet_5_25_0_clk_branch_west_net_regs
       bbox = (593.6600, 808.9200) - (593.8600, 815.7850) on Layer Metal4

The next step is to keep signal and clock routes off the Metal4 and Metal5
straps over the SRAMs (routing blockages or wider keep-outs at the macro
edges, which the committed hooks begin with), rerun global routing and judge
it before the next detailed route.

Not run: fill, GDS, the trunk report on routed wires, and sign-off.
