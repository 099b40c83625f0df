.. Written by flow/release_figures.py from the release run of 56b47b7.
   Run it again after a release run instead of editing this file.

.. list-table:: Release run of 56b47b7 (base GDS ``588e42a0``, ECO GDS ``9d66e8a8``)
   :header-rows: 1

   * - figure
     - base
     - ECO
     - source
   * - port registers on clk_core and pclk
     - 250 and 83
     - 250 and 83
     - sign-off clocks, ``port_skew/func/*`` items
   * - port skew, clk_core at slow (limit 0.5 ns)
     - 0.128 ns
     - 0.128 ns
     - sign-off item ``port_skew/func/slow_1p08V_125C/clk_core``
   * - port-register spread, clk_core at slow, furthest from the mean
     - 0.138 ns (238 registers)
     - 0.138 ns (238 registers)
     - ``make own-checks``, ``port registers`` line
