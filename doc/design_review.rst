Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were
given only the statement of work and the plan. Each finding below is a failing case
worked through the plan, with the fix now in the specification and the test or run
that covers it. Bench runs are named by their plusargs (``test=...``). A second review
of the plan added cases S1 to S6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Shifts ``(a_r j + b_r) mod 128`` make blocks ``j`` and ``j + 128`` equal, so a
       single error in block 200 is "corrected" in block 8 and two wrong bits leave
       unflagged. Equal row sums also bound the rank at 509.
     - serious
     - Shift law with ``c_r floor(j / 128)`` and ``a_r`` of mixed parity. The plan shows
       the columns distinct and gives rank 508, the message length and the encoding.
     - model tests (distinct columns, rank, encoding); ``test=errors`` injects a single
       error in every column block and compares with the encoded data
   * - R2
     - A window read as "at most W beyond e" admits ``k = e + W``. At two lanes,
       codewords ``e + 4`` to ``e + 7`` fill every lane slot and ``e`` never gets one.
     - serious
     - Loading only for ``k < e + W``, ``W = 2 NUM_LANES + 3``, so at most
       ``2 NUM_LANES - 1`` codewords wait in lanes.
     - Murphi message model (fails at ``k <= e + W``, passes at ``k < e + W``);
       ``test=window``
   * - R3
     - With every read inside an 11-codeword window, an SLC read of 20 us gives one
       codeword per 2,660 cycles.
     - serious
     - Page-sense requests for every page of an accepted wordline; transfer requests
       windowed.
     - ``test=throughput`` with a page-sense latency of several microseconds
   * - R4
     - The macros carry only data, so tags and ``last`` flags have no way into core_clk.
     - serious
     - Two-entry tag buffer as a qualified crossing; returns of exactly 128 beats; host
       packets with a header, ``host_last`` checked on the write side.
     - crossing report; ``test=returns`` and ``test=host``
   * - R5
     - Dispatch to any lane with a free slot queues codewords behind a decode while
       other lanes idle, about 393 cycles per codeword.
     - serious
     - Dispatch only to an idle lane.
     - ``test=throughput``, ``test=throughput_mixed``
   * - R6
     - A core reset alone clears the read pointers but not the write pointers, and old
       packets are parsed again.
     - serious
     - A reset of either side empties the buffer on both sides.
     - ``test=reset_core`` (no packet parsed twice)
   * - R7
     - ``return_ready`` learns of a core reset through synchronizers, so beats are taken
       into logic in reset.
     - serious
     - Ready drops from its register before the logic behind it resets, and is gated by
       the raw reset of its own domain.
     - bench assertion in every run; reset runs sweep the assertion phase
   * - R8
     - After a core reset, returns of earlier requests arrive under reissued tags and
       are programmed as another job's data.
     - serious
     - Tags carry a generation (7 bits, see S1).
     - ``test=reset_core`` with requests outstanding, data compared end to end
   * - R9
     - After a core reset alone the credit count is wrong.
     - serious
     - The counter resets to 16, and the east receiver resets with ``core_rst_n``.
     - east model in every run checks counter, beats in flight and free receiver slots
   * - R10
     - Turned R90, the banks have vertical M4 stripes that M5 straps never cross.
     - serious
     - Macros in R0 or MY only, three rows of facing bank pairs.
     - floorplan check in CI; sign-off grid and drop checks
   * - R11
     - A 2 KB host unit never fits in the 128-row host buffer.
     - serious
     - Host write units at most 1 KB (64 rows).
     - ``test=host``, maximum units back to back
   * - R12
     - The glob ``host_*`` also binds host_clk and host_rst_n to the 450 ps budget.
     - serious
     - Host ports named one by one in the limits.
     - sign-off's sdc check
   * - R13
     - Lane time is about 788 cycles, and a stage has about 520 ps of logic, not 600.
     - minor
     - Figures corrected.
     - ``test=throughput``; syndrome-loop slack at placement
   * - R14
     - Macro hold is 55 ps after the derate.
     - minor
     - Corrected; early offset of 55 to 150 ps for macro clock pins.
     - hold at FF after the tree; hold-buffer share
   * - R15
     - A drain started when the syndrome clears can read block 0 before its write-back.
     - serious
     - Convergence also needs every write-back done; write-back has bank priority.
     - ``test=errors`` with single errors in blocks 0, 1, 254 and 255
   * - S1
     - A one-bit generation repeats after two core resets, and a chan_clk reset alone
       keeps it, so a stale return is accepted as a new page.
     - serious
     - Tag widened to 16 bits with a 7-bit generation that advances at every core_clk
       and chan_clk reset; the interface bounds a return's life to 127 advances.
     - ``test=reset_core`` (two core resets), ``test=reset_chan``
   * - S2
     - One domain's reset is asserted asynchronously into synchronous-reset flops of
       domains that keep running.
     - serious
     - A running domain sees another domain's reset only through synchronizers, and
       ready drops from its register before the logic behind the port resets.
     - crossing check; reset runs sweep the assertion phase
   * - S3
     - An 11-codeword transfer window spans at most four channels, about 900 cycles
       per codeword against 225.
     - serious
     - Transfer requests run to ``k < e + 72``, which covers the 64 transfers that 16
       channels hold and the two pages on their way east, so every channel stays busy.
       The read path returns codeword ``k`` only after every codeword up to ``k - W``,
       which keeps loads inside ``e + W``.
     - ``+channels`` in the workload run: 16 channels at 2,048 chan_clk cycles a
       transfer, at most 129 chan_clk cycles a codeword at core_clk 667 and 709 ps
       and 130 at other periods (``make ratio``)
   * - S4
     - A return of the wrong length leaves its codeword requested forever and shifts
       the next codeword's beats.
     - serious
     - Short returns are padded, long ones cut at 128 beats, an error flag crosses with
       the codeword's end, and the codeword is requested again.
     - ``test=returns``
   * - S5
     - A host_clk reset both empties the buffer and lets the started unit finish.
     - serious
     - The started unit finishes from its latched length, then both pointers reset with
       ``host_ready`` low; whole packets not yet parsed are dropped.
     - ``test=reset_host``
   * - S6
     - After a core reset in mid-packet, payload is parsed as a header.
     - serious
     - A framing flag in host_clk, cleared only by ``host_rst_n``, discards the rest of
       the packet.
     - ``test=host``

Found later, by the reference model:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - P1
     - Because ``64 a_r mod 128`` is 0 or 64, the bits ``(j, i)``, ``(j, i + 64)``,
       ``(j + 64, i)`` and ``(j + 64, i + 64)`` form a codeword, so the minimum distance
       is 4. A later exhaustive search found 40,960 codewords of weight 4 in all, these
       8,192 among them. Three errors on such a set converge to the wrong codeword with
       no failed flag (64 of 20,000 random patterns of 8 errors).
     - serious
     - Fixed. The ``c_r`` step comes every 64 column blocks, with ``c_r`` of 40, 17, 17
       and 40, and the parity moves to blocks 190, 191, 254 and 255. An exhaustive
       search finds no codeword of weight 4 and 42,496 of weight 6. The lane keeps its
       fixed turns, with new amounts and three more span edges. Reviewed as an
       architecture change (L1 to L3 below).
     - model tests (no codeword of weight 4, and the search fails on the earlier law);
       ``test=errors`` with the regenerated patterns; single errors in every column
       block in the bench

Found later, by reading the RTL against the plan:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R16
     - After ``chan_rst_n`` falls, the generation advances on the synchronized reset
       a few core cycles before the read-return buffer's handshake reports the reset
       to the scoreboard. A transfer request issued in that gap carries the new
       generation for a page whose sense flag has not yet cleared, and the same tag is
       requested again after the page is sensed anew.
     - serious
     - The request engine also stops on the synchronized reset that advances the
       generation. No request in the gap was seen in the bench before the fix (the gap
       was open for 3 cycles in 16 chan_clk resets).
     - ``test=reset_chan`` (a transfer request without a new page sense after a
       chan_clk reset fails it)

Review of the shift-law change, by a reviewer who had no part in it and had only the
statement of work and the changed plan. The reviewer recomputed distinct columns, the
rank of 508, the parity blocks' rank and the bits without a pivot, and encoded random
messages; searched for weight-4 codewords by another method than the plan's (none,
and 40,960 under the earlier law); counted weight-6 codewords by an own exhaustive
search (42,496 in 332 classes); and ran the load and decode alignment cycle by cycle
against the decoder schedule, wraps included. The syndrome loop's timing was judged by
reasoning only.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - L1
     - The plan gave only the register's turns. A lane that enters every block's flips
       with one turn of ``2 a_r`` puts block 62's flips ``c_r`` rows off, and departs
       from the schedule at block 88 of the first iteration (errors in blocks 62, 63,
       127, 191, 254 and 255).
     - serious
     - The plan now lists the flips' turns (``2 a_r + c_r`` for blocks 62, 63, 126,
       127, 190 and 191, ``2 a_r - 3 c_r`` for 254, ``a_r - 3 c_r`` for 255) and the
       cycle of the wrap turn. The RTL selects these four turns.
     - lane unit test and ``test=errors``: single errors in every column block
   * - L2
     - The plan counted 792 block pairs whose columns share two checks. Each pair
       ``j``, ``j + 128`` shares two checks at two offsets and was counted twice, so
       there are 664.
     - minor
     - Worded as 664 pairs, or 792 by pair and offset.
     - none (text)
   * - L3
     - The drain does not fully overlap the next load, because the load writes both
       banks on every beat. The plan's 190 cycles per codeword become about 193, and
       about 217 if the reorder slot comes only after the load.
     - minor
     - The throughput section gives both figures. Both meet 225.
     - ``test=throughput``

Review of the macro clock gating (Clocks and resets, Macro clock gating), by a
reviewer who had no part in it and had only the statement of work and the changed
plan. The reviewer worked the enable timing against the early macro clocks, the
two-clock buffers' gates through each reset alone and together and through
``test_mode``, the read data after a gated cycle, scan shift, the first access after
a reset, glitches and the power claim, with estimated gate delays, since the plan
gave no cell. Nothing was found in the enable setup (about 14 ps less than at the
macro's own enable pin), the gating check's hold at FF, glitches, scan shift or
capture. The reviewer read no RTL, SDC or flow script, so G1 and G3 were then
checked against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - G1
     - A host_clk reset alone clears the write position while a write enable
       decided before it is still set, so the gated write lands in row 0, which a
       host unit still leaving east holds.
     - serious as raised, not a fault of the RTL
     - None needed. The write side decides a store only while its reset is low,
       and the macro's address register loads with the enable at the same edge,
       so a write decided before a reset's first edge lands on the next free row,
       and none is decided in reset. The gate shares the macro's enable register,
       so the macro sees the same accesses as without it.
     - ``test=reset_host`` (host_clk reset in each cycle of a transfer, payload
       compared east)
   * - G2
     - The gate adds its delay to every macro clock path. The lane 3 banks (65 ps)
       and the host buffer's rclk (60 ps) were already on the fastest chain, so
       with a gate of 30 ps they land 30 ps off schedule, and delaying the
       registers instead breaks the 380 ps insertion.
     - serious
     - The macro gates take ICGx8DC in SLVT (about 25 ps at SS into the 25 fF
       macro pin, against 41 ps for ICGx4), and a chain that stays late in LVT is
       built in SLVT. On the first gated placement the chains then landed within
       11 ps of schedule at SS, against up to 56 ps late with ICGx4 in LVT chains.
       Once the flow extracted as sign-off does, the far chains reached less, so
       the macros farthest from the root take smaller offsets (10 ps for lanes 2
       and 3, 25 ps for the host buffer's rclk), the registers' mean is 312 ps,
       and the hold repair covers those macros' inputs.
     - ``make check-clocks`` on the release run, on the flow's and sign-off's
       parasitics
   * - G3
     - If the host buffer's read gate followed the parser's reads alone, the
       egress's reads of a host unit would get no edge and send the header again.
     - minor
     - Not a fault: the parser's ``read_enable`` carries the egress's reads too
       (its ``issue`` includes them). The plan now says so and gives the sampling
       cycle for all five kinds of macro.
     - ``test=host`` and ``test=workload`` (host units compared beat by beat)
   * - G4
     - A macro that is not clocked holds its output, so a capture made a cycle
       late reads correct-looking data, and the simulation model's unknown output
       after a cycle without a read no longer shows it.
     - minor
     - Not fixed. The capture logic is unchanged, and release 1.1's bench passed
       with the ungated macros, whose model drives unknown data after any edge
       without a read, so the captures are on the cycle after a read wherever that
       bench reaches. A later change to capture logic loses the check, which stays
       open in the README.
     - release 1.1 bench (run r13), on the ungated RTL
   * - G5
     - A gate saves only the edges of idle cycles, and at the plan's full rate a
       lane bank is busy in 84% of cycles and the read-return write clock in 128
       of 129.
     - minor
     - The saving is taken from the workload's activity, as sign-off's power check
       does, and each macro's access share is in the run record. The chains ahead
       of the gates still toggle every cycle, which the record counts as clock
       tree power.
     - sign-off power on the workload of the release run

Review of the fold spacing of release 1.3 (Interface, section Fold spacing, and the
plan's Functional ECO of release 1.3), by a reviewer who had no part in it and had
only the statement of work, the changed specification and the ECO plan. The reviewer
worked changes of the field mid-interval and at a boundary, withheld credits,
waiting replies and host units, the ratio, core resets, spacing 255 with a full
reorder buffer and every wordline entry in use, scan and reset of the new registers,
the choice path's timing and the ECO method itself, partly with a small model of the
unit choice. Nothing was found in the reset behaviour, status replies, host
starvation, loss or reordering, deadlock, the five-cycle east rule or the four-state
start of the new registers. The reviewer read no RTL, testbench or flow script, so
E1 was then checked against the RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - E1
     - The plan said ``spacing_open`` is set "when ``fold_elapsed + 1`` reaches
       ``16 S``". Read as a sticky flag, a flag set on equality or a 12-bit sum, it
       releases one or two cycles late, ignores a longer spacing, holds a fold unit
       for ever after a shorter one, or never opens after a reset.
     - serious
     - The plan now gives the exact equation: ``spacing_open`` is reloaded every
       cycle with ``S = 0 or next(fold_elapsed) >= 16 S - 1``, with no sum, and
       ``fold_elapsed`` is 4,095 after the reset and saturates there. The RTL patch
       already computed exactly this.
     - unit test ``tb_egress`` (exact first-read interval for ``S`` of 9 and more,
       changes mid-interval both ways, a reset mid-interval); ``test=spacing``
   * - E2
     - A new flop clocked from the nearest released register can take a gated
       clock (the egress output register's), so the count stops while fold units
       are held and fold traffic stops for ever.
     - serious
     - A new register takes only a clock net that its patched netlist shares, and
       the ECO stage traces each chosen leaf to the test clock mux and stops on a
       gate.
     - ECO stage (clock leaf of each register in its report); equivalence;
       sign-off's timing on the ECO layout
   * - E3
     - The nearest flop can be on host_clk, so a core_clk flop enters a host_clk
       chain, and one chain can take all 13 egress flops.
     - serious
     - Only flops on the same clock net, at most two new flops a chain.
     - scan shift through the 16 chains of the ECO layout; chain lengths in the ECO
       report
   * - E4
     - A fold job waiting for a wordline entry holds the host writes and the
       configuration behind it, up to 46 us at ``S`` = 255, so the packet that lifts
       the spacing can be stuck behind the jobs that it throttles.
     - serious
     - The specification now says so, and an integration rule keeps at most 32
       wordlines outstanding with a spacing set whenever host writes or a later
       configuration must not wait. The parser's order is that of release 1.2.
     - none in the bench, since one such wait takes about 65,000 cycles; listed
       as open in the README
   * - E5
     - The rule was stated on the buffer read, and the credit rule allows a beat to
       leave up to five cycles after its read, so the port cannot tell a late start
       from a correct one.
     - serious
     - The rule is stated at the east port. The egress reads only with a credit in
       hand and every beat leaves exactly three cycles after its read, and the
       exact release cycle is given for a fold unit held by the spacing alone.
     - ``test=spacing`` (every fold start against the field in force);
       ``tb_egress`` (credits withheld across the interval)
   * - E6
     - Random simulation can miss a rarely different input, and a reused gate could
       be wrong, so the ECO could keep release 1.2's function somewhere.
     - serious
     - Found true on the first trials: gates of the routed netlist rebuilt by
       release 1.2's repair under their old names were reused, and 4,096 vectors
       missed one changed input, so sign-off's equiv found 18 registers that
       differed. The plan now takes the routed netlist as its reference, uses
       65,536 vectors from fixed seeds, and checks itself by applying the patch to
       the routed netlist in simulation under another seed; the equivalence checks
       stay the proof.
     - the plan's own check (fails with one changed input left out); sign-off's
       equiv and rtl; equivalence of the routed netlist in CI
   * - E7
     - Many new sinks on one clock leaf, or on a leaf of a clock gate or a port
       register, move arrivals that the offset table and the port budgets rest on.
     - serious
     - At most two new sinks a leaf, none on a leaf of a clock gate or of a
       register behind a port.
     - clock check of ``make signoff`` on the ECO layout (insertion, skew, offsets,
       clock slew at SS and FF)
   * - E8
     - With host units always waiting, a spacing that holds fold units at all gives
       about one fold unit per host unit whatever the ratio.
     - minor
     - Kept, and stated in the specification.
     - none
   * - E9
     - "Applied when parsed" and "the field in force at the boundary" disagree for a
       boundary in the cycle of the parse.
     - minor
     - The field in force is now the one of the last configuration reply that left
       east, which the port shows.
     - ``test=spacing`` (its checker follows the replies)
   * - E10
     - Bits 27:20 were ignored before, so a controller that filled them gets a
       spacing.
     - minor
     - Stated in the specification and in the integration rules.
     - ``test=spacing`` (reply bits 27:20 at 255)
   * - E11
     - A new register placed at the middle of its neighbours can land in the macro
       columns, far from its loads.
     - minor
     - The first place takes the drivers of a cell's inputs and the loads of its
       outputs, each input takes the nearest buffered copy of its net, and the ECO
       report gives each register's place.
     - ECO report
   * - E12
     - "One flop and one AND term on the choice path" holds for the RTL, not for the
       copied cones.
     - minor
     - The ECO report gives the choice registers' worst setup and hold before and
       after.
     - ECO report

Review of the 1.5 GHz grade (the plan's section The 1.5 GHz grade, with the whole
plan and the interface manual in scope), by a reviewer who had no part in it and had
only the statement of work, the changed plan and the interface manual. The reviewer
worked the lane loop at 667 ps with its budget recomputed, the SRAM-to-SRAM path with
the macros' SS access, the port paths with insertion up to 380 ps, hold at FF with
faster cells, scan shift, the spacing and the reorder window at the new clock ratio,
a chan_clk reset with an errored return waiting, the new test enables in shift mode,
the lane floorplan's distances, congestion and tree, and the power estimate, and
checked cell and macro figures against the installed libraries. Nothing was found in
the syndrome loop without the zero check, the decode schedule at the end of a pass,
the SRAM-to-SRAM stages, the output ports, the hold buffers and threshold mix, scan
shift, the ingress gates in shift mode, throughput at the new ratio (193.4 cycles a
codeword at chan_clk 1000 ps), the windows, the lane floorplan's geometry or the
power arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - G2-1
     - The zero check split into partial flags registered from the next syndrome
       adds three OR levels (about 75 to 95 ps with the wire) to the flips-into-
       syndrome stage, which already takes 353 to 370 ps routed, so it lands at 443
       to 464 ps of a 478 ps stage. The AND of 16 flags plus the stop decision also
       exceeds the 6 cells budgeted.
     - serious
     - The plan now takes the partial flags from the syndrome flops and the AND one
       cycle later. A converged lane stops one cycle later, with nothing flipped in
       that cycle because a zero syndrome gives every count 0; 773 cycles a lane,
       193.3 a codeword.
     - the lane unit test against the model for codewords that converge after 0, 1
       and 2 iterations and at the limit, seen to fail on seven faults of a copy of
       the lane (``make lane-faults``); the throughput run (196 cycles at 667 ps);
       the routed path classes of run r16 (zero check +84.5 ps in 4 cells)
   * - G2-2
     - The lane floorplan's tree has 379.6 ps of insertion against the limit of 380,
       0.4 ps of margin on the flow's extraction, with its cause untraced.
     - serious
     - The tree's own target is now 350 ps of insertion with the mean at 312 ps
       within 10 ps, and release 1.3's floorplan stays the fallback until the lane
       floorplan's tree meets it on sign-off's extraction.
     - runs/grade1500-tree.rst traces the cause (a one-buffer step in the root
       delay, and routing's 14 ps in the tree's upper levels) and gives six
       attempts; the clock check on run r16: 346.4 ps in func mode and 359.3 ps in
       shift mode at SS
   * - G2-3
     - Port budgets count from the registers' mean arrival, which may drift: at a
       mean of 332.9 ps every core_clk output reaches its pin 20.9 ps later against
       the clock pin than on the block it replaces, and every input loses 20.9 ps of
       hold at the top, while the block's own port check stays clean.
     - serious
     - The registers' mean is now a target of the grade: 312 ps at SS within 10 ps,
       the 1.41 GHz grade's, so that the ports keep their timing against the clock
       pin.
     - the clock check's mean at SS (``make check-clocks``), 304.3 ps on run r16;
       the views check of the grade's timing models at SS and FF on run r16
   * - G2-4
     - A short return's load ends at core edge c and chan_rst_n falls about one core
       cycle before c. Whether the load ends before the reset takes effect in core_clk
       depends on the synchronizer, so the manual's exact rule (counted at the load's
       end, never when the reset empties or cuts it) gives an outcome that the ports
       cannot predict.
     - serious
     - The interface manual (Resets, Program stream) now gives the window from the
       RTL: a load that ends by the second core_clk edge after the assertion counts,
       none ends after the third core_clk edge that follows the second chan_clk edge
       after it, and between the two the outcome is free. A transfer request in the
       return's own generation shows that it counted, and the count rides in the first
       wordline-complete reply six or more core_clk edges after the load ends.
     - ``test=reset_chan`` with 22 resets walking across the end of a short return's
       load; seen to fail on a copy of the RTL that loses a held count. The ingress
       unit tests (``tb_errored_count``) walk chan_rst_n across the ends of short and
       long returns and hold both the window and the reply bound: seen to fail on a
       copy that counts an errored load aborted in its last rows (which passes the
       top-level testbench) and on a copy with one more register on the egress's
       errored event (``tests/ingress/selftest.sh``)
   * - G2-5
     - The input budgets were given without the 20 ps uncertainty (367 and 387 ps).
     - minor
     - Corrected to 347 and 367 ps less setup.
     - sign-off's port budgets
   * - G2-6
     - The macros' 10% derate is far below the library cells' slowdown from TT to SS
       (about 1.45 times), which would give 316 ps clock-to-output and 73 ps setup
       and leave about 264 ps for a macro read, not 340.
     - minor
     - The plan keeps the derate as its estimate and adds a sensitivity run with
       the slower figures to the grade's closure. Today's routed margins absorb it.
     - ``make macro-sensitivity`` on the layout of run r16 (built from the same
       files in a working checkout): no endpoint fails in either mode, and the worst
       macro class is the host buffer's read into the parser at +220.5 ps
   * - G2-7
     - The macro budgets of 3 cells and 200 ps of wire, and of the bank mux with 3
       cells, do not fit their stages at 55 to 70 ps a cell, and a bank offset above
       38 ps would take the bank mux under the 30 ps aim.
     - minor
     - Macro reads now at most 2 cells and 120 ps of wire; the banks' offsets at most
       35 ps.
     - the grade's path classes; the offset table
   * - G2-8
     - Hold at FF is accepted at +1.6 ps with no margin while setup keeps 30 ps, hold
       at SS is not reported, and an SLVT offset chain against an RVT tree speeds up
       differently from SS to FF.
     - minor
     - Hold repair to 10 ps at every endpoint, hold reported at SS and FF, and the
       offset table checked at both corners.
     - sign-off's hold on run r16: +36.3 and +29.3 ps at SS, +11.9 ps at FF (func
       and shift). The clock check at SS holds every macro clock pin within 9.0 ps
       of schedule. At FF the chains arrive up to 29.7 ps later against the
       registers than scheduled, which the clock check reports and does not judge,
       since the schedule is set at SS (listed as open)
   * - G2-9
     - The manual's figures in time (46 us of wait, 225.7 and 227.4 core cycles) are
       those of the 1.41 GHz grade, and a spacing above 240 on the 1.41 GHz block
       (2.72 us) has no equal setting on the grade.
     - minor
     - The manual gives the return port's rate in chan_clk cycles with a table for
       both grades, and the longest wait as 65,280 core cycles (46.3 us at 709 ps,
       43.5 us at 667 ps). The integration notes give the spacing's range in time on
       each grade.
     - document only
   * - G2-10
     - When core_rst_n and chan_rst_n fall within a synchronizer's uncertainty of
       each other, the generation may advance by 1 or by 2, which the manual gives
       as exactly one.
     - minor
     - The manual now says that a core_rst_n and chan_rst_n pair falling less than
       two core_clk periods apart, in either order, advances the generation by one or
       two, each assertion by one otherwise (after G2-16 both reach it through a
       synchronizer), and that a reset asserted again less than 20 ns after its
       release may not advance it.
     - ``test=reset_core`` with 13 pairs, chan_rst_n 0 to 4.5 core cycles ahead or
       behind; seen to fail on the RTL before G2-16 (28 of 28 runs of the ratio set)
       and on a copy with two more synchronizer stages (26 of 28). The 20 ns rule is
       held by the ingress unit tests (``tb_reset_again``, the whole block), seen to
       fail on a copy whose generation ignores an assertion until the synchronized
       resets have been low for 15 core cycles
   * - G2-11
     - "16 chains balanced in length" cannot hold with a few hundred flops in each
       foreign domain.
     - minor
     - The plan now states 14 core_clk chains within one flop and one chain for each
       foreign domain.
     - the scan check and the floorplan check of the chains
   * - G2-12
     - The grade had no IR-drop figure, and its cells draw 6 to 7% more.
     - minor
     - The plan gives the scaled estimate, about 1.95% and 1.39%.
     - sign-off's IR check on the grade's layout
   * - G2-13
     - The manual gives the rise of ready after a reset as "about 15 ns", which no
       testbench can tell from a stuck handshake.
     - minor
     - The manual gives a bound in edges: 9 chan_clk and 4 core_clk periods after the
       later release for return_ready (14.1 ns at 709 ps), 9 host_clk and 4 core_clk
       periods for host_ready.
     - every reset run checks the bound after each release; seen to fail on a copy
       with three more stages on each buffer's hold crossing
   * - G2-14
     - The plan quoted the flips-into-syndrome stage twice as the loop's two stages.
     - minor
     - Both stages are now quoted for each floorplan (418 and 353 ps, 388 and 370).
     - document only
   * - G2-15
     - The plan gave the scoreboard macro as 8.36 um wide; it is 16.72 um.
     - minor
     - Corrected in the plan and the grid script's comment. The wide straps cover
       it as before.
     - sign-off's grid and IR checks
   * - G2-16
     - Found later, by reading the RTL against the manual's generation rule. The
       generation counter sampled the asynchronously asserted core reset directly. Its
       edge detector and the counter's own flops could take the assertion at different
       core_clk edges, so a core reset could leave the generation unchanged, and
       returns of requests issued before it would then be accepted (R8). Zero-delay
       simulation cannot show it.
     - serious
     - The core reset reaches the generation through a two-stage synchronizer, like
       the chan_clk reset, and the manual gives the new latency and pair window.
       Release 1.3 has the fault.
     - ``test=reset_core`` (the pair window, which follows the new latency). Sign-off's
       crossings check takes the core reset synchronizer's output as a core_clk
       register, so it sees no crossing there either way

Not changed, with the reason:

- The planned size in the limits is 164,000 cells, a ceiling at twice the estimate,
  because synthesis settings alone move the count by half. About 110,000 synthesized
  cells is the limit for one level on the sign-off machine.
- Insertion delay (380 ps) and skew (60 ps) are not sign-off goals, because sign-off
  counts one level's registers only. The project's own scripts measure them on the
  routed tree at every corner.
