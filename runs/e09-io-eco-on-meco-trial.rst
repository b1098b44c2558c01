e09: the I/O ECO on the metal-only trial, through global route
==============================================================

``make eco`` with ``ECO_BASE`` set to the final database of run m01's last try (the metal-only
change on r08's trial database), in a work folder of its own, at 8 threads, to see the I/O ECO
script run on a database with spares and the held flag. The script read it and went through its
pins, drivers, repeaters and repairs at global route as on r07's base::

    ECO base response_slack_ps 177.3 setup_wns_ps -16.0 hold_wns_fast_ps 7.8
    ECO pins 130 on M5 from x 254.844 to 304.380 um, pitch 0.384 um
    ECO repeaters 277 of BUFx12f_ASAP7_75t_L at about 80.0 um
    ECO nets_changed 674
    ECO nets_rerouted 54052
    ECO global route before repair response_slack_ps 184.5 setup_wns_ps -44.7 hold_wns_fast_ps 4.5
    ECO global route response_slack_ps 184.5 setup_wns_ps 1.2 hold_wns_fast_ps 10.0

Its detailed route was stopped in its second pass (26,998 markers after the first), to free the
machine for the base of run r09, so the run has no routed database, hold stage, instance count or
sign-off. The pins landed where e08's did (x = 254.844 to 304.380 um).
