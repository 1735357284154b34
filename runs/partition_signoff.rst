Partition: route of the current RTL and whole sign-off run
==========================================================

Commit ``9a3bc99`` (the current partition RTL, with
``ctl_link_reset_needed``), ``make gds-port`` and then
``signoff run signoff/tgx_port.toml``, four threads. The clock stage now
buffers ``scan_en`` (403 buffers), which the trial route lacked.

Run times: clock tree and repair about 1 minute, global route 4 minutes,
detailed route 22 minutes, fill and GDS 2 minutes, sign-off 6.6 minutes.

The verdict::

    SIGNOFF OPEN tgx_port (not signed off): 26 passed; open: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every check ran and passed except ``record``, which was open only because
``runs/signoff.csv`` had no row yet. The run with ``--record`` that followed
wrote it, and a last whole run at commit ``fd1da61``, with the record row
gone from the pending list, gave::

    SIGNOFF PASS tgx_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Lines from the first run::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 80 windows; --seed draws others
            note: 14994 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed

.. list-table:: Figures from the sign-off run
   :header-rows: 1

   * - Figure
     - Trial route (RTL before ``62796da``)
     - This run
   * - setup slack, SS / TT / FF
     - +140.5 ps at SS
     - +113.3 / +190.8 / +234.6 ps
   * - hold slack, SS / TT / FF
     - +5.4 ps at FF
     - +20.9 / +12.2 / +5.5 ps
   * - core clock arrival at SS (mean), budget 250 ps
     - 188 ps
     - 189 ps
   * - link clock arrival at SS (mean), limit 350 ps
     - 
     - 160 ps
   * - clock skew, port skew
     - 
     - 25.1 ps, 19.2 ps
   * - clock slew at TT (limit 60 ps)
     - 16.3 ps
     - 17.8 ps
   * - placed cells, cell area, utilization
     - 27,869, 4,025 um2, 57.0%
     - 28,459, 4,131 um2, 58.5%
   * - power at TT, workload
     - not run
     - 3.31 mW (clock 1.48 mW)
   * - static IR drop (limit 0.5%)
     - not run
     - 0.052%
   * - electrical
     - FAIL, 5,269 SE pins at 141.5 ns
     - PASS

Notes
-----

- Hold at FF has 5.5 ps of margin. The closing notes of the sign-off
  command report hold inside a block 4 to 6 ps worse in flat timing than
  alone, so the top's flat timing must be checked before the views are
  trusted.
- The IR drop is the partition's own, fed at its M5 pins with ideal supplies.
  The top's share comes on top of it.
- DRC ran on 36 of 80 windows, as the command does for a die of this size.
- The project's own tree report (``make report-route-port``) reads lower
  arrivals than sign-off (117.9 ps mean at SS for core); its extraction does
  not match sign-off's and is not used for any figure.
- Not run at this level: scan stitching (chains are listed as inserted and
  not yet stitched), the scan shift simulation, and the flat timing with the
  top.

.. image:: tgx_port_routed.png
   :width: 300
