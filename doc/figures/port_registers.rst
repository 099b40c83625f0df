.. Written by flow/release_figures.py from the release run of b52da37.
   Run it again after a release run instead of editing this file.

.. list-table:: Release run of b52da37 (base GDS ``2de9313c``, ECO GDS ``dbd41ed8``, metal GDS ``bb07b853``)
   :header-rows: 1

   * - figure
     - base
     - ECO
     - metal
     - source
   * - port registers on clk_core and pclk
     - 252 and 83
     - 252 and 83
     - 252 and 83
     - sign-off clocks, ``port_skew/func/*`` items
   * - port skew, clk_core at slow (limit 0.5 ns)
     - 0.098 ns
     - 0.098 ns
     - 0.098 ns
     - sign-off item ``port_skew/func/slow_1p08V_125C/clk_core``
   * - port-register spread, clk_core at slow, furthest from the mean
     - 0.101 ns (238 registers)
     - 0.101 ns (238 registers)
     - 0.101 ns (238 registers)
     - ``make own-checks``, ``port registers`` line
