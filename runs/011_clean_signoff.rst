Run 011: clean run, sign-off passes (release 1.1)
=================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone at commit
``c0832eb``, on an empty build folder, from synthesis to the last check
without a stop (started 22:00, sign-off verdict at 02:02 the next day, the
project's own checks and the views about 10 minutes later). Then
``signoff run signoff/mte.toml --release --out build/signoff/release -j 4``
on the same build folder. Commit ``c0832eb`` is release 1.1.

What changed since run 010
--------------------------

* The repair after routing sizes up a gate that still breaks an antenna rule
  after its diode rounds, two drive steps (commit ``2c28a1d``).
* ``signoff/pending`` drops the antenna row and keeps the project's own two
  rows, ``trunk_report`` and ``clock_report``.

Stages
------

The stages to detailed routing gave the same databases as run 007, byte for
byte (the flow's log prints each database's SHA-1, and every one from
``1_synth`` to ``5_2_route`` matches run 007's), so the flow repeats exactly
at 8 threads. The repair after routing then did what run 010's did, plus
the antenna step.

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - figures
   * - synthesis to detailed placement
     - 13.4
     - as run 007
   * - clock tree and balance
     - 26.6
     - as run 007
   * - global routing
     - 11.7
     - as run 007
   * - detailed routing and antenna repair
     - 77.4
     - as run 007
   * - repair after routing
     - 46.5
     - see below
   * - fill, final report and GDS
     - 5.0
     - 38,066 cells placed
   * - sign-off
     - 56
     - DRC the last check (3,359 s)

Repair after routing
--------------------

::

   eco: routed: slow setup WNS -0.292 ns, TNS -0.499 ns; fast hold WNS -0.097 ns, TNS -1.546 ns
   eco: routed: slow corner, 20 slew and 4 capacitance violations
   eco: 5 clock buffers put at far leaf sinks
   eco: 604 tie cells made for macro pins, 299 emptied ones removed
   eco: 6 drivers sized up by 10 steps on their extracted wires; 6 limit violations left
   eco: SRAM output buffers and sizing added 22 buffers and resized 6 cells
   eco: repair_design added 33 buffers and resized 24 cells
   eco: setup repair added 0 buffers and resized 9 cells
   eco: hold repair added 1244 buffers and resized 0 cells
   eco: antenna round 4: 1 nets violate
   eco: 1 gates sized up for antennas: place18573
   eco: after sizing, 0 nets violate
   eco: marker round 1: 0 nets in the markers:
   eco: after the repair: slow setup WNS 0.024 ns, TNS 0.000 ns; fast hold WNS 0.026 ns, TNS 0.000 ns
   eco: after the repair: slow corner, 0 slew and 0 capacitance violations
   eco: after the repair: typ corner, 0 slew and 0 capacitance violations
   eco: after the repair: fast corner, 0 slew and 0 capacitance violations
   eco: the stage took 46.5 min

The antenna step sized ``place18573``, the input of run 010's last antenna
net, and the route after it ended with no marker.

Sign-off
--------

::

   SIGNOFF PASS mte: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       15 figures were written to runs/signoff.csv, not compared

and with ``--release``::

   PASS  drc          3 of 3 items passed, 1797 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mte: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first run's DRC ran the kit's extra rules as well and found no marker;
the release run's DRC left them out, as its note says.

.. list-table::
   :header-rows: 1

   * - figure
     - run 007 (release 1.0)
     - run 011 (release 1.1)
   * - setup ``func`` slow / typical / fast (ns)
     - -0.047 / +2.491 / +3.211
     - +0.024 / +2.498 / +3.217
   * - setup ``shift`` slow / typical / fast (ns)
     - +1.493 / +4.163 / +5.689
     - +1.500 / +4.168 / +5.692
   * - hold ``func`` slow / typical / fast (ns)
     - +0.122 / +0.112 / +0.037
     - +0.030 / +0.041 / +0.026
   * - hold ``shift`` slow / typical / fast (ns)
     - +0.227 / +0.135 / +0.052
     - +0.216 / +0.122 / +0.065
   * - slew or capacitance over a limit
     - 17 / 6 slew pins, 5 capacitance pins
     - none
   * - clock pin slew, worst (ps)
     - 210.3
     - 115.3
   * - sign-off clock latency / skew (ns)
     - 2.587 / 0.858
     - 2.584 / 0.843
   * - routing, LVS
     - 2 shorts, 1 LVS short
     - clean
   * - antennas
     - none
     - none
   * - DRC
     - 0
     - 0
   * - IR drop, VDD
     - 0.145%
     - 0.153% (1.84 mV)
   * - power, workload at typical (mW)
     - 47.31 (clock 27.74)
     - 47.27 (clock 27.71)
   * - placed cells
     - 37,737
     - 38,066
   * - standard-cell area (um2)
     - 782,511
     - 785,352
   * - wire length (um)
     - 2,946,220
     - 2,819,464

Every timing, electrical, routing and power figure of run 011 equals run
010's, whose stages to detailed routing were run 007's; the cell area is
14.5 um2 over run 010's 785,337.6, from the one gate that the antenna step
sized up.

The project's own checks
------------------------

The scan shift through the ten chains and the four-state check pass on the
final netlist, and their twins fail as they must. The views check passes at
every corner and its twins fail; the closest group is again the setup figure
at ``ring_rst_n``, 0.043 ns above flat timing at the slow corner against the
0.05 ns tolerance. The clock report and the trunk report fail, with run
010's figures::

   earliest 2.356 ns at u_minmax.stage1_high\[1\]\[5\]$_DFF_P_/CLK
   mean     2.779 ns, 1% and 99% of sinks by 2.551 and 2.969 ns
   latest   3.253 ns at u_sample_buffer.pair_bank\[1\].upper.write_data_q\[10\]$_DFF_P_/CLK
   FAIL insertion delay 3.253 ns is over 3.000 ns
   FAIL skew 0.898 ns is over 0.600 ns

   trunk_report: 49 segments ok
   trunk_report: 38 segments OFF RULE layer
   trunk_report: 146 vias
   trunk_report: 12 segments pin escape

The trunk report's segment list is line for line run 010's
(``runs/010_macro_pin_ties.rst`` has an excerpt and the causes).

Views
-----

Written under ``build/views`` by ``make views`` within ``make signoff``
(sizes in bytes):

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
     - corner
   * - GDS, with the SRAM layouts
     - ``mte.gds``
     - 51,339,300
     - none
   * - netlist, without and with supply pins
     - ``mte.v``, ``mte_pg.v``
     - 5,555,381 and 6,697,993
     - none
   * - LEF abstract
     - ``mte.lef``
     - 94,845
     - none
   * - Liberty timing models, each written with its one corner loaded
     - ``mte_slow_1p08V_125C.lib``, ``mte_typ_1p20V_25C.lib``, ``mte_fast_1p32V_m40C.lib``
     - 213,592, 213,589, 213,593
     - slow, typical, fast
   * - SPEF
     - ``mte_slow_1p08V_125C.spef``, ``mte_typ_1p20V_25C.spef``, ``mte_fast_1p32V_m40C.spef``
     - 42,212,675, 42,212,672, 42,212,675
     - slow, typical, fast
   * - block constraints
     - ``mte_func.sdc``, ``mte_shift.sdc``, ``mte_clock.txt``
     - 6,572, 4,772, 1,669
     - none

What is open
------------

Sign-off passes. The block still misses two of the requirements, which the
project's own reports hold it to: the clock report (insertion delay 3.253 ns
against 3.0 ns, skew 0.898 ns against 0.6 ns) and the trunk report (38
segments off the rule). Both stay in ``signoff/pending``. Work on both at the
clock tree stage is recorded in run 012.
