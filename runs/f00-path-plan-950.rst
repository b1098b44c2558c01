f00: r09's database timed at 1.052 ns
=====================================

Before the first build of ``dmm_950`` we timed the routed database of r09, as signed off in
release 1.2, with the functional SDC of the new grade (``constraints/dmm_950_func.sdc``, 1052 ps,
step bus 473 ps, responses 421 ps, status 473 ps outside). The netlist and positions are those of
the sign-off's ``layout/final.odb``, the parasitics its extracted ``SS.spef`` and ``FF.spef``.
Setup was timed at SS and hold at FF in mode ``func``, one corner a session, with the ASAP7 NLDM
libraries of all three flavours, the two macro views and the clock as built. The failing paths
were then sorted into the families of the 950 MHz budgets in the specification by
``scripts/path_families.py``::

    DATABASE=.../signoff/dmm/layout/final.odb SPEF=.../signoff/dmm/parasitics/SS.spef \
      SDC=constraints/dmm_950_func.sdc CORNER=SS OUT=f00 \
      openroad -no_init -no_splash -exit -threads 2 scripts/path_families.tcl
    python3 scripts/path_families.py f00 setup SS --libs

and the same with ``FF.spef``, ``CORNER=FF`` and ``hold FF``. Each session took about two
minutes. The tool's own lines::

    path_families setup SS: worst -112.5 ps, TNS -34067.2 ps, 706 failing endpoints
    path_families hold FF: worst 4.5 ps, TNS 0.0 ps, 0 failing endpoints

The worst endpoint is the one that sign-off found at 1176 ps (``u_commit.candidate_row[16]``
from ``u_commit.address_bit[2].column[2]``, +11.466 ps), and -112.5 ps is that slack less the
124 ps of period, so this setup agrees with sign-off's. Hold at FF is +4.5 ps, as in r09's
sign-off, because hold does not depend on the period.

Setup at SS by family
---------------------

The worst path of each family is taken apart into cell and wire delay (wire is the delay from a
driver's output to the next input), logic levels with the buffers among them, the flavour of
each cell on it, its x positions and the x distance that its pins travel, and the clock arrival
at launch (late) and capture (early). Skew is capture plus clock reconvergence pessimism less
launch, so a negative figure costs setup. The SLVT column is a first-order estimate: each LVT
cell's delay scaled by its SLVT twin's table delay at the path's own slew and load, with no
change of slew passed on.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 8 9 9 7 9 12 9 8 8

   * - Family
     - Failing
     - Worst (ps)
     - TNS (ps)
     - Cell / wire (ps)
     - Of it buffers (ps)
     - Levels
     - LVT / SLVT cells
     - x start, end, travel (um)
     - Launch / capture (ps)
     - Skew (ps)
     - SLVT saves (ps)
   * - Drain pick (S0 read bank to copy-2 read address)
     - 16
     - -69.1
     - -756
     - 805 / 189
     - 272
     - 18
     - 19 / 0
     - 231, 134, 328
     - 409 / 349
     - -42.2
     - 135
   * - Candidate refill (``candidate_valid``, ``candidate_index``, ``candidate_row``)
     - 114
     - -112.5
     - -7,057
     - 995 / 105
     - 242
     - 16
     - 17 / 0
     - 205, 211, 241
     - 406 / 360
     - -12.8
     - 160
   * - Coalescing loop (``entry_valid``, ``entry_pending``)
     - 472
     - -93.1
     - -21,520
     - 861 / 192
     - 380
     - 23
     - 20 / 4
     - 237, 324, 500
     - 412 / 352
     - -33.6
     - 128
   * - Buffer write address (copies 0 to 2)
     - 44
     - -73.7
     - -2,111
     - 831 / 174
     - 396
     - 21
     - 18 / 4
     - 237, 270, 441
     - 412 / 347
     - -34.8
     - 123
   * - Read hit and buffer address (copies 0 and 1)
     - 31
     - -87.2
     - -1,703
     - 827 / 191
     - 440
     - 16
     - 17 / 0
     - 331, 270, 418
     - 409 / 347
     - -36.1
     - 136
   * - Bank read mux (``read*_bank_s3``)
     - 1
     - -3.9
     - -4
     - 706 / 240
     - 486
     - 13
     - 14 / 0
     - 140, 51, 472
     - 418 / 346
     - -46.7
     - 115
   * - Bank address (S2 port steering)
     - 5
     - -8.8
     - -22
     - 767 / 174
     - 433
     - 12
     - 13 / 0
     - 231, 361, 500
     - 412 / 351
     - -35.0
     - 119
   * - Entry counters (``fill_count``, ``drain_count``, ``drain_busy``)
     - 17
     - -75.1
     - -765
     - 883 / 157
     - 369
     - 23
     - 19 / 5
     - 237, 147, 409
     - 412 / 359
     - -34.6
     - 130
   * - Address map (S1)
     - 6
     - -33.5
     - -129
     - 788 / 193
     - 354
     - 19
     - 16 / 4
     - 239, 51, 558
     - 401 / 348
     - -35.8
     - 95
   * - Status pipeline
     - 0
     - +23.0
     - 0
     - 766 / 166
     - 290
     - 18
     - 19 / 0
     - 231, 138, 294
     - 409 / 356
     - -35.1
     - 128
   * - Step inputs
     - 0
     - +175.8
     - 0
     - 296 / 2
     - 269
     - 5
     - 5 / 0
     - 198, 200, 5
     - port / 355
     -
     - 57
   * - Response outputs
     - 0
     - +336.2
     - 0
     - 244 / 22
     - 61
     - 2
     - 3 / 0
     - 57, 89, 32
     - 401 / port
     -
     - 20
   * - Status outputs
     - 0
     - +339.4
     - 0
     - 196 / 12
     - 111
     - 3
     - 4 / 0
     - 51, 125, 73
     - 403 / port
     -
     - 23

Every failing endpoint fell into a family. The 706 paths hold 3,195 distinct cells that are not
SLVT yet. The SLVT to LVT delay ratio of the cells on the worst paths is 0.77 (NAND2x1) to 0.83
(AO21x1, BUFx6f, NOR2x1), 0.81 for most. All the failing paths are inside the core, and each port
group keeps at least 175 ps.

The worst paths, a few lines of each (arrival, delay, x in um)::

    drain pick: slack -69.1 ps, u_step_port.read1_mem_s0[3] -> u_write_stage.epoch[0].u_copy2.u_regfile/raddr_in[2]
        478.5    0.0  x  231.0  u_step_port.read1_mem_s0[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        644.3   52.1  x  324.6  _47106_/A (NAND2x1_ASAP7_75t_L)
        763.4   65.4  x  239.2  _47179_/A1 (OA33x2_ASAP7_75t_L)
       1403.0   31.0  x  134.2  u_write_stage.epoch[0].u_copy2.u_regfile/raddr_in[2] (fakeregfile_128x64)
    candidate refill: slack -112.5 ps, u_commit.address_bit[2].column[2] -> u_commit.candidate_row[16]
        516.6    0.0  x  204.9  u_commit.address_bit[2].column[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        656.4   81.2  x  203.9  _70959_/Y (OR4x1_ASAP7_75t_L)
        853.6   75.1  x  205.6  place19637/Y (BUFx2_ASAP7_75t_L)
        897.9   44.3  x  277.6  _70960_/A1 (OA21x2_ASAP7_75t_L)
       1506.0    0.0  x  210.9  u_commit.candidate_row[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
    coalescing loop: slack -93.1 ps, u_addr_map.write_phys_s1[8] -> u_write_stage.epoch[1].u_tags.entry[5].entry_pending
        477.5    0.0  x  236.9  u_addr_map.write_phys_s1[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        740.3   38.3  x   35.7  place21378/Y (BUFx6f_ASAP7_75t_SL)
        822.6   55.4  x   50.6  _53229_/Y (XOR2x2_ASAP7_75t_L)
       1375.0   41.0  x  299.1  place15342/Y (BUFx24_ASAP7_75t_L)
       1465.0    0.0  x  323.8  u_write_stage.epoch[1].u_tags.entry[5].entry_pending$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    read hit and buffer address: slack -87.2 ps, u_addr_map.read1_phys_s1[3] -> u_write_stage.epoch[1].u_copy1.u_regfile/raddr_in[6]
        491.7    0.0  x  330.9  u_addr_map.read1_phys_s1[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        966.3   75.5  x  124.7  place21895/Y (BUFx2_ASAP7_75t_L)
       1027.0   53.4  x  100.0  _48510_/Y (XOR2x2_ASAP7_75t_L)
       1427.0   62.0  x  270.1  u_write_stage.epoch[1].u_copy1.u_regfile/raddr_in[6] (fakeregfile_128x64)

Where the slack of the neighbours allows a clock shift, we checked it with ``report_checks``
between register groups in a third session at SS (an ad hoc query, not kept):

=============================================================  ==========
Paths                                                          Worst (ps)
=============================================================  ==========
Step ports to S0                                               +175.8
S0 to S1 (into the address map registers)                      -33.5
S1 to the tag entries' valid and pending bits                  -93.1
Tag entries' valid and pending bits to anywhere                +72.1
Tag entries' addresses to anywhere (into the refill)           +12.2
Candidate registers to candidate registers                     -112.5
``pick_live`` to candidate registers                           -110.2
Candidate registers to copy-2 read address                     +279.4
S0 to copy-2 read address                                      -69.1
=============================================================  ==========

The refill is a loop through its own registers and through ``pick_live``, so no clock shift
helps it. The drain pick, the coalescing loop, the read hit, the buffer write address and the
counters all start at S0 or S1, whose inputs have slack from the ports.

Hold at FF
----------

No endpoint misses hold at FF. 46 endpoints are below 10 ps, on paths of at most two cells: 41
scan inputs (worst +6.0 ps), the write data into two buffer macros (+7.1 ps), the enable and
write enable of a bank (+7.5 ps) and one step input (``step_wr_offset`` to S0, +4.5 ps, the
worst). No logic cell of these paths is on a failing setup path, and five
registers are endpoints of both (hold at the scan input, setup at D). An SLVT swap of the setup
paths' logic therefore leaves them alone. The failing setup paths start at only 24 flops, which
stay LVT, because an SLVT flop also speeds its own scan path.

What was not run
----------------

Setup at FF and TT, hold at SS and TT, and mode ``shift`` were not timed. The SLVT savings are
the first-order estimate above, not a timed swap. All figures rest on r09's placement and
clock tree, which were built for 1176 ps, and the macros' typical views make every path into or
out of a macro an estimate. The 495 drivers without parasitics are the outputs of spare cells,
which drive nothing.
