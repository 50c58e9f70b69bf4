Placement density 0.50
======================

The picture of the 4b3c9e1 run showed the cells packed into the middle of the strip at a
placement density of 0.62, with the outer corners of slice 1 and the east end nearly empty.
This run tried whether spreading the cells over the whole strip (``PLACE_DENSITY = 0.50``)
would put the slices' logic next to their SRAMs and pins and shorten the data wires. It
started from the same floorplan database as the 4b3c9e1 run and changed nothing else.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.62
     - Density 0.50
   * - Setup WNS, slow corner
     - -322.7 ps
     - -379.4 ps
   * - Setup TNS, slow corner
     - -1,392,918 ps
     - -1,772,237 ps
   * - Violating endpoints
     - 7,108
     - 7,095
   * - Overflowed tiles at global placement
     - 1.35%
     - 1.22%
   * - Refill address at ``u_sram_b2_s1``
     - -267.4 ps
     - -307.6 ps
   * - Cell area
     - 8,090 um2
     - 8,097 um2

The cells did spread to both ends, but every violating group got worse. The critical
paths start in the allocator and fan out to the whole strip (pick select, refill address,
credit counters), so a wider spread lengthens exactly the wires that already fail, while
the slices' own data paths had slack to spare. Congestion improved only slightly. The flow
keeps a density of 0.62.

Global placement converged in 825 iterations (6.5 minutes) against 1,172 (9.3 minutes)
for the run before. This run also skipped the stock metric reports (``SKIP_REPORT_METRICS = 1``),
which the flow now does at every stage.
