Release 1.0: make signoff of both revisions
===========================================

Release 1.0 is commit 6415610. ``make signoff`` ran on a clone of the repository at that commit,
whose base had been built from a clean checkout by ``make signoff`` at commit 3850e64 (record of
run r07, 1 h 47 min). Every input of the base flow is the same at both commits, so make found the
base up to date, then built the ECO revision on the clone's own base database and ran every step.
It took 96.3 minutes on this machine and ended::

    --- signoff-flow: passed
    --- signoff-views: passed
    SIGNOFF PASS dmm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    --- signoff-dmm: passed
    --- eco-views: passed
    SIGNOFF FAIL dmm_eco (not signed off): 27 passed; failed: slack, record; not applicable: lock, antenna, rebuilt, levels, faults
    --- signoff-dmm-eco: FAILED
    --- eco-count: passed
    --- eco-count-selftest: passed
    --- eco-skew: passed
    --- floorplan-check: passed
    --- utilization: passed
    --- xstate-rtl: passed
    --- xstate-gates: passed
    --- scan-shift: passed
    --- skew: passed
    --- vt-share: passed
    14 passed, 1 failed

The ECO's figures equal those of run e07 on the project's own build: responses +169.0 ps at SS,
setup +2.6 ps, 624 instances changed, skew 72.5 ps at SS. ``dmm_eco`` failed on two checks:

- slack: the hold miss of run e07 at one endpoint (-10.0 ps at SS, -6.1 ps at FF, both modes),
  which commit a01f02b lists in signoff/pending. With that row ``dmm_eco`` reads SIGNOFF OPEN
  (e07's recording run).
- record: at 6415610 runs/signoff.csv had no figures of ``dmm_eco``. Commit a01f02b adds them,
  from e07's run with ``SIGNOFF_FLAGS=--record``.

The eco-count self-test saw its check fail on the bad input, as it must::

    FAIL eco_cells: 2121 instances added, removed, resized or moved, over 2% of 53872
    FAIL eco_pins: the response pins did not move by one offset on their own layer and size, in their order

The lock check was not applicable in the clone, which stands outside the project's folder, and
passes in the project (``signoff lock``). The commits after 6415610 change documents, run records,
signoff/pending, runs/signoff.csv and the landing checks, not the design, the flow or the ECO.

CI on a clean clone with an empty HOME passed 7 of 7 steps at 6415610 and 8 of 8 at 3ad056b, which
adds the early sign-off of ``dmm_eco`` on the base's placement (19.2 min).
