Detailed routing time: where the first pass stands, and a padding trial
=======================================================================

Run 12 routed clean in 3 h 36 min on 14 threads. Most of that is the first
three passes, and they are long because pass 0 leaves 26,139 markers for
passes 1 and 2 to repair. These lines are from run 12's routing log::

  [INFO DRT-0199]   Number of violations = 26139.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  Metal Spacing       48    522      0   1920      0    919      0    300
  Short                0   1684     73    768     18    734     54    373
  eolKeepOut           0   7437      0   1084      0   1035      0    192
  [INFO DRT-0267] cpu time = 09:18:03, elapsed time = 00:42:22, memory = 26032.32 (MB), peak = 28874.08 (MB)

We first ran pass 0 of the whole die again on 8 threads to get its markers.
It passed 23.9 GB at half the pass (26 minutes in) and was stopped there,
to keep within 24 GB of the shared machine. The router's memory follows the
die and its fixed shapes, not the thread count (13.8 GB at 10% of the pass
on 14 threads against 12.6 GB on 8), so fewer threads will not bring a full
first pass of this die under 24 GB either. Every figure below therefore
comes from the same three windows of the die, cut out by
``scripts/route_window.py`` and routed by ``scripts/route_pass0.sh``:
the nets whose global-route guides touch a window are kept with all their
pins, and cells far from the windows that no kept net reaches are removed.

.. list-table:: Windows
   :header-rows: 1

   * - window
     - area (um)
     - holds
   * - west pins
     - x 0 to 16, y 100 to 197.6
     - ingress port buffers, 4,728 hold buffers of the boundary registers,
       the registers themselves
   * - channel end
     - x 76 to 100, y 104 to 128
     - the north end of bank 1's pair-0 channel and the SRAM tops beside it
   * - north band
     - x 40 to 72, y 150 to 190
     - S3, S4, pending table and egress logic at 55% to 65% of the rows

The windows keep 16,984 of the 81,702 signal nets. Markers at a window's
edge are partly made by the cut, so counts are compared only between runs on
the same windows.

Where the markers are
---------------------

The placement looked like the first suspect. In 4 um bins, 7.9% of the row
area is packed to 85% or more with logic, and it holds 13.8% of the cells.
The 8 um of rows along the west pins carry 8,503 cells (4,728 of them hold
buffers), 80% of their area, and the ends of the pair channels are at 85% to
100%. The markers do not follow that density, though:

.. list-table:: Run 12's pass 0 in the windows, by window
   :header-rows: 1

   * - window
     - markers
     - on M2
     - markers per 100 um2 of rows
     - OA211x2 share of the cells
   * - west pins
     - 1,706
     - 726
     - 109
     - 1.2%
   * - channel end
     - 630
     - 184
     - about 150
     - 6.8%
   * - north band
     - 2,357
     - 1,000
     - 184
     - 13.0%

By bin density, bins under 65% logic hold 132 markers per 100 um2 of rows,
bins at 65% to 85% hold 183 and bins at 85% or more hold 172. Only 4 of the
1,910 M2 markers name VDD or VSS, so the rails and their vias are not the
cause. Decap and filler cells cover about 45% of the rows but lie under only
106 of the M2 markers (5.5%), so filling before routing is not the cause
either. The markers follow the cell master under them instead:

.. list-table:: M2 markers by the cell under them (run 12, windows)
   :header-rows: 1

   * - master
     - cells in the windows
     - M2 markers
     - per 100 cells
   * - OA211x2
     - 813 (5.8%)
     - 507 (26.5%)
     - 62.4
   * - AO221x1
     - 43
     - 88
     - 205
   * - SDFHx1
     - 2,546 (18.3%)
     - 512 (26.8%)
     - 20.1
   * - NAND2x1
     - 709
     - 56
     - 7.9
   * - BUFx2
     - 4,293 (30.8%)
     - 135 (7.1%)
     - 3.1
   * - INVx1
     - 1,676
     - 56
     - 3.3

OA211x2 is 10.1% of the whole die's cells (8,156), about the share of the
north band, so the north band window is the typical case and the west pins
are the easy one. The cell has three inputs (A1, B, C) on M1 bars 0.054 um
apart, and C is only 0.058 um tall, so it reaches two M2 tracks. Three M2
stubs of at least 0.037 um so close together cannot share a track within
M2's end-of-line rule (0.031 um end to end), so the four inputs need three
of the cell's tracks and leave the neighbours little. AO221x1, OR5x1 and
SDFHx1 show the same pattern to a lesser degree. The markers by type agree:
M2 end-of-line keep-out (928), recheck (432) and short (304) lead, with M3
spacing (417) after them.

.. figure:: routing_time_markers.png

   Run 12's pass-0 markers in 4 um bins over the three windows (brighter is
   more, brightest 86), SRAMs grey, outside the windows dimmed.
   Drawn by ``scripts/route_markers.py``.

Padding trial
-------------

Before the marker map was in, we tried one site of padding on each side of
every cell in every legalization (repair, detailed placement, clock tree and
global route stages), as global placement already uses. The flow was rerun
from the repair stage to global route and the same windows were routed. The
padding did what it was meant to do to the placement, but the routing got
worse, so it was taken out again:

.. list-table:: Before and after, same windows, 8 threads
   :header-rows: 1

   * - figure
     - run 12
     - padding
   * - rows at 85% logic or more (4 um bins)
     - 7.9% of row area, 13.8% of cells
     - 1.7%, 2.8%
   * - global route overflow
     - 0
     - 0
   * - global route wire length
     - 871,813 um
     - 927,566 um
   * - setup WNS at global route (SS)
     - +19.6 ps
     - +22.8 ps
   * - hold WNS at global route (SS / FF)
     - +13.0 / +7.2 ps
     - +23.3 / +10.0 ps
   * - pass-0 violations in the windows run
     - 6,687
     - 7,907
   * - markers inside the windows
     - 4,693
     - 5,838
   * - M2 end-of-line keep-out, short, recheck (whole windows run)
     - 1,245, 768, 708
     - 1,377, 769, 770
   * - pass-0 time
     - 41 min 22 s (4 h 09 min CPU)
     - 29 min 28 s (3 h 43 min CPU)
   * - peak memory of pass 0
     - 15.9 GB
     - 15.9 GB

The markers rose in every window but the channel end (west pins 1,706 to
2,571, north band 2,357 to 2,653, channel end 630 to 614). The spread wall
of the west pins reaches further into its window, and OA211x2 still takes
58.5 M2 markers per 100 cells. Pass 0 was faster, but passes 1 and 2 take
most of the routing time and scale with what pass 0 leaves, so the trial
gives no reason to expect a shorter route. The flow keeps run 12's
settings.

Run 16: OA211x2 and AO221x1 out of mapping
------------------------------------------

Run 16 (:doc:`run16`) kept both masters out of synthesis and repair and
routed the whole die on 14 threads. After the new hold margins, its
global-route database also holds 15,229 hold buffers against run 12's
9,534. Pass 0 ended with as many markers as run 12's::

  [INFO DRT-0199]   Number of violations = 26221.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  EOL                  0    893      0    403      0    329      0     56      0      8      0      0
  Metal Spacing       86    573      0   2192      0   1143      0    382      0     50      0      7
  Recheck              3   2862      0   2036      0    798      0    228      0     28      0      3
  Short                0   1554     78    872     14    922     59    499     10    110      3      5
  eolKeepOut           0   5583      0   1352      0   1504      0    243      0     27      0      0
  [INFO DRT-0267] cpu time = 08:40:57, elapsed time = 00:39:52, memory = 27321.89 (MB), peak = 30550.40 (MB)

.. list-table:: Pass 0 of the whole die, 14 threads
   :header-rows: 1

   * - figure
     - run 12
     - run 16
   * - violations after pass 0
     - 26,139
     - 26,221
   * - M2 end-of-line keep-out
     - 7,437
     - 5,583
   * - M2 end-of-line, short
     - 1,163, 1,684
     - 893, 1,554
   * - M3 and M4 spacing, short
     - 2,839, 1,502
     - 3,335, 1,794
   * - wire after pass 0
     - 739,391 um
     - 798,570 um
   * - pass-0 time, peak memory
     - 42 min 22 s, 28.9 GB
     - 39 min 52 s, 30.6 GB

The M2 end-of-line markers fell by a quarter, as the pin-access finding
predicted, but M3 and M4 gained about as many, along with 8% more wire.
The cut from the two masters is therefore real but small, and it is eaten
by the larger netlist that the hold margins made. Pass 0 alone does not
reach the aim, and the time of the whole route is in :doc:`run16`.

Open
----

- The cause found is pin access on OA211x2 (and AO221x1) cells, which
  synthesis uses for a tenth of the design. No fix of it has been tried.
  The next trials, in the order we would run them: extra padding on these
  masters only (``set_placement_padding -masters``), which gives their
  stubs room without spreading the rest, and keeping OA211x2 out of repair
  and mapping where timing allows. A synthesis of the RTL of commit
  8bb995e with OA211x2 and AO221x1 added to the don't-use list gave 62,555
  cells and 14,890 um2 with the SRAMs, against 65,385 cells and 14,703 um2
  with them, and the floorplan's own count (flops as SDFHx1) put the
  starting utilization at 54.43% against 53.80%, inside the floorplan
  check's 54 +/- 0.5% but near its edge. That netlist was not placed or
  routed.
- Run 14 was to route the whole die with the padding of every cell in
  legalization (its flow is that of commit 3d49d71). It was stopped in
  global routing's hold repair, before detailed routing (:doc:`run14`),
  so the padding has no full-die figure.
- No full first pass, and no full detailed route, was run on either
  placement: neither fits in 24 GB. The aim of about 1.5 hours of detailed
  routing is not reached and was not measured.
- The windows drop the nets that only pass over them elsewhere on the die,
  so they show less crossing traffic on M4 and above than the full die.
- Timing at global route of the padding trial is from its own run and was
  not carried further.
