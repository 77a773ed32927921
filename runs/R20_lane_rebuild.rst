=======================================================
R20: the partition rebuilt with the post-freeze RTL
=======================================================

Run: ``make finish-lane abstract-lane build/roi_lane/6_final.gds`` from the
synthesis on, RTL of commit ``72637bd`` (drop level, status sender held
word, elastic write pointer decoded from Gray; the partition's RTL has not
changed since), flow unchanged since R12, then ``signoff run
signoff/roi_lane.toml`` and the same with ``--record`` on the sign-off
configuration of commit ``152c596``. The stages took 75 minutes beside two
top runs.

The changes cost little area. Synthesis gives 19,835 cells against R12's
19,899, and the outline that the floorplan derives from it shrinks from
4,989.8 to 4,970.3 um2 (137.4 x 36.2 um), within the locked goal. The
detailed route took 7 passes (8,289 markers after the first) and ended
with 0 after 30 minutes, and the ECO stage split one net of the deskew buffer that read
over the slew limit on the extraction (47 pins before, 0 after).

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R20
   * - cells (synthesis)
     - 19,899
     - 19,835
   * - die area
     - 4,989.8 um2
     - 4,970.3 um2
   * - core_clk setup, worst over modes and corners (sign-off)
     - +10.9 ps
     - +16.0 ps (SS)
   * - hold, worst (sign-off)
     - +3.2 ps
     - +5.3 ps
   * - mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 19 of 20 (survivor 108, ``stretch_count[0]``)
   * - power on the workload (TT)
     - 6.91 mW
     - 6.87 mW
   * - static drop VDD / VSS (limit 0.5%)
     - passes
     - 0.157% / 0.157%
   * - wire length
     - 109,400 um
     - 97,545 um

The first whole run gave SIGNOFF FAIL on ``record`` alone, because the wire
length moved by 11% against the figures recorded for R12. The run with
``--record`` gave SIGNOFF PASS, 27 checks passed and the rest not
applicable, and wrote the new figures to ``signoff.csv``.

The project's checks on the same layout: scan shift passes on both chains
(1,025 and 1,822 flops), the scan enable reaches all 2,847 scan flops
through buffers, SLVT is 18.8% of cells, utilization 59.5% against the
58% target (the floorplan was sized for 58.0% on the scan netlist, and the
tree and repair buffers add the rest), and the clock report gives lane_clk
137.4 ps of insertion and 37.5 ps of skew and the Gray buses 69.1 and
44.3 ps of spread, all within their limits. The partition's core_clk
(146.8 ps inside, 32.0 ps of skew) is judged at the top, where no layout
has this partition yet. The picture is ``pictures/roi_lane_final_R20.png``.
