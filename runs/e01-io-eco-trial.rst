e01: first trial of the I/O ECO on the routed database of r05
==============================================================

The ECO script (``eco/io_eco.tcl``) was run on the routed database of r05 in place of the base's
final database, which will change with a new clock tree. It moved the 130 response pins to the
east third of the south edge, moved and resized their port buffers, added the repeaters, routed
the changed nets globally and then started detailed routing, which was stopped (see below).
Timing is at SS with the ECO's constraints (``constraints/dmm_eco_func.sdc``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Worst slack at SS (ps)
     - Base
     - ECO
   * - Response paths (650 ps outside)
     - +345.6
     - +58.5
   * - Step bus paths (590 ps outside)
     - +241.0
     - +240.5
   * - Status paths (530 ps outside)
     - +446.7
     - +447.3
   * - Every path of the block
     - +8.9
     - +25.2

Both columns are in sign-off's form of mode ``func`` (``scan_en`` held at 0), on the slow corner
alone. The base column uses the extraction of r05's routed database. The ECO database was not
detailed-routed, so its column uses the extraction of the unchanged wires and, for the 1,161 nets
without a wire (the 674 that the ECO rerouted and 487 that had none in the base either), the
flow's wire estimate, which the flow scales to the extraction. The response path then reads 5
stages of 63 to 67 ps from the register's inverter to the pin::

    u_hit_check.resp0_data[15]$_SDFF_PN0_/QN   96.1   485.7
    _46850_/Y (INVx1)                          55.9   541.6
    eco_repeater24864/Y (BUFx4)                63.6   605.1
    ...
    output515/Y (BUFx4)                        66.7   867.2
    required 927.2 (reference clock 436.2, 35 uncertainty, 650 outside), slack 58.5

With the global router's wires instead, two sessions gave +39.5 and +2.7 ps for the responses,
with clock latencies 240 ps apart at the response registers (259 and 499 ps). That estimate is
too unsteady for a 650 ps budget, and it read the base 36 ps worse than its extraction.

The ECO changed 544 of the base's 57,426 logic instances (0.95%, with 1,148 allowed): 414
repeaters added, 130 port buffers moved and resized from BUFx2 to BUFx4, none removed. Sign-off's
``frozen`` check on that database passed ``logic``, ``clock_tree``, ``outline`` and ``pins``
(with the response pins excepted) and counted 757 rerouted nets.

Faults found
------------

The first repeaters were inserted on the net's driver side, so each chain zigzagged along the
strip and the response path read -463.5 ps after placement. They now go in from the port buffer
back to the source by ``insert_buffer -load_pins``.

``insert_buffer`` gave a repeater and its output net the same name, which Yosys refuses in the
netlist that sign-off writes (``Cannot add cell `\eco_repeater24811' because a signal with the
same name was already created``). The nets are now named ``eco_repeater_net``.

``pin_order`` in ``[frozen]`` failed on ``stat_conflict``, which is not moved but becomes the first
pin after the south-west corner once the responses leave. The check is left out, and ``pins``
holds the shape of every pin other than the responses.

Not done
--------

Detailed routing of the ECO reroutes the whole block in its first pass: at 4 threads it reached
10% of that pass in 10 minutes with 11.3 GB in use and was stopped. The final report and the GDS
were made from the globally routed database to try the make rules, and are not results. Sign-off's
``equiv``, ``rtl``, timing, layout and deck checks were not run on the ECO; of its other checks,
``lock``, ``structure``, ``crossings``, ``frozen`` and ``sdc`` passed on the globally routed
database.
