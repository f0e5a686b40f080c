Ongole-CLE specification
========================

Ongole-CLE answers optical-flow correlation lookups for the update network of
the NPU. You fill it with one 64 x 48 tile of second-frame features from the
feature encoder, and it then returns the 196 correlations of each query on that
tile, one query every 52 cycles of the 1.1 GHz core clock. The block is built on
ASAP7 from eight identical hardened slices (``cle_slice``) under a flat top level
(``ongole_cle``), about 226,000 placed cells and 64 SRAM macros in all.

The ports, registers, tile states, memory layout, arithmetic and the slice
interface are defined in *Ongole-CLE interface*, which is binding. This
specification describes how the block is built to meet it, and derives the sizes
and margins that the layout and the constraints follow.

Data flow
---------

Slice s owns channels 8s to 8s+7 of each pixel. The slices stand in one row,
``u_slice_0`` at the west end to ``u_slice_7`` at the east, and bits 64s+63 to
64s of the query vector and of the feature beat enter the block at the edges
directly above and below slice s.

Fill
~~~~

Each feature beat is captured under its slice in the south strip and passed to
the slice's fill and pooling unit. The unit pairs two horizontally adjacent
pixels into one 128-bit word before it writes, because the macros have no write
mask. When it writes a word of an odd row, it reads the word above back from the
even-row banks in the same cycle and averages the four pixels of the two words
into one pixel of the next level, so no line buffer is needed. Levels 2 and 3
are formed in the same way from the stored level below. Level 0 writes always
win the bank port, so the fill takes one beat each cycle and the feature link
never waits on the banks.

Query
~~~~~

The top registers the 64-bit header at the accept edge, computes the target,
footprint origin and bilinear weights of each level, and broadcasts one command
per query (a buffer entry and four origins) to all slices. The 512-bit vector
does not pass through the top's logic. Each slice takes its 64 bits straight
from the query port above it into a five-stage delay line, which matches the
command's latency, and writes them into the query-vector buffer entry that the
command names.

The slice's bank scheduler then reads the four footprints as 2 x 4 windows of
one row pair, and the alignment network puts each window's eight pixels into a
lane buffer. In each lane cycle the five dot-product lanes take the next five
pixels of the query's fixed order from the buffer, and the slice returns five
19-bit partial sums. The top adds the eight slices' partial sums, scales
them by 1/8, interpolates the 7 x 7 window of each level and streams the
correlations out four to a beat through a 32-beat output FIFO. A full-scale dot
product is 131,072 after the scale, four times the 16-bit range, so the
reduction and the interpolator keep 19 integer bits and saturate only the final
correlation.

Lockstep
~~~~~~~~

Every slice receives the same command and the same issue hold in the same
cycle, holds its channels of the same pixels at the same addresses, and
makes the same scheduling decisions. The eight partial sums of a lane cycle
therefore reach the top in the same cycle and are added without any alignment.
The reduction asserts that the eight ``ps_valid`` signals agree in each cycle,
and the top asserts that slice 0's returns follow its copy of the lane schedule
at a fixed delay.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Function
   * - Query intake
     - ``cle_query_intake``
     - top
     - Header register, just-in-time admission, copy of the lane schedule
   * - Weight generation
     - ``cle_weight_gen``
     - top
     - Level targets, footprint origins and bilinear weights
   * - Slice broadcast
     - ``cle_broadcast``
     - top
     - Command, issue hold and reset to the slices, in two stages
   * - Reduction
     - ``cle_reduce``
     - top
     - Return trip, sum of the eight partial sums of each lane, scale by 1/8
   * - Interpolator
     - ``cle_interp``
     - top
     - Horizontal and vertical blend, reorder buffer in stream order
   * - Output FIFO
     - ``cle_out_fifo``
     - top
     - 32 beats, output register, issue hold
   * - Tile control
     - ``cle_tile_ctrl``
     - top
     - Tile states, beat count, feature capture registers
   * - Registers
     - ``cle_regs``
     - top
     - Register file and the core side of the register crossing
   * - AHB-Lite interface
     - ``cle_ahb_if``
     - top
     - ``hclk`` side of the crossing, wait states, responses, ``irq``
   * - Fill and pooling
     - ``cle_fill``
     - slice
     - Pixel pairing, level 0 writes, pooled levels 1 to 3
   * - Bank scheduler
     - ``cle_bank_sched``
     - slice
     - Window fetch, lane cycles, pending command, bank addresses and enables
   * - Alignment network
     - ``cle_lane_align``
     - slice
     - Puts the eight pixels of a window in order from the eight read words
   * - Lane buffer
     - ``cle_lane_buffer``
     - slice
     - 24 pixel slots in three parts, five lane operands a cycle
   * - Dot-product lane
     - ``cle_dot_lane``
     - slice
     - 8-term INT8 dot product in two stages, five lanes a slice
   * - Query-vector buffer
     - ``cle_qv_buffer``
     - slice
     - Five-stage delay line and two entries
   * - Bank
     - ``cle_sram``
     - slice
     - Wrapper of one ``fakeram_256x128`` macro
   * - Synchronizer
     - ``cle_sync``
     - top
     - Two-flop synchronizer
   * - Clock gate
     - ``cle_clock_gate``
     - both
     - Wrapper of one ``ICGx1_ASAP7_75t_R``

Query pipeline
--------------

Latency
~~~~~~~

The table follows a query from its accept edge A to the output register. The
edge column gives the edge at which the step's last register loads.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Edge
   * - Intake register (the header loads at the accept edge itself)
     - 0
     - A
   * - Weight generation, target then origins and weights
     - 2
     - A+2
   * - Broadcast, half-row copy then slice copy, which drives the slice pins
     - 2
     - A+4
   * - Slice boundary register, and the vector written into its entry
     - 1
     - A+5
   * - Window 0 into the bank address and enable registers
     - 1
     - A+6
   * - Macro read
     - 1
     - A+7
   * - Alignment into the lane buffer
     - 1
     - A+8
   * - Lane cycle 0 into the lane operand registers, beside the query vector
     - 1
     - A+9
   * - Dot-product lane, two stages, the second being the ``ps_data`` register
     - 2
     - A+11
   * - Capture in the north strip above each slice
     - 1
     - A+12
   * - Reduction tree, pairs of slices, then pairs of pairs
     - 2
     - A+14
   * - Trip to the centre, a register with no logic ahead of it
     - 1
     - A+15
   * - Final sum and scale by 1/8
     - 1
     - A+16
   * - Interpolation, horizontal blend then vertical blend
     - 2
     - A+18
   * - Reorder buffer, into stream order
     - 1
     - A+19
   * - Beat register in front of the FIFO, after a wait of one cycle
     - 2
     - A+21
   * - FIFO and output register
     - 2
     - A+23
   * - Total
     - 23
     -

The first step loads at the accept edge itself, so the first beat is in the
output register after edge A+23, a latency of 23 cycles for every query while
``corr_ready`` stays high, and a sink that holds ``corr_ready`` high takes the
beat at edge A+24. The testbench counts the loading edge and reports 23. The
first beat needs the dot products of columns 0 to 4 in rows 0 and 1 of level 0,
which are pixels 0 to 9 of the order, so it needs lane cycles 0 and 1.

The register at the centre was added because the final adder fills its own
cycle and cannot also take the 350 um trip from the pair sums. The first beat of
every query waits one cycle in front of the beat register. Without that wait, a
query that follows another in a stream would come out one cycle later than one
that starts on an idle engine, because the previous query's last beats are
still leaving, and the latency would not be fixed.

The limit of 24 cycles leaves one spare cycle. If the pair sums do not close
after placement, a register where each pair sum arrives takes it. A stage added
ahead of the slice boundary register also lengthens the delay line in the
query-vector buffer and raises the admission count below by one, because both
follow from the cycles between the accept and lane cycle 0.

Windows and lane cycles
~~~~~~~~~~~~~~~~~~~~~~~

The interface fixes the order of a query's 256 pixels and the pixels that lane
m takes in lane cycle k. The bank scheduler reads the 32 windows of a query in
that order, one window in a cycle while the lane buffer has room. The buffer
holds 24 pixel slots in three parts of eight, and each window goes into the next
part. Lane 0 steps five slots a lane cycle (one in lane cycle 51, which takes
only pixel 255), and lane m takes the slot m places after lane 0.

A window is fetched only into a part whose pixels are all taken by the edge of
the fetch. The issue hold can stop the lanes for the next two edges while the
window is read, so a part freed any later could still be needed. Five lanes
empty a part in 1.6 lane cycles, and three parts keep them at full rate under
that rule. The fetch also runs ahead into the next command as soon as it
arrives, so that the next query's first window is in the buffer when its lane
cycle 0 starts.

A new command starts its lane cycles no earlier than the fourth edge after the
slice samples it, which is when its first window can be in the buffer. An idle
slice therefore starts lane cycle 0 at A+9.

Admission
~~~~~~~~~

Every query must have the same latency, so a query never waits between its
accept and its broadcast, and the intake has no skid entry. The intake admits
each query just in time instead. It counts the lane cycles of accepted queries
that the slices have not yet started, adding 52 at each accept and taking one
away at each lane cycle. ``qry_ready`` is a register, loaded at each edge with

.. code-block:: text

   query_open and not accept and (count after this edge <= 9)

where ``query_open`` is high in READY unless a LOAD takes effect in that cycle,
and 9 is the number of cycles from an accept to its lane cycle 0. A query
accepted at the next edge then starts its lane cycle 0 in the cycle after the
running query's lane cycle 51. With ``qry_valid`` held high, query A is accepted
at edge A and runs its lane cycles at edges A+9 to A+60, and the next query is
accepted at A+52 and runs from A+61, which gives the 52 cycles a query of the
throughput target.

The intake learns when the slices start lane cycles from a copy of their
schedule. It delays the command strobe and the issue hold through three
registers, the same count that brings them into the slices' boundary registers,
and applies the scheduler's rule to the delayed pair.

Pending command
~~~~~~~~~~~~~~~

If the issue hold (below) stops the lanes after a query has been admitted, the
running query's last lane cycle moves later, and the new command can reach the
slices while the running query still has lane cycles to run. Each bank
scheduler therefore holds one pending command (origins and buffer entry) and
starts its lane cycle 0 in the cycle after the running query's lane cycle 51,
so that lane cycles still follow without a gap.

Because the count above includes the 52 lane cycles of a pending query,
``qry_ready`` stays low until that query has started all but nine of them, so it
is never high while an accepted query has not yet started. At most one command
can then be pending, and a third query, which takes the buffer entry of the
first, cannot be accepted while the first still needs its vector. Each slice
asserts that a command never writes the entry of a query that is running or
pending.

Issue hold
~~~~~~~~~~

``corr_ready`` can stop the correlation link at any time, so the lanes must stop
before the output FIFO overflows. The FIFO loads ``issue_hold``, a register, high
while it holds 15 or more beats. The threshold follows from the latency table:

* a hold loaded at edge h reflects the count after edge h-1, reaches the
  slices' boundary registers through the two broadcast stages, and no lane
  cycle starts from edge h+4,
* the last lane cycle, started at h+3, writes the reorder buffer at h+13, and
  its beats leave in order by h+17.

Counted over the order of the walk, at most 17 beats enter the FIFO at edges h
to h+17, so holding at 32 - 17 = 15 beats never overflows the 32 entries, and
15 is the largest threshold that this count allows. When the hold falls, the lanes restart at h+4 and their beats arrive
about 15 cycles later, so a sink that takes a beat in every cycle can see a gap
of a cycle or two after a long stall. The FIFO asserts that it never overflows
or underflows.

Memories
--------

Each slice has eight single-port ``fakeram_256x128`` macros (16.72 x 84.0 um,
with all pins on one long edge on M4), each behind the ``cle_sram`` wrapper.
Their Liberty view is typical only (218 ps from clock to read data, 50 ps setup
and hold), so all timing figures on macro paths in this document are
estimates.

Banks 0 to 3 hold the even rows of each level and banks 4 to 7 the odd rows,
and within a row the bank advances every two pixels. The interface gives the
exact map and the base words. A bank holds 192, 48, 12 and 3 words of levels 0
to 3, which is 255 of its 256 words.

A window never conflicts. Its two rows differ in parity, so they lie in
different halves of the banks. Within a row, its four pixels span two or three
values of floor(x/2), which fall in different banks, and two pixels with the
same value share one word, the even one in the low half. A window thus touches
at most six banks and one word in each, at any alignment. The scheduler asserts
this for each window.

Pixels outside their level take no bank access. The scheduler clears the bank
enable and marks the pixel outside, and the lane buffer gives zero to the lane
that takes it. The lanes that carry no pixel in lane cycle 51 also get zero.
The top saturates each origin to the range -8 to 64, so a footprint far outside
the tile lies wholly outside it.

The fill and the queries never share the banks, because queries run only in
READY and the fill only in LOADING and POOLING, which DRAINING separates from
READY. The fill itself makes one write and at most one read-back in a
cycle, always in banks of different row parity.

Lane count
----------

The number of dot-product lanes in a slice (L) sets the slice's size and the
throughput. A query takes ceil(256 / L) cycles without bank conflicts, which is
86, 64 and 52 cycles for three, four and five lanes.

Four lanes were planned, and three to five are accepted after the trial
synthesis. L is set to the count whose slice comes nearest 26,000 cells, and by
that rule the design has five lanes. A walk in 2 x 2 groups would be
conflict-free only for four lanes, so the scheduler fetches 2 x 4 windows into
the lane buffer instead, which never conflict for any lane count. The ID
register reports L.

Tile control
------------

The tile states and the effect of LOAD in each are defined in the interface.
Tile control sits at the centre of the south strip. It counts accepted beats
and loads ``feat_ready`` from the next state, so ``feat_ready`` falls in the cycle
after the 3,072nd beat. The capture registers under each slice load while
``feat_ready`` is high, and ``fill_valid``, a registered copy of the accept,
marks the beats that the slices take. ``fill_start`` marks the start of a fill,
which resets the slices' pixel and pooling counters, so nothing of an aborted
fill survives into the next.

POOLING ends when ``fill_busy`` of all slices, taken through two registers, is
low after the last word of level 3 is written. DRAINING ends when no accepted
query has beats left to send. Tile control counts queries accepted and not yet
sent, and a query accepted at the edge of the LOAD write still counts, so it is
answered from the old tile.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Logic
   * - ``clk``
     - ``clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - Everything but the AHB-Lite interface
   * - ``hclk``
     - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite interface, asynchronous to ``clk``

The SDC clock names equal the port names. The modes are ``func`` and ``shift``.
``scan_en`` is 0 by case analysis in ``func`` and 1 in ``shift``, where both
clocks run at 10 ns. No ASAP7 scan flop has an asynchronous reset, so every
register has a synchronous reset or none. Registers that hold only data (query
vectors, origins, FIFO words, pipeline operands) have none. Nor do the slice's
boundary registers, which copy pins that the top holds low in reset. Every other
control register has one.

Core reset
~~~~~~~~~~

``rst_n`` is asynchronous. It passes a two-flop synchronizer (``cle_sync``) into
the ``clk`` domain. The synchronizer's output clears the three handshake
registers (``qry_ready``, ``feat_ready`` and ``corr_valid``) at the third edge after
``rst_n`` falls, and loads the register ``settled``, which is the reset of the
rest of the top from the fourth edge. ``settled`` also stays low through an
eight-stage shift register after the synchronizer releases, so that even a short
pulse has cleared the slices' outputs, through their delayed reset, before the
top samples them again. The synchronizer's output reaches all slices through the
two broadcast stages and the slice's boundary register, so all eight slices
leave reset in the same cycle and stay in lockstep, six cycles before the top.

A slice's outputs through its reset are fixed at its pins. If the slice's
``rst_n`` pin is low at edge e, ``ps_valid`` and ``fill_busy`` are low at
edges e+2 to e+4: the boundary register takes the pin at e, the slice's
registers clear at e+1, and the two stages ahead of ``ps_valid`` refill only
after the pin has risen. ``ps_data`` is data, with no meaning while
``ps_valid`` is low, and ``scan_out`` is read in shift mode alone. An
assertion in ``ongole_cle`` checks ``ps_valid`` and ``fill_busy`` of every
slice at these edges in every testbench run, and the core_reset runs apply
the reset in mid-traffic. Inside the slice, ``write_valid`` of the alignment
network is low in the cycle after each edge at which the slice's registered
reset is low, which the slice asserts.

``settled`` falls only with the synchronizer's output and then stays low for at
least eight cycles, so a register that sees the fall one edge late is still
reset from the second edge on. At the first edge after ``settled`` rises, the
top takes no input that can move it out of its reset state: the register file's
LOAD, ``qry_ready``, ``feat_ready``, ``corr_valid`` and every slice's ``ps_valid``
and ``fill_busy`` are low. A register that sees the release one edge late
therefore ends in the same state as one that sees it on time. Where ``settled``
is high for one cycle only, which happens when ``rst_n`` is asserted again about
nine cycles after its release, it is low again for eight cycles from the next
edge. On that ground its paths to the top's synchronous resets and clock-gate
enables, which cross the whole die, are constrained as two-cycle paths, and
assertions in ``ongole_cle`` check both claims in every testbench run.

The register file is the exception. The AHB-Lite interface presents an access
as soon as its own copy of ``rst_n`` shows the release, so the access can wait
at the core until the core leaves reset, and its acknowledge, read data and
control registers must then all see it at one edge. The register file therefore
takes a copy of its own, ``regs_rst_n``, loaded like ``settled`` and timed at one
cycle.

The ``hclk`` side keeps a separate two-flop copy of ``rst_n``. While that copy
shows reset, the AHB-Lite interface answers any access with a two-cycle ERROR
without crossing, and it ends an access that is waiting with ERROR as soon as
the copy shows reset.

Fabric reset and the register crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hresetn`` is used directly as the synchronous reset of the ``hclk`` logic,
because AMBA releases it synchronously to ``hclk``. It is timed like the other
bus inputs, and an access in the first cycle after it rises is captured. A
two-flop synchronizer here would lose that access behind an OKAY response.

The registers live in the ``clk`` domain. An access crosses by a four-phase
request and acknowledge, each through a two-flop synchronizer, with wait states
on the bus until the synchronized acknowledge returns. The crossing's address,
write data and write flag registers have no reset and load only in the cycle in
which a request starts, so they are stable for as long as the core can sample
them, and a fabric reset can never change them under an access. The core loads
its read data register at the access and holds it until the next access, so the
``hclk`` side takes it once it sees the acknowledge.

A request is abandoned before its acknowledge is seen in two cases: at a fabric
reset, and when the interface ends a waiting access with ERROR because its copy
of ``rst_n`` shows reset. In both, the interface waits 16 ``hclk`` cycles from
the edge that drops the request, and then for the synchronized acknowledge to be
low, before it starts the next request. The core can still take the abandoned
request. The request's fall reaches the core's synchronizer within one ``clk``
period (the crossing's bound), the synchronizer passes the old value on for two
more edges, and the core performs the access and raises the acknowledge less
than three ``clk`` periods after the drop. The acknowledge reaches the ``hclk``
synchronizer within one ``hclk`` period and is taken there by the next edge, so
within 5 ns. The next request starts at the 17th edge after the drop, on the
synchronized acknowledge that the first stage took at the 15th, 37.5 ns after
the drop. An acknowledge of the abandoned request has therefore either come and
gone by then or shows and holds the request back, for ``clk`` periods up to
(37.5 - 5) / 3 = 10.8 ns. At 10 ns, the slowest specified clock, 2.5 ns are
left. Until the next request starts, the crossing registers keep the abandoned
request's address and data, so a write takes effect completely or not at all.

A waiting access that a core reset ends with ERROR is dropped within four
``hclk`` cycles (10 ns) of ``rst_n`` falling, and the core's synchronized request
is low three ``clk`` periods after that. The register file leaves reset at least
ten ``clk`` cycles after ``rst_n`` rises, so for any pulse that the interface
sees (7.5 ns or longer, as the integration notes require) an abandoned write can act before the
reset but never after it.

The crossing works with ``clk`` anywhere from 100 MHz to 1.2 GHz (10 ns to
0.833 ns, the speed grade's clock) and ``hclk`` at 400 MHz, so the SoC can
throttle the core clock without touching the bus. The 16-cycle wait sets the
slowest core clock at about 92 MHz (10.8 ns); the handshake itself sets no other
lower limit. 100 MHz is the slowest clock that the testbench runs: fabric_reset
with a second seed at 10 ns, whose last section sweeps a one-cycle fabric reset
and a core reset of two ``clk`` cycles over a read's data phase.

Clock gating
------------

Registers that load only on an enable (header, command, query vectors, origins,
FIFO entries, reorder slots, lane operands, fill words) are clocked through
``cle_clock_gate``, which holds one ``ICGx1_ASAP7_75t_R``. Each gate follows two
rules. The reset is ORed into the enable, so that a register behind a disabled
gate still sees its clock while reset is asserted. The feature capture gates
under the slices take their enable from a register beside each gate (a copy of
``feat_ready`` with the reset ORed in), because a gate's clock arrives ahead of
its registers and leaves no time for a wire from the centre. That copy holds
the gate open for one cycle after reset, which loads the beat on the port into
data registers that the slices read only with ``fill_valid``. ``scan_en``
drives the test enable (SE), so that shift clocks every register.

Scan
----

Every register is on a scan chain, and each chain keeps to one clock domain.
ASAP7's scan flops (SDFH) have only an inverted output, so the chains invert. No
chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
   * - 0 to 3
     - ``clk``
     - ``u_slice_0`` to ``u_slice_7`` in series, then the top's ``clk`` registers
   * - 4
     - ``hclk``
     - The AHB-Lite interface

Each slice holds four chains, one for each quarter of its width, stitched by
location, with the chain's ``scan_in`` and ``scan_out`` pins on the north edge
above its quarter. A hop from one slice to the next runs through the north
strip. After ``u_slice_7``, each chain runs back west through the top's
registers of one strip, the north strip's registers shared out among chains 0
to 2 and the south strip's given to chain 3, in steps of 2.7 um along the
strip. Every chain therefore ends at the west end, beside its ``scan_out`` pin,
which keeps the pin within its functional-mode budget of 30% of the core
period. The hops cross the top's clock skew between neighbouring slices, so
they are timed in shift mode at the FF corner and repaired like any hold path.
Synchronous resets need no test control, because in shift each flop takes its
scan input.

Partitions and floorplan
------------------------

The slice is hardened once and placed eight times, all in R0, in one row with
10 um channels between neighbours. Above ASAP7's M6 only M7 is left to the top,
and M7 is vertical, so no top-level signal can run east to west over a slice.
The top's logic therefore sits in the three regions that the slices leave free.

Slice
~~~~~

The eight macros stand in four columns of two, A to D from west to east. Column
c holds bank c in the north row and bank c+4 in the south row. Columns A and C
are mirrored (MY) so that their pins face east, and columns B and D face west,
so channel W between A and B and channel E between C and D each see the pins of
four macros, and B and C stand back to back. The north row is also flipped top
to bottom. Its read data pins then face the north band, and the address,
control and clock pins of both rows meet in the middle of each channel, where
the bank scheduler and one branch of the clock tree serve them.

The channels hold the bank scheduler, the address and write data registers and
the fill and pooling unit beside the macro pins, which keeps the pooling
read-back short. The read data runs up the channels to the north band, which
holds the alignment network, the lane buffer, the lanes, the query-vector
buffer and the partial-sum registers next to the slice's north pins. The
narrow south band holds the fill port registers.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``qv_data``
     - north
     - Spread over the edge, bit b below query port bit 64s+b
   * - ``bc_*``, ``ps_*``
     - north
     - Spread over the edge, between the ``qv_data`` pins
   * - ``clk``, ``rst_n``, ``scan_en``
     - north
     - Centre
   * - ``scan_in[k]``, ``scan_out[k]``
     - north
     - Above quarter k of the slice
   * - ``fill_data``
     - south
     - Spread over the edge, bit b above feature port bit 64s+b
   * - ``fill_start``, ``fill_valid``, ``fill_busy``
     - south
     - Centre

Top level
~~~~~~~~~

* A north strip, 45 um deep, runs along the whole length. Its centre holds the
  query intake, weight generation, the second return stage, the reduction, the
  interpolator and the output FIFO. Along its length it holds the broadcast and
  return pipelines and the clock spine.
* A south strip, 8 um deep, holds the feature port buffers and capture
  registers under each slice, and the tile control at the centre.
* A west end, 20 um wide, holds the AHB-Lite interface with the core side of the
  register file, the interrupt synchronizer and the scan port logic.

The broadcast has one register for each half of the row in the middle of its
half, and one above each slice, so no wire of the trip is longer than half the
row within a cycle. The return trip has one register above each slice and one
at the centre. The longest trips, to ``u_slice_0`` and ``u_slice_7``, are about
650 um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Position
   * - ``clk``, ``rst_n``, ``qry_valid``, ``qry_ready``, ``qry_data[575:512]``
     - north
     - Centre
   * - ``corr_valid``, ``corr_ready``, ``corr_data``, ``corr_last``
     - north
     - Centre
   * - ``qry_data[64s+63:64s]``
     - north
     - Above ``u_slice_s``
   * - ``feat_valid``, ``feat_ready``
     - south
     - Centre
   * - ``feat_data[64s+63:64s]``
     - south
     - Below ``u_slice_s``
   * - ``hclk``, ``hresetn``, ``ahb_*``, ``irq``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     -

Outline
~~~~~~~

The slice's cells are estimated at about 4,700 um\ :sup:`2` after the clock tree
and repair, and its macros take 8 x 16.72 x 84.0 = 11,236 um\ :sup:`2`.
Utilization is the cell area plus the macro area over the core area, measured on
the routed A0 slice, and its target is 48%. The core is then
(4,700 + 11,236) / 0.48 = 33,200 um\ :sup:`2`. Its height is the two macro rows
(168 um) and the two bands, about 200 um, so it is about 166 um wide. The four
columns take 66.9 um of that, which leaves two channels of about 47 um.

The channels are sized by the area and not by the wiring. Their busiest
section, at the middle, carries the south row's 256 read data bits, the 128
write data bits and the addresses, about 400 wires against about 2,300 vertical
tracks on M3 and M5.

Eight slices of 167.6 um, seven channels of 10.4 um, the west end of 20.7 um
and a channel's width east of the last slice make a die 1,446 um long, and the
two strips add 53 um to the slice's 200. The whole is 1,446 x 255 um, about six
times as long as it is tall (5.7).

The strips are sized as follows.

* The north strip's busiest section, beside the centre, carries the returns of
  four slices (4 x 96 wires), the broadcast (67 wires each way to the half-row
  registers) and the scan hops, about 530 wires. 30 um would give about 1,090
  horizontal tracks on M4 and M6, so the wires would take half of them, and
  110 rows for the centre's logic. In the first placements that depth spread
  the centre's logic, about 6,300 um\ :sup:`2` after repair, over 560 um of the
  strip, and part of the output FIFO went through a channel into the south
  strip. The strip is therefore 45 um (167 rows) deep, which keeps the
  centre's units within about 200 um of the centre.
* The south strip needs one row of 64 capture registers under each slice and the
  fill control wires. 8 um leaves room for the tile control at the centre.
* The channels between slices hold no cells, since rows that narrow beside a
  macro get no tap cells. 10 um carries the few north-south wires between the
  strips at the centre and keeps clear of each slice's edge straps, inside the
  limit of 12 um.

The RTL is frozen. At freeze the routed slice holds 4,315 um\ :sup:`2` of cells
(sign-off run cle_slice.4) and the routed top 5,840 um\ :sup:`2` of its own
(ongole_cle.2). With the 107 um\ :sup:`2` of tap cells and the macros, the
slice's cells fill 47.8% of its core, so the outline stays 167.616 x 200.34 um,
a die of 33,580 um\ :sup:`2`. The top is 1,445.688 x 255.15 um, a die of
368,867 um\ :sup:`2`. Later RTL changes need a reason from a report, a review
or a failing test.

Power grid
----------

The slice has M1 and M2 follow-pin rails, M5 vertical straps and M6 horizontal
straps, and its supply pins are its M6 straps. A macro grid joins the macros'
M4 rails to the M5 straps that cross them. The top adds M7 straps over the
slices, joined to the slices' M6 pins, and a local grid in the strips. The
top's supply pins are its M7 straps, where the chip's grid lands.

The static IR-drop limit of 3% of the supply (21 mV of the nominal 0.7 V) is
shared between the levels, because their drops add. The slice takes 1.0%
(7 mV) from its M6 pins to its cells, and the top takes 2.0% (14 mV) from its M7
pins to the slice pins and to the cells in the strips. The top takes the larger
share because its straps are the longer ones and carry the current of the
slices below them as well as that of the strips. Each macro counts 3 mW, its
power when read every cycle, although a query reads at most four of a slice's
eight banks in a cycle. That is 24 mW a slice from the macros alone (about
34 mA at 0.7 V), and 192 mW for the block.

Timing
------

Corners and margins
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - Setup corner
     - SS, 0.63 V, 100 C
     - SS, 0.63 V, 100 C
   * - Hold corners
     - SS and FF
     - SS and FF
   * - Setup uncertainty
     - 27 ps
     - 27 ps
   * - Hold uncertainty
     - 6 ps
     - 10 ps
   * - On-chip variation, cells and nets
     - 5%
     - 5%
   * - Maximum transition
     - 160 ps
     - 120 ps
   * - SLVT cells, each level
     - at most 25%
     - at most 25%
   * - Hold buffers, share of cell area
     - under 10% in a slice, 8% at the top
     - under 10% in a slice, 8% at the top

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input and output delay
     - Left inside at SS
   * - Update network, north
     - ``qry_*``, ``corr_*``
     - 360 ps
     - 522 ps
   * - Feature fill, south
     - ``feat_*``
     - 410 ps
     - 472 ps
   * - AHB-Lite, west
     - ``ahb_*``, ``irq``, ``hresetn``
     - 1.25 ns
     - 1.22 ns
   * - Scan, and every port in shift
     - ``scan_*``
     - 30% of the period
     - 

The time left inside is the period less the budget and the setup uncertainty.
Budgets count from the mean clock arrival at the port registers, and the minimum
delays are zero. All inputs are driven by ``BUFx2_ASAP7_75t_R`` and all outputs
carry 10 fF. ``rst_n`` is asynchronous and enters only synchronizers, so it is
bounded to one ``clk`` period with no hold check.

The paths between ``clk`` and ``hclk`` are the request and acknowledge into their
synchronizers, the interrupt into its synchronizer, and the address, data,
write flag and read data, which the handshake holds stable while they are used.
Each direction is bounded by the period of the capturing clock, with no hold
check. Each such word is stable for at least two capturing-clock edges before
the synchronized handshake uses it, so one period leaves a cycle of margin.

The slice's port budgets are derived from the worst of its eight
placements, so that one master closes in all of them. The longest outside
trips are ``fill_start`` and ``fill_valid`` from the tile control to
``u_slice_0`` and ``u_slice_7``, and ``fill_busy`` back, about 650 um. With the
top register's clock-to-output and 45 ps of port-register skew they take about
500 ps at SS, so 60% of the period is given to the outside of each slice port,
and 337 ps is left inside.

Macro paths
~~~~~~~~~~~

The SDC derates the macros' typical view by the standard cells' corner
ratios rather than by 10% alone. At the slow corner the late derate is the
largest median SS-to-TT delay ratio of the kit's cell families (1.44) with the
5% OCV on top, 1.52. At the fast corner the early derate is the smallest
FF-to-TT ratio (0.73) less 5%, 0.69. A script measures both ratios from the
kit's Liberty and checks the constraints against them.

With that derate the read takes an estimated 218 x 1.52 = 331 ps at SS, which
leaves about 551 ps of the cycle for the wire up the channel, the alignment
network and the setup of the lane buffer's slots. This is the hardest path in the
slice. The macros' 50 ps input hold is met mainly by clocking each macro a
little earlier than the registers that drive it, from a separate clock buffer
tapped higher up the tree. The advance is sized so that every macro input meets
hold with 10 ps of uncertainty without a hold buffer, and it lengthens the read
path's cycle by the same amount while shortening the address and write paths,
which have slack to spare. The read time and the advance are estimates.

Clock tree
~~~~~~~~~~

The top's clock is a balanced spine along the north strip, driven from the
``clk`` pin at the centre, with one tap for each slice and each strip region.
Every register on a port path, in a strip or inside a slice at its edge, must
lie within 5% of the period (45 ps) of the mean clock arrival at every corner,
so the spine's taps to the slices lead those to the strips by the slices'
insertion delay. Clock trees at both levels are built to a 120 ps transition at
SS.

B0 stepping
-----------

B0 tightens the hold uncertainty to 10 ps and the maximum transition to 120 ps.
It is an ECO on A0's routed slice and top. Function, floorplan, pins, macros
and clock tree are frozen, no flop is added, and at most 3% of each level's
instances may be added, resized, swapped or moved. That is about 780 instances
in a slice (3% of 26,000) and 540 at the top (3% of 18,000). One slice master
serves all eight placements, so its fixes must hold in each context, and setup
must stay met. B0 has a separate sign-off configuration for each level with the
same limits and a frozen table.

What the ECO cannot reach within those budgets is built into A0:

* The clock trees are built to 120 ps in A0, because they are frozen in B0. An
  ``ICGx1`` that drives 16 flops already gives 147 ps at SS.
* The repeaters on the top's long broadcast and return nets are spaced for
  120 ps. The return nets alone are 96 wires a slice over 2,816 um of trips in
  all, and spaced for 160 ps they would leave between 768 and 1,344 segments
  between 120 and 160 ps, more than the top's whole budget.
* The macros' clock advance is sized for 10 ps of hold uncertainty. The 1,104
  macro inputs of a slice would otherwise sit near zero hold slack, and 4 ps
  more uncertainty would need about one fix for each, against a budget of 780.

The rest of B0 is hold and slew repair by the ECO scripts. A trial of B0's
constraints on the first routed A0 databases counts the violations at each level
against these budgets. B0's cells raise the slice's utilization by about a
quarter of a point (780 small buffers of about 0.1 um\ :sup:`2` on 33,200
um\ :sup:`2`), and the change is reported with B0.

1.2 GHz speed grade
-------------------

The grade serves the SoC's upper bin, whose core clock runs at 1.2 GHz
(0.833 ns). It is a third build of both levels beside A0 and B0, from the same
RTL, in A0's outlines with A0's pins and supply connections, so that it takes
A0's place in the chip. It closes on B0's figures: 10 ps of hold uncertainty
and 120 ps of transition on data and clock paths; setup uncertainty stays at
27 ps. The fabric clock, scan shift, the top's port budgets in nanoseconds and
the cycle counts are A0's, and each level has its own sign-off configuration
(``signoff/cle_slice_1200.toml``, ``signoff/ongole_cle_1200.toml``) and
constraints (``grade/``).

* The port registers lie within 41.6 ps (5% of 0.833 ns) of the mean clock
  arrival at every corner.
* A macro read costs the same 2.73 pJ as at 1.1 GHz, 3.27 mW at 1.2 GHz, for
  the IR-drop limits of 1.0% in a slice and 2.0% at the top.
* The slice's port budgets are set by group from flat timing of each group's
  trip in its worst placement: of the period, ``qv_data`` takes 68% outside,
  ``bc``, ``rst_n``, ``fill_start`` and ``fill_valid`` 60%, ``fill_data``
  36%, ``ps`` 54% and ``fill_busy`` 60%. The minimum input delays are the
  shortest trips at FF, rounded down: 20 ps for ``qv_data`` and 40 ps for the
  other inputs, in functional mode and scan shift alike.
* The top's repairs may use SLVT cells, at most 25% of a level's cells; the
  slice needs none.
* The top's four ``clk`` scan chains take equal shares of its registers.
* The RTL is A0's: the grade adds no pipeline cycle, so the latency stays at
  23 cycles against 24 and the issue hold is unchanged.

The grade's physical work, trial by trial, is in ``runs/g1200.rst``.
