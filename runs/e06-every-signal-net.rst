e06: every signal net routed again
==================================

``make eco`` on the signed-off base of run r07. The ECO script of runs e03 to e05 (drivers beside
the response registers, BUFx12f repeaters every 80 um, each net east at its register's height and
then down to its pin) with two changes: the wires of every signal net are destroyed, and the global
router routes them all, with resistance-aware layer assignment for the most critical 2% of nets
while the response budget is held at 1000 ps, so that the response nets lead that list. The clock
nets keep their wires. The run took 55.8 minutes on 12 threads.

Results
-------

Global routing ended with no overflow and 876,972 um of wire (r07: 854,972 um). Detailed routing
converged like the base's::

    ECO global route response_slack_ps 192.8 setup_wns_ps -36.9
    [INFO DRT-0199]   Number of violations = 25978.
    [INFO DRT-0199]   Number of violations = 4044.
    [INFO DRT-0199]   Number of violations = 2678.
    [INFO DRT-0199]   Number of violations = 310.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.

From the final report and from ``signoff run signoff/dmm_eco.toml --only timing`` on its database:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - e03
     - e06
   * - Routing markers
     - 2,467
     - 0
   * - Response setup slack at SS (ps)
     - -31.5
     - +169.0
   * - Step bus setup slack at SS (ps)
     - +152.7
     - +146.3
   * - Status setup slack at SS (ps)
     - +408.5
     - +394.5
   * - Response hold slack at FF (ps)
     - +117.9
     - +104.9
   * - Worst setup slack at SS, sign-off (ps)
     - not run
     - -12.7 (12 endpoints, 43.3 in all)
   * - Worst hold slack, sign-off (ps)
     - not run
     - -10.7 at SS, -7.1 at FF
   * - Slew over the limit, sign-off
     - not run
     - 1 pin, 357 ps (at most 320)
   * - Instances changed (of 1,077 allowed)
     - 546
     - 546

The sign-off timing run read::

    fail setup/func/SS: -0.012684 ns (at least 0), u_addr_map.read0_phys_s1[9]$_DFF_P_/QN to u_write_stage.epoch[1].u_copy0.u_regfile/raddr_in[3]; 12 of 10621 endpoints miss, by 0.04328 ns in all
    fail hold/func/FF: -0.007099 ns (at least 0), scan_in[2] to u_write_stage.epoch[0].u_tags.entry[30].entry_tag[3]$_DFF_P_/SI; 1 of 10620 endpoints miss, by 0.007099 ns in all
    fail slew/func/SS: 1 pins over; worst _59271_/B 0.3573 ns (at most 0.32)

The responses now have 169 ps to spare. The misses are on the base's own paths, whose routes
changed, and the base had only 1.9 ps of setup and hold margin. The flow's setup ECO (LVT to SLVT
swaps on the extracted copy), tried on this database, took the setup miss to -4.9 ps with 9 swaps
and could not go further, since the last path ends at a buffer macro's address pin.

Fix
---

The next run (e07) repairs the design at global route as the flow's global route stage does
(design repair with a 10% slew margin, then setup and hold repair with the flow's 10 ps hold
margin), legalizing only the cells that the repairs add or resize, and keeps the flow's setup ECO
before the final report.
