Runs
====

One row for each run that decided something. Figures are at SS with the func
constraints. WNS and TNS are for ``core_clk`` unless a row says otherwise.
Before the clock tree the clocks are ideal, hold is not judged and the
forwarded-clock windows are not meaningful (see the records).

.. list-table::
   :header-rows: 1

   * - run
     - commit of inputs
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - r01
     - ``b009bcf``
     - synthesis, ``STAGING_BLOCKS`` 2, 3 and 4
     - +5 (estimate)
     - 0
     - not judged
     - not routed
     - not routed
     - 6,899 cells and macros
   * - r02
     - ``b009bcf``
     - global placement with scan
     - +26.5
     - 0
     - not judged
     - not routed
     - not routed
     - 13,295 core, 7,795 cells and macros
