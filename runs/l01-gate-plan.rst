Run l01: plan of the macro clock gates
======================================

The plan times every macro clock pin of ``dmm``'s final database, its enable and the macro's own
paths, then puts a clock gate between each leaf buffer and its pin, as the power ECO does, and
times them again for each gate size (``make lp-plan``, ``eco/lp_plan.tcl``). It ran on release
1.3's database of ``dmm`` (run r09, the same bytes) with the sign-off run's SS and FF parasitics
and the mode ``func`` constraints. The new nets have no parasitics in the plan, so about 3 um of
wire a gate is left out.

Each macro has its own leaf buffer at the top of its pin channel (``clock_macro_N``, BUFx8 for a
bank and BUFx12f for a buffer macro, which drives both its clock pins). Putting the gate in front
of the leaf buffer would leave the two ports of a buffer macro on one enable, and replacing the
buffer would remove a cell, so the gate goes behind it, beside the pin.

Gate size
---------

A larger gate drives the 25 fF pin faster, and the leaf buffer, now loaded by one or two gate
inputs, is faster by about 8 ps at SS and 9 ps at FF. The latest macro arrival and the count of
macro inputs under 10 ps of hold at FF decide the size:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Gate
     - Macro arrivals SS (ps)
     - Macro arrivals FF (ps)
     - Inputs under 10 ps hold at FF
     - Worst hold at FF (ps)
   * - none (dmm)
     - 390.2 to 409.7
     - 216.6 to 234.4
     - 4
     - 
   * - ICGx2
     - 451.8 to 471.7
     - 241.9 to 259.7
     - 221
     - -20.5
   * - ICGx4
     - 423.7 to 443.8
     - 231.2 to 249.0
     - 71
     - -8.8
   * - ICGx4 SLVT
     - 414.9 to 434.8
     - 228.6 to 246.4
     - 37
     - -5.9
   * - ICGx6p67DC
     - 409.6 to 428.9
     - 223.9 to 241.7
     - 17
     - -1.7
   * - ICGx8DC
     - 406.9 to 426.1
     - 222.9 to 240.7
     - 15
     - -0.5
   * - ICGx8DC SLVT
     - 401.1 to 420.3
     - 221.2 to 239.0
     - 8
     - 1.4

The flops arrive from 388.5 to 418.4 ps at SS and from 215.9 to 247.2 ps at FF in this timing.
The LVT ICGx8DC is taken: 16.4 ps later at SS and 6.3 ps at FF, the skew over every register
37.6 ps at SS and 31.3 ps at FF, and a handful of hold repairs at the macro inputs. Its SLVT twin
would save two more repairs for 20 more SLVT sequential cells. The worst setup of the block stays
at 11.5 ps at SS, on a path that no macro is part of. Setup of every macro path is far from
binding: the least is 39.0 ps, at the epoch 0 buffers' write enables, now ending at their gates.

Ports with the ICGx8DC
----------------------

Each cell gives ``dmm`` / ``dmm_lp``, in ps. Enable setup and hold are at the macro's enable pin in
``dmm`` and at the gate's enable in ``dmm_lp``. Inputs are the macro's other inputs (address, write
data and write enable), outputs the paths from its read data (the bank read muxes and the buffer
reads of the hit check and the drain).

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Clock pin
     - Latency SS
     - Latency FF
     - Enable setup SS
     - Enable hold FF
     - Inputs setup SS
     - Outputs setup SS
     - Inputs hold FF
   * - ``bank[0]/clk``
     - 390.2 / 406.9
     - 216.6 / 222.9
     - 303.4 / 257.8
     - 43.5 / 106.6
     - 224.2 / 236.9
     - 632.7 / 616.1
     - 23.7 / 15.4
   * - ``bank[1]/clk``
     - 390.5 / 406.9
     - 216.7 / 222.9
     - 306.8 / 257.0
     - 28.7 / 98.2
     - 257.0 / 269.5
     - 623.8 / 607.4
     - 11.2 / 3.0
   * - ``bank[2]/clk``
     - 405.3 / 421.5
     - 226.7 / 232.6
     - 280.7 / 228.2
     - 7.5 / 84.8
     - 280.7 / 292.9
     - 638.3 / 622.1
     - 7.5 / -0.5
   * - ``bank[3]/clk``
     - 404.9 / 421.4
     - 226.4 / 232.7
     - 328.8 / 287.4
     - 11.7 / 83.8
     - 280.8 / 293.3
     - 663.2 / 646.7
     - 11.7 / 3.4
   * - ``bank[4]/clk``
     - 409.7 / 426.1
     - 234.4 / 240.7
     - 127.6 / 78.6
     - 54.2 / 119.2
     - 127.6 / 140.1
     - 352.7 / 336.2
     - 27.2 / 19.0
   * - ``bank[5]/clk``
     - 409.4 / 425.8
     - 234.3 / 240.5
     - 151.5 / 96.3
     - 13.1 / 89.7
     - 130.6 / 143.2
     - 355.9 / 339.5
     - 13.1 / 4.9
   * - ``bank[6]/clk``
     - 400.5 / 417.1
     - 222.8 / 229.1
     - 138.5 / 92.4
     - 41.1 / 108.1
     - 138.5 / 151.1
     - 377.5 / 360.9
     - 20.6 / 12.3
   * - ``bank[7]/clk``
     - 401.0 / 417.2
     - 223.2 / 229.2
     - 138.5 / 93.5
     - 67.0 / 133.4
     - 115.2 / 127.5
     - 401.5 / 385.3
     - 30.6 / 22.6
   * - ``buffer[0].u_copy0/rclk``
     - 396.7 / 408.5
     - 224.6 / 227.9
     - 782.0 / 729.0
     - 22.6 / 97.9
     - 44.5 / 52.0
     - 643.3 / 631.4
     - 22.6 / 17.1
   * - ``buffer[0].u_copy0/wclk``
     - 397.6 / 408.5
     - 225.4 / 227.9
     - 70.9 / 39.1
     - 45.6 / 113.3
     - 44.5 / 52.0
     - 643.3 / 631.4
     - 22.6 / 17.1
   * - ``buffer[0].u_copy1/rclk``
     - 396.8 / 408.5
     - 224.7 / 227.9
     - 327.7 / 271.7
     - 45.1 / 116.9
     - 52.5 / 59.8
     - 801.2 / 789.5
     - 25.1 / 20.4
   * - ``buffer[0].u_copy1/wclk``
     - 397.4 / 408.5
     - 225.2 / 227.9
     - 71.8 / 39.0
     - 44.9 / 113.3
     - 52.5 / 59.8
     - 801.2 / 789.5
     - 25.1 / 20.4
   * - ``buffer[0].u_copy2/rclk``
     - 400.7 / 411.0
     - 227.6 / 229.2
     - 125.5 / 63.0
     - 45.4 / 123.1
     - 54.9 / 60.9
     - 331.9 / 333.9
     - 20.5 / 16.1
   * - ``buffer[0].u_copy2/wclk``
     - 399.8 / 411.0
     - 226.8 / 229.2
     - 77.3 / 41.2
     - 40.0 / 111.8
     - 54.9 / 60.9
     - 331.9 / 333.9
     - 20.5 / 16.1
   * - ``buffer[1].u_copy0/rclk``
     - 398.0 / 408.9
     - 230.9 / 233.3
     - 724.6 / 684.6
     - 29.6 / 90.9
     - 50.3 / 57.8
     - 575.3 / 564.5
     - 18.0 / 12.5
   * - ``buffer[1].u_copy0/wclk``
     - 397.1 / 408.9
     - 230.1 / 233.3
     - 118.1 / 69.4
     - 62.9 / 131.7
     - 50.3 / 57.8
     - 575.3 / 564.5
     - 18.0 / 12.5
   * - ``buffer[1].u_copy1/rclk``
     - 397.9 / 408.8
     - 231.1 / 233.4
     - 273.1 / 246.1
     - 37.4 / 86.9
     - 36.8 / 43.4
     - 680.3 / 669.4
     - 17.6 / 13.2
   * - ``buffer[1].u_copy1/wclk``
     - 397.8 / 408.8
     - 231.0 / 233.4
     - 117.5 / 69.3
     - 62.9 / 131.7
     - 36.8 / 43.4
     - 680.3 / 669.4
     - 17.6 / 13.2
   * - ``buffer[1].u_copy2/rclk``
     - 396.9 / 407.7
     - 230.0 / 232.4
     - 122.5 / 85.1
     - 92.3 / 151.1
     - 52.8 / 60.1
     - 451.7 / 453.5
     - 7.1 / 1.7
   * - ``buffer[1].u_copy2/wclk``
     - 396.0 / 407.7
     - 229.2 / 232.4
     - 121.2 / 68.4
     - 60.5 / 132.7
     - 52.8 / 60.1
     - 451.7 / 453.5
     - 7.1 / 1.7

A buffer macro's two ports share its inputs and outputs columns.

Power estimate
--------------

Each clock pin takes 1.345 pJ a rising and a falling edge in the macros' view, 2.29 mW at
850 MHz, 45.7 mW for the 20 pins. The sign-off run of ``dmm`` at the workload gives each enable's
share of the clocks: banks 0 to 7 at 51.4, 36.6, 24.1, 24.3, 23.2, 22.5, 24.6 and 23.6%, the
read ports of copies 0 and 1 and every write port at 46.0%, and the drain reads of copy 2 at
23.0%. Gated, the banks would take 5.3 mW in place of 18.3 and the buffer macros 11.6 in place of
27.5, about 28.9 mW less. Sign-off's 98.4 mW for ``dmm`` includes the 33 mW assumed for the macros'
arrays, which gating does not change, so ``dmm_lp`` should read about 70 mW against its 78.0 mW
goal, less what the 20 gates draw themselves.
