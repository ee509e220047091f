Runs
====

Each run that decided something has a record here. Slack is at SS. Before
the clock tree it is with ideal clocks, and overflow is then the global
placer's least RUDY congestion, since nothing is routed yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area
   * - `top_synth <top_synth.rst>`_
     - top
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 5,815 um2 of cells, 39,695 cells
   * - `top_floorplan <top_floorplan.rst>`_
     - top
     - floorplan and grid
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - die 456.084 x 380.160 um, 173,385 um2
   * - `top_place <top_place.rst>`_
     - top
     - detailed placement
     - +10.7
     - 0
     - +4.5
     - RUDY 1.22
     - not run
     - 6,424 um2 of cells in 29,356 um2 of rows
