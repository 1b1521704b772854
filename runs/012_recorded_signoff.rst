Run 012: whole sign-off with the record, and the own checks
===========================================================

The layout of run 011 (RTL of commit ca9ca1c) was signed off again in
whole, with the unread write-data bits cfg_wdata[31:16] listed under
``[[allow]]`` and with ``--record`` (``signoff run signoff/cde.toml
--record -j 4``, 41 minutes), and ``make checks`` ran on the same
database.

Sign-off
--------

28 checks passed and five were not applicable (frozen, antenna, rebuilt,
levels, faults). The record check failed only on its own pending row, which
had nothing left under it once the run had written runs/signoff.csv::

  FAIL  record       0 of 1 items passed, 0 s
          fail pending/run: nothing fails under the pending row cde:record:run: remove the row
  PASS  structure    7 of 7 items passed
          note: unread inputs that are listed: 16
  SIGNOFF FAIL cde (not signed off): 28 passed; failed: record

The row was removed. The figures equal those of run 011: setup +23.5 ps at
SS, hold +8.2 ps at FF, IR drop 1.81%, 47.4 mW, 46,732 placed cells.

=========================  ===============  ===============
check                      run 011          run 012
=========================  ===============  ===============
structure                  fail (16 ports)  pass (listed)
record                     error (no row)   fail (stale row)
all other checks           27 pass          27 pass
=========================  ===============  ===============

Own checks
----------

``make checks`` passed every check on this database: 16 chains of 484 or
485 flops shifted clean, no unknown control output after reset, 4.7% SLVT,
97.0% of flops behind a clock gate, idle standard-cell power 4.8% of the
load (1.109 over 23.346 mW), clk insertion 221 to 259 ps with 38 ps of skew
at SS, and no overflowed edge over the correlator or in the core.

Not checked: the drop with real bump or pad positions (each rail is fed
over its 14 M9 pin shapes), DRC outside the 54 windows that the deck drew,
and 800 of the rtl check's 24,280 compare points, which rest on 20,000
random cycles rather than a proof.
