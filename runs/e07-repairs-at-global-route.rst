e07: the I/O ECO with the flow's repairs at global route
========================================================

``make eco`` on the signed-off base of run r07, with the script of commit 6415610: e06's ECO and,
after the global route of every signal net, the repairs of the flow's global route stage. It took
62.5 minutes on 12 threads and routed with no marker. A whole sign-off run of ``dmm_eco`` on its
database (``make signoff-dmm-eco``) failed only on hold, at one endpoint.

Repairs
-------

::

    ECO global route before repair response_slack_ps 192.8 setup_wns_ps -36.9 hold_wns_fast_ps 2.5
    [INFO RSZ-0038] Inserted 39 buffers in 27 nets.
    [INFO RSZ-0040] Inserted 5 buffers.
    [INFO RSZ-0051] Resized 20 instances: 3 up, 0 up match, 0 down, 17 VT
    [INFO RSZ-0043] Swapped pins on 2 instances.
    [INFO RSZ-0032] Inserted 15 hold buffers.
    ECO global route response_slack_ps 192.8 setup_wns_ps 1.5 hold_wns_fast_ps 10.0
    [INFO DRT-0199]   Number of violations = 26440.
    [INFO DRT-0199]   Number of violations = 4095.
    [INFO DRT-0199]   Number of violations = 2607.
    [INFO DRT-0199]   Number of violations = 263.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 0.
    ECO before setup_wns_ps 2.6 tns_ps 0.0 failing 0 hold_wns_fast_ps -3.9
    ECO swaps 0 taken_back_for_hold 0 slvt_cells 193 of 53810 (0.4%)

The flow's setup ECO found nothing to swap, since extracted setup slack was +2.6 ps.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - r07 (base)
     - e06
     - e07
   * - Response setup slack at SS (ps)
     - +195.2 (estimate, old pins)
     - +169.0
     - +169.0
   * - Step bus setup slack at SS (ps)
     -
     - +146.3
     - +148.3
   * - Status setup slack at SS (ps)
     -
     - +394.5
     - +397.3
   * - Response hold slack at FF (ps)
     -
     - +104.9
     - +103.4
   * - Worst setup slack at SS, sign-off (ps)
     - +1.9
     - -12.7
     - met
   * - Worst hold slack, sign-off (ps)
     - +1.9 at FF
     - -10.7 at SS
     - -10.0 at SS, -6.1 at FF (one endpoint)
   * - Slew over the limit, sign-off
     - none
     - 1 pin
     - none
   * - Routing markers
     - 0
     - 0
     - 0
   * - Instances changed (of 1,077 allowed)
     -
     - 546
     - 624 (1.16%)

``make eco-count``::

    eco_cells_added 336
    eco_cells_removed 0
    eco_cells_resized 279
    eco_cells_moved 270
    eco_cells_changed 624 of 1077 allowed (1.16%)
    PASS eco_cells: 624 instances changed, within 2% of 53872
    PASS eco_macros: 14 macros unchanged
    PASS eco_pins: 130 response pins moved by 181.632 um in their order, every other pin unchanged

The sign-off run passed lock, placement, size, grid, structure, design, equivalence with the
frozen RTL's synthesis, crossings, coverage, bench, macros, parasitics, electrical, corners,
frozen (logic, clock tree, outline and pins, with the 130 response pins excepted), rtl, lvs,
exceptions, clocks, constrained, sdc and power. It failed on hold::

    fail hold/func/SS: -0.009989 ns (at least 0), scan_in[2] to u_write_stage.epoch[0].u_tags.entry[30].entry_tag[3]$_DFF_P_/SI; 1 of 10620 endpoints miss, by 0.009989 ns in all
    fail hold/func/FF: -0.006136 ns (at least 0), scan_in[2] to u_write_stage.epoch[0].u_tags.entry[30].entry_tag[3]$_DFF_P_/SI; 1 of 10620 endpoints miss, by 0.006136 ns in all

The same endpoint misses in mode ``shift``. The input's path is the port, one hold buffer and the
scan-in pin of a tag flop, whose clock arrives 59 ps after the mean arrival from which the port's
budget counts. Hold repair saw the path at +10 ps on its global-route estimate, and the detailed
route came out shorter than that estimate. The miss stands in signoff/pending. The fix is a delay
cell on that net after detailed routing, with the two nets routed again.

``make eco-skew`` on the database read 72.5 ps over every register at SS and 50.3 ps at FF, with
insertion delays of 459.5 and 295.7 ps (r07: 76.6 and 53.3 ps, 449.4 and 288.0 ps). The clock nets
kept their wires, so the change comes from the new neighbours' coupling. The sign-off run read a
power of 99.0 mW (r07: 98.1), an IR drop of 2.12% and a clock slew of 41.1 ps at TT, and its DRC
and LVS passed.

Not done
--------

- The hold miss is not fixed.
- The scan shift, four-state reset, utilization and SLVT checks of the project were run on the
  base only. The ECO adds and moves no register and changes no scan connection, and the SLVT share
  above is the flow's count on the ECO database.

Correction
----------

The cause given above for the hold miss does not hold. The routed wires of ``scan_in[2]`` are as
long as their guides and as in r07; what changed is their capacitance, which the flow's estimate
puts at about 0.23 fF/um and the extraction at 0.09 and 0.16 fF/um in the sparse lowest rows.
The clock nets also did not keep every wire: the router made short detours on eight of them
(1.3 um in all). Both are measured in the record of run e08.
