Runs
====

One row per run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) in the ``func`` mode, in ps. Runs before the clock tree
use ideal clocks and placement parasitics. Cells count standard cells and
macros, without fill, taps and end caps where noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - :doc:`01-first-synthesis`
     - 503f8ba
     - synthesis
     - -57.5
     - -3,126
     - not run
     - 
     - 
     - 14,560
     - 47,660
   * - :doc:`02-trial-placement`
     - 503f8ba
     - timing repair
     - +32.1
     - 0
     - not run
     - 0.099 (placer), 126 tracks (router estimate)
     - not run
     - 15,779
     - 50,538
