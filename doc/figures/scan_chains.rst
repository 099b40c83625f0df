.. Written by flow/release_figures.py from the release run of 56b47b7.
   Run it again after a release run instead of editing this file.

.. list-table:: Release run of 56b47b7 (base GDS ``588e42a0``, ECO GDS ``9d66e8a8``)
   :header-rows: 1

   * - chain
     - clock
     - flip-flops, base
     - flip-flops, ECO
     - source
   * - 0
     - ``clk_core``
     - 1,702
     - 1,702
     - ``make scan-flush``, ``flush.log``
   * - 1
     - ``clk_core``
     - 1,702
     - 1,702
     - ``make scan-flush``, ``flush.log``
   * - 2
     - ``clk_core``
     - 1,702
     - 1,702
     - ``make scan-flush``, ``flush.log``
   * - 3
     - ``clk_core``
     - 1,702
     - 1,702
     - ``make scan-flush``, ``flush.log``
   * - 4
     - ``clk_core``
     - 1,702
     - 1,702
     - ``make scan-flush``, ``flush.log``
   * - 5
     - ``clk_core``
     - 1,702
     - 1,702
     - ``make scan-flush``, ``flush.log``
   * - 6
     - ``clk_core``
     - 1,697
     - 1,697
     - ``make scan-flush``, ``flush.log``
   * - 7
     - ``pclk``
     - 139
     - 139
     - ``make scan-flush``, ``flush.log``
