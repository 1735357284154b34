Weta-TGX integration notes
==========================

The ASIC carries two Weta-TGX blocks, one per eight-drive test slot. Each is
a hard macro with its ports on the north and west edges and its core clock
entry inside the die, on the north side of the PLL keep-out. These notes give
what the chip needs to know to place, connect and time it.

Placement and clock entry
-------------------------

- The block's outline is a rectangle of about 3:1, fixed at RTL freeze. Its
  partitions abut the north edge, each facing its own link controller, in
  port order 0 to 7 from the west.
- The PLL sits beside its supply bumps at the centre of the block's south
  edge, inside a keep-out of 45 x 35 um that holds no cells and no routing
  on M1 to M7. The block leaves that area empty.
- ``clk_core`` is a pin on the keep-out's north side at its centre. The
  PLL output connects to it there, by abutment of the PLL's output pin.
- The register port (APB3, ``irq``) and the reset and test inputs are on
  the west edge.

Boundary conditions
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value used by the block's constraints
   * - driving cell of every input
     - ASAP7 ``BUFx2_ASAP7_75t_L``
   * - load on every output
     - 4 fF
   * - drive port delays
     - 1.6 ns input and output against the port's link clock, 0 for hold,
       from the mean clock arrival at the block's registers
   * - register port and ``irq`` delays
     - 5.0 ns input and output against ``clk_apb``, 0 for hold
   * - reset and clock ports
     - asynchronous, synchronized inside

The chip's own drivers and loads must be no weaker than these, or the block
must be timed again with the real ones.

Supply
------

The block's grid runs from the M1 rails to an M8 and M9 mesh. The mesh is
fed from the chip's bumps, which the block's sign-off models as supply
points on M9 under 16 um pads in a 50 um checkerboard of VDD and VSS, with
no bump over the keep-out. A different bump plan changes the static drop and
must be analysed again. The partitions take their supply from M6 straps
over their M5 pins. The static drop budget is 1.5% at the top and 0.5%
inside each partition, counting 1.5 mW per SRAM.

Resets and bring-up
-------------------

- Hold each reset for at least its minimum length (interface document,
  Clocks and resets) with its clock running.
- After every core reset, power-up included, pulse the link reset of each
  port that is to run. A port cannot be started before that. Release
  ``rst_core_n`` before the link resets, or pulse them again afterwards.
- A link controller must abort every outstanding command of its drive when
  its link reset asserts, hold ``p<N>_rx_valid`` at 0 while the reset is
  asserted, and offer no beat of an aborted command afterwards.
- Every link clock must run while the core reset is asserted.

Test
----

``test_mode`` and ``scan_en`` are 0 in functional use. In scan shift every
clock root runs at 100 MHz, both are 1, and the 18 chains (interface
document, Ports) shift in their own clock domains with no lockup latch.

Hand-off views
--------------

``make handoff`` builds the views in ``build/handoff``: the GDS, the LEF
abstract, Liberty at SS, TT and FF, each written in a session of its own
from constraints without a driving cell, the netlist, SPEF and the SDC of
both modes. ``make trunk-report`` gives the insertion delay and skew at every
regional gate and leaf group at every corner in both modes, read from the
routed layouts of both levels.
