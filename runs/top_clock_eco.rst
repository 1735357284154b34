Top: the descriptor stores' tree moved (run P) and the routed clock ECO (run Q)
===============================================================================

Run J left two faults in the core tree. The descriptor stores 2 and 3
landed 45 ps after the other stores, because global route sent their
quarter net 40 um round the crowded band above the SRAMs, and the gates of
the quarter west of the centre landed about 25 ps after the rest. Under
both, every branch was padded on the clock step's estimates, which ran 38
to 74 ps off the routed arrivals and unevenly by branch.

Run P: the descriptor tree between the SRAMs
--------------------------------------------

Run P (``cd0ca4d``, from placement on run J's synthesis) put the
descriptor stores' tree on a row at y = 60 um, between the SRAMs, so that
its wires would cross the SRAMs on M6 where run J's detour had found room,
and global-routed the trunk's nets as shortest-path trees rather than
Steiner trees, so that each gate's wire would leave its quarter buffer
directly. It was stopped at global route.

::

    Padding target 581.2 ps, partitions' own tree 174.4 ps
    Core clock at 10 gates: 294.2 to 361.4 ps
    Core clock at 10 srams: 641.7 to 850.7 ps

.. list-table:: Clock step and global route, SS (ps)
   :header-rows: 1

   * - Figure
     - Run J
     - Run P
   * - Padding target (the descriptor branch, clock step estimate)
     - 542.6
     - 581.2
   * - Gate inputs, global route
     - 299.4 to 340.6
     - 294.2 to 361.4
   * - Partition clock pins, global route
     - 422.9 to 484.6
     - 460.5 to 532.9
   * - SRAM clock pins, global route
     - 621.5 to 767.6
     - 641.7 to 850.7
   * - Overflow
     - 277
     - 211
   * - Setup before and after repair
     - -263.5, -13.6
     - -268.5, -15.4
   * - Hold
     - -113.3
     - -132.9

From the lower row each quarter buffer reaches its two stores through
26 um drops as well as the run along the row, so the quarter nets grew and
the stores' clock slew at the clock step went from 110 to 190 ps. The
descriptor branch got 39 ps slower, and since it sets the padding target
every other branch got one pad more. The gates spread wider, not less.
Both changes were taken out (``93a32de``).
