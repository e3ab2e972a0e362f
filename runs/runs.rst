Runs
====

Setup figures are at SS with the SDC's derates and uncertainties. Placement
figures use ideal clocks and placement parasitics, before timing repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - r01
     - synthesis stamp 93e23c72
     - detailed placement
     - -886.4
     - -886.4
     - not run
     - not run
     - not run
     - 8,944
     - 63.3%
   * - r02
     - 1ad7dc1
     - detailed placement
     - -42.6
     - -3,686.4
     - not run
     - not run
     - not run
     - 8,980
     - 51.5%
   * - r03
     - f615774
     - detailed placement
     - +45.8
     - 0
     - not run
     - not run
     - not run
     - 8,968
     - 50.9%
