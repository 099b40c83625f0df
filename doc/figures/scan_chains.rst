.. Written by flow/release_figures.py from the release run of b52da37.
   Run it again after a release run instead of editing this file.

.. list-table:: Release run of b52da37 (base GDS ``2de9313c``, ECO GDS ``dbd41ed8``, metal GDS ``bb07b853``)
   :header-rows: 1

   * - chain
     - clock
     - flip-flops, base
     - flip-flops, ECO
     - flip-flops, metal
     - source
   * - 0
     - ``clk_core``
     - 1,702
     - 1,702
     - 1,702
     - ``make scan-flush``, ``flush.log``
   * - 1
     - ``clk_core``
     - 1,702
     - 1,702
     - 1,702
     - ``make scan-flush``, ``flush.log``
   * - 2
     - ``clk_core``
     - 1,702
     - 1,702
     - 1,702
     - ``make scan-flush``, ``flush.log``
   * - 3
     - ``clk_core``
     - 1,702
     - 1,702
     - 1,702
     - ``make scan-flush``, ``flush.log``
   * - 4
     - ``clk_core``
     - 1,702
     - 1,702
     - 1,702
     - ``make scan-flush``, ``flush.log``
   * - 5
     - ``clk_core``
     - 1,702
     - 1,702
     - 1,702
     - ``make scan-flush``, ``flush.log``
   * - 6
     - ``clk_core``
     - 1,697
     - 1,697
     - 1,697
     - ``make scan-flush``, ``flush.log``
   * - 7
     - ``pclk``
     - 139
     - 139
     - 139
     - ``make scan-flush``, ``flush.log``
