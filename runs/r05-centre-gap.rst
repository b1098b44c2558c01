r05: wide centre gap, calibrated wire estimate, first GDS of the frozen RTL
=========================================================================

The third run of the frozen RTL (commit 33407f4), on the synthesized netlist of r04, with the
flow of commits e43a16e and 0d0dfee. It decided the macro row's spacing and the flow's wire
estimate, and it took the frozen RTL through detailed routing, the setup ECO and the GDS to a
whole sign-off run.

Cause
-----

Global routing of r04 did not converge on the frozen RTL. Its congestion reports, every five extra
iterations, oscillated instead of falling (gcells over capacity / tracks over)::

    iteration 5: 821 / 1,016    10: 647 / 762    15: 784 / 880    25: 704 / 794

At iteration 25, 564 of the 794 tracks over capacity lay in the column from x = 204 to 212 um,
at every height: the east drain buffer ``u_write_stage.epoch[1].u_copy2`` stands there, at the
east edge of the 30 um centre gap, and its M1 to M4 blockage leaves only M6 for east-west wires
above the cell band. All overflow was horizontal (M2, M4, M6). Of the 2,238 nets that cross
x = 206 um, most of the fan-in of 1,104 came from the tag arrays' registers, 278 from the drain
picker's address columns, 128 from the banks and 192 from the buffer macros: the tag compares and
the east half's read data, converging on the hit check and the commit sequencer in the centre.
Meanwhile the 56 um between the two bank pairs of each side held almost no logic above the cell
band (``dmm_place_r04.png``).

Fix
---

The bank pairs of each side now stand two pin channels (16 um) apart, and the rest of the row goes
to the centre gap, which grows from 30 to 111 um. The east-west traffic then converges on a
full-height region instead of a column beside a buffer macro.

The flow's wire estimate is the platform's times 1.35 (``flow/parasitics.tcl``). In r03 the
extracted capacitance of nets of 10 fF and more was 1.35 to 1.4 times the estimate, so placement
and repair saw about a third less wire delay than sign-off; r04's placement read -31.5 ps with the
platform's estimate and -199.4 ps with the scaled one.

Trials
------

All three started from r04's synthesized netlist. The first kept r04's clock-tree database and
changed only the reserves of global routing; the other two placed the new floorplan.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Global route, overflow every 5 iterations
     - Wire (um)
     - Setup before the global-route repair
   * - r04 database, 30% of M2 and none of M4 and M6 in reserve (3 threads)
     - 16, 2, then 0 in 7.4 min
     - 895,747
     - -165.1 ps (platform estimate)
   * - centre gap 111 um, platform estimate (4 threads)
     - 8, then 0 in 4.5 min
     - 822,695
     - -64.5 ps
   * - centre gap 111 um, estimate times 1.35 (8 threads; this run)
     - 28, 1, then 0 in 5.1 min
     - 832,650
     - -121.6 ps

The first trial converged too, but only by taking the reserve that the detailed router needs for
pin access on M2, on 8% more wire and with 100 ps more to repair. The run went on from the third
trial, whose databases are those of this flow at 8 threads.

Placement and clock tree
------------------------

With the scaled estimate, placement reads::

    REPORT setup_wns_ps -73.4
    REPORT setup_tns_ps -750.2
    REPORT hold_wns_fast_ps -9.0
    REPORT path    -73.4  u_commit.address_bit[2].column[0]$_DFFE_PP_/QN -> u_commit.candidate_row[6]$_DFFE_PP_/D
    REPORT path    -61.4  u_addr_map.read1_phys_s1[10]$_DFF_P_/QN -> u_write_stage.epoch[0].u_copy1.u_regfile/raddr_in[3]
    REPORT cells 52367 cell_area_um2 6943.0 slvt_pct 0.0

That is 14 ps beyond the rule of -59 ps, which was set with the platform's estimate. With the
same scaled estimate, r04's floorplan placed at -199.4 ps. The cells now fill the centre gap up to the north edge (``dmm_place_r05.png``).

After the tree and its repair at both corners::

    REPORT slow registers 4525 arrival min 424.0 mean 483.4 max 546.4 ps, spread 122.4 ps
    REPORT fast registers 4525 arrival min 266.3 mean 304.6 max 348.8 ps, spread 82.5 ps
    REPORT setup_wns_slow_ps -5.1 tns -10.7
    REPORT hold_wns_fast_ps 9.8 slow 19.6

The clock wires are estimated on M5, whose resistance and capacitance are scaled too, so the
arrivals read about 60 ps later than in r04 and spread 122.4 ps against 89.1 ps.

Global route
------------

::

    M2              463732        231220           49.86%             0 /  0 /  0
    M4              725955        336572           46.36%             0 /  0 /  0
    M6              624594        283153           45.33%             0 /  0 /  0
    Total          3857101       1241620           32.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 832650 um

The repair at global route took setup from -121.6 to +0.1 ps (794 resizes, 117 buffers), then
inserted 678 hold buffers (before them the worst hold endpoint was a bank's address pin, at
-27.6 ps). After the hold buffers and the incremental route, the stage ends at -61.6 ps.

Detailed route
--------------

Detailed routing ran five passes in 4 h 6 min on 8 threads. The first three reroute the whole
block and the last two only the markers:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Pass
     - Minutes
     - Markers after it
   * - 0
     - 51
     - 28,403
   * - 1
     - 81
     - 6,940
   * - 2
     - 73
     - 5,774
   * - 3
     - 36
     - 291
   * - 4
     - 6
     - 24 (14 at the final check)

The markers left::

    Viol/Layer          M2     M3     M5
    EOL                  0      1      0
    Metal Spacing        0      3      0
    Short                3      0      1
    eolKeepOut           3      3      0

In r03, bounded to two passes, 6,343 markers were left, 786 of them shorts. The first pass of
both runs left about the same count (28,874 and 28,403); here the passes after the second
cleared them.

Finish and the setup ECO
------------------------

With the routes extracted, the ECO stage found no failing endpoint and swapped nothing::

    ECO before setup_wns_ps 8.9 tns_ps 0.0 failing 0 hold_wns_fast_ps -14.1
    ECO swaps 0 taken_back_for_hold 0 slvt_cells 672 of 57028 (1.2%)

Setup came out 70 ps better than at the end of global routing (-61.6 ps with the scaled
estimate). The cause was not traced.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on the GDS of this run, with the flow of commit e7139c0::

    SIGNOFF FAIL dmm (not signed off): 21 passed; failed: ir, lvs, slack, electrical; open: routing, drc, clocks
    8 passed, 2 failed

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - r03 (RTL before the freeze)
     - r05
   * - setup at SS
     - -248.2 ps, 469 endpoints
     - +8.9 ps
   * - hold
     - +3.0 ps
     - -18.0 ps at SS, -5.0 ps at FF, 1 to 7 endpoints from the scan inputs
   * - slew
     - 174 pins over at SS
     - 8 pins over at SS, worst 345 ps
   * - clock slew at TT
     - 67.4 ps at 9 pins
     - 69.6 ps at 10 pins
   * - IR drop
     - 7.46% VDD, 6.03% VSS
     - 2.13% VDD, 1.86% VSS (passes)
   * - LVS shorts
     - 404
     - 2
   * - routing markers (sign-off read)
     - 6,343 from the router
     - 38,134, nearly all minimum area and corner spacing
   * - clock skew, every register at SS
     - 133.0 ps
     - 193.3 ps (123.2 ps over the flops)
   * - power at the workload
     - 97.4 mW
     - 98.5 mW

The worst path of each mode and corner in the sign-off timing reports::

    func  SS setup     8.9 ps  u_addr_map.read1_phys_s1[7] -> u_write_stage.epoch[1].u_copy1.u_regfile
    func  SS hold    -18.0 ps  scan_in[3] -> u_write_stage.epoch[1].u_tags.entry[30].entry_tag[0]
    func  TT setup   263.7 ps  u_addr_map.entry[7].entry_size[5] -> scan_out[7]
    func  TT hold    -10.0 ps  scan_in[3] -> u_write_stage.epoch[1].u_tags.entry[30].entry_tag[0]
    func  FF setup   313.0 ps  u_addr_map.entry[7].entry_size[5] -> scan_out[7]
    func  FF hold     -5.0 ps  scan_in[3] -> u_write_stage.epoch[1].u_tags.entry[30].entry_tag[0]
    shift SS setup   521.1 ps  rst_n -> u_reset_sync.release_sync[0]
    shift SS hold    -18.0 ps  scan_in[3] -> u_write_stage.epoch[1].u_tags.entry[30].entry_tag[0]
    shift TT setup   543.3 ps  rst_n -> u_reset_sync.release_sync[0]
    shift TT hold    -10.0 ps  scan_in[3] -> u_write_stage.epoch[1].u_tags.entry[30].entry_tag[0]
    shift FF setup   553.7 ps  rst_n -> u_reset_sync.release_sync[0]
    shift FF hold     -5.0 ps  scan_in[3] -> u_write_stage.epoch[1].u_tags.entry[30].entry_tag[0]

The worst setup path is the read address into a forwarding buffer of the east epoch, the path
that led r04's placement with the scaled estimate (-199.4 ps there).

The IR drop passes with the dense M8 and M9 mesh and the bump feeds, with the bank pairs 16 um
apart. The two pending rows of setup and IR drop were removed.

The routing check reads 26,962 minimum-area markers (21,852 on M2) and 11,172 spacing,
end-of-line and short markers, against
the router's 14, and notes that no wire in the final database has a patch. The ECO stage runs
``extract_parasitics`` before the final report writes the database, and the extraction drops the
router's patches, so the final database and its GDS lack them. The DRC deck's V1.M2.EN.2 and
M2.S.6 and M3.S.6 markers lie at the same places. The ECO stage has to time a copy of the
database, or its changes have to be applied to a database that was never extracted; neither is
done yet.

Not checked
-----------

The cause of the 70 ps gain in setup from global route to the extracted database was not traced.
The hold misses from ``scan_in[3]`` were not repaired. The clock skew grew with the calibrated
clock-wire estimate, whose effect on the tree was not separated from that of the new floorplan.
