First placement of both levels
==============================

The four-lane slice placed at +52 ps at SS with 46.6% utilization, so the
slice floorplan was kept. The top missed by 957 ps in merged mode. The worst
path ran from the scan_en port across 1.25 mm of repeaters to the slices,
which no layout can meet at 909 ps. In func mode the reduction adders missed
by 364 to 542 ps, fed by registers spread over 1.4 mm, and the interpolator's
fan-out to the 32 FIFO slots by 187 ps.

Fixes that followed: scan_en gets an eleven-cycle setup multicycle in merged
mode only (constraints/ongole_cle.sdc, with its reason), and the top RTL got
a spatial reduction tree with a register above each slice and a registered
interpolator output before the FIFO. The top has been placed again with
these, but its timing after placement has not been recorded yet.
