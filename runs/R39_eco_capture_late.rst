==========================================================
R39: capture delays judged with the buffer's delay added
==========================================================

Run: the ECO stage of commit ``2355ee8`` by hand on a copy of R32's routed
top, stopped in its detailed route.

To keep the output queue's SRAM from landing late as in R37, a capture
group was delayed only if its mean arrival plus 45 ps stayed within 30 ps
after the median. No group passed:

::

  ECO: 0 capture groups delayed for setup
  ECO: 622 cells new or resized
  ECO: 626 nets to route again

The ECO's changes were then R35's, cell for cell, which had ended at
-19.5 ps of setup, so the run was stopped. Commit ``43b8914`` judges the
arrival before the delay again and leaves the SRAMs out instead (R40).
