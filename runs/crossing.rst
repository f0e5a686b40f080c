Runs of the register crossing's mend
====================================

Records of the top-level layouts built on the RTL of commit 2dc896a (the
16-cycle wait after an abandoned register handshake, and the register
file's own copy of the core reset), the newest last. Every build ran on one
machine with an empty build folder, 8 threads for the flow and 4 for B0's
ECO. Figures are in ps, setup at SS and hold at FF; "flow" figures come from
the flow's own reports, and sign-off figures from ``signoff run ... --only
parasitics,slack,clocks,electrical`` (or without clocks where so marked) on
the same database. The slices are not rebuilt by the mend: their routed DEF,
netlist and SPEF are byte-equal to those of commit baa2e8a built on the
same machine.

Reference
---------

Commit baa2e8a, release 1.1.1's sign-off commit, rebuilt on the same
machine: the flow's final report met setup (0.00 worst), and sign-off passed
parasitics, slack (36 of 36), clocks (16 of 16) and electrical.

The A0 top
----------

.. list-table::
   :header-rows: 1
   :widths: 8 34 28 30

   * - Run
     - What changed
     - Result
     - Finding
   * - a0-1
     - The mended RTL on the flow of 1.1.1
     - flow: finish -51.6 (TNS -190). Sign-off: setup -66.7, 29 endpoints;
       a broadcast half's clock gate enable, the output FIFO's count (-45),
       a sum register (-15), a correlation data register (-14)
     - The placement repair stalled at -575 on settled's path into a clock
       gate's enable, timed at one cycle: the scan swap had dropped the
       multicycle exception from the flow's constraints (STA-3294), in
       1.1.1's builds too. The broadcast half 1's first stage lay partly in
       the south strip, 230 um from the rest, and the tree hung its gate
       490 ps early.
   * - a0-2
     - Post-tree clock gate moves judged by total negative slack
     - identical to a0-1
     - No gate had a buffer to move to on its clock net. Reverted.
   * - a0-3
     - A fence of the broadcast over the whole north strip
     - global route failed (GRT-0116)
     - A fence keeps every other cell out, and the rest was pushed into
       the channels. Reverted.
   * - a0-4
     - A fence of the broadcast's first stage, 600 um of the north strip
     - placement -1,012; global route failed (GRT-0116)
     - Reverted.
   * - a0-5
     - Clock gate cloning in the tree builder
     - identical to a0-1
     - Reverted.
   * - a0-6
     - The scan swap reads the constraints again (commit d76c4ce)
     - flow: met. Sign-off: slack 36 of 36; clocks failed, port
       registers 73.5 ps from the mean at SS (125 of 695), 52.0 at TT (1)
     - The feature capture registers' branches came out early at SS.
   * - a0-7
     - The south strip's mean clock arrival balanced to the north strip's,
       12 BUFx4
     - Sign-off: setup -3.0 (one input, behind a hold buffer); port
       registers 52.2 ps late at SS (144)
     - The columns differ: a uniform delay moved some late and left others
       early.
   * - a0-8
     - Each branch into the south strip balanced to the mean over all
       registers, 5 buffers
     - Sign-off: slack 36 of 36; clocks not finished
     - The run was stopped when a0-9 replaced its database.
   * - a0-9
     - A fence keeps the south strip to the capture registers in global
       placement (commit c7a2f24)
     - flow: placement -95.9, route +9.6. Sign-off: clocks 16 of 16,
       electrical passed; hold -7.5 into the slices' query vector pins
       (39 endpoints). Hold buffers 5.1%
     - No north-strip cell was left in the south strip. The slices' clock
       pins arrive 20 ps later at FF in sign-off's extraction than in the
       flow's, and the port budgets' reference register 9.5 ps earlier.
   * - a0-10, a0-11
     - The routed repair's hold margin 20, then 28 ps
     - hold -0.9 (6 endpoints); then slack passed with hold buffers at
       10.2% of the cell area, over the 8% target
     - A global margin buys hold everywhere. Not kept.
   * - a0-12
     - 20 ps more hold uncertainty at the slices' clock pins, in the
       constraints
     - setup -17.1 (62 endpoints)
     - The changed constraints changed the whole layout. Moved to the
       routed repair alone.
   * - a0-13
     - The same in the routed repair alone
     - hold -6.6 on one input into the query intake
     - Placement, tree and global route equal a0-9's.
   * - a0-14
     - And the routed repair's hold margin 16 ps (commit 0adb4a3)
     - flow: route +5.4. Sign-off: slack 36 of 36, electrical passed.
       Hold buffers 6.0%. ``make check-flat-timing`` (in a ``make signoff``
       stopped after it): setup -0.9 on one correlation data output
     - Flat timing counts the port budgets from the register nearest the
       mean of the top's registers.
   * - a0-15
     - And the routed repair's setup margin 25 ps (commit 97e308b)
     - flow: route +9.8. Sign-off: slack 36 of 36, electrical passed. Flat
       timing: setup +9.6 (SS), hold +10.9 (FF). Hold buffers 6.4%
     - Kept; the layout of the make signoff run of 97e308b.

B0's top
--------

.. list-table::
   :header-rows: 1
   :widths: 8 34 28 30

   * - Run
     - What changed
     - Result
     - Finding
   * - b0-1
     - B0's ECO on a0-14, hold margin 4 ps
     - ECO: 151 instances changed (0.37%). Sign-off: hold -3.3 on two
       scan shift paths
     - The ECO's two-corner session saw them 6 ps better.
   * - b0-2
     - The top's ECO hold margin 10 ps (commit 0adb4a3)
     - ECO: 152 instances changed (0.37%), setup +7.1, hold +11.7 in its
       view. Sign-off: slack 36 of 36, electrical passed
     - Kept.
   * - b0-3
     - The same ECO on a0-15
     - ECO: 155 instances changed (0.37%). Sign-off: slack 36 of 36,
       electrical passed. Flat timing: setup +2.2 (SS), hold +6.9 (FF).
       Hold buffers 6.4%
     - The layout of the make signoff run of 97e308b.

The grade's top
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 28 30

   * - Run
     - What changed
     - Result
     - Finding
   * - g-1
     - The mended RTL on the flow of 1.1.1
     - flow: placement -1,413, finish -214. The closing ECO stopped on its
       rule: setup -240.6 after it
     - The weight generator's command registers lay partly in the south
       strip.
   * - g-2
     - The flow of commit c7a2f24
     - flow: placement +4.7, finish -38.9 (corr_ready into the output
       FIFO's correlation data). The closing ECO stopped on its rule:
       setup -67.8, 161 endpoints. Sign-off of the flow's top: setup
       -36.6 (97 endpoints), hold -3.2 (46)
     - The routed repair judged the worst ends out of reach and stopped
       after 15 resized cells, which left the interpolator's paths open
       too. The port threshold swap and the ECO made hold worse (-14.6,
       422 endpoints) and left setup as it was.
   * - g-3
     - The routed repair closes every end within reach and keeps any round
       that gains
     - Sign-off: setup -35.2 (48 endpoints), hold -3.8 (59)
     - The interpolator's ends fell to -22.6. ``feat_valid`` into the
       columns' ``capture_open`` registers missed by 35.2: the capture
       fence put each one beside its column's clock gate, up to 650 um from
       the pin, on a path that has the period less the 410 ps budget and
       the tree's derate.
   * - g-4
     - And the capture enables in the tile control's fence
       (``grade/top_floorplan.tcl``)
     - flow: routed before repair +23.2. Sign-off: slack 36 of 36 (setup
       +10.8, hold +0.2), electrical passed. SLVT 26.5%
     - The distance now lies on the path from each enable register to its
       clock gate, which has the whole period. The repairs' SLVT cells
       break the 25% limit.
   * - g-5
     - And SLVT cells back to LVT, the most setup slack first, to 24%
       (``grade/vt_share.tcl``; commit 0516c3c)
     - 1,084 cells swapped. Sign-off: slack 36 of 36 (setup +10.8, hold
       +0.2). Flat timing: setup +14.1 (SS), hold +3.5 (FF). Scan passes 5
       chains. SLVT 24.0%, hold buffers 5.57%
     - Kept; the grade's top, without a closing ECO.
