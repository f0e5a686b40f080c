Ongole-CLE interface
====================

Ongole-CLE holds the correlation pyramid of one 64 x 48 tile of second-frame
features and answers correlation lookups on it. You load a tile over the feature
link, then send queries over the query link and read 196 correlations for each
query from the correlation link. Software controls the tile through AHB-Lite
registers. This document gives everything that is visible at the ports and
registers, and is the reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``qry_valid``, ``qry_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Query link handshake
   * - ``qry_data``
     - in
     - 576
     - ``clk``
     - Query vector and header
   * - ``corr_valid``, ``corr_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Correlation link handshake
   * - ``corr_data``
     - out
     - 64
     - ``clk``
     - Four correlations of a beat
   * - ``corr_last``
     - out
     - 1
     - ``clk``
     - Last beat of a query
   * - ``feat_valid``, ``feat_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Feature link handshake
   * - ``feat_data``
     - in
     - 512
     - ``clk``
     - One pixel of the tile, 64 channels
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB-Lite reset, active low
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite subordinate inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - ``hclk``
     - AHB-Lite subordinate outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - Interrupt, a level
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - ``clk`` (chains 0 to 3), ``hclk`` (chain 4)
     - Scan chains

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk``
     - 0.909 ns (1.1 GHz)
     - Engine, registers, query, feature and correlation links
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - AHB-Lite interface and ``irq``

``rst_n`` is the core reset. It is active low, can be asserted and released at
any time but must stay low for at least two ``clk`` cycles, and is synchronized
inside the block. A shorter pulse can be missed by the core while the AHB-Lite
interface answers ERROR. ``hresetn`` is the AHB-Lite reset.
It is active low, can be asserted at any time and must be released on a rising
edge of ``hclk``, as AMBA requires. The block uses it directly as a synchronous
reset of the ``hclk`` logic, so an access presented in the first cycle after
``hresetn`` rises is captured.

A core reset alone takes effect within three ``clk`` cycles of ``rst_n`` falling.
It drops every query in flight, empties the output FIFO, aborts any fill and
returns the tile to EMPTY. ``qry_ready``, ``feat_ready`` and ``corr_valid`` are low
from then until the engine can take a transfer. Tile contents are lost, and the
register file returns to its reset values. A fabric reset alone resets the AHB
interface only. Queries, fills and correlations go on unchanged.

Query link
----------

A query is one transfer of ``qry_data`` with ``qry_valid`` and ``qry_ready`` both
high at a rising edge of ``clk`` (the accept edge).

.. list-table::
   :header-rows: 1

   * - Bits of ``qry_data``
     - Field
     - Format
   * - 8c+7 to 8c, c = 0 to 63
     - Query feature channel c
     - Signed INT8
   * - 527 to 512
     - Pixel x
     - Unsigned
   * - 543 to 528
     - Pixel y
     - Unsigned
   * - 559 to 544
     - Flow x
     - Signed, 1/16 pixel
   * - 575 to 560
     - Flow y
     - Signed, 1/16 pixel

``qry_ready`` comes from a register. It is high only in the READY tile state.
An idle engine in READY holds it high. While a query runs, ``qry_ready`` rises
so that a query presented at once is accepted 52 cycles after the previous one,
and its lane cycles follow the previous query's lane cycles without a gap. It
falls in the cycle after every accept, in the cycle after a LOAD write takes
effect, and during a core reset. It also stays low while an accepted query has not yet
started, which happens only when ``corr_ready`` has held the engine. The source
must hold ``qry_valid`` and ``qry_data`` until the accept, as usual for a
valid/ready link. ``qry_ready`` can fall without an accept.

Correlation link
----------------

Each query gives 49 beats of four correlations. ``corr_valid`` stays high and
``corr_data`` and ``corr_last`` stay unchanged until ``corr_ready`` is high at a
rising edge. ``corr_last`` is high on the 49th beat of each query. Queries are
answered in the order of acceptance, and beats of different queries never mix.

.. list-table::
   :header-rows: 1

   * - Bits of ``corr_data``
     - Correlation
   * - 16k+15 to 16k, k = 0 to 3
     - Correlation 4n+k of the query's stream, signed 16-bit, on beat n

The stream of 196 correlations of a query is level 0 first, then levels 1, 2
and 3. Each level gives a 7 x 7 window row by row, from dy = -3 to 3, each row
from dx = -3 to 3. Beats run on across level boundaries, so beat 12 holds the
last correlation of level 0 and the first three of level 1.

With ``corr_ready`` held high and no gaps on the query link, the latency from
the accept edge to the first edge at which the query's first beat is presented
with ``corr_valid`` high is the same for every query, and never more than 24
cycles. The specification gives the exact figure. While ``corr_ready`` is low
the engine holds its bank reads so that its 32-beat output FIFO never
overflows. No beat is lost or repeated, whatever the
pattern of ``corr_ready``.

Feature link
------------

A feature beat is one transfer of ``feat_data`` with ``feat_valid`` and
``feat_ready`` both high at a rising edge of ``clk``. Beat n of a fill is pixel
x = n mod 64, y = n / 64 of the tile, and bits 8c+7 to 8c carry channel c as a
signed INT8.

``feat_ready`` comes from a register. It is high in the LOADING state while
fewer than 3,072 beats of the fill have been accepted, and low in every other
state, so it is low from the cycle after the 3,072nd accepted beat. The fill
accepts one beat in every cycle. ``feat_valid`` can be low in any cycle.

Tile states
-----------

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - EMPTY
     - After a core reset, or after an aborted fill. No query or beat is accepted.
   * - 1
     - DRAINING
     - LOAD was written in READY. No query is accepted, and queries already
       accepted are answered from the old tile.
   * - 2
     - LOADING
     - Feature beats are accepted.
   * - 3
     - POOLING
     - All 3,072 beats are in, and levels 1 to 3 are being written.
   * - 4
     - READY
     - Queries are accepted.

A write of 1 to CTRL.LOAD acts in every state:

.. list-table::
   :header-rows: 1

   * - State at the write
     - Outcome
   * - EMPTY
     - LOADING. The next accepted beat is pixel 0.
   * - READY
     - DRAINING. ``qry_ready`` is low from the cycle after the write takes effect.
       A query accepted at the same edge as the write is answered from the old tile.
   * - DRAINING
     - No change.
   * - LOADING or POOLING
     - The fill is aborted and the tile goes to EMPTY with ``feat_ready`` low.
       The integration notes give the procedure (Feature encoder).

DRAINING ends when the last beat of the last accepted query has left the
correlation link. The tile then goes to LOADING. With the last beat taken at
edge T, the fill's first beat can be taken at edge T+3, or two cycles after the
LOAD takes effect when no query is outstanding. POOLING ends when the last
pooled word is written. The tile then goes to READY and sets IRQ.READY. POOLING
takes a fixed time: with the 3,072nd beat taken at edge B, a waiting query is
accepted at edge B+19.
Beats offered in any state but LOADING, or beyond the 3,072nd, are not taken.

Registers
---------

The registers sit at ``haddr[11:0]`` on 32-bit words. ``haddr[1:0]`` and
``ahb_hsize`` are not decoded, so every access reads or writes a whole register.
Unlisted addresses read zero and ignore writes, with an OKAY response. Bits
that the table does not list read zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x0C1E0005
     - [31:16] 0x0C1E, [3:0] dot-product lanes per slice
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] LOAD, write 1 to act, reads 0. [1] IRQ_EN.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [2:0] tile state code
   * - 0x00C
     - IRQ
     - W1C
     - 0
     - [0] READY, set when the tile enters READY
   * - 0x010
     - BEATS
     - RO
     - 0
     - [11:0] beats accepted in the current fill, 0 to 3,072. Cleared when a
       fill starts or is aborted, and kept through POOLING, READY and DRAINING.
   * - 0x014
     - QUERIES
     - RO
     - 0
     - Queries accepted since the core reset, modulo 2\ :sup:`32`
   * - 0x018
     - CORR_BEATS
     - RO
     - 0
     - Correlation beats sent since the core reset, modulo 2\ :sup:`32`

``irq`` is IRQ.READY AND CTRL.IRQ_EN, synchronized to ``hclk``. It is a level and
stays high until software clears IRQ.READY or IRQ_EN.

The registers live in the ``clk`` domain. An access crosses by a four-phase
handshake, and the AHB interface inserts wait states (``ahb_hreadyout`` low) until
the access is done. Reads return the register's value at the time the core
performs the access. Accesses complete in order. A LOAD takes effect one ``clk``
cycle after the core performs the write, so with ``clk`` below about 200 MHz
``qry_ready`` and ``feat_ready`` can still be high for one cycle after the bus
completes the write, and a beat taken then belongs to the aborted fill.
``clk`` can run from 100 MHz to 1.1 GHz while ``hclk`` runs at 400 MHz. A
transfer is an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high. IDLE and BUSY
transfers get a zero-wait OKAY.

Accesses and resets
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Access while the core is in reset, as seen through the interface's own
       synchronized copy of ``rst_n``
     - Two-cycle ERROR response, without crossing. A read returns zero.
   * - Core reset asserted while an access waits
     - The access ends with ERROR. A write may have taken effect before the
       reset, but never takes effect after it.
   * - Access in the first cycle after the core reset ends
     - ERROR while the synchronized copy still shows reset, else completes normally.
       It never hangs.
   * - Fabric reset during an access
     - The access is abandoned. A write that was in flight either takes effect
       completely or not at all, never with part of its address or data.
   * - Access in the first cycle after ``hresetn`` rises
     - Captured and completed. Wait states last until the handshake of any
       abandoned access has returned to idle.

Slice interface
---------------

The block is built from eight identical ``cle_slice`` partitions. Slice s holds
channels 8s to 8s+7. Its ports run on ``clk``, and ``rst_n`` is a synchronous
reset, pipelined from the top with the same latency to every slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``bc_valid``
     - in
     - 1
     - Query command strobe, one cycle per query
   * - ``bc_entry``
     - in
     - 1
     - Query-vector buffer entry of the command
   * - ``bc_origin``
     - in
     - 64
     - Footprint origins, level l at bits 16l+7 to 16l (x) and 16l+15 to 16l+8 (y)
   * - ``bc_hold``
     - in
     - 1
     - Issue hold, stop starting new lane cycles
   * - ``qv_data``
     - in
     - 64
     - ``qry_data[64s+63:64s]``, straight from the query port
   * - ``ps_valid``
     - out
     - 1
     - One lane cycle's partial sums
   * - ``ps_data``
     - out
     - 95
     - Lane m's 19-bit signed partial sum at bits 19m+18 to 19m
   * - ``fill_start``
     - in
     - 1
     - The next fill beat is pixel 0
   * - ``fill_valid``
     - in
     - 1
     - An accepted feature beat
   * - ``fill_data``
     - in
     - 64
     - ``feat_data[64s+63:64s]`` of that beat
   * - ``fill_busy``
     - out
     - 1
     - Level 0 or pooled writes still pending
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan shift

A command reaches the slice pins five cycles after its query's accept edge. The
slice registers ``qv_data`` in every cycle through a five-stage delay line, so at
``bc_valid`` the line's output holds the query's vector, which is written into
entry ``bc_entry``. Origins are signed 8-bit values, saturated by the top to
the range -8 to 64, in which -8 and 64 lie wholly outside every level.

Each slice walks the footprints of a query in one fixed order of its 256
pixels. Pixel p = 0 to 255 lies in level l = p / 64, row pair r = (p mod 64) / 16,
half h = (p mod 16) / 8, and at w = p mod 8 within that half. It is pixel
X = ox + 4h + w / 2, Y = oy + 2r + (w mod 2) of level l, so each half is a
2 x 4 window of one row pair, taken column by column. The slice reads one such
window in a cycle into a lane buffer. In lane cycle k = 0 to 51 of a query,
lane m = 0 to 4 takes pixel 5k + m. In lane cycle 51 only lane 0 carries a pixel,
and lanes 1 to 4 return zero. Lane cycles run one in every cycle unless
``bc_hold`` is high, and a query takes 52 lane cycles.

A command that arrives while a query still has lane cycles to run waits in a
pending register, and its lane cycle 0 follows the current query's lane cycle
51 in the next cycle. All slices make the same decisions in the same cycles.

Memory layout
-------------

Each slice has eight banks of 256 words of 128 bits. Pixel (x, y) of level l
lies in bank 4(y mod 2) + (floor(x/2) mod 4), at word base(l) + floor(y/2)(W/8)
+ floor(x/8), in bits 63 to 0 for an even x and 127 to 64 for an odd one. Within
a pixel, channel 8s+k of slice s is at bits 8k+7 to 8k.

.. list-table::
   :header-rows: 1

   * - Level
     - Extent W x H
     - Base word
   * - 0
     - 64 x 48
     - 0
   * - 1
     - 32 x 24
     - 192
   * - 2
     - 16 x 12
     - 240
   * - 3
     - 8 x 6
     - 252

Arithmetic
----------

All values are two's complement. ``>>>`` is an arithmetic shift right, which
rounds towards minus infinity.

Pooling. Pixel (X, Y) of level l+1 is, channel by channel,
F(l+1)[Y][X] = (F(l)[2Y][2X] + F(l)[2Y][2X+1] + F(l)[2Y+1][2X] +
F(l)[2Y+1][2X+1] + 2) >>> 2. Level 1 is pooled from level 0, level 2 from the
stored level 1, and level 3 from the stored level 2.

Target. With x, y, fx and fy from the header, each level l takes
px = (16x + fx) >>> l and py = (16y + fy) >>> l, as 22-bit signed values. The
integer parts are ix = px >>> 4 and iy = py >>> 4, the weights wx = px mod 16
and wy = py mod 16 (the low four bits), and the footprint origin is
ox = ix - 3, oy = iy - 3.

Dot products. For footprint pixel (i, j), i and j = 0 to 7, at X = ox + i and
Y = oy + j, D[j][i] = (sum over c of q[c] F(l)[Y][X][c]) >>> 3 when
0 <= X < W and 0 <= Y < H, and 0 otherwise. D fits in 19 bits.

Interpolation. H[j][d] = (16 - wx) D[j][d] + wx D[j][d+1] for d = 0 to 6 and
j = 0 to 7. V[j][d] = (16 - wy) H[j][d] + wy H[j+1][d] for j and d = 0 to 6.
The correlation at dy = j - 3, dx = d - 3 is (V + 128) >>> 8, saturated to
-32,768 and 32,767.

With both vectors at -128 in every channel, D is 131,072 and the correlation
saturates at 32,767.
