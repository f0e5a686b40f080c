Ongole-CLE integration notes
============================

Ongole-CLE lies between the NPU's update network to the north and the feature
encoder to the south, with its AHB-Lite port and interrupt at the west end. The
NPU sends queries and takes correlations on ``clk``, the encoder streams one
tile of features on ``clk``, and software controls the tile over AHB-Lite on
``hclk``. What is seen at each port is defined in *Ongole-CLE interface*. These
notes give what the SoC around the block must do.

Bring-up
--------

In normal operation you bring the block up as follows.

1. Start ``clk`` and ``hclk`` and assert ``rst_n`` and ``hresetn``. Both resets act
   on clock edges, so keep both clocks running while they are asserted.
2. Release ``hresetn`` on a rising edge of ``hclk``, and release ``rst_n`` at any
   time.
3. Accesses get an ERROR response until the AHB-Lite interface sees the core
   out of reset, about three ``hclk`` cycles after ``rst_n`` rises. Read ID until
   the read completes with OKAY.
4. Set CTRL.IRQ_EN if you use ``irq``, and write CTRL.LOAD. The tile goes to
   LOADING and ``feat_ready`` rises.
5. The encoder streams the tile's 3,072 beats from pixel 0. ``feat_ready`` falls
   after the last one.
6. When pooling ends, the tile is READY, IRQ.READY is set and ``qry_ready``
   rises. Clear IRQ.READY by writing 1 to it.
7. The NPU sends queries and takes 49 beats for each, in order.
8. For the next tile, write CTRL.LOAD again. Admission closes at once, the
   queries already accepted are answered from the old tile, and the fill starts
   after their last beat has left.

Update network
--------------

The query and correlation links are valid/ready links on ``clk``. The NPU must
hold ``qry_valid`` and ``qry_data`` until the accept, and must not wait for
``qry_ready`` before it raises ``qry_valid``. ``qry_ready`` can fall without an
accept, for example when a LOAD is written.

With ``qry_valid`` held high and ``corr_ready`` high, a query is accepted every
52 cycles and its first beat follows at the fixed latency that the specification
gives. Queries are answered in the order of acceptance, and ``corr_last`` marks
the 49th beat of each. The correlation stream averages 49 beats in 52 cycles, so
a sink that takes a beat whenever one is offered never slows the engine.

``corr_ready`` can be low at any time and for any length. The engine then stops
starting new lane cycles before its 32-beat output FIFO can overflow (the issue
hold), and no beat is lost or repeated. Note that backpressure also holds back
admission. While an accepted query has not yet started, ``qry_ready`` stays low,
so backpressure on the correlation link lowers the query rate and lengthens the
latency of the queries that it delays.

A core reset drops every query in flight. Queries accepted before it are never
answered, and ``corr_valid`` can fall while a beat waits for ``corr_ready``. Reset
the NPU's query and correlation state with ``rst_n``, or treat a core reset as
the loss of every outstanding query.

Feature encoder
---------------

Beat n of a fill is pixel n of the tile, so the encoder must start every tile at
pixel 0 and send the pixels in order. ``feat_ready`` is high only in LOADING,
until the tile's last beat has been accepted. The encoder can present the next
tile at once after the last beat, and nothing is taken until the next LOAD takes
effect. ``feat_valid`` can be low in any cycle.

Two cases need the encoder's stream to be restarted, because a beat that it
still holds would otherwise be taken as pixel 0 of the next fill:

* After a core reset, restart the encoder's stream before you write LOAD.
* To abandon a fill, for example a stream that ended short of 3,072 beats, stop
  the encoder's stream, write LOAD and read STATUS. EMPTY means that the fill was
  aborted: restart the stream and write LOAD again. DRAINING or LOADING means
  that the fill had ended and the LOAD started the next one: restart the stream
  only.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Effect of this reset alone
   * - ``rst_n``
     - Asynchronous, low for at least two ``clk`` cycles
     - Asynchronous, synchronized inside
     - Drops queries, fill and tile, clears the registers
   * - ``hresetn``
     - At any time
     - On a rising edge of ``hclk``
     - Resets the AHB-Lite interface only, the engine goes on

``hresetn`` is used directly as a synchronous reset, so it must meet the same
input budget as the other AHB-Lite inputs, and an access in the first cycle
after it rises is captured. An access that a fabric reset interrupts is
abandoned. A write in flight then either takes effect completely or not at all.
An access in the first 16 ``hclk`` cycles after a fabric reset, or after a core
reset has ended a waiting access with ERROR, is held in wait states until they
have passed, and longer if the abandoned handshake has not yet returned to
idle.

While the AHB-Lite interface sees the core in reset, it answers every access
with ERROR, and an access that is waiting when the core reset is asserted ends
with ERROR. That second case needs ``rst_n`` to stay low for at least three
``hclk`` cycles (7.5 ns). A shorter pulse can reset the core without the
interface seeing it, and the waiting access may then complete with OKAY after
the core leaves reset.

The two resets need no particular order. After scan shifting, assert both before
functional use, because shifting leaves every register at an arbitrary value.

Clocks and constraints
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional
     - Scan shift
   * - ``clk``
     - North edge, centre
     - 0.909 ns (1.1 GHz)
     - 10 ns
   * - ``hclk``
     - West end
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - 10 ns

The block is timed in two modes. In ``func``, ``scan_en`` is held at 0, and in
``shift`` it is held at 1 with both clocks at 10 ns. ``clk`` and ``hclk`` are
asynchronous, so put them in asynchronous clock groups in the SoC constraints.
The block bounds its own crossings. ``rst_n`` is asynchronous and needs no timing
from the SoC.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Outside budget, each way
   * - Update network
     - ``qry_*``, ``corr_*``
     - North
     - 360 ps
   * - Feature fill
     - ``feat_*``
     - South
     - 410 ps
   * - AHB-Lite
     - ``ahb_*``, ``irq``, ``hresetn``
     - West
     - 1.25 ns
   * - Scan
     - ``scan_*``
     - West
     - 30% of the period

The budget is the time the SoC may take outside the block, counted from the mean
clock arrival at the block's port registers, and the minimum is zero. The block
is closed with ``BUFx2_ASAP7_75t_R`` driving each input and 10 fF on each
output, so drive the inputs at least that strongly and buffer any output that
carries more. The port registers lie within 45 ps of the block's mean clock
arrival at every corner. The Liberty view times each port from the block's clock
pin, with the block's clock tree included.

Physical integration
--------------------

You place the block as one hard macro, ``ongole_cle``. The tables in this
section are written by ``make physical-figures`` from the sign-off runs of the
slice and the top and from the routed top's database, and each table names the
run it comes from. After a new sign-off run, run the target again with
``PHYSICAL_SLICE_RUN`` and ``PHYSICAL_TOP_RUN`` naming the new run folders. For
B0, also set ``PHYSICAL_TOP_DB``, ``PHYSICAL_SLICE_LEF`` and ``PHYSICAL_SDC`` to
B0's database, slice LEF and constraints. B0 keeps A0's outline, pins and
supply pins, because its ECO moved no cell.

Outline and pins
~~~~~~~~~~~~~~~~

.. include:: physical_figures.rst
   :start-after: .. figures: outline
   :end-before: .. figures: end

Every signal pin lies on an edge of the die. The table groups the ports by the
prefix of their names, and gives the pin centres in um along the edge, from the
lower left corner.

.. include:: physical_figures.rst
   :start-after: .. figures: pins
   :end-before: .. figures: end

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The block has one supply, always on. Its supply pins, VDD and VSS, are the
top's straps listed below, and the chip's grid must land on them. The top's
IR-drop analysis feeds the block through exactly these pin shapes.

.. include:: physical_figures.rst
   :start-after: .. figures: supply
   :end-before: .. figures: end

The static IR drop is measured in two parts. The top's analysis runs from the
supply pins to the top's cells and the slices' pins, and each slice's analysis
runs from the slice's own pins to its cells. Their sum bounds the drop from the
block's supply pins to any cell, against the limit of the two shares that
``signoff/cle_slice.limits.toml`` and ``signoff/ongole_cle.limits.toml`` set.
The drop of the chip's grid down to the block's pins is the SoC's own and adds
to the sum, so budget the chip's grid above it. The grid is checked with each
of the 64 SRAM macros drawing 3 mW, their power when read every cycle.

.. include:: physical_figures.rst
   :start-after: .. figures: ir
   :end-before: .. figures: end

Clock pins and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock pin drives one buffer of the block's clock tree. The input
capacitance is that buffer's pin and the wire to it, from the lower to the
higher of its rise and fall values. The slew is the one that the block was
signed off with, from the driving cell named in the table. Keep the chip's
transition at each clock pin within the limit.

.. include:: physical_figures.rst
   :start-after: .. figures: clock-pins
   :end-before: .. figures: end

Insertion delay is the clock's arrival at a register's clock pin, counted from
the block's clock pin and taken midway between the early and the late arrival,
as sign-off takes it. The top is timed flat with all eight slices as their
routed netlists and parasitics, so every register inside the slices counts on
its own, not through the slices' Liberty model. SRAM macros and clock gates are
no sinks of the tree and are left out. Give the chip's clock tree the mean of
all registers as the insertion delay of each clock pin, and count the spread
from min to max as the block's own skew. The port budgets in *Clocks and
constraints* count from the mean of the top's registers, which is the clock
arrival that sign-off reports.

.. include:: physical_figures.rst
   :start-after: .. figures: insertion-delay
   :end-before: .. figures: end

Blockages
~~~~~~~~~

The slice's LEF, and an abstract of the top that the target writes from the
routed database the way the flow writes the slice's, obstruct the whole outline
on every layer that they use. Route the chip's signals over the block only on
the layers that the table leaves free, and keep them clear of the chip's own
grid where it comes down to the block's supply straps.

.. include:: physical_figures.rst
   :start-after: .. figures: layers
   :end-before: .. figures: end

Hand-off views
--------------

``make handoff`` writes the views of both levels (``cle_slice`` and
``ongole_cle``) for both steppings into ``build/handoff/STEPPING/LEVEL``. A0 is
the first stepping, and B0 the ECO stepping that ``eco/eco.mk`` builds from it.
The target takes the routed levels as they stand and never lays them out
again, so you run the layout and the ECO first (``make gds-slice abstract-slice
gds-top`` and ``make b0-slice b0-top``). It writes the LEF, Liberty and
mode constraints where they are missing or out of date, and then copies every
view. A missing file fails the target, which names the file. None of the views
is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Stepping
   * - ``LEVEL.gds``
     - Layout, with the eight slices merged into the top
     - A0 and B0
   * - ``LEVEL.lef``
     - Abstract with pins, obstructions and the supply straps
     - A0 and B0
   * - ``LEVEL.v``
     - Verilog after layout, with scan
     - A0 and B0
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing at each corner, each corner written in a session of its own
     - A0 and B0
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - Extracted parasitics. ASAP7 has one set of extraction rules, so the
       three files are copies of the layout's one extraction.
     - A0 and B0
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, as a session on the routed level reads them
     - A0 and B0
   * - ``LEVEL.sdc``
     - The committed constraints of A0 (``constraints/LEVEL.sdc``)
     - A0 and B0
   * - ``LEVEL.final.sdc``
     - Constraints of the layout, with ``scan_en`` free at the functional
       clocks
     - A0 and B0
   * - ``LEVEL_b0.sdc``
     - B0's constraints, which read ``LEVEL.sdc`` and set 10 ps of hold
       uncertainty and a 120 ps transition limit
     - B0
   * - ``LEVEL_b0_changes.txt``
     - Instances that the ECO added and resized
     - B0
   * - ``manifest.tsv``
     - Checksum and source of each file, the commit and the flow's stamps
     - A0 and B0

The 1.2 GHz speed grade goes to ``build/handoff/G1200/LEVEL`` with the same
files but the B0 ones, written from the grade's layout (the slice after its
closing ECO, the top as the flow leaves it) and its constraints, and with
``LEVEL_1200.sdc`` in place of ``LEVEL.sdc``. Run its layout first with
``make grade-gds-slice grade-eco-slice grade-gds-top``.

In B0 every view is written from the B0 layout, and the mode constraints from
``LEVEL_b0.sdc``. You need the top's views for the SoC, and the slice's for
flat timing. The Liberty views are written from constraints without the
driving cells, so that no arc includes a driver's delay. The mode constraints
keep the driving cells and are written with the slow and fast corners loaded,
so they hold the memories' derates of both. Timing through the SRAM macros
rests on their typical-only model and is an estimate.

1.2 GHz speed grade
-------------------

The grade takes A0's place in the chip. Its outline, pins, pin layers and
supply straps at the top's boundary are A0's, which its sign-off configuration
checks against A0's layout, so the floorplan of the chip does not change. The
core clock runs at up to 1.2 GHz (0.833 ns) and ``hclk`` at 400 MHz, and the
register crossing works over the whole range from 100 MHz. The top's port
budgets in nanoseconds are A0's, and the port registers lie within 41.6 ps of
the mean clock arrival at every corner.

The grade's clock tree is built with A0's tree builder settings. Balance the
chip's tree to the grade's mean over all registers, as *Clock pins and
insertion delay* gives it for A0: 827.6, 602.2 and 471.5 ps at SS, TT and FF,
within 4 ps of A0's 828.2, 605.2 and 475.4 ps. Over the top's own registers
the grade's mean at SS is 828.9 ps against A0's 845.1 ps. The table is
written by ``make grade-physical-figures`` from sign-off runs
ongole_cle_1200.6 and cle_slice_1200.7 of the make signoff run of 97a207e.

.. include:: physical_figures_1200.rst
   :start-after: .. figures: insertion-delay
   :end-before: .. figures: end

Scan
----

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - In
     - Out
     - Registers
   * - 0 to 3
     - ``clk``
     - ``scan_in[3:0]``
     - ``scan_out[3:0]``
     - The top's ``clk`` registers and the eight slices in series
   * - 4
     - ``hclk``
     - ``scan_in[4]``
     - ``scan_out[4]``
     - The AHB-Lite interface

Every register is on a chain, and each chain keeps to one clock. ASAP7's scan
flops have only an inverted output, so every stage inverts the shifted data.
Read the chains' order and length from the hand-off netlist. ``scan_en`` is
timed at 30% of the period and also opens every clock gate. It must be held low
in functional operation.
