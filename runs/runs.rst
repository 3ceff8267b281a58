Runs
====

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS (ps, SS)
     - TNS (ps)
     - Hold (ps, FF)
     - Overflow
     - DRC
     - Area (um2)
   * - 001 first synthesis (Yosys count)
     - c6d504e
     - synthesis
     -
     -
     -
     -
     -
     - 13,213 cells at C = 8
   * - 002 label drift (model)
     - c6d504e
     - model only
     -
     -
     -
     -
     -
     -
   * - 003 bench and mutants
     - 47eea9a
     - RTL simulation
     -
     -
     -
     -
     -
     -
   * - 004 first placement
     - 335b34e with part of 47eea9a
     - placement, ideal clocks
     - +0.1
     - 0
     - +8.2
     - not routed
     - not routed
     - 48,362 (cells and macros)
