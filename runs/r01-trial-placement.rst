r01: trial placement
====================

The first full-size synthesis of the RTL at ENTRIES = 128, placed in the planned floorplan. It
decided that ENTRIES stays at 128 and that the RTL goes on to the clock tree unchanged.

Size
----

Yosys mapped the design at the slow corner with LVT cells to 47,712 cells, with 4,508 flops and
279 clock gates (synthesis statistics of commit d1b6806). That is within 1% of the customer's
estimate of 48,000, so ENTRIES stays at 128, the top of its accepted range. The review's estimate
of about 28,000 cells was low, because each of the 768 tag comparators and the eight per-bank
refill trees cost more than it assumed.

After the scan swap the netlist has 6,373.5 um2 of cells. With 7,303.3 um2 of macros at 50% the
core is 373.68 x 73.44 um (27,443 um2, aspect 5.09), and the die is 378.00 x 77.76 um
(floorplan report). After placement and repair there are 50,767 cells in 6,702 um2, with no SLVT.

Timing
------

Placed setup at SS, with scan flops, clock gates, 5% OCV, 10% on the macros, 35 ps uncertainty
and an ideal clock::

    REPORT setup_wns_ps -17.9
    REPORT setup_tns_ps -34.4
    REPORT hold_wns_fast_ps -7.9
    REPORT path    -17.9  u_commit.fill_epoch -> u_commit.address_bit[2].column[1]
    REPORT path    -14.1  u_commit.fill_epoch -> u_commit.address_bit[1].column[4]
    REPORT path     -1.4  u_commit.fill_epoch -> u_commit.candidate_row[7]

The worst paths are the candidate refill: the epoch select fans out to the draining view of 256
entries, and a 7-level select tree follows. They are within the 59 ps allowed before routing.

The drain pick path of review finding R2, from the ``step_rd*_mem`` S0 registers through the map
mux, the 3-bit add and the candidate mask to the read address of buffer copy 2, arrives at
942.3 ps against 1091.0 ps required, so it has about 149 ps of slack.

Congestion
----------

A global route of the placed database ended with 246 overflows, all horizontal (M2 84, M4 111,
M6 50), in narrow columns at x = 105 um and x = 208 um under the tag arrays::

    M2              591375        284938           48.18%             4 /  0 / 84
    M4              586414        274378           46.79%             3 /  0 / 111
    M6              479349        219763           45.85%             2 /  0 / 50
    Total          3559066       1254994           35.26%             9 /  1 / 246

M7 carries 4% and M5 24%, so there is room above. The cause of the two columns is not yet
diagnosed. The global route took 54 minutes, most of it in extra iterations.

Picture
-------

``dmm_place.png`` shows the macro row flush with the north edge in facing pairs, the banks in
pairs at both ends, the six buffers around the centre gap, and the cells gathered under the
centre. The step pins are on the north edge at the centre, and the response and status pins are
on the south edge's west third.

Not checked
-----------

No clock tree, routing or sign-off timing yet. The hold figure is with an ideal clock.
