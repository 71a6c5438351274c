Fold spacing ECO
================

Release 1.3 adds the fold spacing (interface manual, Fold spacing) to release 1.2 as a
functional ECO. The RTL, testbench and unit tests of release 1.2 stay as they are, so
that ``make`` still rebuilds release 1.2's database, and the change lives in two
patches that ``make eco-src`` applies to a copy of the sources in build/eco1/src.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - rtl.patch
     - the spacing field in the host parser, its wiring through the host ingress and
       the top, the interval count, the open flag and the reply's bits 27:20 in the
       egress
   * - bench.patch
     - the top-level testbench (tb/) and the unit tests of the egress and the control
       units (tests/control/)
   * - design.json
     - the design and bench of the ECO's sign-off configuration, on the patched copy
   * - eco.mk
     - the make targets below

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make eco-src``
     - copies rtl/, tb/, macros/ and the unit tests to build/eco1/src and applies both
       patches
   * - ``make eco-synth``
     - synthesizes the patched RTL with release 1.2's synthesis script and settings
   * - ``make eco-test``
     - the egress and control unit tests on the patched copy
   * - ``make eco-bench``
     - sign-off's lock, design and bench checks of signoff/fold_engine_eco1.toml
   * - ``make eco-plan``, ``make eco``
     - the patch plan from the patched and the routed netlists, then the ECO stage on
       release 1.2's routed database, its GDS and picture, in build/eco1/flow
   * - ``make eco-equiv``, ``make eco-equiv-selftest``
     - equivalence of the ECO's routed netlist with the patched RTL, and the same check
       on release 1.2's routed netlist, which it must not pass

The method of the ECO stage is in the plan (Functional ECO of release 1.3).

Testbench
---------

Sign-off allows a bench twelve runs, so the spacing scenario does not take a run of
its own: ``+spacing`` appends it to a run, and the ECO's configuration runs it after
the host run (``+test=host +spacing``). The other eleven runs are those of release
1.2, and the twelve give release 1.2's figures at spacing 0.

Every run checks each fold unit's first beat against the spacing of the last
configuration reply seen on the east port, the interval running from the previous fold
unit's first beat, with a core reset setting the spacing to 0 and ending the interval.
Configuration packets keep their random junk out of bits 27:20, so the runs of release
1.2 keep their east streams, and the reply is compared in bits 27:0.

The spacing scenario sends fold jobs and host writes at ratio 2 and changes the field
while an interval runs: 0 to 255 (the next fold unit exactly 4,080 cycles after the
previous one, the host writes behind the change leaving meanwhile), 255 to 16 (the
held unit at the next boundary, then units exactly 256 cycles apart with host writes
and a credit hold between), 9 (144 cycles), 5 (not held) and 255 to 0 (released at the
next boundary). It then resets the core in a 4,080-cycle interval with 255 configured
again at once, where the first fold unit must not be held, and in a 256-cycle interval
with no configuration after it. While the east port is idle with a credit in hand, no
reply, ready host unit or fold unit whose interval has passed may wait.
``FIGURE fold_spacing_cycles`` is the smallest interval at a spacing of 16, which must be
256.

The egress unit test judges every unit choice to the cycle against the choice order and
the spacing: spacings 0, 1, 7 and 8 give the same stream, 9, 10, 16, 100 and 255 give
intervals of exactly ``max(16 S, 131)``, host units go in place of held fold units at
ratios 1, 2 and 15 and restart the ratio count, replies leave while a fold unit is
held, changes in both directions mid-interval, a core reset mid-interval, and credits
withheld across an interval (399 cycles, then exactly 256). It fails if any of these
cases was never reached.

Each new check was seen to fail on a copy of the patched RTL with one fault at a time:
a fold unit one cycle early or late, the spacing ignored, counted in units of 32, read
only at each fold unit's start, or from the choice rather than the first read; a host
unit or a reply held; the ratio count not restarted; the interval not ended by a core
reset; the reply in bits 19:0 only; the parser not clearing the field or reading it
from bits 28:21. The top-level run misses only the unrestarted ratio count, which the
unit test catches.

Weaknesses
----------

- The top-level bench cannot see when a codeword is ready, so its check that no fold
  unit waits assumes one decoded 1,000 cycles after its return and the end of the
  fold unit ahead of it, which holds for the clean and single-error codewords of the
  scenario with returns oldest first. The host run's check that no host unit goes
  while a fold unit is ready is off during the scenario.
- The exact intervals of 4,080, 256 and 144 cycles rest on codewords piling up behind
  the spacing, which they did on every seed tried (1 to 9).
- No bench run waits out a fold job behind a full set of wordline entries at spacing
  255 (about 65,000 cycles a wordline), so the wait of host writes and configuration
  packets behind fold jobs (design review E4) is not simulated.
