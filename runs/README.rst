Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup figures at the
slow corner with ideal clocks and placement parasitics, worst hold is the lowest hold slack
of either corner. Overflow is the share of routing tiles that global placement left
overflowed. Area is the standard cell area without taps. The SRAM timing rests on a
typical-only model, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Commit
   * - `First placement <01_first_placement.rst>`_
     - detailed placement
     - -266.9
     - -1,133,634
     - -12.3
     - 0.93%
     - not routed
     - 7,998
     - 55,880
     - RTL between 5885b7e and 4b3c9e1, flow uncommitted
   * - `Placement of 4b3c9e1 <02_rtl_4b3c9e1.rst>`_
     - detailed placement
     - -322.7
     - -1,392,917
     - -0.9
     - 1.35%
     - not routed
     - 8,090
     - 57,716
     - 4b3c9e1 (d87b51c rebuilt to the same netlist and placement), flow uncommitted
   * - `Placement density 0.50 <03_density_050.rst>`_
     - detailed placement
     - -379.4
     - -1,772,237
     - not measured
     - 1.22%
     - not routed
     - 8,097
     - 57,817
     - 4b3c9e1, flow uncommitted

The placement picture ``place.png`` shows the run of 4b3c9e1: SRAMs in blue, scan flops in
red, clock gates in magenta, buffers and inverters in green, other logic in yellow and taps
in grey.
