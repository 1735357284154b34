Gated core flops
================

The requirement is that at least 85% of the core-clock flops sit behind a
regional gate. We counted the registers of each clock with OpenSTA
(``all_registers -clock core -edge_triggered``) on the synthesized netlists,
and traced each register's clock net back to a ``u_gate_*`` output.

Before (commit ``20a26be``): each partition held 4,506 core flops and 762
link flops, and all 6,950 core flops of the top were on the ungated trunk,
so 36,048 of 42,998 core flops were gated, 83.8%. The plan's figure of about
94% had assumed a much smaller top.

The fix moves the top's per-port return registers onto the port's own gate:
the context and grant return of ``tgx_ctx``, the descriptor return register
of ``tgx_desc_store``, the pool's free acknowledge and the logger's
acknowledge, 259 flops per port. The top already held each port's gate open
from the capture of a request until the port had taken the response. Register
reads of a descriptor store share its return register, so an APB access to
store N now also holds port N's gate.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After (``fa535a9``)
   * - top core flops on the trunk
     - 6,950
     - 4,878
   * - top core flops on port gates
     - 0
     - 2,072
   * - partition core flops (4,506 x 8)
     - 36,048
     - 36,048
   * - gated share
     - 83.8%
     - 88.7%

Checks after the change: the bench passes at both levels, the top's mutants
stay at 25 of 30 and 18 of 20, and a scratch checker bound into all twelve
runs saw no load or clear of a moved register while its gate enable was 0
(about 37,000 loads). With the new APB hold removed, that checker and the
bench's ``test=regs`` both fail.

Not yet done: the count comes from synthesis, not from the final netlist,
and the project's own script for it, run by ``make signoff``, is still to be
written. Each port gate now drives the partition pin and 259 top flops, which
the clock tree must balance to the partition's internal insertion.
