.. Written by flow/release_figures.py from the release run of 56b47b7.
   Run it again after a release run instead of editing this file.

.. list-table:: Release run of 56b47b7 (base GDS ``588e42a0``, ECO GDS ``9d66e8a8``)
   :header-rows: 1

   * - figure
     - base
     - ECO
     - source
   * - whole block at full load, typical
     - 74.66 mW
     - 74.70 mW
     - sign-off ``power_mw``
   * - SRAMs at full load, typical
     - 6.33 mW
     - 6.33 mW
     - sign-off ``macro_power_mw``
   * - standard cells at full load, typical
     - 68.565 mW
     - 68.568 mW
     - ``make idle-power``, ``load_mw``
   * - standard cells in idle, typical
     - 6.820 mW
     - 6.820 mW
     - ``make idle-power``, ``idle_mw``
   * - idle against full load (limit 15%)
     - 9.95%
     - 9.95%
     - ``make idle-power``, ``ratio_pct``
