Sizing at the first synthesis
=============================

The parameter ``MACS_PER_RAIL`` (M) sets the zoom decimator's MACs and its
delay-line banks. The first full synthesis at M = 4 gave 38,856 cells with
7,549 registers and 85 clock gates, and the placed design of run route-1 held
43,763 cells after buffering, the clock tree and hold repair (sign-off's
``placed_cells``, without fill, taps and decap).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells after placement
     - Scan flops
     - Clock gates
   * - Zoom decimator (M = 4)
     - 15,433
     - 3,308
     - 41
   * - Halfband 2
     - 4,489
     - 907
     - 3
   * - Halfband 1
     - 4,483
     - 799
     - 3
   * - Mixers
     - 4,436
     - 458
     - 2
   * - NCO
     - 3,607
     - 463
     - 4
   * - Envelope
     - 2,599
     - 456
     - 7
   * - Control and crossings
     - 2,392
     - 769
     - 20
   * - Record
     - 580
     - 251
     - 5
   * - Stream
     - 317
     - 85
     - 0
   * - Top level and repair buffers
     - 1,322
     - 51
     - 0

The zoom decimator alone, synthesized at SS, came to 11,796, 15,004 and
18,380 cells at M = 3, 4 and 5. M = 5 would bring the placed count to about
47,500, nearer the planned 50,000, but it needs a fifth delay-line bank, an
eighth macro, while the requirements fix four delay-line macros and seven in
all. M = 3 moves further from 50,000. M therefore stays at 4, and the design
is about 12% below the planned cell count, with nothing added to reach it.
