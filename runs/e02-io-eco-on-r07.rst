e02: the I/O ECO script on r07's final database
===============================================

``make eco`` on the signed-off base of run r07 (commit 3850e64). It stopped in detailed routing,
so there is no ECO database.

Results
-------

From the script's log, worst slack at SS with the ECO's constraints (650 ps outside the response
pins), estimated wires::

    ECO base response_slack_ps 195.2 setup_wns_ps 0.5
    ECO pins 130 on M5 from x 254.844 to 304.380 um, pitch 0.384 um
    ECO pins moved response_slack_ps -309.7 setup_wns_ps -309.7
    ECO repeaters 452 of BUFx4_ASAP7_75t_L at about 50.0 um
    ECO repeaters placed response_slack_ps -91.0 setup_wns_ps -91.0
    ECO nets_rerouted 712
    ECO global route response_slack_ps -160.0 setup_wns_ps -160.0
    [ERROR DRT-1231] Pin u_write_stage.epoch\[0\].u_tags.entry\[3\].entry_tag\[6\]$_DFF_P_/SE does not have access point

On r05's routes the same script had reached +58.5 ps (run e01). On r07 the response registers
start with 195.2 ps of slack against 345.6 ps, and the repeaters alone leave -91.0 ps after
placement.

Not done
--------

- Detailed routing stopped at a pin without an access point, the same scan-enable pin at which the
  repair of r06b stopped. The repair's way on (rerouting that pin's net and running again) is not
  yet in the ECO script.
- The response paths need more than repeaters: the response registers or their drivers move
  toward the new pins, within the 2% of instances.
- No sign-off run, instance count or views of the ECO revision were made.
