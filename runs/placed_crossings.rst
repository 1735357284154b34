Crossings and structure on the placed netlists
==============================================

The sign-off command reads crossings and netlist structure from the final
layout, which does not exist yet. To learn early whether the
``[[crossing]]`` and ``[[allow]]`` entries are right, we ran
``signoff run --only crossings,structure`` on a scratch copy of each
level's configuration whose ``odb`` named the placed database
(``3_5_place_dp.odb``) at commit ``20a26be``. The copies were not kept.

First top-level run::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
    FAIL  crossings    2 of 6 items passed
            fail unlisted/func: 9 crossings with no [[crossing]] entry: u_port0.ctl_link_idle (link0) to u_gate_ctrl.g_port[0].u_link_idle_sync.stage1 (core), ...
            fail synchroniser/rst_core_n: p0_link_rst_n reaches u_port0.link_rst_n, which is no flip-flop, ...

Causes and fixes:

- The link idle flags and the interrupt level were listed by the
  synchronizers' input names, but the check names a crossing by its
  source register (``u_port*.ctl_link_idle``, ``u_regs.irq_level``).
- Each link reset pin also feeds its partition, which synchronizes it
  inside. At the top the partition is a macro, so that end is listed as
  scheme ``other`` with its reason; the partition's own run checks the
  synchronizers behind it.
- ``apb_paddr[1:0]`` and ``apb_penable`` are unread by design and are now
  listed with the reason.

.. list-table::
   :header-rows: 1

   * - Level
     - structure
     - crossings
   * - ``tgx_port``
     - PASS, 7 of 7
     - PASS, 6 of 6
   * - ``weta_tgx``, before
     - FAIL, 5 of 6
     - FAIL, 2 of 6
   * - ``weta_tgx``, after
     - PASS, 7 of 7
     - PASS, 7 of 7

Not covered: the shift mode was not searched (it only shifts chains), the
chains are not stitched yet, and crossings inside the partition are not seen
from the top. Both checks must be run again on the routed databases.
