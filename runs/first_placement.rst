First placement of both levels
==============================

Commit ``87bad5c``, ``HOLD_DEPTH = 23``, four threads. Both levels ran
synthesis, floorplan, power grid, scan flop replacement and global
placement with ``make report-port report-top``. Timing is at SS in ``func``
with 5% OCV, the locked uncertainties, scan flops and the ten regional gates,
on ideal clocks with placement parasitics.

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - ``tgx_port``
     - ``weta_tgx``
   * - cells at synthesis (logic, buffers aside)
     - 26,486 (24,016)
     - 30,556 (27,997)
   * - flops
     - 5,268
     - 7,048
   * - placed standard cells (taps aside)
     - 25,317
     - 35,326
   * - utilization
     - 53.1%
     - 7.5% of the area outside the macros
   * - setup WNS, TNS
     - +154.2 ps, 0
     - +43.5 ps, 0
   * - hold WNS (ideal clocks)
     - +4.7 ps
     - +25.0 ps
   * - global-route overflow
     - 0
     - 5,121
   * - SLVT cells
     - 0
     - 0

The partition's worst paths all end at its output ports against their
850 ps budget (``ctl_quiescent`` and ``tag_ctx`` from the descriptor
engine); its worst internal path has +220 ps. The top's worst paths run
from the APB bridge's held address through the register read decode::

     43.5  core   u_bridge.bus_addr[2]$_DFFE_PP_/QN -> u_regs.bus_rdata[22]$_SDFFCE_PN0P_/D
     60.6  core   u_bridge.bus_addr[2]$_DFFE_PP_/QN -> u_regs.bus_rdata[12]$_SDFFCE_PN0P_/D

Congestion at the top::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2060607        402999           19.56%             6 /  1 / 1568
    M4             1991064        431927           21.69%             6 /  0 / 1873
    M6             1809087        471757           26.08%             5 /  0 / 1451
    Total         13052490       2209108           16.92%            19 / 19 / 5121

Diagnosis and decisions
-----------------------

- With the SRAMs in the middle of the south band, only the 12 um clock
  channel was left for the buses into the centre, and the top's overflow
  was 25,405. The SRAMs now stand on the south edge, and routability-driven
  placement is off at the top because it looped without converging. The
  remaining overflow sits between x = 250 and 400 um, where the eight
  ports' tag, lookup and log buses meet the pool, the arbiter and the logger
  above the keep-out.
- The partition is 74.304 x 99.36 um instead of the first estimate of
  72 x 90. After scan its cell area is 3,823 um2, which needs 6,592 um2 at
  58%, and 8% more was left for the tree and repair.
- ``u_ctx_ram`` is mirrored so that its pins face the centre. The context
  and log stores stand 10.8 um from the keep-out so that their pins can
  escape.

What this run does not show
---------------------------

No clock tree, hold repair, routing, extraction or sign-off timing was run,
so all slack here is an estimate. A trial of the stock tree builder at the
top gave gate clock arrivals from 0.2 to 9.5 ns, so the planned trunk must be
built before the top's tree is judged. The top's utilization counts the
partitions as macros.

.. image:: weta_tgx_placed.png
   :width: 600

.. image:: tgx_port_placed.png
   :width: 300
