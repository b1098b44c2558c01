r02: clock tree and global route
================================

The placed database of r01 taken through the clock tree, global route and the start of detailed
routing, with the flow scripts of commit 5edf2c1. It decided the clock structure and the routing
layer reserve, and it showed that the timing after global route is not yet under control.

Clock tree
----------

The first tree put the 14 macros on a tree of their own and clocked them 30 to 70 ps after the
flops' mean at SS, the wrong way for their 50 ps input hold, and the register arrivals spread
87.6 ps at SS. The macro clock pins are now taken off before the tree is built, and each pin
channel gets a buffer of its own, fed from the tree net that brings the pins about 30 ps ahead of
the flops at FF (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``). From the flow's clock report::

    REPORT slow registers 4508 arrival min 366.2 mean 402.2 max 436.4 ps, spread 70.2 ps
    REPORT fast registers 4508 arrival min 224.6 mean 245.9 max 263.5 ps, spread 38.9 ps
    REPORT macro u_banks.bank\[0\].u_bank.u_ram clk slow 328.9 fast 207.7 ps
    REPORT setup_wns_slow_ps -0.0 tns -0.0
    REPORT hold_wns_fast_ps 9.8 slow 25.8

The project's own skew check (``make skew`` on ``4_cts.odb``, placement parasitics) gives::

    flops   4508 pins, arrival 390.4 to 465.2 ps, skew 74.8 ps              (SS)
    macros    20 pins, arrival 346.6 to 380.5 ps, skew 33.8 ps
    FAIL clock_skew slow: 118.5 ps over every register (at most 80 ps)
    PASS clock_skew fast: 64.5 ps over every register (at most 80 ps)

The flops alone are within 80 ps at both corners. Counted together with the macro clock pins,
which are early by design, the spread is 118.5 ps at SS. At SS the planned 30 ps of early arrival
at FF grows to about 60 ps, more than the specification's estimate of 50 ps. This miss is listed
as open.

Global route
------------

With the kit's 25% reserve on every layer, global routing of the placed block took 54 minutes
and ended with 246 overflows, all horizontal, in three columns at the edges of the centre gap,
where the strip's east-west traffic crosses the centre on M4 and M6 (r01). M5 and M7 were mostly
empty. The reserve above M3 was cut to 15% (``flow/global_route_pre.tcl``), and the same
placement then routed with no overflow in under 6 minutes::

    Total          3854438       1208996           31.37%             0 /  0 /  0

Timing after global route
-------------------------

The flow's repair after global route ended at -58.9 ps, with 430 endpoints failing. The worst
endpoints are clock-gate test pins reached from ``scan_en``. The flow leaves ``scan_en`` free so
that shift paths get hold repair, which also times ``scan_en`` at the core clock, a path that
neither sign-off mode has. The report written after hold repair is worse::

    wns max -203.66
    tns max -106037.09

Its worst path runs through the candidate refill of the drain picker and crosses 231 ps of wire
behind a repair buffer (``place16785``) that was left far from its loads. These figures rest on
global-route parasitics and are not sign-off figures.

Detailed routing
----------------

The first detailed-routing pass ended with 38,669 violations after 53 minutes on 8 threads, most
of them M2 end-of-line keep-out (about 10,800) and M2 shorts (about 4,100). The
run was stopped in its second pass, which advanced about 10% in 10 minutes, so the routed
database, the GDS and the whole sign-off run are still to come.

Next
----

The M2 markers point at pin access in the dense logic under the centre, which is the first thing
to read in the next routing attempt. The refill paths start at ``u_commit.fill_epoch``, which
reaches the 256 draining-view muxes through four buffer levels (about 330 ps before the first
gate). Per-bank copies of the epoch select would recover most of that, and would be an RTL change
with this report as its reason.

Not checked
-----------

No routed or extracted timing, no GDS, and no whole sign-off run yet.
