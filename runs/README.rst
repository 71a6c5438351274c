Runs
====

Each row is one run of the flow at full size (NUM_LANES = 4), named by the commit it
was built from. Slack is setup at SS with OCV and uncertainty; placement runs use
ideal clocks. Area is standard cells and macros, taps excluded.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - r1
     - 4996f6a
     - placement
     - +33.9
     - 0
     - not timed
     - not routed
     - not routed
     - 30,218
   * - r2
     - 65ab834 (RTL), 087ecea (stages)
     - routed, GDS, whole sign-off
     - +20.9
     - 0
     - +5.4 (FF)
     - 0
     - 0 router, 1,085 deck markers
     - 30,002 (11,102 cells)

Records:

- r1-first-placement.rst: the first placement of the whole design, which fixed
  NUM_LANES at 4.
- r2-first-signoff.rst: the first routed layout and whole sign-off run, its
  failing items by class and what each needs.
