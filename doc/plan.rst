Fold engine plan
================

The fold engine reads SLC codewords back from the flash channels, corrects them with a
hard-decision bit-flipping decoder for a quasi-cyclic LDPC code, puts them back in
wordline order and streams one-shot program data east, interleaved with host SLC write
data. It is one flat ASAP7 block, ``fold_engine``, with a 709 ps core clock and two
foreign clock domains on its west edge. The ports, packets and reset behaviour seen
from outside are in the interface manual. This manual gives the code, the decoder
schedule, the units, clocking, floorplan and the sizes behind them.

Data flow
---------

The scoreboard accepts a fold job, stores its source page addresses and sends a
page-sense request for each page, then transfer requests in egress order. Codewords
return on chan_clk, 128 beats of 256 bits, and cross into core_clk through the
read-return buffer. The dispatcher checks each codeword's tag with the scoreboard and
loads it into an idle decode lane. The lane corrects it and drains it into the reorder
buffer, which releases codewords in egress order. The egress merges them with host
write units by the interleave ratio onto the credited east stream. Host packets cross
on host_clk through the host buffer and are parsed in core_clk into fold jobs,
configuration writes and host write units.

Code
----

The parity-check matrix ``H`` has 4 row blocks and 256 column blocks of 128 x 128
circulant permutation matrices. Bit ``i`` of column block ``j`` checks row
``(i + s_r(j)) mod 128`` of row block ``r``, for each ``r`` from 0 to 3, with

``s_r(j) = (a_r j + b_r + c_r floor(j / 64)) mod 128``

.. list-table::
   :header-rows: 1

   * - row block r
     - a_r
     - b_r
     - c_r
   * - 0
     - 27
     - 125
     - 40
   * - 1
     - 41
     - 7
     - 17
   * - 2
     - 100
     - 120
     - 17
   * - 3
     - 94
     - 11
     - 40

The syndrome is 512 bits, ``S_r[x]`` for row ``x`` of row block ``r``, and is the XOR
of every codeword bit that checks that row. The ``c_r`` term steps at column blocks 64,
128 and 192. The code depends only on ``a_r`` and the differences of the ``c_r``,
because ``b_r`` and a part common to all ``c_r`` renumber rows and bits within blocks.

Distinct columns
  Columns ``(j, i)`` and ``(j', i')`` are equal exactly when the four differences
  ``d_r = s_r(j) - s_r(j')`` are equal mod 128. Because ``c_0 = c_3``,
  ``d_3 - d_0 = 67 (j - j')``, and 67 is odd, so it vanishes only for ``j' = j`` and
  ``j' = j + 128`` (or the reverse). There the ``a_r`` terms vanish and the step term
  differs by 2, so ``d_1 - d_0 = 2 (c_0 - c_1) = 46`` up to sign, which is not 0 mod
  128. So all 32,768 columns are distinct and a single error has a unique syndrome.
  Without the ``c_r`` term, blocks ``j`` and ``j + 128`` would be equal.

Rank and message length
  Every column has exactly one 1 in each row block, so the four row blocks have equal
  row sums and ``rank(H) <= 509``. One more dependency comes from the shifts: for every
  column block the four shifts add up to an odd number, so the even rows of all four
  row blocks together also sum to the all-ones row. Gaussian elimination over GF(2)
  gives ``rank(H) = 508``, so the code has 32,768 - 508 = 32,260 message bits. The
  model recomputes both figures.

Minimum distance
  The minimum distance is 6. In every row block the bits of a codeword share their
  checks in pairs, so every codeword has even weight, and distinct columns exclude
  weight 2. A codeword of weight 4 consists of two pairs of bits that each share a check
  in row block 0 and have the same XOR in the other three row blocks. The model forms
  all 4,177,920 such pairs and finds no two with the same XOR. The same search finds
  40,960 codewords of weight 4 under the earlier law, with the step at block 128 alone
  and ``c_r`` of 40, 91, 109 and 126. Among them are the 8,192 sets ``(j, i)``,
  ``(j, i + 64)``, ``(j + 64, i)``, ``(j + 64, i + 64)``, and the others lie in blocks
  ``j``, ``j + 32``, ``j + 64`` and ``j + 96`` of one half. With those ``c_r``, a step
  every 64 blocks still leaves 1,408.

  The ``c_r`` were chosen with ``c_0 = c_3`` and ``c_1 = c_2``. Of the 64 odd values of
  ``c_0 - c_1``, twelve leave no codeword of weight 4, and 23 (like -23) gives the
  fewest codewords of weight 6 (332 classes, against 512 to 656 for the other ten) and
  the fewest block pairs whose columns share two checks (664, or 792 counted by pair
  and offset, since each pair ``j``, ``j + 128`` shares two checks at two offsets).

  Codewords of weight 6 are counted by an exhaustive search. The first pair of bits
  sharing a check in row block 0 is placed at row 0, because turning every block by the
  same amount maps codewords to codewords. The second pair holds the bit that shares the
  first bit's check in the first row block where the first pair differs, and the third
  pair is looked up by the XOR of the first two. The search finds 42,496 codewords of
  weight 6 in 332 classes of 128 turns, and each is found once with each of its three
  pairs first.

  Three errors on a codeword of weight 6 can converge to it without a failed flag, so
  miscorrection remains possible but needs a rarer pattern. In 20,000 random patterns
  each of 8 and 16 errors at the default settings, the earlier law converged to a wrong
  codeword 64 and 50 times, and this law never did.

Encoding
  Column blocks 190, 191, 254 and 255 carry the parity, and together they have rank
  508. The other 252 blocks carry 32,256 message bits, in increasing bit order. To
  encode, the syndrome of the message blocks is computed, and the 512 x 512 system of
  the parity blocks is solved by Gaussian elimination, taking pivots in increasing
  codeword-bit order of the parity blocks and setting the four bits that get no pivot
  (24575, 32639, 32766 and 32767) to 0. The testbench and the model both encode this
  way.

Decoder schedule
----------------

The decoder works on the codeword ``c`` and its syndrome ``S``.

1. After load, ``S = H c``. If ``S`` is zero the codeword has converged after 0
   iterations and leaves unchanged.
2. Iteration ``n`` (from 1) uses the threshold ``t`` of the first iteration if ``n = 1``
   and of later iterations otherwise. Column blocks are visited in order ``j = 0 .. 255``.
3. For block ``j`` and each bit ``i``, the count of unsatisfied checks is the number of
   row blocks ``r`` with ``S_r[(i + s_r(j)) mod 128] = 1``, and the bit flips when the
   count is at least ``t``.
4. The decision for block ``j`` reads a syndrome that holds the flips of every block
   up to ``j - 2`` of this iteration and of every earlier iteration, but not those of
   block ``j - 1``. The flips of block ``j`` enter the syndrome before block ``j + 2``
   decides.
5. At the end of an iteration every flip has entered the syndrome and every block has
   been written back. If ``S`` is zero the codeword has converged after ``n``
   iterations. If not and ``n`` equals the iteration limit, it has failed. Otherwise
   iteration ``n + 1`` starts, and its block 0 sees all flips of iteration ``n``.

Blocks 0 and 1 of the first iteration decide on the syndrome as loaded. The schedule
is checked only at iteration ends. A codeword that fails leaves with the
bits as they stand after its last iteration.

Decode lane
-----------

A lane holds two codeword slots in two ``sram_256x128`` banks. Slot ``s`` uses rows
``128 s`` to ``128 s + 127`` of both banks. Even column blocks lie in bank 0 and odd ones
in bank 1, so block ``j`` of slot ``s`` is row ``128 s + floor(j / 2)`` of bank
``j mod 2``.

Load
  One 256-bit beat (blocks ``2 b`` and ``2 b + 1``) is written per cycle, to both banks,
  and the syndrome takes both blocks in the same cycle.

Drain
  Two blocks (one row of each bank) are read per cycle into the reorder buffer. Load
  has priority over drain, so loading the next codeword overlaps draining the last and
  never throttles the read-return stream.

Decode
  One column block per cycle. The read of block ``j`` and the write-back of block
  ``j - 3`` go to different banks. Read data is registered before the flip XOR, and
  write data comes from a register, so no path runs from one macro to another in one
  cycle. Write-back has priority over load and drain.

Syndrome alignment
  Each row block's syndrome register is kept rotated so that bit ``i`` of the current
  block reads register bit ``i``. Between blocks it turns by ``a_r``, by ``a_r + c_r``
  into blocks 64, 128 and 192, and by ``a_r - 3 c_r`` into block 0, in the cycle of
  block 255's decision. It holds in the two cycles that end an iteration. A load beat
  of two blocks turns it by ``2 a_r``, by ``2 a_r + c_r`` into beats 32, 64 and 96, and
  by ``2 a_r - 3 c_r`` after the last beat. The beat's even block enters with the
  beat's turn and its odd block with ``a_r`` less.

  A block's flips enter one cycle after its decision, when the register has moved on,
  so they take a turn of their own:

  .. list-table::
     :header-rows: 1

     * - flips of block
       - turn
     * - 62, 63, 126, 127, 190 and 191
       - ``2 a_r + c_r``
     * - 254
       - ``2 a_r - 3 c_r``
     * - 255
       - ``a_r - 3 c_r``
     * - every other block
       - ``2 a_r``

  Alignment is therefore a selection among fixed turns (seven for the register, four
  for the flips), and no barrel shifter sits in the loop.

Flip loop
  The syndrome flops feed the unsatisfied-check counts and threshold compare into the
  flip register. The flip register enters the syndrome in the next cycle. Each is one
  register-to-register stage, and together they make the two-block schedule above.

A lane is idle when it is not loading or decoding, holds no loaded codeword that waits
to decode, and has a free slot. A slot is free once its drain has read the last row, or at once
when its load is discarded. A lane that only drains is idle. A drain waits while its
lane decodes, because the decode uses both banks in every cycle. Where both slots
hold decoded codewords, the lane asks for the older one's reorder slot first, and
withdraws a pending request for the younger one when the older one finishes. Draining
the one that finished first could deadlock, because the oldest codeword ``e`` may be
loaded behind a younger codeword that cannot get its slot until ``e`` has left.

An iteration takes 258 cycles: 256 decisions, one cycle to put block 255's flips into
the syndrome and one for the limit check, during which block 0 of the next
iteration is already read. The zero check takes two cycles, so that no stage holds
both the flips into the syndrome and a 512-input reduction. Sixteen flags
(``zero_parts``) are registered from the syndrome flops, each saying that 32 of them
are zero, and their AND is read in the cycle after the check, when the next
iteration's block 0 decides. A converged codeword stops there. Its syndrome is zero,
so block 0 flips nothing, and block 0's write-back is dropped, because it would take
the bank port in the first cycle in which a drain of the other slot may start. A stop
at the iteration limit ends the decode in the check cycle as before. Both kinds of
stop give their done and the failed flag one cycle after the check, so every done
comes ``4 + 258 n`` cycles after the load ends. The decoder settings are sampled when the load ends. The dispatcher gives a codeword only to an
idle lane, lowest number first. From release 2.1 an idle lane that was also empty,
neither draining nor holding a decoded codeword, in the cycle before goes ahead of
the other idle lanes (Metal-only ECO of release 2.1).

Ordering and windows
--------------------

Codewords are numbered ``k`` in egress order, modulo 4096, and ``e`` is the oldest
codeword not yet streamed. The reorder buffer gives codeword ``k`` slot ``k mod 4``,
usable only while ``k < e + 4``. A lane may be loaded with ``k`` only while
``k < e + W``, ``W = 2 NUM_LANES + 3``. Then at most ``W - 1`` codewords after ``e``
are held, three of them in the reorder buffer, so at most ``2 NUM_LANES - 1`` wait in
lanes and one of the ``2 NUM_LANES`` lane slots is always free for ``e``. Transfer
requests run ahead to ``k < e + 72``, and the read path's return-order rule keeps
returns inside the loading window.

The transfer window keeps 16 channels busy at the return port's pace of one page per
512 chan_clk cycles. A channel holds a page for 8,192 cycles, and page ``p + 16``'s
first request, for ``k = 4 p + 64``, is due when page ``p``'s last transfer ends. With a
window of ``64 + 4 m`` it waits until codeword ``4 (p - m)`` has streamed, which is a
time ``D`` after the end of page ``p - m - 1``'s last transfer, ``512 (m + 1)`` cycles
earlier. ``D`` covers that page's last return (128 cycles), the crossing and load, two
decode iterations, the drain to the reorder buffer and two east units. The channel run
with a window of 64 puts it at 1,144 chan_clk cycles at core_clk 709 ps (interface
manual, Read requests), so the smallest ``m`` with ``D <= 512 (m + 1)`` is 2, and the
window is 72 with about 390 cycles of margin.

A chan_clk reset clears the sense flag of every page that still has a codeword not
yet loaded, because the channel may have lost any sensed page. An entry stays
allocated until its wordline-complete reply has been taken.

The state table has these rules, which the cycle model checks:

- A codeword becomes requested when its request enters the request register, and its
  tag takes the generation of that moment. A request on the port stays until taken.
- Request issue stalls while ``chan_reset_seen`` is high, so one tag is never issued
  twice in a generation.
- A query is answered in this order: a stale tag or a codeword not requested gives
  drop, ``k >= e + W`` gives hold, otherwise accept.
- A load that completes in the dispatcher's last cycle before a chan_clk reset keeps
  its codeword, because the codeword is whole.
- Decoded and failed states stay until the entry retires, because the status reply's
  failed mask needs them.
- A codeword returned to idle restarts the transfer scan from ``e``.

Wordline entries form a ring of 32 in acceptance order. Each holds the job identifier,
pages per wordline (latched at acceptance), a sense flag for each page and a state for
each of its 16 codewords: idle, requested, loading, decoding, decoded or failed.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - contents
   * - ``fold_engine``
     - all
     - top, test clock muxes, reset synchronizers, generation control
   * - ``return_ingress``
     - chan_clk, core_clk
     - read-return write side, four ``cdc_ram_128x64``, Gray pointers, tag buffer,
       dispatcher
   * - ``host_ingress``
     - host_clk, core_clk
     - host write side, two ``cdc_ram_128x64``, packet parser, configuration registers
   * - ``fold_scoreboard``
     - core_clk
     - 32 wordline entries, codeword states, one ``sram_128x64`` of source page
       addresses, request issue
   * - ``decode_lane``
     - core_clk
     - one lane, two ``sram_256x128`` banks, syndrome, flip logic, iteration control
   * - ``reorder_buffer``
     - core_clk
     - four ``sram_256x128`` banks as two 256-bit pairs, slot allocation
   * - ``egress``
     - core_clk
     - interleave, credit counter, status replies, counts, output registers

Wrappers, each in its own file: ``sram_256x128`` (fakeram_256x128), ``sram_128x64``
(fakeram7_128x64), ``cdc_ram_128x64`` (fakeregfile_128x64), ``clock_gate`` (ICG cell,
test enable on ``scan_en``), ``clock_mux`` (test clock select), ``sync_cell``
(two-stage synchronizer) and ``reset_sync``. The lane count is ``NUM_LANES``, 2 to 5,
and the macros number ``11 + 2 NUM_LANES``.

Read-return buffer
  The write side writes beat ``b`` of a codeword to row ``b`` of the four macros (64 bits
  each). The 8-bit write pointer counts beats, and its top bit (the codeword bit) goes
  with a two-entry tag buffer. The tag, and at the codeword's end its error flag, are
  written into the entry of the codeword bit, and the core reads an entry only once the
  synchronized Gray pointer shows the rows behind it written (a qualified crossing).

Host buffer
  The write side writes each beat as it arrives and rolls its write position back when
  a packet turns out bad. What crosses to the core is a Gray count of good packets,
  stepped when a packet's last row is written, so a packet that is bad or cut by a
  reset is never seen by the core. The count of bad packets crosses as a 4-bit Gray
  count. A 1 KB write unit and its
  header take 65 of the 128 rows, so the next unit can arrive while one leaves.

Unit connections
----------------

All signals below are in core_clk. ``L`` is ``NUM_LANES``.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - meaning
   * - return_ingress, lanes
     - ``load_lane[L]``, ``load_valid``, ``load_data[256]``, ``load_beat[7]``,
       ``load_tag[9]``, ``load_seq[12]``, ``load_wordline_last``
     - one beat of the codeword being loaded into the one-hot selected lane; tag
       (wordline entry, page and codeword, without the generation), number and
       last-of-wordline flag hold for the whole codeword
   * - return_ingress, lanes
     - ``load_end``, ``load_error``, ``load_abort``
     - the codeword's end, with its error flag; ``load_abort`` drops a partly loaded
       codeword after a chan_clk reset
   * - lanes, return_ingress
     - ``lane_idle[L]``
     - idle as defined above
   * - return_ingress, fold_scoreboard
     - ``query_valid``, ``query_tag[16]``
     - asks whether a return's tag is current and requested
   * - fold_scoreboard, return_ingress
     - ``query_done``, ``query_accept``, ``query_hold``, ``query_seq[12]``,
       ``query_wordline_last``
     - one cycle later: accept (the codeword moves to loading), hold (``k >= e + W``,
       ask again) or neither (drop)
   * - return_ingress, fold_scoreboard
     - ``load_done_valid``, ``load_done_tag[9]``, ``load_done_error``
     - a loaded codeword is complete (to decoding) or errored (to idle)
   * - return_ingress, fold_scoreboard
     - ``chan_reset_seen``
     - high while the core side is held in reset by chan_rst_n; loading and requested
       codewords go to idle and their sense flags clear
   * - lanes, fold_scoreboard
     - ``done_valid[L]``, ``done_tag[L][9]``, ``done_failed[L]``
     - decode finished; the codeword is decoded or failed
   * - lanes, reorder_buffer
     - ``drain_request[L]``, ``drain_seq[L][12]``, ``drain_wordline_last[L]``
     - a decoded codeword waits for its slot
   * - reorder_buffer, lanes
     - ``drain_grant[L]``
     - one-cycle pulse: the slot is reserved and the lane may drain
   * - lanes, reorder_buffer
     - ``drain_valid[L]``, ``drain_beat[L][7]``, ``drain_data[L][256]``
     - one drained row; a drain write has priority over an egress read of the same pair
   * - reorder_buffer, egress
     - ``head_ready``, ``head_wordline_last``
     - slot ``e mod 4`` holds a whole codeword
   * - egress, reorder_buffer
     - ``head_read_valid``, ``head_read_beat[7]``; back ``head_read_ready`` in the same
       cycle and ``head_read_data[256]`` two cycles after an accepted read; ``head_done``
     - streaming of the head codeword; ``head_done`` frees the slot and advances ``e``
   * - reorder_buffer, fold_scoreboard
     - ``streamed_valid``
     - codeword ``e`` has left
   * - fold_scoreboard, egress
     - ``status_valid``, ``status_id[16]``, ``status_failed[16]``; back ``status_taken``
     - a wordline has fully left
   * - host_ingress, fold_scoreboard
     - ``job_valid``, ``job_id[16]``, ``job_pages[128]``, ``job_pages_per_wordline``;
       back ``job_ready``
     - a fold job
   * - host_ingress, lanes
     - ``config_iteration_limit[4]``, ``config_threshold_first[3]``,
       ``config_threshold_later[3]``
     - decoder settings, sampled at decode start
   * - host_ingress, egress
     - ``config_ratio[4]``, ``config_reply_valid``, ``config_reply_id[16]``,
       ``config_reply_fields[20]``; back ``config_reply_taken``
     - interleave ratio and configuration replies
   * - host_ingress, egress
     - ``host_unit_ready``, ``host_unit_beats[7]``; back ``host_read_valid``;
       ``host_read_data[128]`` two cycles later; back ``host_unit_done``
     - a whole write packet at the head of the host buffer, header included
   * - return_ingress, host_ingress, egress
     - ``return_dropped``, ``return_errored``, ``host_bad_packet``
     - one-cycle events for the status counts

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - registers
   * - core_clk
     - 709 ps
     - controller PLL
     - lanes, scoreboard, reorder buffer, egress, requests, core sides of both buffers
   * - chan_clk
     - 1250 ps
     - flash channel subsystem
     - write side of the read-return buffer
   * - host_clk
     - 1000 ps
     - host write buffer
     - write side of the host buffer
   * - scan_clk
     - 10 ns
     - tester
     - every register, shift mode only

The three functional clocks are mutually asynchronous. The crossings are the Gray
pointers and reset states through ``sync_cell``, the tag buffer and the packet words
as qualified crossings, and data through the two-clock macros. Each crossing is
bounded by ``set_max_delay -ignore_clock_latency`` at the faster clock's period, with
``set_false_path -hold``. No clock groups are used.

Each domain's reset passes through its own ``reset_sync``, asserted asynchronously and
released after two edges. Functional registers use synchronous reset, since no ASAP7
scan flop has an asynchronous reset. A domain that keeps running learns of another
domain's reset through a ``sync_cell``, so it sees assertion and release on its own
edges. The write side of each buffer first drops its ready register and only then
resets its own logic, and the raw reset of its own domain gates ready after the
register. Each buffer's reset is a handshake. The core side stops and raises a hold, the write
side drops ready, clears its pointer and reports itself held, the core side clears its
read pointer, and each side runs again only once it sees the other's pointer at zero.
Every step passes through ``sync_cell``, and a release always finishes, so every
acknowledgement is fresh. The generation register has no reset. It clears when all three resets are
seen together in core_clk and advances once for each core_clk or chan_clk reset.

Macro clock gating
~~~~~~~~~~~~~~~~~~

Each memory wrapper clocks its macro only in the cycles that read or write it,
because the macros' Liberty charges the same energy on every edge of a clock pin,
accessed or not, and a deselected memory in silicon burns clock power too. Every
macro clock pin is driven by a ``clock_gate`` of its own inside the wrapper: the
single pin of ``sram_256x128`` and ``sram_128x64`` by the macro's enable, and the
write and read pins of ``cdc_ram_128x64`` by the write and read enables, each in its
own domain. The test enable of every gate is ``scan_en``, as for the register gates.

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro clock pin
     - gate enable
     - enable register
   * - ``sram_256x128`` in a lane
     - clk
     - the bank's enable
     - ``bank_enable`` of the lane, core_clk
   * - ``sram_256x128`` in the reorder buffer
     - clk
     - the pair's enable
     - ``memory_enable`` of the pair, core_clk
   * - ``sram_128x64`` in the scoreboard
     - clk
     - the page macro's enable
     - ``memory_enable``, core_clk
   * - ``cdc_ram_128x64`` of the read-return buffer
     - wclk, rclk
     - write enable, read enable
     - ``write_enable`` of the write side (chan_clk), ``read_enable`` of the
       dispatcher (core_clk)
   * - ``cdc_ram_128x64`` of the host buffer
     - wclk, rclk
     - write enable, read enable
     - ``write_enable`` of the write side (host_clk), ``read_enable`` of the parser
       (core_clk), which carries the parser's own reads and the egress's reads of
       host units

The macro clock pins are clocked early by their scheduled offsets, so each gate sees
its clock up to the offset and its own delay before the registers that launch its
enable. Every enable therefore comes straight from a register, the same register that
drives the macro's enable pin, with no logic between. The gate's setup against the
early clock is its clock-gating check, timed at SS with the OCV and uncertainty of
every other path, and it leaves about the same time as the macro's own enable pin
had, because the gate's setup is shorter than the macro's. Each gate stands beside
its macro's clock pin, and the offset applies at the macro pin behind the gate. The
gate adds its own delay to the macro's clock path, so in the layout the macro gates
take the fastest gate cell (ICGx8DC in SLVT, about 25 ps at SS into a macro clock
pin), and a chain that cannot reach its schedule in LVT is built in SLVT.

The read contract of the wrappers is unchanged. A macro's read data is defined only
after the edge of a read, and the logic samples it only on the next edge, under a
valid bit that is the read's enable delayed by one cycle.

.. list-table::
   :header-rows: 1

   * - macro
     - read data taken by
   * - lane bank
     - the lane's capture register, behind a gate enabled by the delayed read
   * - reorder pair
     - the egress's output register, for the pair that the delayed head selects
   * - scoreboard page macro
     - the request register, on the second cycle of a request
   * - read-return buffer
     - the dispatcher's load register, under ``fetch_valid``
   * - host buffer
     - the parser's data register, under ``fetch_valid``

A macro that is not clocked holds its output, which the logic never samples.

Every enable register is cleared by the reset of its own domain, or loaded in every
cycle from conditions that the reset clears, so no gate opens while its domain is
in reset, and the first access after a reset opens the gate in the cycle of the
access. A reset of one side of a two-clock buffer closes only the gate of that side.
In shift mode ``scan_en`` opens every gate, so every macro sees scan_clk. With
``test_mode`` high and ``scan_en`` low, in capture, the gates follow the functional
enables.

Modes are ``func`` and ``shift``. In shift mode ``test_mode`` and ``scan_en`` are high
and every domain runs on scan_clk through its ``clock_mux``. Scan flops are swapped in
after the floorplan and stitched by placement into 16 chains, each within one clock
domain and none ending on a synchronizer's first stage. The core_clk flops form 14
chains balanced to within one flop (734 or 735 in release 1.3), and the host_clk and
chan_clk flops one chain each (339 and 347), so the longest chain sets the shift
time. Only the
reset synchronizers stay off the chains.

Floorplan
---------

The outline is 1:2 with its long edges east and west, at 62% utilization of cells and
macros over the core. Every macro stays in R0 or MY, since the fakeram pins and supply
stripes are on M4 along one vertical edge.

- The twelve 256x128 banks (16.72 x 84 um) form three rows of two facing pairs, each
  pair with its pins toward a logic channel between its two banks. South row: lanes 0
  and 1. Middle row: reorder pairs 0 and 1, beside the egress. North row: lanes 2 and 3.
- The west band holds the six two-clock macros in MY with pins facing east, near the
  west pins they serve, with the chan_clk and host_clk logic beside them. The scoreboard
  macro sits next to the request pins.
- The east band holds the egress with its output registers against the east pins.
- Channels beside macros are 0 or at least 15 um wide, so every row gets its taps.
- Rails on M1 and M2, M5 and M6 straps crossing the macros' M4 stripes, M7 straps
  (0.544 um, the widest M7 the deck allows) joining M6 to M8, and an M8 and M9 mesh
  that carries the supply pins. The two-clock buffers (8.36 um wide) and the
  scoreboard macro (16.72 um) draw the most current per area, so they get wide M5 straps of
  their own (0.504 um at 2.16 um). Signals stay on M1 to M7.

Timing budget
-------------

At SS (0.63 V, 100 C) a scan flop has about 97 ps clock-to-output and 40 ps setup, so
with 20 ps uncertainty and 5% OCV a core_clk stage has about 520 ps of logic and wire.
The macros have typical views only and take a 10% derate, so their figures (240 ps
clock-to-output, 55 ps setup, 55 ps hold) are estimates, and every macro pin is
registered on both sides. The core_clk tree is built from the south pin with wire RC
on M5 and large buffers, to at most 380 ps insertion and 60 ps skew. Scheduled offsets
are listed in the offset table, each at most 150 ps.

The ports' budgets are the time that the logic outside the block takes, counted from
the mean clock arrival at the block's registers of the port's clock. Every input is
driven by a BUFx2_ASAP7_75t_R and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - edge
     - budget (ps)
   * - return_valid, return_data, return_tag, return_last (in)
     - chan_clk
     - west
     - 500 input delay
   * - return_ready (out)
     - chan_clk
     - west
     - 500 output delay
   * - host_valid, host_data, host_last (in)
     - host_clk
     - west
     - 450 input delay
   * - host_ready (out)
     - host_clk
     - west
     - 450 output delay
   * - request_valid, request_data (out)
     - core_clk
     - west
     - 300 output delay
   * - request_ready (in)
     - core_clk
     - west
     - 300 input delay
   * - program_valid, program_data, program_kind, program_last (out)
     - core_clk
     - east
     - 320 output delay
   * - program_credit (in)
     - core_clk
     - east
     - 280 input delay
   * - every port except the clocks, in shift mode
     - scan_clk
     - all
     - 2,000 input and output delay

The hold budget of every port is 0 ps. The resets are asynchronous: each is bounded at
its own clock's period (at the scan period in shift mode) and has no hold relation.

Throughput
----------

A lane spends per codeword about 226 cycles loading at the 800 MHz return rate (181 at
1000 ps) and 2 x 258 decode cycles at two iterations. The banks take one access a
cycle and a load writes both on every beat, so a drain of 128 rows fits only partly
into the load's free cycles (about 98 of 226, or 53 of 181 at 1000 ps), and the rest
waits for the decode. A lane's cycle is then about 256 + 516 + 1 = 773, and four
lanes give about 193.3 cycles per codeword, under the required 225. If the reorder slot comes only
after the load, the whole drain waits, and four lanes give about
``(226 + 516 + 128) / 4 = 217``. The
read-return stream at 800 MHz delivers at most one codeword per 225.7 core cycles, so
the throughput run clocks chan_clk at 1000 ps to keep the lanes saturated, and the
225-cycle figure is read for the lanes at that faster return clock. The workload run
measures the sustained rate at the specified 1250 ps, which the return port bounds.

The 1.5 GHz grade
-----------------

The 1.5 GHz grade runs core_clk at 667 ps and replaces the 1.41 GHz block in place.
The outline (155.52 x 306.72 um), every pin and its place, chan_clk (1250 ps),
host_clk (1000 ps) and every port budget in ns stay as they are, because the logic
outside the block does not speed up. The grade's limits differ from the 1.41 GHz
grade's in the core_clk period alone, and the constraints take that period from one
variable (``CORE_CLK_PERIOD``, which the flow sets to 667 ps and the constraints
take as 709 ps when it is empty). Release 2.0 (run r16) is built on the base revision
that carries the fold spacing in its RTL and the gated ingress registers, with one
RTL change for speed, the zero check in two cycles, which the path classes below
called for.

Budgets
~~~~~~~

At SS a scan flop has about 97 ps clock-to-output and 40 ps setup, so with 20 ps
uncertainty and 5% OCV a core_clk stage keeps about 478 ps of logic and wire, 42 ps
less than at 709 ps. A macro read keeps about 340 ps for wire and logic after the
macro's estimated 240 ps clock-to-output. That figure is the typical view with the
plan's 10% derate. The library's own cells slow by about 1.45 times from TT to SS,
which would give the macros about 316 ps clock-to-output and 73 ps setup and leave
about 264 ps for a macro read, so the grade's closure includes a run with those
figures as a sensitivity check. An output port on core_clk keeps
``667 - 320 - 20 = 327`` ps east and 347 ps west from the mean clock arrival at its
register, and an input 347 ps (request_ready) or 367 ps (program_credit) less the
capturing register's setup. The ports' reference is the registers' mean arrival, so
the grade replaces the 1.41 GHz block in place only while that mean stays where the
1.41 GHz grade has it: 312 ps at SS, within 10 ps. Every budget counts cycles as before, so the lanes still
take about 773 cycles a codeword and four lanes about 193.3 (225 required, at chan_clk
1000 ps). At chan_clk 1250 ps the return port delivers one codeword per
``129 x 1250 / 667 = 241.8`` core cycles, which bounds the sustained rate. At core_clk
periods other than 667 and 709 ps the bound is 130 chan_clk cycles (interface manual,
Read requests). The fold
spacing counts core cycles, so a spacing of S holds a fold unit 10.7 S ns at 667 ps
rather than 11.3 S ns (the integration manual, Fold spacing).

Path classes at 667 ps
~~~~~~~~~~~~~~~~~~~~~~

The merged RTL was synthesized at 667 ps and placed on release 1.3's floorplan
(run grade1500-base) and on the lane floorplan below (run grade1500-lanes), and both
were taken through the clock trees and routing by the flow of the 1.41 GHz grade
(runs/grade1500-placement.rst, which gives every stage). Setup is timed at SS in func
mode with scan flops, clock gates, OCV and uncertainty in. "Unrepaired" is the placed
netlist before setup repair, with ideal clocks, and shows where logic depth binds.
"Routed" is the flow's final extraction after repair. Slack is in ps, with failing
endpoints in parentheses.

.. list-table::
   :header-rows: 1

   * - class
     - base, unrepaired
     - base, routed
     - lanes, unrepaired
     - lanes, routed
     - worst path, base, unrepaired (cells, cell and wire delay)
   * - lane loop: syndrome to flips
     - +61.4
     - +59.8
     - +7.2
     - +89.7
     - 6, 395 + 41 ps
   * - lane loop: flips into syndrome
     - -217.6 (486)
     - +124.7
     - -94.9 (278)
     - +108.5
     - 8, 694 + 71 ps
   * - lane loop: zero check
     - -390.2 (4)
     - +16.3
     - -259.9 (4)
     - +6.1
     - 14, 862 + 75 ps
   * - lane read, flip and write data
     - -27.2 (6)
     - +106.7
     - +61.6
     - +94.6
     - 5, 467 + 80 ps
   * - lane bank inputs through the bank mux
     - +152.8
     - +65.0
     - +245.6
     - +197.2
     - 2, 223 + 65 ps
   * - lane bank read
     - +236.9
     - +218.8
     - +335.2
     - +324.1
     - macro, 0 cells, 128 ps of wire
   * - reorder, scoreboard page and return buffer reads
     - +190.9
     - +234.0
     - +180.5
     - +231.9
     - macro, 2, 139 + 17 ps
   * - host buffer read into the parser
     - +106.5
     - +130.9
     - +150.4
     - +175.3
     - macro, 3, 166 + 80 ps
   * - west ports (request_data)
     - +106.6
     - +112.7
     - +71.5
     - +71.4
     - 2, 100 + 9 ps
   * - east ports (program_data)
     - +122.8
     - +29.2
     - +29.9
     - +32.2
     - 2, 119 + 11 ps
   * - scoreboard
     - -212.1 (1,340)
     - +39.2
     - -413.8 (2,316)
     - +35.1
     - 12, 714 + 43 ps
   * - reorder buffer
     - -139.7 (195)
     - +38.2
     - -506.0 (469)
     - +47.6
     - 9, 552 + 91 ps
   * - lane control
     - -291.0 (215)
     - +40.4
     - -334.9 (322)
     - +61.7
     - 8, 712 + 89 ps
   * - egress
     - -52.4 (133)
     - +75.6
     - -311.1 (220)
     - +64.8
     - 7, 512 + 66 ps
   * - return dispatcher
     - -114.9 (34)
     - +57.6
     - -241.8 (122)
     - +79.6
     - 9, 549 + 86 ps
   * - host parser
     - -85.5 (22)
     - +77.9
     - -21.9 (13)
     - +80.0
     - 9, 554 + 55 ps
   * - clock gate enables
     - -23.5 (2)
     - +108.7
     - -80.9 (2)
     - +98.3
     - 6, 423 + 58 ps
   * - all endpoints (24,485)
     - -390.2 (2,437)
     - +16.3
     - -506.0 (3,746)
     - +6.1
     -

Crossings, resets, the scan shift inputs and the write sides in chan_clk and host_clk
keep at least +31 ps at every stage. After repair no class fails on either floorplan,
at placement, after the trees or after routing, with 8.2% (base) and 8.6% (lanes) of
the cells in SLVT and about 27% in LVT, against 18% LVT at 709 ps. Hold at FF holds
under the constraints' 8 ps uncertainty (+3.4 and +1.6 ps), with 1,868 and 1,771 hold
buffers. The flow's own hold margin of 40 ps at the macro clock pins is missed by
8.1 ps on 25 endpoints (base) and 6.8 ps on 48 (lanes). Sign-off has not run on
either layout, so these are the flow's figures, not sign-off's.

On release 2.0's layout (run r16: the zero check in two cycles, the lane
floorplan and the clock tree of runs/grade1500-tree.rst) every class keeps at least
+31.3 ps routed at SS on the flow's final extraction (``make path-classes-routed``):
zero check +84.5 ps (4 cells), syndrome to flips +88.4, flips into syndrome +49.8,
lane flip and write data +111.1, bank mux +143.8, bank read +330.1, host buffer read
into the parser +297.6, west ports +97.1, east ports +71.4, scoreboard +32.4 (16
cells), reorder buffer +41.4, lane control +54.8 (13 cells), egress +60.7, return
dispatcher +31.3, host parser +50.7 and clock gate enables +94.2.

Fixes and budgets
~~~~~~~~~~~~~~~~~

Each class gets the cheapest fix that leaves it at least 30 ps on the flow's routed
extraction, the margin that sign-off's extraction took on the 1.41 GHz grade. The
routed stages of the lane loop take 418 ps (syndrome to flips) and 353 ps (flips into
syndrome) on release 1.3's floorplan, and 388 and 370 ps on the lane floorplan.

.. list-table::
   :header-rows: 1

   * - class
     - fix
     - budget
   * - lane loop: zero check
     - RTL restructuring. 16 partial flags of 32 bits each are registered from the
       syndrome flops, not from the next syndrome, and the check reads their AND one
       cycle later, so a lane stops one cycle later than before. In that cycle the
       next pass has read block 0, and with the syndrome zero every count is below
       every threshold, so nothing flips, and block 0's write-back is dropped. A stop
       at the iteration limit ends the decode in its old cycle, but its done and
       failed flag wait for the flags, one cycle later, like a converged stop. A
       codeword takes one cycle more, 773 cycles a lane and about 193.3 a codeword
       with four lanes, so 225 stands. Built in commit 1c25805: synthesis at 667 ps
       (ideal clocks, no wires, SS) gives 3 cells and +304.5 ps into the flags and 7
       cells and +206.3 ps from them to the done, against 12 cells and +38.4 ps into
       the single flag before. Taking the flags from the next syndrome would not fit,
       because the flips-into-syndrome stage already takes 353 to 370 ps and a
       32-input OR adds three levels (about 75 to 95 ps with the wire).
     - a 32-input OR after a flop in at most 4 cells, and the AND of 16 flags plus the
       stop decision in at most 9 cells
   * - lane loop: syndrome to flips, flips into syndrome
     - Cell sizing and LVT, as now. The two-cycle loop has ``2 x 478 = 956`` ps of
       logic and wire, and the routed paths take about 355 and 370 ps.
     - at most 8 cells a stage, no pipeline stage, since one would break the schedule
       by which block j + 2 decides with the flips of block j
   * - lane read, flip and write-back through the bank mux
     - The lane floorplan. The bank read's wire falls from 128 to 30 ps and the bank
       mux inputs gain 132 ps routed. Read data and write data stay registered, so no
       path runs from macro to macro in one cycle.
     - macro read: 240 ps (estimate) plus at most 100 ps of wire into the read
       register. Flip and write data: at most 5 cells. Bank mux: at most 3 cells and
       60 ps of wire into the macro pins, with the banks' early offsets at most 35 ps,
       since an offset comes off the bank inputs' setup.
   * - macro read paths (reorder pairs, scoreboard pages, return buffer, host buffer)
     - None. The host buffer's read into the parser has the longest wire (183 ps
       routed on release 1.3's floorplan), and the parser's first register stays
       beside the host buffer macros.
     - 240 ps (estimate) plus at most 2 cells and 120 ps of wire
   * - west and east ports
     - None in the RTL. The output registers stay against their pins with at most two
       cells after them, and their clock stays within 30 ps of the mean arrival. The
       east ports lose most of their margin to the tree (+122.8 ps with ideal clocks,
       +29.2 routed), so the egress's output registers may take an early scheduled
       offset if routing leaves less than 30 ps.
     - 327 ps east and 347 ps west from the mean arrival. Insertion at most 350 ps as
       the tree's own target, under the specification's 380, with the registers' mean
       at 312 ps within 10 ps at SS, as on the 1.41 GHz grade, so that every port keeps
       its timing against the clock pin.
   * - scoreboard, reorder buffer, lane control, egress, dispatcher, parser
     - Cell sizing and LVT, as now, which takes them from up to -506 ps unrepaired to
       +35 ps and more routed. If a later change leaves the scoreboard under 30 ps, its
       codeword-state update (look-up, decision, write) takes a pipeline stage with a
       bypass, and the cycle model of its state table is checked again first.
     - at most 12 cells a stage after sizing
   * - clock gate enables
     - None. The ingress gates' enables come from the port handshakes and the header
       check, like the scoreboard's job gate.
     - at most 6 cells before the gate's setup
   * - hold at FF
     - Hold repair to a margin of 10 ps at every endpoint and to the flow's margin at
       the macro pins, with the faster cells in. Hold is reported at SS and FF. An
       offset chain in SLVT against a tree in other thresholds speeds up differently
       from SS to FF, so the offset table is checked at both corners.
     - hold buffers under 7% of cell area (about 1.2% now)
   * - SLVT
     - Threshold swaps by slack, after sizing.
     - at most 15% of cells, within the specification's 35%
   * - scheduled offsets
     - The macro chains are tuned to the new bank places by the flow.
     - at most 150 ps, each routed within 15 ps of schedule

Floorplan of the grade
~~~~~~~~~~~~~~~~~~~~~~

On release 1.3's floorplan the placer puts the logic of lanes 0 and 1 in the middle
row, 141 and 107 um from their banks at 667 ps, while lanes 2 and 3 stand 37 and 40 um
from theirs. The lane floorplan moves the north and south bank rows flush with the
east edge of the core, where the east band served no pins, so each pair channel
grows from 16.04 to 24.88 um. For global placement each lane's cells are fenced to
the channel between its banks and to the half of the row channel toward the middle
row, and the fences come off before repair (``LANE_REGIONS=1``). The middle row and
the west band stay as they are.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3's floorplan
     - lane floorplan
   * - lane logic to its banks, lanes 0 to 3 (um)
     - 140.9, 107.1, 37.1, 39.8
     - 13.7, 10.2, 13.8, 10.4
   * - routed wire (um)
     - 1,186,522
     - 1,152,335
   * - global route: overflow, share of the die over capacity
     - 0, 13.3%
     - 0, 12.5%
   * - core_clk insertion, registers' mean (ps, SS, routed)
     - 361.2, 315.9
     - 379.6, 332.9
   * - worst setup, routed (ps)
     - +16.3
     - +6.1

Release 2.0 takes the lane floorplan, for the lanes' wire, the bank paths and the
routing margin. Its first tree missed because of how the root delay was built and
how much routing added, not because of the floorplan itself (runs/grade1500-tree.rst).
The delay ahead of each register tree was built one buffer (about 21 ps) at a time
until the mean passed its goal less 8 ps, which left the mean 7 ps over its goal
before routing, and routing then added 14 ps, all in the tree's upper levels: the
builder roots the tree at the registers' centroid, and on the lane floorplan half the
core_clk registers sit in the far south and north channels, reached by second-level
nets of about 300 um. The flow now times each count of delay buffers and four last
cells and keeps the one nearest the goal less 10 ps, and once routed trims the delay
and the tree's root buffer to the goal by swaps of threshold voltage, which keep the
wires. The goal is 305 ps, 7 ps under the ports' 312 ps, because the latest late
arrival stands about 44 ps after the mean and the tree aims at 350 ps of insertion.
Splitting the long nets by a 70 um limit between tree buffers was tried and rejected:
it gave the tree 13 levels instead of 9 and a mean of 346 ps before any delay.

The scoreboard still spreads over the west band (22,576 cells over 2,949 um2, spread
54 um about its centre), and its routed margin covers that. Release 1.3's floorplan
stays buildable as the fallback (``make grade-base``).

Spare cells
~~~~~~~~~~~

The grade carries groups of spare cells, so that a later change can be made on the
released database in the metal layers alone. The placement stage creates them after
global placement and scan stitching and before repair (``flow/spares.tcl``), so that
detailed placement legalizes them with the other cells and no chain or tree takes
them. Every group holds the same regular-Vt cells:

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - inputs
   * - ``spare_<group>_inverter_0``, ``_1``
     - INVx2_ASAP7_75t_R
     - tied low
   * - ``spare_<group>_buffer_0``, ``_1``
     - BUFx2_ASAP7_75t_R
     - tied low
   * - ``spare_<group>_nand``, ``_nor``
     - NAND2x2_ASAP7_75t_R, NOR2x2_ASAP7_75t_R
     - tied low
   * - ``spare_<group>_aoi``, ``_oai``
     - AOI22x1_ASAP7_75t_R, OAI22x1_ASAP7_75t_R
     - tied low
   * - ``spare_<group>_mux``, ``_mux_select``
     - AO22x2_ASAP7_75t_R with INVx1_ASAP7_75t_R for the select
     - tied low
   * - ``spare_<group>_flop``
     - SDFHx1_ASAP7_75t_R
     - CLK, D, SI and SE tied low
   * - ``spare_<group>_tie_0``, ``_tie_1``
     - TIELOx1_ASAP7_75t_R
     -

The kit has no 2:1 mux cell, so the mux is an AO22 with its own select inverter, and
an AOI21 or OAI21 is an AOI22 or OAI22 with two inputs joined. Every output is open.
The gates, the ties and the tie nets are dont_touch, so that repair neither sizes nor
removes them. The flop is left free, because the tree builder stops on a dont_touch
flop (ODB-0370). Its tied clock keeps it off every tree, and it comes after
stitching, so it is on no chain. The scan and floorplan checks leave ``spare_`` cells
out of their count of chained flops.

The groups start on a grid of 5 x 9 points over the core, 30.24 x 33.60 um apart, so
that every point of the core lies within 22.6 um of a grid point. A point in a macro,
its halo, a blockage or a fence moves to the nearest free place within half a pitch,
or is dropped, and groups are then added until every free place lies within 25 um of
one. The 5 um left to the 30 um aim covers legalization, which spreads a group over
three rows within 3 um of its point. On the grade's layout this gives 45 groups of 13
cells, 585 cells with the ties, 66.9 um2 or 0.61% of the standard cells' area, and
every standard cell within 24.3 um of a group (``make check-spares``).

A metal-only change keeps every cell where and as it is and changes only signal
wires on M2 to M7 and their vias:

- The router reads the released database and sign-off's parasitics, and global
  routing starts with ``global_route -start_incremental``.
- Each spare that the change uses has dont_touch cleared, with its tie net, because
  odb refuses to connect a pin of a dont_touch cell or net (ODB-0370, ODB-0372). Its
  inputs leave the tie net for their nets, and its output takes its loads, with
  ``dbITerm disconnect`` and ``connect``. The nearest group is taken.
- A spare flop is clocked from a leaf of its clock's tree and joins the chain of a
  neighbouring flop of the same clock, as the registers of the functional ECO did
  (ECO method).
- ``odb::dbWire_destroy`` removes the wires of every net whose pins changed,
  ``global_route -end_incremental`` routes them and ``detailed_route`` completes
  them. The detailed router may also move neighbouring wires.
- Timing is repaired only with further spares, since no cell may be added, moved or
  resized.

Power of the grade
~~~~~~~~~~~~~~~~~~

Release 1.3 draws 80.7 mW on the workload at TT (run r15): 24.8 mW of macro analysis
budgets, 2.6 mW of leakage and 53.4 mW that follows the clocks. Scaled to 667 ps,
less about 0.9 mW for the ingress gates and with about 0.8 mW more leakage, the plan
estimated about 84 mW for the grade and held it to at most 88 mW at TT. Run r16
measures 77.6 mW: macros 55.7 mW (24.8 of them analysis budgets), registers 8.9,
the clock trees 6.5 and other logic 6.6 (``scripts/power_report.py``), against
57.2, 9.5, 6.1 and 7.9 mW in run r15. The estimate scaled every clocked part by
709/667, and the macros and the registers drew less than that, by causes not traced
further. The gates save more than estimated: measured in the power check's own
session, the five ingress gates and the clock buffers and
wires behind them draw 0.79 mW as run against 2.42 mW clocked every cycle, a saving
of 1.63 mW against the estimate of 0.89 mW (``make gate-saving``; the enable
multiplexers that an ungated design would need are not counted). The static drop is
2.41% on VDD and 2.45% on VSS, higher than release 1.3's 1.82% and 1.30% because the
core_clk tree's root and the first buffers of the macro clock chains stand beside
the mux at the south edge (runs/grade1500-tree.rst, Static drop). All of these
figures rest on the macros' typical-only views and the analysis budgets, and are
estimates.

From release 2.2 the bench list appends the channel run to the workload run, and
sign-off takes its activity from both: about 75 us of returns at the port's full rate
with four lanes decoding. Run r18 measures 94.8 mW on it, of which the macros draw
66.7 mW, and 79.2 mW on the workload run alone, where the 88 mW above applies. No
budget is set for traffic at the full rate.

Functional ECO of release 1.3
-----------------------------

Release 1.3 adds the fold spacing (Interface, section Fold spacing) to release 1.2
without reopening its RTL, testbench or layout scripts. The change is kept as two
patches, one to the RTL and one to the testbench and unit tests, which the build
applies to a copy of the sources. The patched copy is synthesized with the same
script and settings as release 1.2, and the ECO stage then carries the difference
into release 1.2's routed database.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - host parser
     - ``config_spacing``, 8 flops, loaded from configuration bits 27:20 with the
       other fields, cleared by the core reset; the reply fields widen to 28 bits
   * - egress
     - ``fold_elapsed``, 12 flops, 1 in the cycle after the read of a fold unit's
       first beat, then counting up each cycle and saturating at 4,095, and 4,095
       after the core reset; ``spacing_open``, 1 flop, loaded in every cycle with
       ``S = 0 or (fold_elapsed >= 16 S - 2 and no first beat read now)``, which
       is ``next(fold_elapsed) >= 16 S - 1``, and set by the core reset; a
       fold unit is ready at a boundary only with ``spacing_open`` set; the reply
       register's bits 27:20 take the spacing
   * - top and host ingress
     - the new field wired from the parser to the egress

The unit choice sees only the register ``spacing_open``, so the new logic adds one
flop output and one AND term to the choice path. The comparison with ``16 S`` sits
ahead of that register, in a path of its own from ``fold_elapsed`` and the parser's
field, and it is made on the count itself, so that the read of a first beat, which
comes late in the cycle from the credit and the reorder buffer, only clears the
result. Because a new field is always followed by its configuration reply, which
takes the next unit boundary, a fold unit is never chosen in the cycle after a
change, and the register's one cycle of delay is never seen at the port. With
``fold_elapsed`` at ``c - r`` in cycle ``c`` after a first read in cycle ``r``, the
choice in cycle ``c`` is open exactly when ``c - r >= 16 S - 1``, so the next first
read, one cycle after the choice, comes at ``r + 16 S`` at the earliest. The 21 new
flops are scan flops on the ungated core clock, like their neighbours.

ECO method
~~~~~~~~~~

No tool computes a functional patch, so the stage builds one from two netlists: the
patched copy's synthesized netlist and release 1.2's routed netlist. The routed
netlist is the reference rather than release 1.2's synthesized one, because the
layout's timing repair rebuilt some gates under their old names, so that a gate
name no longer stands for the same function (2 of 3,956 gates in a sample of
release 1.2).

- Every register input, clock-gate enable, macro input and output port of the
  patched netlist is simulated from the same random values at the register
  outputs, macro outputs and input ports of both netlists, which carry the same
  register names, over 65,536 vectors. An input whose value differs, or whose
  register is new, is changed. The scan outputs, which the layout rewired, are not
  compared.
- The cone of each changed input is copied from the patched netlist down to its
  register outputs. A gate of the cone is not copied where the routed netlist
  already computes the same function: the same gate on the same inputs, or a gate
  found by its simulated value and then shown equal by exhaustive simulation over
  the leaves of both (at most 20).
- The plan is then applied to the routed netlist in simulation, and every input
  must give the patched netlist's value under vectors of another seed, or the stage
  stops. With one changed input left out on purpose it stops.
- The new registers take their synthesized drive and threshold voltage as scan
  flops. Each is clocked from the clock net of the nearest released register that
  shares its clock net in the patched netlist, which is a leaf of the ungated
  core_clk tree. A leaf takes at most two new sinks, and a leaf that clocks a clock
  gate or a register behind a port takes none, so the arrivals that the offset table
  and the port budgets rest on stay put. The stage traces each chosen leaf back
  through buffers and inverters to the test clock mux and stops if it meets a gate.
- Each new register joins the chain of the nearest flop on the same clock that
  heads no chain, just ahead of it, with that flop's scan enable, and a chain takes
  at most two new flops, so the 16 chains stay within one clock domain each and
  within a few flops of one another.
- The changed register inputs are moved to the new cones, and every gate that is
  left without a load is swept, back from those inputs.
- The new cells start at the middle of their placed neighbours. Fill gives way
  within 2 um of each, and detailed placement then places them with every cell of
  release 1.2 locked, so that no start cell moves.
- Repair of slew, setup and hold works on the new cells and nets only: every start
  cell and every net that the change leaves alone is marked untouchable.
- Routing is incremental: the wires of every net whose pins changed or moved are
  removed, global routing runs on those nets, and detailed routing completes them.
  Fill, the supply connections, the GDS and the hand-off views follow as in
  release 1.2's flow.

The stage reports cells added, removed, resized and moved, nets rerouted, the worst
setup and hold slack by mode and corner before and after, the place, clock leaf and
chain of each new register, and the chains' new lengths.

Random simulation can miss an input that differs only in a rare state, and a gate
reused in error would also leave release 1.2's function in place. Neither passes
unseen: the equivalence check proves the ECO's routed netlist equal to the patched
RTL, and sign-off's equiv and rtl checks compare it with the patched netlist and RTL.
The simulation uses fixed seeds, so every build gives the same plan. Its own targets stand in the ECO's sign-off configuration as goals:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - estimate
   * - cells_added
     - at most 320
     - 21 registers, about 150 copied gates, one or two constants and up to about
       100 repair buffers and resized copies for the two repair rounds (269 on the
       trial run eco1-t6)
   * - cells_moved
     - 0
     - every start cell is locked from the patch to the routing
   * - nets_rerouted
     - at most 1,200
     - about 410 nets whose pins change, and the neighbours that the detailed router
       rips up around them, about one and a half again (1,030 on eco1-t6)

Metal-only ECO of release 2.1
-----------------------------

Release 2.1 changes one rule of release 2.0, the dispatcher's lane choice (Decode
lane), and nothing else. The change is made on release 2.0's routed database (run
r16) in the metal layers alone, with the spare cells that the grade carries (Spare
cells): every cell stays where and as it is, only signal wires and vias on M2 to M7
change, and the spares that the change uses take new connections. The RTL change
stood as a patch that the build applied to a copy of the sources, as release 1.3's
did, so that rtl/, tb/ and the flow still built release 2.0. Release 2.2 has the lane
choice in rtl/ and is laid out anew, and the ECO's scripts run at release 2.1's
commit (eco/README.rst).

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - decode lane
     - output ``empty``, set while both slots are free, so that the lane neither
       loads, decodes, holds a decoded codeword nor drains one
   * - dispatcher
     - ``lane_ready_seen``, 4 flops without reset, loaded in every cycle with
       ``lane_idle & lane_empty``; ``lane_idle_seen`` is loaded with
       ``lane_idle & lane_ready_seen`` while any bit of ``lane_ready_seen`` is set
       and with ``lane_idle`` otherwise, and cleared by the core reset as before
   * - top and return ingress
     - ``lane_empty`` wired from the lanes to the dispatcher

The candidates, the settle rule for the lane loaded last and the lowest-number
choice are those of release 2.0, so the dispatcher loads the lowest idle lane that
was empty in the cycle before, and the lowest idle lane when none was. The one cycle
of age costs nothing. A lane leaves idle only when the dispatcher loads it, while
the dispatcher is not choosing, and a lane that ends a decode holds its codeword
from that cycle on, so it is never seen as empty. A lane whose load ended in error
is free and idle at once, and while it settles the other lanes stay out of
``lane_idle_seen``, so the dispatcher waits up to four cycles for it rather than
load a busy lane.

Logic on spare cells
~~~~~~~~~~~~~~~~~~~~

The change maps onto 23 spare cells from 8 groups. Each lane's nets that say a slot
is free, its idle register's inverted output and the dispatcher's inputs of
``lane_idle_seen`` (a lane's idle gated by the reset) already exist in the layout
and are found by their function.

.. list-table::
   :header-rows: 1

   * - function
     - cells
     - where
   * - ``occupied = NAND2(free 0, free 1)``, ``ready = NOR2(not idle, occupied)``
     - one NAND2x2 and one NOR2x2 for each lane
     - beside the lane's idle register
   * - ``lane_ready_seen``, D from ``ready``, QN inverted again by an INVx2
     - one SDFHx1 and one INVx2 for each lane
     - beside the lane's ``lane_idle_seen`` register
   * - ``none = NOR2(NAND2(QN 0, QN 1), NAND2(QN 2, QN 3))``
     - two NAND2x2, one NOR2x2
     - among the ``lane_idle_seen`` registers
   * - ``open = AO22(idle input, ready_seen, idle input, none)`` into
       ``lane_idle_seen``
     - one AO22x2 for each lane
     - beside the lane's ``lane_idle_seen`` register

The reset reaches ``lane_idle_seen`` late, through its buffer tree, so it passes one
AO22 alone. Each new flop takes the clock leaf of the nearest register of the
dispatcher that is on a chain, and joins that chain just ahead of it with its scan
enable. The patch plan (``scripts/spare_eco.py``) checks itself before it is
written: the new gates over all 256 values of the 8 nets that they read, each flop's
input over every state of its lane's idle and slots, and every endpoint of the start
under 65,536 random states, the ``lane_idle_seen`` inputs against the rule and every
other as before. The equivalence check then proves the routed netlist against the
patched RTL.

Method as run
~~~~~~~~~~~~~

The stage (``flow/spare_eco.tcl``) reads release 2.0's routed database and
sign-off's parasitics, and starts global routing with ``global_route
-start_incremental``. It clears dont_touch on the spares that it uses and on their
tie nets, moves their inputs from the ties to their nets and gives their outputs
their loads, then sets dont_touch on the tie nets again. The flops' clock leaves
are dont_touch clock nets, which are cleared for the connection and set again.
``odb::dbWire_destroy`` removes the wires of every net whose pins changed,
``global_route -end_incremental`` and ``detailed_route`` on M2 to M7 complete them.
No cell is added, resized or moved and no fill is touched, so no repair runs:
timing could only be mended with further spares. The detailed router finished
without DRT-1231 in under five seconds with no violation. The stage then writes the
netlist, the chains as they now run, sign-off's extraction, the clock report and the
worst paths through the new cells.

Attempts
~~~~~~~~

Five trials on the working database led to the logic above. Each was judged on
sign-off's extraction after routing, worst setup at SS.

.. list-table::
   :header-rows: 1

   * - trial
     - logic
     - worst setup
     - cause
   * - eco2-t1
     - rule applied at the dispatcher's candidates, from the lanes' slot states
       without a register
     - -328.7 ps
     - a lane's free net (677 ps at SS), 165 um to the dispatcher, four spare
       gates and the step logic's 213 ps
   * - eco2-t2
     - the same with emptiness registered beside the dispatcher
     - -152.5 ps
     - the settle logic, four spare gates and the step logic
   * - eco2-t3
     - rule applied at ``lane_idle_seen``'s inputs, which carry the reset
     - -168.8 ps
     - the reset buffer tree (767 ps) followed by four spare gates
   * - eco2-t4
     - the reset through one AO22, the lanes' idle from their registers
     - -7.8 ps
     - lane 1's idle register (SDFHx1) driving 27 fF to the dispatcher
   * - eco2-t5
     - idle and empty combined beside each lane, then registered
     - +31.7 ps (new cells +71.5 ps)
     - met; release 2.0's worst path unchanged

Record of run r17
~~~~~~~~~~~~~~~~~

Run r17 (commit d251d2d, ``make signoff RUN=r17`` in a clean checkout) rebuilt
release 2.0's routed database, whose DEF equals run r16's byte for byte, and ran the
stage on it. Its patch plan and stage report equal those of trial eco2-t5. The change
uses 23 spare cells of 8 groups:

.. csv-table:: Spare cells used by run r17
   :header: "cell", "master", "place (um)", "function"

   "``spare_17_nand``", NAND2x2_ASAP7_75t_R, "74.8, 108.8", "lane 0 occupied"
   "``spare_17_nor``", NOR2x2_ASAP7_75t_R, "75.1, 108.5", "lane 0 ready"
   "``spare_27_flop``", SDFHx1_ASAP7_75t_R, "76.3, 197.4", "lane 0 ready seen"
   "``spare_27_inverter_0``", INVx2_ASAP7_75t_R, "78.0, 198.4", "lane 0 ready seen"
   "``spare_14_nand``", NAND2x2_ASAP7_75t_R, "137.4, 88.6", "lane 1 occupied"
   "``spare_14_nor``", NOR2x2_ASAP7_75t_R, "139.4, 89.9", "lane 1 ready"
   "``spare_22_flop``", SDFHx1_ASAP7_75t_R, "65.6, 152.8", "lane 1 ready seen"
   "``spare_22_inverter_0``", INVx2_ASAP7_75t_R, "66.9, 154.2", "lane 1 ready seen"
   "``spare_32_nand``", NAND2x2_ASAP7_75t_R, "73.8, 221.7", "lane 2 occupied"
   "``spare_32_nor``", NOR2x2_ASAP7_75t_R, "74.7, 220.6", "lane 2 ready"
   "``spare_32_flop``", SDFHx1_ASAP7_75t_R, "73.9, 219.8", "lane 2 ready seen"
   "``spare_32_inverter_0``", INVx2_ASAP7_75t_R, "75.7, 220.6", "lane 2 ready seen"
   "``spare_38_nand``", NAND2x2_ASAP7_75t_R, "113.9, 253.8", "lane 3 occupied"
   "``spare_38_nor``", NOR2x2_ASAP7_75t_R, "114.2, 253.3", "lane 3 ready"
   "``spare_33_flop``", SDFHx1_ASAP7_75t_R, "106.4, 217.3", "lane 3 ready seen"
   "``spare_33_inverter_0``", INVx2_ASAP7_75t_R, "108.2, 217.6", "lane 3 ready seen"
   "``spare_27_nand``", NAND2x2_ASAP7_75t_R, "77.1, 197.9", "any ready 01"
   "``spare_26_nand``", NAND2x2_ASAP7_75t_R, "55.9, 187.4", "any ready 23"
   "``spare_27_nor``", NOR2x2_ASAP7_75t_R, "77.0, 198.2", "none ready"
   "``spare_27_mux``", AO22x2_ASAP7_75t_R, "77.7, 197.6", "lane 0 open"
   "``spare_22_mux``", AO22x2_ASAP7_75t_R, "66.7, 153.9", "lane 1 open"
   "``spare_32_mux``", AO22x2_ASAP7_75t_R, "74.0, 220.3", "lane 2 open"
   "``spare_33_mux``", AO22x2_ASAP7_75t_R, "107.5, 218.2", "lane 3 open"

It changed the pins of 62 nets, 23 of them new, with 2,181 um of wire among them;
sign-off's frozen check counts 201 nets rerouted, the 139 others being neighbours that
the detailed router moved. The longest new net is lane 1's ``ready``, 138.5 um from
the lane to its flop beside the dispatcher, and the clock leaves and scan enables that
the flops joined are the longest nets rerouted (up to 109.0 um, 67 pins).

.. csv-table:: Nets whose pins changed in run r17
   :header: "net", "pins", "length (um)", "what"

   "``spare_17_tie_0_net``", 18, 6.2, "tie, a spare input removed"
   "``_016935_``", 26, 47.9, "lane 0 slot 0 free"
   "``_016943_``", 30, 47.5, "lane 0 slot 1 free"
   "``eco2_occupied_0``", 2, 0.3, "new"
   "``_010765_``", 4, 19.8, "lane 0 idle register, inverted"
   "``eco2_ready_0``", 2, 89.9, "new"
   "``spare_27_tie_1_net``", 1, 0.0, "tie, a spare input removed"
   "``eco2_not_ready_seen_0``", 4, 3.7, "new"
   "``clknet_leaf_63__020463_``", 28, 74.8, "clock leaf, a spare flop added"
   "``net62548``", 6, 37.0, "scan chain or scan enable at a spare flop"
   "``net57814``", 18, 92.3, "scan chain or scan enable at a spare flop"
   "``spare_27_tie_0_net``", 13, 3.2, "tie, a spare input removed"
   "``eco2_ready_seen_0``", 2, 1.5, "new"
   "``spare_14_tie_0_net``", 18, 3.3, "tie, a spare input removed"
   "``_016932_``", 31, 73.8, "lane 1 slot 0 free"
   "``_016945_``", 34, 63.7, "lane 1 slot 1 free"
   "``eco2_occupied_1``", 2, 2.9, "new"
   "``_010766_``", 4, 42.5, "lane 1 idle register, inverted"
   "``eco2_ready_1``", 2, 138.5, "new"
   "``spare_22_tie_1_net``", 1, 0.0, "tie, a spare input removed"
   "``eco2_not_ready_seen_1``", 4, 65.0, "new"
   "``clknet_leaf_66__020463_``", 20, 63.5, "clock leaf, a spare flop added"
   "``_010725_``", 4, 16.0, "scan chain or scan enable at a spare flop"
   "``net57799``", 34, 49.9, "scan chain or scan enable at a spare flop"
   "``spare_22_tie_0_net``", 17, 4.5, "tie, a spare input removed"
   "``eco2_ready_seen_1``", 2, 0.4, "new"
   "``spare_32_tie_0_net``", 13, 3.3, "tie, a spare input removed"
   "``_017065_``", 31, 50.1, "lane 2 slot 0 free"
   "``_020704_``", 28, 45.8, "lane 2 slot 1 free"
   "``eco2_occupied_2``", 2, 1.5, "new"
   "``_010767_``", 4, 16.2, "lane 2 idle register, inverted"
   "``eco2_ready_2``", 2, 1.1, "new"
   "``spare_32_tie_1_net``", 1, 0.0, "tie, a spare input removed"
   "``eco2_not_ready_seen_2``", 4, 54.1, "new"
   "``clknet_leaf_64__020463_``", 21, 51.3, "clock leaf, a spare flop added"
   "``_001439_``", 3, 51.6, "scan chain or scan enable at a spare flop"
   "``net57804``", 35, 58.2, "scan chain or scan enable at a spare flop"
   "``eco2_ready_seen_2``", 2, 1.6, "new"
   "``spare_38_tie_0_net``", 18, 2.9, "tie, a spare input removed"
   "``net59988``", 28, 73.5, "lane 3 slot 0 free"
   "``_016941_``", 28, 70.2, "lane 3 slot 1 free"
   "``eco2_occupied_3``", 2, 0.5, "new"
   "``_010768_``", 4, 19.6, "lane 3 idle register, inverted"
   "``eco2_ready_3``", 2, 45.3, "new"
   "``spare_33_tie_1_net``", 1, 0.0, "tie, a spare input removed"
   "``eco2_not_ready_seen_3``", 4, 83.8, "new"
   "``_001433_``", 3, 56.2, "scan chain or scan enable at a spare flop"
   "``net57806``", 67, 109.0, "scan chain or scan enable at a spare flop"
   "``spare_33_tie_0_net``", 17, 4.3, "tie, a spare input removed"
   "``eco2_ready_seen_3``", 2, 1.2, "new"
   "``eco2_any_ready_01``", 2, 0.4, "new"
   "``spare_26_tie_0_net``", 20, 6.5, "tie, a spare input removed"
   "``eco2_any_ready_23``", 2, 31.9, "new"
   "``eco2_none_ready``", 5, 114.2, "new"
   "``net61138``", 3, 96.1, "lane 0 idle into the dispatcher"
   "``eco2_open_0``", 2, 3.8, "new"
   "``net63536``", 3, 47.7, "lane 1 idle into the dispatcher"
   "``eco2_open_1``", 2, 21.6, "new"
   "``_027399_``", 3, 14.1, "lane 2 idle into the dispatcher"
   "``eco2_open_2``", 2, 17.3, "new"
   "``_026943_``", 3, 36.8, "lane 3 idle into the dispatcher"
   "``eco2_open_3``", 2, 41.1, "new"

The worst paths through the new cells, on sign-off's extraction in the stage:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, func, SS
     - +71.5 ps
     - lane 1's slot state register, its free net (INVx4, 33 loads, 687 ps), the
       NAND2 and NOR2 of group 14 and 138.5 um to the flop of group 22
   * - hold, func, FF
     - +50.3 ps
     - lane 2's idle register through the NOR2 of group 32 into the flop beside it
   * - setup and hold, shift
     - +9,389.5 ps, +50.3 ps
     - the same paths in shift mode

Release 2.0's worst paths are unchanged: setup +32.5 ps at SS (r16 +32.4 ps) and
hold +11.9 ps at FF in both modes. Of the 585 spare cells 562 remain, 37 groups are
untouched, and every standard cell lies within 24.4 um of a group with free cells
(``make check-spares`` with the cells used listed).

Goals
~~~~~

The ECO's sign-off configuration holds cells added, removed, resized and moved at 0,
which the frozen check's base_layers also requires, and nets rerouted at most 250.
The first estimate, 200, counted about 60 nets whose pins change (the nets of the
new cells, the free and idle nets that gain a load, three clock leaves, four scan
nets and scan enables, and eight tie nets) and about twice as many neighbours that
the detailed router rips up around them. The first whole sign-off of the change
(eco2-t5) counted 201, 62 nets whose pins changed and 139 neighbours, so the goal
was raised to 250, four rerouted nets for each net whose pins change.

The frozen table keeps ports, base layers, pins, pin order and outline, with no
exception. It leaves out the clock trees, whose check counts a new sink as a change:
the four spare flops join core_clk's leaves, while every buffer of the trees is a
cell that base_layers holds in place, and the clock check judges the trees' arrivals.

RTL freeze and outline
----------------------

The RTL of release 1.2 is frozen from commit 01b38d5, which the README declares.
Release 1.2 reopened the freeze of 8f7d68e (release 1.1) for power: every macro
clock pin is gated by its accesses (Macro clock gating), and nine clock gates cover
the holding registers of the scoreboard's state arrays, entries, held job and
request, the reorder buffer's write data and the egress's output and reply
registers. Each gate's enable is exactly the load condition of its group, so every
register holds the same value in every cycle as before. The RTL was first frozen at
df2685e and reopened for three changes that the design review and the closure work
list: the shift law with a step every 64 column blocks (P1, reviewed as L1 to L3),
the removal of 268 register bits that nothing read, and of 32 scoreboard flops that
always held 0. From the freeze on, a change in rtl/ needs a new entry in the design
review and a new run of the whole flow and sign-off.

The base revision of the 1.5 GHz grade reopens the freeze. It merges release 1.3's
fold spacing into rtl/, and gives the return dispatcher, the host parser and both
buffer write sides the test enable, so that five more gates cover their holding
registers (the dispatcher's load data, the parser's data, the host write side's beat
and write data, and the return write side's write data with its address, 911 flops
in all). As with the nine, each enable is exactly the group's load condition.
The RTL of release 2.0 is frozen from commit 1c25805, the base revision with the
zero check in two cycles (design review G2-1), after its first full pass at 667 ps
(run t2).

The die outline is a fixed figure of this plan, locked as a goal, and the floorplan
takes it as given rather than sizing it from the netlist:

- core 151.20 x 302.40 um (45,723 um2), 1:2 with the long edges east and west,
  sized for 62% at the first freeze and rounded to whole rows and pitches;
- die 155.52 x 306.72 um, that is **47,701 um2**, with 2.16 um between core and die
  on every side.

The frozen RTL fills the core to 62.3% at the start of placement (run r11), which the
floorplan check holds within 1.5 points of the specification's 62%.
