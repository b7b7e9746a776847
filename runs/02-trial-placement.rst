Trial placement
===============

The whole flow through timing repair ran at commit 503f8ba from a clean
build folder with ``make place`` (4 minutes of wall time, 4 threads for the
router).

Floorplan
---------

The measured cell area was 7,620 um2 with flip-flops at their scan twins'
size, and the macros take 7,725 um2. At 53% the core is 240.6 x 120.4 um
(die 244.9 x 124.7 um), an aspect of 2.0. All ten macros face east. The
slice plan fixed 5,331 lane flip-flops on their sites, and scan stitching
made 16 chains of 533 flip-flops with 7 lockup latches.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Area (um2)
   * - global placement
     - +15.7
     - 0
     - 15,717
   * - detailed placement, after stitching
     - -114.5
     - -1,269
     - 15,718
   * - timing repair
     - +32.1
     - 0
     - 15,779

Scan stitching adds the SI loads and the chain wires, which costs about
130 ps until repair. After repair the design is 50,538 cells with 19.6% SLVT
(16.0% before repair), and placed timing is met at the slow corner with
ideal clocks, within -47 ps. That bound is the clock tree's skew budget of
5% of the period (doc/floorplan.rst, Clock tree), the most that a trial
placement with ideal clocks may leave for the tree and the routes to recover.

Congestion
----------

The placer ended at an overflow of 0.099. The router's estimate after
global placement found 125 gcell edges over their adjusted capacity by 126
tracks in all, every one with free tracks on another layer. They sit above
weight macros 1 and 2 (x about 140 and 182 um, y 82 to 91 um), where the
column of each lane turns into the space above its macro. This is the corner
that the plan names as the main routing risk, and it is judged again at
global routing.

Not run
-------

Hold, clock tree, routing and every sign-off check after ``--early``.
