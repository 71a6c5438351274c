Interface
=========

The fold engine has four streams on its west and east edges, one clock and one reset
for each of its three functional domains, and scan access on its south edge. Every
stream uses a valid/ready or valid/credit handshake, and a beat is transferred on a
rising edge of the stream's clock where valid and ready (or valid and a credit) are
both high. A source may withdraw or change a beat that has not been transferred. The
engine holds a request on its port until it is taken or ``core_rst_n`` falls. Bit 0 is
the least significant bit of every field.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
   * - ``return_valid``, ``return_data``, ``return_tag``, ``return_last``
     - in
     - 1, 256, 16, 1
     - chan_clk
     - west
   * - ``return_ready``
     - out
     - 1
     - chan_clk
     - west
   * - ``host_valid``, ``host_data``, ``host_last``
     - in
     - 1, 128, 1
     - host_clk
     - west
   * - ``host_ready``
     - out
     - 1
     - host_clk
     - west
   * - ``request_valid``, ``request_data``
     - out
     - 1, 64
     - core_clk
     - west
   * - ``request_ready``
     - in
     - 1
     - core_clk
     - west
   * - ``program_valid``, ``program_data``, ``program_kind``, ``program_last``
     - out
     - 1, 256, 2, 1
     - core_clk
     - east
   * - ``program_credit``
     - in
     - 1
     - core_clk
     - east
   * - ``core_clk``, ``chan_clk``, ``host_clk``, ``scan_clk``
     - in
     - 1 each
     -
     - south
   * - ``core_rst_n``, ``chan_rst_n``, ``host_rst_n``
     - in
     - 1 each
     - asynchronous
     - south
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 16
     - scan_clk
     - south
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - south

``test_mode`` and ``scan_en`` are low in functional operation, and ``scan_out`` is low
while ``scan_en`` is low. With ``test_mode``
high, every register is clocked by ``scan_clk`` and ``scan_en`` selects shift. The
port timing budgets are in the plan, under the timing budget.

Codewords and tags
------------------

A codeword is 32,768 bits in 256 column blocks of 128 bits. Bit ``i`` of column block
``j`` is codeword bit ``128 j + i``. A fold job names one destination wordline and its
source pages, and every source page holds four codewords (codeword index 0 to 3).

Every codeword that the engine requests carries a 16-bit tag.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:9
     - generation
   * - 8:4
     - wordline entry (0 to 31)
   * - 3:2
     - page (0 to 3)
   * - 1:0
     - codeword (0 to 3)

The generation is 7 bits. It advances by one at every assertion of ``core_rst_n`` and
at every assertion of ``chan_rst_n``, and it returns to 0 only when all three resets are
asserted together. Each of the two assertions passes a two-stage synchronizer into
core_clk and reaches the generation at the third or fourth core_clk edge after it. Two
assertions that reach it at the same edge advance it by one together. Where
``core_rst_n`` and ``chan_rst_n`` fall less than two core_clk periods apart, in either
order or together, the pair therefore advances the generation by one or by two, and the
read path must take either (the tag of the next request tells which). Where they fall
two or more core_clk periods apart, each advances it by one.
A reset asserted again less than 20 ns after its release may not advance the generation,
because the block sees a new assertion only once the release has reached the first stage
of that synchronizer (four core_clk edges after a ``core_rst_n`` release, three chan_clk
edges and two core_clk edges after a ``chan_rst_n`` release). The
read path must deliver or drop every return within 126 generation advances of its
request, and must not deliver a return that was requested before all three resets
were last asserted together. The count wraps at 128, so a return after 127 advances
carries the generation that follows the current one, and an advance while it waits
in the read-return buffer would make it current.

Read requests
-------------

Each accepted beat of ``request_data`` is one request.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - kind: 1 page sense, 2 codeword transfer (0 and 3 are never sent)
   * - 61:46
     - tag (the codeword field is 0 in a page-sense request)
   * - 45:32
     - 0
   * - 31:0
     - source page address, from the fold job

A page-sense request is sent for every source page of a wordline once the fold job is
accepted, in acceptance order and, within a job, in page order, bounded only by the
32 wordline entries. A transfer request asks for one codeword of a page whose sense
request has been sent. Page-sense requests go ahead of transfer requests when both are
waiting.

Codewords are numbered in egress order: wordline in acceptance order, then page, then
codeword. Let ``e`` be the number of the oldest codeword not yet streamed east. A
transfer request for codeword ``k`` is sent only while ``k < e + 72``, in increasing
``k``. A codeword that was returned to idle (after an errored return or a chan_clk
reset) is requested again by the same rule, so it goes ahead of any higher ``k``.

The read path may return transfers in any order but one: codeword ``k`` is returned
only after every codeword numbered ``k - W`` or lower has been returned with exactly
128 beats, where ``W = 2 NUM_LANES + 3`` (11 at four lanes). A short or long return
does not count, because the engine requests that codeword again. The engine holds a return of ``k >= e + W``
at the head of the read-return stream until ``e`` advances, so a read path that breaks
the rule can stop the engine, but never corrupts data.

The transfer window of 72 is sized for 16 channels. A transfer of 4 KB at 1.6 GB/s
occupies its channel for 2.56 us (2,048 chan_clk cycles at 1250 ps), and the four
codewords of a page share one channel, so a channel holds a page for 8,192 cycles. The
return port carries 25.6 GB/s, which is one codeword per 128 chan_clk cycles, or one
page per 512, so the port stays full only while all 16 channels are busy. Page
``p + 16`` shares page ``p``'s channel, and its first transfer request, for codeword
``4 p + 64``, must be sent by the time that channel has finished page ``p``. With a
window of ``64 + 4 m`` that request waits until codeword ``4 (p - m)`` has left east,
and so until page ``p - m - 1``, whose last transfer ended ``512 (m + 1)`` cycles before
page ``p``'s, has been returned, decoded and streamed and the next page's first codeword
has followed it. With a window of 64 the testbench's channel run (two-iteration
codewords) gives 137.3 chan_clk cycles a codeword at core_clk 709 ps and 136.5 at
667 ps, and each channel then waits that time less one page interval for its next
page. That time, from the end of a page's last transfer to the next page's first
codeword leaving east, is therefore ``68 x 137.3 - 8192 = 1144`` chan_clk cycles
(1.43 us) at 709 ps and 1,090 at 667 ps. It exceeds the 512 cycles that a window of 64
allows and the 1,024 of a window of 68, so the window is 72, which allows 1,536 cycles
and gives the channel run 128.0 and 128.1 chan_clk cycles a codeword.

With codewords that converge in two iterations and returns offered back to back, four
or more lanes accept in steady state at least one codeword per 129 chan_clk cycles at
core_clk 667 and 709 ps, and at least one per 130 at any other period from 620 to
760 ps, so the return port and not the lanes bounds the sustained rate. With two or
three lanes the lanes bound the rate, at about ``773 / NUM_LANES`` core cycles a
codeword. In core cycles a rate of ``n`` chan_clk cycles is ``n`` times the chan_clk
period over the core_clk period.

.. list-table::
   :header-rows: 1

   * - chan_clk 1250 ps
     - core_clk 709 ps
     - core_clk 667 ps
   * - 128 chan_clk cycles (port rate)
     - 225.7 core cycles
     - 239.9 core cycles
   * - 129 chan_clk cycles (accepted rate)
     - 227.4 core cycles
     - 241.8 core cycles

Read returns
------------

A return is exactly 128 beats. Beat ``b`` carries column block ``2 b`` in bits 127:0
and column block ``2 b + 1`` in bits 255:128. ``return_tag`` is taken from the first
beat, and ``return_last`` must be high on beat 127 and only there.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tag's generation is current and its codeword is requested
     - decoded and streamed east in its place
   * - any other tag (stale generation, codeword not requested)
     - all 128 beats are taken and dropped, and the dropped count advances
   * - ``return_last`` before beat 127 (short)
     - the engine pads the return to 128 beats with ``return_ready`` low, drops it,
       advances the errored count and requests the codeword again
   * - no ``return_last`` on beat 127 (long)
     - beats up to and including the next ``return_last`` are taken and discarded,
       the errored count advances and the codeword is requested again

A short or long return with a stale tag, or for a codeword not requested, advances the
dropped count only. The read-return write side pads or cuts every return by its
``return_last`` before its tag is judged.

Host packets
------------

The host stream carries packets of one header beat and ``length`` payload beats, with
``host_last`` high on the last beat of each packet.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 127:124
     - type: 1 host write, 2 fold job, 3 configuration
   * - 123:116
     - length: payload beats (write 1 to 64, fold job 1, configuration 0)
   * - 115:100
     - identifier, echoed in the east stream
   * - 99:0
     - write: the host's own fields, passed east unchanged; configuration: the fields
       below; fold job: 0

A packet with another type, a length out of range, a configuration field out of range,
or ``host_last`` on any beat but its last is discarded whole. Beats are then taken and
discarded up to the next ``host_last``, and the bad-packet count advances. A packet is
visible to the core only once its last beat has been written, so no part of a
discarded packet is parsed.

The payload beat of a fold job holds the four source page addresses: page 0 in bits
31:0, page 1 in 63:32, page 2 in 95:64 and page 3 in 127:96. Page 3 is ignored while
pages per wordline is 3.

.. list-table::
   :header-rows: 1

   * - configuration bits
     - field
     - range
     - after core reset
   * - 3:0
     - iteration limit
     - 1 to 15
     - 8
   * - 6:4
     - flip threshold of the first iteration
     - 1 to 4
     - 4
   * - 10:8
     - flip threshold of later iterations
     - 1 to 4
     - 3
   * - 12
     - pages per wordline: 0 for 3 (TLC), 1 for 4 (QLC)
     - 0 or 1
     - 0
   * - 19:16
     - interleave ratio: fold units per host unit
     - 1 to 15
     - 4
   * - 27:20
     - fold spacing, in units of 16 core cycles (release 1.3 on)
     - 0 to 255
     - 0

Other configuration bits are ignored. Packets take effect in their order on the
stream. Pages per wordline binds every fold job that follows the configuration packet.
The iteration limit and thresholds bind a codeword whose decode starts after the
packet is parsed, and whether a codeword already loaded starts before or after it is
free. The interleave ratio and the fold spacing bind from the next unit boundary on
the east stream.

Packets are parsed one at a time in stream order. A fold job that finds all 32 wordline
entries in use is parsed and waits in the parser, and a host write is parsed at the head
of the host buffer and waits there until it has left east. The packets behind either
wait in the host buffer.

Program stream
--------------

The east stream carries units, each a run of beats with ``program_last`` on the last.
Units never interleave, but the beats of a unit need not be consecutive.

.. list-table::
   :header-rows: 1

   * - ``program_kind``
     - unit
     - beats
   * - 0
     - fold data: one codeword, beat ``b`` carrying column blocks ``2 b`` and ``2 b + 1``
     - 128
   * - 1
     - host write: the header in bits 127:0 of the first beat, then each payload beat in
       bits 127:0, with bits 255:128 zero
     - 1 + length
   * - 2
     - status reply
     - 1

Fold units leave in egress order. A codeword that converged leaves corrected. A
codeword that failed at the iteration limit leaves as the decoder left it, and its
wordline's status reply reports it.

.. list-table::
   :header-rows: 1

   * - status bits
     - wordline complete (type 1)
     - configuration applied (type 2)
   * - 255:252
     - 1
     - 2
   * - 251:236
     - job identifier
     - packet identifier
   * - 63:0
     - failed mask in 15:0 (bit ``4 page + codeword``), dropped returns in 31:16,
       errored returns in 47:32, bad host packets in 63:48
     - each configuration field as applied, in its own bits of 27:0, with 0 in bits 7,
       11 and 15:13
   * - others
     - 0
     - 0

The three counts are the events since the previous wordline-complete reply, each
saturating at 65,535. A return is dropped, and counted, when its tag is judged, which is
once its first row has crossed into core_clk and the returns ahead of it have gone. A
bad packet is counted once the host write side has found it bad. An event within a few
core cycles of a reply's transfer may be carried by that reply or by the next. A wordline-complete reply leaves right after the wordline's last
codeword, and a configuration reply at the next unit boundary after the packet is
parsed. A short or long return advances the errored count only when its load
into a decode lane ends, which follows any wait at the head of the read-return buffer
for ``e`` to advance. The load ends no sooner than the sixth core_clk edge after the
chan_clk edge that writes the return's last row into the buffer: the first chan_clk
edge after beat 127 of a long return, and the ``128 - b``\ th after the last beat ``b``
of a short one. The count is carried by the first wordline-complete reply that is
transferred six or more core_clk edges after the edge at which the load ends, and by no
other reply.

At a unit boundary the egress chooses in this order: a waiting wordline-complete
reply; a waiting configuration reply; a fold unit, if fewer than ratio fold units have
left since the last host unit; a host unit; a fold unit. Status replies do not count
toward the ratio. The egress chooses at the boundary whether or not a credit is in hand,
and keeps its choice until a credit lets it read. A fold unit is ready when its codeword
has been decoded and wholly moved into the reorder buffer and the fold spacing allows it
to start, and a host unit when its whole packet is in the host buffer. So either side
goes alone while the other is empty.

Fold spacing
------------

The fold spacing ``S`` lets the controller throttle fold traffic (NAND program
bandwidth, power and heat) without holding host units at the east port's unit
boundaries. The egress starts a fold unit no sooner than ``16 S`` core cycles after it
started the previous fold unit, counted from the previous unit's first beat to the next
unit's first beat on the east port. The egress reads a buffer only with a credit in
hand, and every beat leaves exactly three cycles after its read, so the interval is the
same between the two reads. With ``S`` = 0 fold units are not spaced, and the east
stream is exactly that of release 1.2.

When a fold unit is ready, is held by the spacing alone, a credit is in hand, nothing
else waits and no drain writes the head's reorder pair, its first beat leaves exactly
``16 S`` cycles after the previous fold unit's first beat (``S`` of 9 or more). If a host unit or a reply takes the boundary meanwhile, the fold
unit goes at the first boundary after that unit at which the interval has passed.

At a unit boundary a fold unit counts as ready only if its first beat, read in the
next cycle, would come at least ``16 S`` cycles after the previous fold unit's first
beat, with ``S`` the field in force at that boundary. A fold unit that the spacing holds
counts as not ready, so a waiting host unit goes in its place, and that host unit
resets the count of fold units since the last host unit as any host unit does. With no
host unit waiting the egress waits at the boundary and chooses again each cycle. Status
replies are never held by the spacing, and the spacing never moves a fold unit's
beats once its first beat is read.

A configuration packet that changes ``S`` is applied when it is parsed, and its reply
leaves at the next unit boundary, ahead of any fold unit. The field in force for a fold
unit is the one given by the last configuration reply that left east before it (0 if
none has left since ``core_rst_n``). Every fold unit after the reply is judged against
the new ``S``, measured from the start of the previous fold unit, whichever value was in
force then. A change therefore shortens or lengthens
the interval already running: a change from 255 to 0 releases a held fold unit at the
next boundary, and a change from 0 to 255 holds the next fold unit until 4,080 cycles
after the last one started. ``core_rst_n`` sets ``S`` to 0 and ends the interval, so
after the reset the first fold unit is never held, whatever ``S`` is then configured.

The spacing bounds fold traffic to at most one unit per ``16 S`` core cycles, and never
sends fold units more often than release 1.2 does with the same traffic. A fold unit
takes 128 beats, two cycles of gap and a cycle of choice, so ``S`` of 8 or less never
holds one. With host units always waiting, a spacing that holds fold units at all lets
a host unit go at every boundary where a fold unit is held, so the east stream then
carries about one fold unit per host unit whatever the ratio, and fold traffic can fall
below one unit per ``16 S`` cycles.
While the spacing holds fold units, decoded codewords wait in the reorder buffer, the
lanes wait for reorder slots, and the read-return buffer stays full, so ``return_ready``
stays low just as when credits are withheld. No fold job, codeword, host write or reply
is lost or reordered, and the egress order is unchanged.

Packets are still parsed in stream order, so a fold job that waits for a wordline entry
holds the host writes and configuration packets behind it. With ``S`` = 255 an entry
frees only after its wordline's 12 or 16 fold units, up to 16 x 4,080 = 65,280 core
cycles, which is 46.3 us at 709 ps and 43.5 us at 667 ps. A
controller that sets a spacing keeps at most 32 wordlines outstanding whenever host
writes or a later configuration must not wait behind fold jobs (an integration rule).
Bits 27:20 were ignored before release 1.3, so a controller that fills them with
anything but the wanted spacing gets that spacing.

Credits
-------

The east receiver grants 16 beats of credit. The engine holds a credit counter, sends
a beat only while the counter is above zero, and decrements it for every beat. Each
cycle with ``program_credit`` high returns one credit. After ``core_rst_n`` the counter
is 16, so the east receiver must reset with ``core_rst_n`` and discard a unit that has
no ``program_last``. Every beat leaves at most five core cycles after the buffer read
that supplied it, provided a credit is in hand.

Resets
------

Each reset is asserted asynchronously and released synchronously to its clock inside
the block. Each must be held low for at least 20 ns (16 cycles of chan_clk at 800 MHz)
with all three functional clocks running, and may be asserted at any time. With
``test_mode`` high every domain runs on ``scan_clk``, and each reset must then be held
low for at least 16 cycles of ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Clears every core_clk register: wordline entries, lanes, reorder buffer, egress,
       configuration (to the values above) and counts. Empties both buffers on both
       sides. Advances the generation. Sets the credit counter to 16. Drops the unit in
       flight east without ``program_last``.
   * - ``chan_rst_n``
     - Empties the read-return buffer on both sides and drops a partly loaded
       codeword. A short or long return so emptied or dropped never advances the errored
       count (see errored returns below), and a return whose tag is judged after the
       generation has advanced is stale and advances the dropped count only. Every codeword that is requested or
       partly loaded returns to idle, and the sense flag clears on every page that still
       has a codeword not yet loaded (idle ones included), since the channel may have
       lost any sensed page; such pages are sensed and their codewords requested again.
       Advances the generation. Decoded codewords and everything else in core_clk stay.
   * - ``host_rst_n``
     - Drops a partly received packet and every whole packet not yet parsed. A host
       write already parsed finishes east from its latched length, started or not. The
       host buffer is then emptied on both sides, and ``host_ready`` stays low until it
       is. Configuration, fold jobs and status already parsed stay, a fold job that
       waits for an entry included. A controller learns which packets stayed only from
       their effects: a configuration reply, a host unit east, a wordline-complete
       reply.

A chan_clk reset stops the loads through a chan_clk register, set at the first chan_clk
edge after chan_rst_n falls, and a two-stage synchronizer into core_clk. The return
dispatcher finishes no load after the core_clk edge at which the synchronizer's output
rises. A short or long return whose load ends at or before the second core_clk edge
after the assertion therefore advances the errored count. No load ends after the third
core_clk edge that follows the second chan_clk edge after the assertion, so a return
whose load would end later never advances it. Between the two, the outcome depends on
where the assertion falls between the clocks' edges (an edge too close to a change
may see it one edge late), and it cannot be predicted from the ports. A transfer
request for the codeword that carries the return's own generation shows that the load
ended and was counted. A request in a later generation shows nothing, because every
codeword still requested or loading at the reset is requested again.

``request_valid`` and ``program_valid`` fall at the first core_clk edge after
``core_rst_n`` falls, so a request or a beat may still be transferred at that edge. The
request's return is then stale, and the east receiver, itself in reset, discards the
beat.

No port accepts a transfer while the logic behind it is in reset. ``return_ready`` and
``host_ready`` are low while the port's own reset (``chan_rst_n``, ``host_rst_n``) is
asserted, and while the buffer's write side is held in reset for any reason. A domain
that keeps running sees another domain's reset only through synchronizers, at both
assertion and release, so after ``core_rst_n`` falls the write side of each buffer may
take up to five more beats before its ready drops. It then resets its logic, and those
beats are discarded with the buffer, like every transfer in flight at a core reset.
The ready stays low until both sides of the buffer are out of reset and empty. It is
high again no later than the fourth edge of the port's clock after the fourth core_clk
edge after the fifth edge of the port's clock after the later release (of the port's
own reset and ``core_rst_n``, of those that were asserted), so a beat that waits is
taken by the fifth. The count allows for the release synchronizer and for the crossings
of the buffer's handshake, each of which may take one edge more than its two stages.

.. list-table::
   :header-rows: 1

   * - ready
     - bound after the later release
     - at 709 ps
     - at 667 ps
   * - ``return_ready``
     - 9 chan_clk and 4 core_clk periods
     - 14.1 ns
     - 13.9 ns
   * - ``host_ready``
     - 9 host_clk and 4 core_clk periods
     - 11.8 ns
     - 11.7 ns

``host_ready`` also waits for every host unit that leaves east after the assertion, and
is then high no later than the fourth host_clk edge after the first core_clk edge after
the last beat of the last such unit. After a reset of
core_clk alone, the host write side discards the rest of a packet that was being
received, up to its ``host_last``, before it takes a header again. The read-return write
side likewise discards the rest of a return up to its ``return_last``, so the read path
finishes a return that it has started. Neither discard advances a count.

Integration rules
-----------------

- The east receiver resets with ``core_rst_n`` and grants 16 beats of credit.
- The read path keeps the return-order rule above and the generation rules under
  codewords and tags.
- The host write buffer that drives the host stream resets with ``host_rst_n``, and the
  read path with ``chan_rst_n``. Each starts again after its reset with a packet's
  header or a return's first beat.
- ``scan_en`` and ``test_mode`` are held low in functional operation.
- With a fold spacing set, at most 32 wordlines are outstanding whenever host writes
  or configuration packets must not wait behind fold jobs, and configuration bits 27:20
  carry the wanted spacing (0 for none).
