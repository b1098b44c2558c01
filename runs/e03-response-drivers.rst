e03: response drivers beside their registers, and the long nets kept on M4 and above
=====================================================================================

``make eco`` on the signed-off base of run r07, with the I/O ECO script after the review of its
plan (design review, E1 to E7). It ran to the GDS in 29 minutes on 12 threads, but detailed
routing stalled at 2,467 markers, so the database is not usable.

Cause and fix
-------------

In e02 the inverter after each response register, and the buffers that repair had added there,
stood near the old pins, up to 60 um below the register. QN of the scan flop drove that wire at
up to 220 ps of slew, and BUFx4 repeaters every 50 um cost about 62 ps a stage. In e03 those cells
move next to their register, the one that drives the long net becomes INVx6 or BUFx6f, and
BUFx12f repeaters follow about every 80 um along the line to the port buffer::

    ECO pins moved response_slack_ps -309.7 setup_wns_ps -309.7
    ECO drivers moved response_slack_ps -40.2 setup_wns_ps -40.2
    ECO repeaters 277 of BUFx12f_ASAP7_75t_L at about 80.0 um
    ECO repeaters placed response_slack_ps 125.0 setup_wns_ps 0.5
    ECO nets_rerouted 676
    ECO global route response_slack_ps -93.8 setup_wns_ps -93.8

At global route the long nets lost 220 ps. Their routes ran on M2 and M3 in steps of a few um,
and a segment between repeaters 80 um apart carried 46 fF (209 ps). To keep them on M4 and above,
e03 set M4 as the lowest signal layer for the incremental global route and M2 again after it.
Two things went wrong with that. The estimate of the same routes read +40.1 ps with M4 in force
and -93.8 ps after M2 was restored (trial td), so the estimate depends on the router's layer
setting and neither figure can be trusted. And detailed routing stalled::

    [INFO DRT-0199]   Number of violations = 10201.
    [INFO DRT-0199]   Number of violations = 2773.
    [INFO DRT-0199]   Number of violations = 2622.
    [INFO DRT-0199]   Number of violations = 2472.
    [INFO DRT-0199]   Number of violations = 2468.
    [INFO DRT-0199]   Number of violations = 2467.   (passes 5 to 10 unchanged)

The markers were 1,389 shorts, 808 end-of-line keep-outs, 91 metal spacings, 83 cut spacings, 82
end-of-line spacings and 14 cut shorts, mostly between x = 150 and 275 um along the path of the
long nets, and the ECO's own nets were the most cited. The router stopped once at the pin without
an access point of e02 (DRT-1231); the script destroyed that net's wires and the second attempt
went on, as intended.

Trials that stopped at global route compared the ways to route the 676 nets (response slack at SS,
estimated from the global routes):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Global route of the ECO's nets
     - 100 um spacing
     - 80 um spacing
   * - Incremental, M2 to M7 (at 80 um with no layer adjustment)
     - -98.8
     - -93.3
   * - Incremental, M2 to M7, resistance-aware, 10% critical nets
     - -98.8
     -
   * - Incremental, M4 to M7 (estimate with M4 in force)
     - +86.2
     - +40.1
   * - Only the nets without wires, M2 to M7
     -
     - -171.1
   * - Only the nets without wires, M2 to M7, resistance-aware, 20% critical nets
     -
     - +25.3

The incremental router ignores the resistance-aware setting. A plain global route of a routed
database routes only the nets without wires and takes the others' wires as blockages (the trial
routed 676 nets and 32,540 um), and there the resistance-aware layer assignment moves the long
nets up. The next run uses it, for every net that it routes, in place of the incremental route.

Results
-------

From the final report, on parasitics extracted from the routes with the 2,467 markers:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Base (r07, ECO budgets)
     - e03
   * - Response setup slack at SS (ps)
     - +195.2 (estimate, old pins)
     - -31.5
   * - Step bus setup slack at SS (ps)
     -
     - +152.7
   * - Status setup slack at SS (ps)
     -
     - +408.5
   * - Response hold slack at FF (ps)
     -
     - +117.9
   * - Worst hold slack at FF (ps)
     - +1.9
     - +0.8
   * - Instances changed (of 1,077 allowed)
     -
     - 546 (1.01%): 277 added, 260 resized, 269 moved

``make eco-count`` passed on the database: no macro moved, the 130 response pins moved by
181.632 um in their order, and every other pin kept its shape. Of 2,000 signal nets sampled at
random, 1,977 kept their wires exactly, and all 1,001 clock nets kept theirs. The long nets ran
4.7 mm on M2, 2.1 mm on M3, 6.8 mm on M4, 7.9 mm on M5, 4.6 mm on M6 and 1.1 mm on M7.

Not done
--------

- The database has 2,467 routing markers, so no sign-off run, skew check or views were made on it.
