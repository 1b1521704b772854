Run 013: whole sign-off, SIGNOFF PASS
=====================================

The layout of run 011 (RTL of commit ca9ca1c), with the record of run 012
committed and the pending list empty, was signed off in whole
(``signoff run signoff/cde.toml -j 5``, 38 minutes)::

  PASS  record       22 of 22 items passed, 0 s
  figures: ... setup_slack_ns=0.02348 hold_slack_ns=0.008229 power_mw=47.426 sweep_lane_cycles=32768
  SIGNOFF PASS cde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================  ===============  ===============
check                      run 012          run 013
=========================  ===============  ===============
record                     fail (stale row) pass, 22 of 22
all other checks           28 pass          28 pass
verdict                    SIGNOFF FAIL     SIGNOFF PASS
=========================  ===============  ===============

The notes of the run still apply: SRAM timing and power rest on typical-only
views (estimates), IR drop is fed over the M9 pins rather than real bumps,
DRC ran on 54 of 270 windows, and 800 of 24,280 rtl compare points rest on
random cycles.
