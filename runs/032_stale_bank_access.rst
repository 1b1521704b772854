Run 032: the stale bank access made a failing test
==================================================

Design review C8 left one deviation in release 1.3's RTL. The lag and
history bank enables, write enables and addresses are registers in the
gated clock domain of their unit, set up one cycle ahead of the access.
When a pass stops, the unit's coarse clock gate closes after the last edge
of the pass, and an access set up on that edge waits in the registers. It
takes place on the unit's first edge after the gate opens again, at the
next arm, the first cycle of a LAG_VALUE read or the first edge of a core
reset. Until now the testbench counted such an access and failed on it
only with ``+enables_strict``.

The enable checks (``make enable-check`` and ``make lanes-run``, which bind
probes into the SRAM models) now fail a run on every such access, with no
plusarg. The message names the macro, read or write, the address, the
cycle, the stop before it and what opened the clock again. The resets run
gained an ABORT in mid-sweep followed by a core reset once the gates have
closed, and ``make lanes-run`` gained the lag bank run at 16 and 64 lanes.
``make enable-check-stale-negative`` builds release 1.3's RTL and
requires a run to fail on such an access (the framing run at first, the
lag bank run since run 035, when a check that fires earlier in the framing
run was added).

The sign-off's own bench cannot see a macro access, because the design
check allows no bench that reaches inside the design (run 023). The check
therefore lives in ``make enable-check`` and ``make lanes-run``, which CI
and ``make checks`` run.

Release 1.3's RTL
-----------------

Both targets were run on release 1.3's RTL with the new testbench
(``make enable-check RELEASE=1.3`` and ``make lanes-run RELEASE=1.3``).
Every run that fails, fails on these accesses alone:

==========================  =====  ========  ===============================================
Run                         Lanes  Accesses  Stops that left one (what opened the clock)
==========================  =====  ========  ===============================================
framing, seed 4             32     4         three framing errors (next arm)
control, seed 6             32     2         one ABORT (next arm)
resets, seed 7              32     1         one ABORT (core reset)
lag_banks, seed 10          32     4         two ABORTs, one framing error (LAG_VALUE read)
control, seed 13            16     1         one ABORT (next arm)
framing, seed 14            16     4         three framing errors (next arm)
lag_banks, seed 15          16     2         two ABORTs (LAG_VALUE read)
control, seed 23            64     4         one ABORT (next arm)
framing, seed 24            64     5         three framing errors (next arm)
lag_banks, seed 25          64     4         one ABORT, one framing error (LAG_VALUE read)
==========================  =====  ========  ===============================================

The workload, peaks, formats, gaps and reset sweep runs passed, and so did
the workload and formats runs at 16 and 64 lanes. At 32 lanes the accesses
were::

    lag bank 1 written at address 201 ... restarted at cycle 19178 (stopped by a framing error at cycle 19167, restarted for a pass)
    even history bank written at address 16 ... at cycle 60606 (stopped by a framing error at cycle 60193, restarted for a pass)
    even history bank read at address 0 ... at cycle 70213 (stopped by a framing error at cycle 69960, restarted for a pass)
    odd history bank read at address 0 ... at cycle 70213 (stopped by a framing error at cycle 69960, restarted for a pass)
    even history bank read at address 9 ... at cycle 29736 (stopped by an ABORT at cycle 28541, restarted for a pass)
    lag bank 1 written at address 134 ... at cycle 29736 (stopped by an ABORT at cycle 28541, restarted for a pass)
    lag bank 0 written at address 129 ... at cycle 30958 (stopped by an ABORT at cycle 30824, restarted for a core reset)
    lag bank 3 written at address 119 ... at cycle 22748 (stopped by an ABORT at cycle 22339, restarted for a LAG_VALUE read)
    lag bank 0 written at address 127 ... at cycle 111071 (stopped by a framing error at cycle 110688, restarted for a LAG_VALUE read)
    lag bank 0 written at address 119 ... at cycle 199152 (stopped by an ABORT at cycle 198743, restarted for a LAG_VALUE read)
    lag bank 1 read at address 119 ... at cycle 199152 (stopped by an ABORT at cycle 198743, restarted for a LAG_VALUE read)

("..." stands for "set up before its clock stopped, on the first edge
after it restarted".) Each stop left one access in each bank that had one
set up, one or two at 16 and 32 lanes and up to four at 64 lanes, where a
cycle updates two lags. No access followed a normal end in these runs.

Seen at the ports?
------------------

No consequence of these accesses shows at the ports or in the register
file beyond what the interface allows, so no test was added to the
sign-off's bench. Each case was read in the RTL:

* A LAG_VALUE read after a stop. The stale write lands on the read
  window's first edge, one edge before the read's own bank access, so even
  the first read returns the stopped sweep's update of that lag, and the
  value never changes between reads. A stale lag bank read only changes the
  bank's output, which the read's own access replaces before the data is
  taken. The interface allows either value of a lag that was being updated
  when the pass stopped.
* The next pass. pass_clear on the first edge after the arm empties the
  pipeline, and sweep 0 writes every lag without reading it. A stale
  history write goes to an address that the new pass writes before it
  reads it, and a stale history read is dropped, since pass_clear clears
  window_load.
* A core reset in the cycle after the stop. The reset opens the gate, the
  access lands on the reset's first edge, and the reset then clears every
  register that could show it.
* A re-arm in the first cycle after a stop. The gate passes no edge in
  that cycle, and the access lands on the arm's pass_clear edge, as above.

Not run
-------

The sign-off's own bench, coverage and mutant checks were not run on
release 1.3's RTL with the new testbench, since its bench carries no
probes and its runs did not change except for the new step of the resets
run.
