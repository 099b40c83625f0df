.. Written by flow/release_figures.py from the release run of b52da37.
   Run it again after a release run instead of editing this file.

.. list-table:: Release run of b52da37 (base GDS ``2de9313c``, ECO GDS ``dbd41ed8``, metal GDS ``bb07b853``)
   :header-rows: 1

   * - figure
     - base
     - ECO
     - metal
     - source
   * - ``clk_core``, latest sink, slow
     - 2.525 ns
     - 2.525 ns
     - 2.525 ns
     - ``make own-checks``, ``clock_slow.log``
   * - ``clk_core``, latest sink, fast
     - 1.068 ns
     - 1.068 ns
     - 1.068 ns
     - ``make own-checks``, ``clock_fast.log``
   * - ``clk_core``, mean at the registers, slow
     - 2.245 ns
     - 2.245 ns
     - 2.245 ns
     - sign-off ``clock_arrival_clk_core_func_slow_1p08V_125C_ns``
   * - ``clk_core``, mean at the registers, fast
     - 0.964 ns
     - 0.964 ns
     - 0.964 ns
     - sign-off ``clock_arrival_clk_core_func_fast_1p32V_m40C_ns``
   * - ``pclk``, mean at the registers, slow
     - 0.592 ns
     - 0.592 ns
     - 0.592 ns
     - sign-off ``clock_arrival_pclk_func_slow_1p08V_125C_ns``
   * - ``pclk``, mean at the registers, fast
     - 0.253 ns
     - 0.253 ns
     - 0.253 ns
     - sign-off ``clock_arrival_pclk_func_fast_1p32V_m40C_ns``
   * - ``clk_core`` tree paths of the models, slow
     - 2.153 to 2.386 ns
     - 2.153 to 2.386 ns
     - 2.153 to 2.386 ns
     - views check of ``make handoff``, ``min_clock_tree_path`` and ``max_clock_tree_path``
   * - ``clk_core`` tree paths of the models, fast
     - 0.939 to 1.028 ns
     - 0.939 to 1.028 ns
     - 0.939 to 1.028 ns
     - views check of ``make handoff``, ``min_clock_tree_path`` and ``max_clock_tree_path``
   * - SRAM clock pins, arrival by the branch, slow
     - 0.865 to 1.016 ns
     - 0.865 to 1.016 ns
     - 0.865 to 1.016 ns
     - ``make own-checks``, ``clock_slow.log``, ``A_CLK`` lines
   * - SRAM clock pins, arrival by the branch, fast
     - 0.387 to 0.442 ns
     - 0.387 to 0.442 ns
     - 0.387 to 0.442 ns
     - ``make own-checks``, ``clock_fast.log``, ``A_CLK`` lines
   * - SRAM lead over the registers at its pins, least hold to most setup lead, slow (band 0.79 to 3.40 ns)
     - 1.048 to 1.632 ns
     - 1.048 to 1.632 ns
     - 1.048 to 1.632 ns
     - ``make own-checks``, ``clock_slow.log``, ``A_CLK`` lines
   * - SRAM lead over the registers at its pins, least hold to most setup lead, fast (band 0.33 to 1.70 ns)
     - 0.458 to 0.670 ns
     - 0.458 to 0.670 ns
     - 0.458 to 0.670 ns
     - ``make own-checks``, ``clock_fast.log``, ``A_CLK`` lines
